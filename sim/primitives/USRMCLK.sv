// ============================================================================
// USRMCLK.sv
// ECP5 user access to the MCLK pin
// ============================================================================

// The primitive has no output port because it drives the dedicated MCLK pin.
// Testbenches reach that pin through the hierarchical name mclk_pin. The pin
// floats high while USRMCLKTS is asserted.
module USRMCLK (
    input logic USRMCLKI,
    input logic USRMCLKTS
);

    /* verilator lint_off UNUSEDSIGNAL */
    logic mclk_pin;
    /* verilator lint_on UNUSEDSIGNAL */

    assign mclk_pin = USRMCLKTS ? 1'b1 : USRMCLKI;

endmodule
