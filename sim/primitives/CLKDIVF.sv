// ============================================================================
// CLKDIVF.sv
// ECP5 edge clock divider behavioural model
// ============================================================================

// Only DIV "2.0" is modelled. RST holds the output low, and a rising edge
// of ALIGNWD holds the output for one extra input cycle.
/* verilator lint_off UNUSEDPARAM */
module CLKDIVF #(
    parameter string GSR = "DISABLED",
    parameter string DIV = "2.0"
) (
/* verilator lint_on UNUSEDPARAM */
    input  logic CLKI,
    input  logic RST,
    input  logic ALIGNWD,
    output logic CDIVX
);

    logic divided;
    logic align_seen;
    logic slip;

    initial begin
        divided    = 1'b0;
        align_seen = 1'b0;
        slip       = 1'b0;
        if (DIV != "2.0") $fatal(1, "CLKDIVF model supports DIV \"2.0\" only, got %s", DIV);
    end

    always @(posedge CLKI or posedge RST) begin
        if (RST) begin
            divided    <= 1'b0;
            align_seen <= 1'b0;
            slip       <= 1'b0;
        end else begin
            align_seen <= ALIGNWD;
            slip       <= ALIGNWD && !align_seen;
            if (!slip) divided <= !divided;
        end
    end

    assign CDIVX = divided;

endmodule
