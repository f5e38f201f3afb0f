// ============================================================================
// unmatched_bound.sv
// Routed bound naming no synchronizer
// ============================================================================
// arguments: --port-clock rst_n=clk_a --period clk_b=13.333 --bound 'count_cross=period' --bound 'lane_sync=period'
// expect: FAIL bound lane_sync matches no crossing instance

module unmatched_bound (
    input  logic       clk_a,
    input  logic       clk_b,
    input  logic       rst_n,
    output logic [3:0] count_out
);

    logic rst_a_n, rst_b_n;
    trc_reset_sync reset_a (.clk(clk_a), .clr_n(rst_n), .async_rst_n(rst_n), .rst_n(rst_a_n));
    trc_reset_sync reset_b (.clk(clk_b), .clr_n(rst_n), .async_rst_n(rst_n), .rst_n(rst_b_n));

    logic [3:0] count;

    always_ff @(posedge clk_a or negedge rst_a_n) begin
        if (!rst_a_n) count <= '0;
        else          count <= count + 1'b1;
    end

    trc_gray_sync #(.WIDTH(4)) count_cross (
        .source_clk(clk_a), .source_clr_n(rst_a_n), .source_rst_n(rst_a_n), .source_count(count),
        .destination_clk(clk_b), .destination_clr_n(rst_b_n), .destination_rst_n(rst_b_n), .destination_count(count_out)
    );

endmodule
