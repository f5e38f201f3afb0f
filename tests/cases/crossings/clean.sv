// ============================================================================
// clean.sv
// Every crossing through a common cell
// ============================================================================
// arguments: --port-clock rst_n=clk_a --port-clock data_in=clk_a --port-clock take=clk_b --period clk_a=10 --period clk_b=13.333
// expect: every crossing ends in a synchronizer

module clean (
    input  logic        clk_a,
    input  logic        clk_b,
    input  logic        rst_n,
    input  logic [7:0]  data_in,
    input  logic        take,
    output logic [7:0]  data_out,
    output logic [3:0]  count_out,
    output logic        level_out
);

    logic rst_a_n, rst_b_n;
    trc_reset_sync reset_a (.clk(clk_a), .clr_n(rst_n), .async_rst_n(rst_n), .rst_n(rst_a_n));
    trc_reset_sync reset_b (.clk(clk_b), .clr_n(rst_n), .async_rst_n(rst_n), .rst_n(rst_b_n));

    logic [3:0] count;
    logic       level;

    always_ff @(posedge clk_a or negedge rst_a_n) begin
        if (!rst_a_n) begin
            count <= '0;
            level <= 1'b0;
        end else begin
            count <= count + 1'b1;
            level <= data_in[0];
        end
    end

    trc_gray_sync #(.WIDTH(4)) count_cross (
        .source_clk(clk_a), .source_clr_n(rst_a_n), .source_rst_n(rst_a_n), .source_count(count),
        .destination_clk(clk_b), .destination_clr_n(rst_b_n), .destination_rst_n(rst_b_n), .destination_count(count_out)
    );

    trc_sync level_cross (.clk(clk_b), .clr_n(rst_b_n), .rst_n(rst_b_n), .async_in(level), .sync_out(level_out));

    logic fifo_ready, fifo_valid;
    logic [4:0] used;

    trc_async_fifo #(.WIDTH(8), .DEPTH_LOG2(4)) fifo (
        .write_clk(clk_a), .write_clr_n(rst_a_n), .write_rst_n(rst_a_n), .write_valid(1'b1), .write_ready(fifo_ready),
        .write_data(data_in), .write_used(used),
        .read_clk(clk_b), .read_clr_n(rst_b_n), .read_rst_n(rst_b_n), .read_valid(fifo_valid), .read_ready(take),
        .read_data(data_out)
    );

endmodule
