// ============================================================================
// trc_sync.sv
// Two-flop level synchronizer
// ============================================================================

module trc_sync #(
    parameter int WIDTH = 1,
    parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
    input  logic             clk,
    input  logic             clr_n,
    input  logic             rst_n,
    input  logic [WIDTH-1:0] async_in,
    output logic [WIDTH-1:0] sync_out
);

    (* keep *) logic [WIDTH-1:0] meta;

    always_ff @(posedge clk or negedge clr_n) begin
        if (!clr_n) begin
            meta     <= RESET_VALUE;
            sync_out <= RESET_VALUE;
        end else if (rst_n) begin
            meta     <= async_in;
            sync_out <= meta;
        end
    end

endmodule
