// ============================================================================
// IDDRX2F.sv
// ECP5 4:1 input gearing behavioural model
// ============================================================================

// D is sampled on both ECLK edges. Q0 is the oldest of four samples and Q3
// the newest. The four are staged on the ECLK rising edge on which SCLK
// falls, and appear on the next rising edge of SCLK, so fabric logic on
// SCLK always reads settled outputs. Each rising edge of ALIGNWD moves the
// word boundary by one bit.
/* verilator lint_off UNUSEDPARAM */
module IDDRX2F #(
    parameter string GSR = "ENABLED"
) (
/* verilator lint_on UNUSEDPARAM */
    input  logic D,
    input  logic SCLK,
    input  logic ECLK,
    input  logic RST,
    input  logic ALIGNWD,
    output logic Q0,
    output logic Q1,
    output logic Q2,
    output logic Q3
);

    logic [7:0] samples;
    logic [3:0] staged;
    logic [3:0] outputs;
    logic [1:0] slip;
    logic       align_seen;

    initial begin
        samples    = '0;
        staged     = '0;
        outputs    = '0;
        slip       = '0;
        align_seen = 1'b0;
    end

    always @(posedge ECLK or negedge ECLK or posedge RST) begin
        if (RST) samples <= '0;
        else     samples <= {D, samples[7:1]};
    end

    always @(posedge ECLK or posedge RST) begin
        if (RST)       staged <= '0;
        else if (SCLK) staged <= samples[4 - slip +: 4];
    end

    always @(posedge SCLK or posedge RST) begin
        if (RST) begin
            outputs    <= '0;
            slip       <= '0;
            align_seen <= 1'b0;
        end else begin
            outputs    <= staged;
            align_seen <= ALIGNWD;
            if (ALIGNWD && !align_seen) slip <= slip + 1'b1;
        end
    end

    assign {Q3, Q2, Q1, Q0} = outputs;

endmodule
