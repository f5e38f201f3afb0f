// ============================================================================
// undeclared_port.sv
// Data input with no declared clock
// ============================================================================
// arguments: --port-clock data_in=clk_a
// expect: FAIL input port strobe reaches logic and has no declared clock

module undeclared_port (
    input  logic clk_a,
    input  logic data_in,
    input  logic strobe,
    output logic data_out
);

    always_ff @(posedge clk_a) if (strobe) data_out <= data_in;

endmodule
