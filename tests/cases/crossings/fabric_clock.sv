// ============================================================================
// fabric_clock.sv
// Clock divided in a register
// ============================================================================
// arguments: --port-clock data_in=clk_a
// expect: is made by fabric logic

module fabric_clock (
    input  logic clk_a,
    input  logic data_in,
    output logic data_out
);

    logic half = 1'b0;

    always_ff @(posedge clk_a) half <= !half;
    always_ff @(posedge half) data_out <= data_in;

endmodule
