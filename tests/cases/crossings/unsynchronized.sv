// ============================================================================
// unsynchronized.sv
// Register sampled straight from another clock
// ============================================================================
// arguments: --port-clock data_in=clk_a
// expect: FAIL unsynchronized crossing

module unsynchronized (
    input  logic       clk_a,
    input  logic       clk_b,
    input  logic [3:0] data_in,
    output logic [3:0] data_out
);

    logic [3:0] held;

    always_ff @(posedge clk_a) held <= data_in;
    always_ff @(posedge clk_b) data_out <= held;

endmodule
