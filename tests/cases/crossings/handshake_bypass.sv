// ============================================================================
// handshake_bypass.sv
// Data taken around the handshake register
// ============================================================================
// arguments: --port-clock rst_n=clk_a --port-clock send=clk_a --port-clock value=clk_a --period clk_b=13.333
// expect: FAIL unsynchronized crossing

module handshake_bypass (
    input  logic       clk_a,
    input  logic       clk_b,
    input  logic       rst_n,
    input  logic       send,
    input  logic [7:0] value,
    output logic [7:0] result
);

    logic [7:0] source_value;
    logic       ready, arrived;
    logic [7:0] unused_data;

    always_ff @(posedge clk_a) if (send && ready) source_value <= value;

    trc_handshake #(.WIDTH(8)) value_cross (
        .source_clk(clk_a), .source_clr_n(rst_n), .source_rst_n(rst_n), .source_valid(send), .source_ready(ready),
        .source_data(value), .destination_clk(clk_b), .destination_clr_n(1'b1), .destination_rst_n(1'b1),
        .destination_valid(arrived), .destination_data(unused_data)
    );

    // The destination reads the source register, not the handshake data
    always_ff @(posedge clk_b) if (arrived) result <= source_value;

endmodule
