// ============================================================================
// two_sources.sv
// One synchronizer fed from two clocks
// ============================================================================
// arguments: --port-clock a_in=clk_a --port-clock c_in=clk_c
// expect: FAIL synchronizer bit fed from more than one clock domain

module two_sources (
    input  logic clk_a,
    input  logic clk_b,
    input  logic clk_c,
    input  logic a_in,
    input  logic c_in,
    output logic both
);

    logic a_level, c_level;

    always_ff @(posedge clk_a) a_level <= a_in;
    always_ff @(posedge clk_c) c_level <= c_in;

    trc_sync both_cross (.clk(clk_b), .clr_n(1'b1), .rst_n(1'b1), .async_in(a_level & c_level), .sync_out(both));

endmodule
