// ============================================================================
// tb_sdram_controller.sv
// Slot bursts, refresh, reset and throughput
// ============================================================================

`timescale 1ns / 1ps

module tb_sdram_controller;

    parameter int CAS_LATENCY = 2;

    localparam int INIT_CYCLES = 20000;

    // ------------------------------------------------------------------------
    // Clock, reset and device
    // ------------------------------------------------------------------------

    logic clk = 1'b0;
    logic rst_n = 1'b1;

    always #5 clk = !clk;

    // The controller's final reset stage starts at zero in simulation and
    // would give it no reset edge before the first clock edge, where the
    // model already checks the command pins. It is held high until then.
    initial begin
        force dut.sdram_reset_stage.chain = 1'b1;
        #1 release dut.sdram_reset_stage.chain;
    end

    initial #2 rst_n = 1'b0;

    logic        request_valid = 1'b0;
    logic        request_ready;
    logic        request_write = 1'b0;
    logic [15:0] request_slot = '0;
    logic [31:0] write_data;
    logic        write_ready;
    logic [31:0] read_data;
    logic        read_valid;

    logic        sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
    logic [1:0]  sdram_ba;
    logic [12:0] sdram_a;
    logic [31:0] sdram_dq_out, sdram_dq_in, model_dq;
    logic        sdram_dq_oe, model_dq_oe;
    logic [3:0]  sdram_dqm;
    int          model_errors, model_refreshes;

    trc_sdram_controller #(
        .CAS_LATENCY (CAS_LATENCY),
        .INIT_CYCLES (INIT_CYCLES)
    ) dut (
        .sdram_clk     (clk),
        .sdram_clr_n    (rst_n),
        .sdram_rst_in_n (rst_n),
        .request_valid (request_valid),
        .request_ready (request_ready),
        .request_write (request_write),
        .request_slot  (request_slot),
        .write_data    (write_data),
        .write_ready   (write_ready),
        .read_data     (read_data),
        .read_valid    (read_valid),
        .sdram_cke     (sdram_cke),
        .sdram_cs_n    (sdram_cs_n),
        .sdram_ras_n   (sdram_ras_n),
        .sdram_cas_n   (sdram_cas_n),
        .sdram_we_n    (sdram_we_n),
        .sdram_ba      (sdram_ba),
        .sdram_a       (sdram_a),
        .sdram_dq_out  (sdram_dq_out),
        .sdram_dq_in   (sdram_dq_in),
        .sdram_dq_oe   (sdram_dq_oe),
        .sdram_dqm     (sdram_dqm)
    );

    trc_sdram_model device (
        .clk              (clk),
        .cke              (sdram_cke),
        .cs_n             (sdram_cs_n),
        .ras_n            (sdram_ras_n),
        .cas_n            (sdram_cas_n),
        .we_n             (sdram_we_n),
        .ba               (sdram_ba),
        .a                (sdram_a),
        .dq_in            (sdram_dq_out),
        .controller_dq_oe (sdram_dq_oe),
        .dqm              (sdram_dqm),
        .dq_out           (model_dq),
        .dq_oe            (model_dq_oe),
        .error_count      (model_errors),
        .refresh_count    (model_refreshes)
    );

    assign sdram_dq_in = model_dq_oe ? model_dq : 32'hxxxx_xxxx;

    // ------------------------------------------------------------------------
    // Scoreboard
    // ------------------------------------------------------------------------

    int   failures = 0;
    int   checks = 0;
    logic [7:0] generation = 8'd1;

    function automatic logic [31:0] pattern(input logic [15:0] slot, input int index,
                                            input logic [7:0] tag);
        return {slot, 8'(index), tag ^ 8'(index)};
    endfunction

    // Words go out and come back in request order
    logic [15:0] write_queue [$];
    logic [15:0] read_queue  [$];
    int          write_index = 0;
    int          read_index  = 0;
    longint      cycle = 0;
    longint      last_read_cycle = 0;
    longint      last_write_cycle = 0;

    always_ff @(posedge clk) cycle <= cycle + 1;

    assign write_data = write_queue.size() != 0
                      ? pattern(write_queue[0], write_index, generation) : 32'hxxxx_xxxx;

    // The testbench samples at the falling edge and moves the write word
    // just after the rising edge, so it never races the controller
    logic take_word = 1'b0;

    always @(negedge clk) begin
        take_word = rst_n && write_ready;
        if (take_word && write_queue.size() == 0) begin
            $display("FAIL write_ready with no write outstanding");
            failures++;
        end
        if (rst_n && read_valid) begin
            if (read_queue.size() == 0) begin
                $display("FAIL read data with no read outstanding");
                failures++;
            end else begin
                checks++;
                if (read_data !== pattern(read_queue[0], read_index, generation)) begin
                    if (failures < 10)
                        $display("FAIL slot %0d word %0d: read %h expected %h", read_queue[0],
                                 read_index, read_data, pattern(read_queue[0], read_index, generation));
                    failures++;
                end
                last_read_cycle = cycle;
                read_index++;
                if (read_index == 256) begin
                    read_index = 0;
                    void'(read_queue.pop_front());
                end
            end
        end
    end

    always @(posedge clk) begin
        if (take_word && write_queue.size() != 0) begin
            #1;
            last_write_cycle = cycle;
            write_index++;
            if (write_index == 256) begin
                write_index = 0;
                void'(write_queue.pop_front());
            end
        end
    end

    task automatic request(input bit write, input logic [15:0] slot);
        @(negedge clk);
        request_valid = 1'b1;
        request_write = write;
        request_slot  = slot;
        while (!request_ready) @(negedge clk);
        if (write) write_queue.push_back(slot);
        else       read_queue.push_back(slot);
        @(posedge clk);
        #1 request_valid = 1'b0;
    endtask

    task automatic drain();
        while (write_queue.size() != 0 || read_queue.size() != 0) @(posedge clk);
        repeat (20) @(posedge clk);
    endtask

    task automatic wait_ready();
        while (!request_ready) @(posedge clk);
    endtask

    // ------------------------------------------------------------------------
    // Cases
    // ------------------------------------------------------------------------

    longint start_cycle, refresh_start;
    int     bursts;

    initial begin
        repeat (4) @(posedge clk);
        #1 rst_n = 1'b1;
        wait_ready();

        // Write and read back across banks, halves and rows
        for (int slot = 0; slot < 40; slot++) request(1'b1, 16'(slot * 37));
        for (int slot = 0; slot < 40; slot++) request(1'b0, 16'(slot * 37));
        drain();
        $display("case write_read_back: %0d words checked", checks);

        // Same-bank conflicts, write then read in one bank
        for (int slot = 0; slot < 8; slot++) begin
            request(1'b1, 16'(100 + 4 * slot));
            request(1'b0, 16'(100 + 4 * slot));
        end
        request(1'b1, 16'hFFFF);
        request(1'b0, 16'hFFFF);
        drain();
        $display("case same_bank: %0d words checked", checks);

        // Streaming write throughput
        bursts = 64;
        refresh_start = model_refreshes;
        start_cycle = cycle;
        for (int slot = 0; slot < bursts; slot++) request(1'b1, 16'(1000 + slot));
        drain();
        $display("measure write_stream: %0d bursts in %0d cycles, %0d refreshes, %.1f cycles per burst",
                 bursts, last_write_cycle - start_cycle + 1, model_refreshes - refresh_start,
                 real'(last_write_cycle - start_cycle + 1) / bursts);

        // Streaming read throughput
        refresh_start = model_refreshes;
        start_cycle = cycle;
        for (int slot = 0; slot < bursts; slot++) request(1'b0, 16'(1000 + slot));
        drain();
        $display("measure read_stream: %0d bursts in %0d cycles, %0d refreshes, %.1f cycles per burst",
                 bursts, last_read_cycle - start_cycle + 1, model_refreshes - refresh_start,
                 real'(last_read_cycle - start_cycle + 1) / bursts);

        // Alternating write and read, as the spill ring runs under load
        refresh_start = model_refreshes;
        start_cycle = cycle;
        for (int slot = 0; slot < bursts; slot++) begin
            request(1'b1, 16'(2000 + slot));
            request(1'b0, 16'(1000 + slot));
        end
        drain();
        $display("measure alternating: %0d bursts in %0d cycles, %0d refreshes, %.1f cycles per burst",
                 2 * bursts, last_read_cycle - start_cycle + 1, model_refreshes - refresh_start,
                 real'(last_read_cycle - start_cycle + 1) / (2 * bursts));

        // Refresh under load for well over 40 intervals
        refresh_start = model_refreshes;
        start_cycle = cycle;
        for (int slot = 0; slot < 160; slot++) begin
            request(1'b1, 16'(3000 + slot));
            if (slot >= 2) request(1'b0, 16'(3000 + slot - 2));
        end
        request(1'b0, 16'(3158));
        request(1'b0, 16'(3159));
        drain();
        $display("case refresh_under_load: %0d refreshes in %0d cycles, model errors %0d",
                 model_refreshes - refresh_start, cycle - start_cycle, model_errors);
        if (model_refreshes - refresh_start < int'((cycle - start_cycle) / 780) - 1) begin
            $display("FAIL too few refreshes");
            failures++;
        end

        // Reset in mid-traffic, request held from the first cycle after it
        fork
            begin
                request(1'b1, 16'd500);
                request(1'b1, 16'd501);
            end
            begin
                repeat (300) @(posedge clk);
            end
        join_any
        disable fork;
        @(negedge clk);
        rst_n = 1'b0;
        request_valid = 1'b0;
        repeat (3) @(posedge clk);
        write_queue.delete();
        read_queue.delete();
        write_index = 0;
        read_index = 0;
        generation = 8'd2;
        @(negedge clk);
        rst_n = 1'b1;
        request_valid = 1'b1;
        request_write = 1'b1;
        request_slot  = 16'd600;
        @(negedge clk);
        if (request_ready) begin
            $display("FAIL request accepted before initialization");
            failures++;
        end
        begin
            automatic longint held = cycle;
            while (!request_ready) @(negedge clk);
            write_queue.push_back(16'd600);
            @(posedge clk);
            #1 request_valid = 1'b0;
            $display("case reset_first_cycle: request held %0d cycles until initialization done",
                     cycle - held);
            if (cycle - held < INIT_CYCLES) begin
                $display("FAIL request accepted %0d cycles after reset", cycle - held);
                failures++;
            end
        end
        request(1'b1, 16'd601);
        request(1'b0, 16'd600);
        request(1'b0, 16'd601);
        drain();

        $display("model errors %0d, refreshes %0d, words checked %0d", model_errors,
                 model_refreshes, checks);
        if (model_errors != 0) failures++;
        if (checks < 40000) begin
            $display("FAIL only %0d words checked", checks);
            failures++;
        end
        if (failures == 0) $display("PASS tb_sdram_controller CL%0d", CAS_LATENCY);
        else               $fatal(1, "FAIL tb_sdram_controller CL%0d: %0d failures", CAS_LATENCY, failures);
        $finish;
    end

    initial begin
        #100ms;
        $fatal(1, "FAIL time-out");
    end

endmodule
