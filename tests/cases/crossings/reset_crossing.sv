// ============================================================================
// reset_crossing.sv
// Asynchronous reset from another clock without a reset synchronizer
// ============================================================================
// arguments: --port-clock clear=clk_a
// expect: FAIL unsynchronized crossing

module reset_crossing (
    input  logic       clk_a,
    input  logic       clk_b,
    input  logic       clear,
    output logic [3:0] count
);

    logic clear_n;

    always_ff @(posedge clk_a) clear_n <= !clear;

    always_ff @(posedge clk_b or negedge clear_n) begin
        if (!clear_n) count <= '0;
        else          count <= count + 1'b1;
    end

endmodule
