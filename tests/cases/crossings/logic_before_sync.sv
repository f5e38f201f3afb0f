// ============================================================================
// logic_before_sync.sv
// Decoded state into a level synchronizer
// ============================================================================
// arguments: --port-clock step=clk_a
// expect: FAIL logic between the source register and the synchronizer

module logic_before_sync (
    input  logic clk_a,
    input  logic clk_b,
    input  logic step,
    output logic done
);

    logic [1:0] state = '0;

    always_ff @(posedge clk_a) if (step) state <= state + 1'b1;

    trc_sync done_cross (.clk(clk_b), .clr_n(1'b1), .rst_n(1'b1), .async_in(state == 2'd3), .sync_out(done));

endmodule
