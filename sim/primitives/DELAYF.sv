// ============================================================================
// DELAYF.sv
// ECP5 input delay behavioural model
// ============================================================================

// Each tap adds 25 ps. The tap loads DEL_VALUE while LOADN is low and steps
// on the falling edge of MOVE, up with DIRECTION low, saturating at 0 and
// 127 where CFLAG is raised. Any DEL_MODE other than USER_DEFINED has no
// characterized delay here and passes A through.
module DELAYF #(
    parameter string DEL_MODE  = "USER_DEFINED",
    parameter int    DEL_VALUE = 0
) (
    input  logic A,
    input  logic LOADN,
    input  logic MOVE,
    input  logic DIRECTION,
    output logic Z,
    output logic CFLAG
);

    localparam realtime TAP_DELAY = 0.025;

    logic [6:0] tap;
    logic       move_last;

    initial begin
        tap       = 7'(DEL_VALUE);
        move_last = 1'b0;
    end

    // The control pins act asynchronously in the cell
    /* verilator lint_off SYNCASYNCNET */
    always @(LOADN or MOVE) begin
        if (!LOADN)
            tap = 7'(DEL_VALUE);
        else if (move_last && !MOVE && DEL_MODE == "USER_DEFINED") begin
            if (!DIRECTION && tap != 7'd127) tap = tap + 1'b1;
            if (DIRECTION && tap != 7'd0)    tap = tap - 1'b1;
        end
        move_last = MOVE;
    end
    /* verilator lint_on SYNCASYNCNET */

    assign CFLAG = (!DIRECTION && tap == 7'd127) || (DIRECTION && tap == 7'd0);

    // Tap 0 is a true zero delay
    /* verilator lint_off ZERODLY */
    always @(A) begin
        if (DEL_MODE == "USER_DEFINED") Z <= #(TAP_DELAY * tap) A;
        else                            Z <= A;
    end
    /* verilator lint_on ZERODLY */

endmodule
