// ============================================================================
// tb_sdram_model_check.sv
// SDRAM model must flag illegal command timing
// ============================================================================

`timescale 1ns / 1ps

module tb_sdram_model_check;

    logic        clk = 1'b0;
    logic [3:0]  command = 4'b0111;
    logic [1:0]  ba = '0;
    logic [12:0] a = '0;
    logic [31:0] model_dq;
    logic        model_dq_oe;
    int          errors, refreshes;

    always #5 clk = !clk;

    trc_sdram_model #(.INIT_NS(1000), .VERBOSE(1'b0)) device (
        .clk              (clk),
        .cke              (1'b1),
        .cs_n             (command[3]),
        .ras_n            (command[2]),
        .cas_n            (command[1]),
        .we_n             (command[0]),
        .ba               (ba),
        .a                (a),
        .dq_in            (32'h0),
        .controller_dq_oe (1'b0),
        .dqm              (4'h0),
        .dq_out           (model_dq),
        .dq_oe            (model_dq_oe),
        .error_count      (errors),
        .refresh_count    (refreshes)
    );

    int failures = 0;

    task automatic issue(input logic [3:0] code, input logic [1:0] bank, input logic [12:0] address);
        @(negedge clk);
        command = code;
        ba      = bank;
        a       = address;
        @(negedge clk);
        command = 4'b0111;
    endtask

    // Two commands on consecutive edges
    task automatic issue_pair(input logic [3:0] first, input logic [3:0] second,
                              input logic [1:0] bank, input logic [12:0] address);
        @(negedge clk);
        command = first;
        ba      = bank;
        a       = address;
        @(negedge clk);
        command = second;
        @(negedge clk);
        command = 4'b0111;
    endtask

    task automatic expect_error(input string text, input int errors_before);
        if (errors == errors_before) begin
            $display("FAIL %s not flagged", text);
            failures++;
        end else begin
            $display("flagged: %s", text);
        end
    endtask

    int errors_before;

    initial begin
        // Legal power-up
        repeat (120) @(negedge clk);
        issue(4'b0010, 2'd0, 13'h0400);
        repeat (2) @(negedge clk);
        issue(4'b0001, 2'd0, 13'h0);
        repeat (7) @(negedge clk);
        issue(4'b0001, 2'd0, 13'h0);
        repeat (7) @(negedge clk);
        issue(4'b0000, 2'd0, 13'h0023);
        repeat (3) @(negedge clk);
        if (errors != 0) begin
            $display("FAIL legal power-up flagged %0d errors", errors);
            failures++;
        end

        // Column command one cycle after ACTIVATE
        errors_before = errors;
        issue_pair(4'b0011, 4'b0101, 2'd0, 13'd5);
        expect_error("tRCD", errors_before);
        repeat (12) @(negedge clk);

        // ACTIVATE to an open bank
        errors_before = errors;
        issue(4'b0011, 2'd1, 13'd5);
        repeat (3) @(negedge clk);
        issue(4'b0011, 2'd1, 13'd6);
        expect_error("ACTIVATE to open bank", errors_before);

        // REFRESH with a bank open
        errors_before = errors;
        repeat (6) @(negedge clk);
        issue(4'b0001, 2'd0, 13'h0);
        expect_error("REFRESH with bank open", errors_before);

        // Precharge then ACTIVATE without tRP
        errors_before = errors;
        repeat (10) @(negedge clk);
        issue_pair(4'b0010, 4'b0011, 2'd1, 13'd7);
        expect_error("tRP", errors_before);

        // Missing refreshes
        errors_before = errors;
        repeat (12000) @(negedge clk);
        issue(4'b0010, 2'd0, 13'h0400);
        repeat (3) @(negedge clk);
        issue(4'b0011, 2'd2, 13'd1);
        expect_error("refresh rate", errors_before);

        if (failures == 0) $display("PASS tb_sdram_model_check, %0d violations flagged", errors);
        else               $fatal(1, "FAIL tb_sdram_model_check: %0d failures", failures);
        $finish;
    end

endmodule
