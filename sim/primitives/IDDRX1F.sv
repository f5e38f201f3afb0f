// ============================================================================
// IDDRX1F.sv
// ECP5 single-rate DDR input model
// ============================================================================

// Q0 is the sample taken at a rising edge of SCLK and Q1 the sample of the
// falling edge that follows it. Both appear together after the next rising
// edge, as in the vendor library.
module IDDRX1F #(
    /* verilator lint_off UNUSEDPARAM */
    parameter GSR = "ENABLED"
    /* verilator lint_on UNUSEDPARAM */
) (
    input  logic D,
    input  logic SCLK,
    input  logic RST,
    /* verilator lint_off PROCASSINIT */
    output logic Q0 = 1'b0,
    output logic Q1 = 1'b0
    /* verilator lint_on PROCASSINIT */
);

    // Configuration clears the registers, as GSR does
    /* verilator lint_off PROCASSINIT */
    logic rising_sample = 1'b0, falling_sample = 1'b0;
    /* verilator lint_on PROCASSINIT */

    always_ff @(posedge SCLK or posedge RST) begin
        if (RST) rising_sample <= 1'b0;
        else     rising_sample <= D;
    end

    always_ff @(negedge SCLK or posedge RST) begin
        if (RST) falling_sample <= 1'b0;
        else     falling_sample <= D;
    end

    always_ff @(posedge SCLK or posedge RST) begin
        if (RST) begin
            Q0 <= 1'b0;
            Q1 <= 1'b0;
        end else begin
            Q0 <= rising_sample;
            Q1 <= falling_sample;
        end
    end

endmodule
