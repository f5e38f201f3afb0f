// ============================================================================
// ODDRX1F.sv
// ECP5 single-rate DDR output model
// ============================================================================

// D0 and D1 taken at rising edge k leave in the high and the low phase of
// cycle k + 2, the latency of the vendor library model.
module ODDRX1F #(
    /* verilator lint_off UNUSEDPARAM */
    parameter GSR = "ENABLED"
    /* verilator lint_on UNUSEDPARAM */
) (
    input  logic SCLK,
    input  logic RST,
    input  logic D0,
    input  logic D1,
    output logic Q
);

    // Configuration clears the registers, as GSR does
    /* verilator lint_off PROCASSINIT */
    logic first_d0 = 1'b0, first_d1 = 1'b0;
    logic rise_d0 = 1'b0, rise_d1 = 1'b0;
    logic high_phase = 1'b0, low_phase = 1'b0;
    /* verilator lint_on PROCASSINIT */

    always_ff @(posedge SCLK or posedge RST) begin
        if (RST) begin
            first_d0  <= 1'b0;
            first_d1  <= 1'b0;
            rise_d0   <= 1'b0;
            rise_d1   <= 1'b0;
            low_phase <= 1'b0;
        end else begin
            first_d0  <= D0;
            first_d1  <= D1;
            rise_d0   <= first_d0;
            rise_d1   <= first_d1;
            low_phase <= rise_d1;
        end
    end

    always_ff @(negedge SCLK or posedge RST) begin
        if (RST) high_phase <= 1'b0;
        else     high_phase <= rise_d0;
    end

    assign Q = SCLK ? high_phase : low_phase;

endmodule
