// ============================================================================
// trc_sync.sv
// Two-flop level synchronizer
// ============================================================================

// Without RESET the flops have no reset at all. The user must then hold its
// own logic in reset for two cycles after the source settles, so that both
// flops have flushed the source's reset value.
module trc_sync #(
    parameter int WIDTH = 1,
    parameter logic [WIDTH-1:0] RESET_VALUE = '0,
    parameter bit RESET = 1'b1
) (
    input  logic             clk,
    // Unused without RESET
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic             clr_n,
    input  logic             rst_n,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic [WIDTH-1:0] async_in,
    output logic [WIDTH-1:0] sync_out
);

    (* keep *) logic [WIDTH-1:0] meta;

    if (RESET) begin : cleared
        always_ff @(posedge clk or negedge clr_n) begin
            if (!clr_n) begin
                meta     <= RESET_VALUE;
                sync_out <= RESET_VALUE;
            end else if (rst_n) begin
                meta     <= async_in;
                sync_out <= meta;
            end
        end
    end else begin : free
        always_ff @(posedge clk) begin
            meta     <= async_in;
            sync_out <= meta;
        end
    end

endmodule
