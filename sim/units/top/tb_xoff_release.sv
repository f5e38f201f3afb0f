// ============================================================================
// tb_xoff_release.sv
// XOFF held across a side reset release
// ============================================================================

`timescale 1ns/1ps

module tb_xoff_release;

    logic lane_clk = 1'b0;
    logic core_clk = 1'b0;
    real  core_phase;

    always #5.0 lane_clk = ~lane_clk;

    initial begin
        if (!$value$plusargs("phase=%f", core_phase)) core_phase = 0.0;
        #(core_phase);
        forever #6.667 core_clk = ~core_clk;
    end

    logic lane_rst_in_n = 1'b0;
    logic core_rst_in_n = 1'b0;

    // Lane request as trc_lane_capture builds it
    // The ring part of xoff_request needs span_valid, so it is first seen two
    // lane cycles after the lane's own final stage releases.
    logic lane_rst_n;
    logic span_valid;
    logic request;

    trc_reset_stage lane_stage (.clk(lane_clk), .clr_n(lane_rst_in_n), .rst_in_n(lane_rst_in_n), .rst_n(lane_rst_n));

    always_ff @(posedge lane_clk or negedge lane_rst_n) begin
        if (!lane_rst_n) begin
            span_valid <= 1'b0;
            request    <= 1'b0;
        end else begin
            span_valid <= 1'b1;
            request    <= span_valid;
        end
    end

    logic [1:0] xoff;

    trc_xoff dut (
        .lane_clk      (lane_clk),
        .lane_clr_n    (lane_rst_in_n),
        .lane_rst_in_n (lane_rst_in_n),
        .lane_request  ({11'd0, request}),
        .core_clk      (core_clk),
        .core_clr_n    (core_rst_in_n),
        .core_rst_in_n (core_rst_in_n),
        .link_present  (1'b1),
        .lane_hold_n   (1'b1),
        .spill_xoff    (1'b0),
        .enable        (2'b11),
        .xoff          (xoff)
    );

    // Check
    bit armed = 1'b0;
    int low_cycles = 0;

    always @(posedge core_clk) begin
        if (armed && !xoff[0]) begin
            low_cycles++;
            $display("ERROR tb_xoff_release: XOFF 0 low at %0t with the lane requesting", $time);
        end
    end

    initial begin
        #100 core_rst_in_n = 1'b1;
        #200 lane_rst_in_n = 1'b1;
        wait (xoff[0]);
        armed = 1'b1;

        repeat (3) begin
            #500 lane_rst_in_n = 1'b0;
            #500 lane_rst_in_n = 1'b1;
        end

        #500;
        if (low_cycles == 0) $display("PASS tb_xoff_release: XOFF held through four side releases");
        else                 $display("FAIL tb_xoff_release: XOFF low for %0d core cycles", low_cycles);
        $finish;
    end

endmodule
