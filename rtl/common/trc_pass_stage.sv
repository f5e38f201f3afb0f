// ============================================================================
// trc_pass_stage.sv
// Register stage of a chain that never stalls
// ============================================================================

// Every consumer of a register chain takes a slot in the cycle it arrives, so
// a stage needs no skid register, and its ready is low only in reset. A
// stalled output would lose a slot, which the simulation check reports.
module trc_pass_stage #(
    parameter int WIDTH = 8
) (
    input  logic             clk,
    input  logic             clr_n,
    input  logic             rst_n,

    input  logic             in_valid,
    output logic             in_ready,
    input  logic [WIDTH-1:0] in_data,

    output logic             out_valid,
    input  logic             out_ready,
    output logic [WIDTH-1:0] out_data
);

    assign in_ready = rst_n;

    always_ff @(posedge clk or negedge clr_n) begin
        if (!clr_n) begin
            out_valid <= 1'b0;
            out_data  <= '0;
        end else if (rst_n) begin
            out_valid <= in_valid;
            out_data  <= in_data;
        end
    end

`ifndef SYNTHESIS
    always @(posedge clk) begin
        if (rst_n && out_valid && !out_ready)
            $error("trc_pass_stage: slot stalled at the stage output");
    end
`endif

endmodule
