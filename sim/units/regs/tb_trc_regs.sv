// ============================================================================
// tb_trc_regs.sv
// Self-checking testbench for the register unit
// ============================================================================

`timescale 1ns/1ps

module tb_trc_regs;

    localparam int LANES = 24;

    logic core_clk = 0, sdram_clk = 0, lane_clk = 0;
    logic core_rst_n = 0, sdram_rst_n = 0;

    always #6.667ns core_clk  = !core_clk;
    always #5ns     sdram_clk = !sdram_clk;
    always #5.1ns   lane_clk  = !lane_clk;

    // ------------------------------------------------------------------------
    // Unit
    // ------------------------------------------------------------------------

    logic        request_valid = 0, request_ready;
    logic [32:0] request_data = '0;
    logic        response_valid, response_complete;
    logic [32:0] response_data;
    logic [7:0]  response_sent_count = '0;

    logic [LANES-1:0][47:0] lane_counts = '0;
    logic [LANES-1:0][7:0]  lane_state  = '0;
    logic                   logged_valid = 0;
    logic [4:0]             logged_lane  = '0;
    logic [LANES-1:0]       count_late = '0, count_truncated = '0, count_drop = '0;
    logic [LANES-1:0]       count_parity = '0, count_discarded = '0;
    logic                   slots_written = 0, slots_lost_valid = 0;
    logic [15:0]            slots_lost_count = '0;
    logic [7:0]             slots_sent_count = '0, frames_dropped_count = '0, fcs_error_count = '0;
    logic [7:0]             slots_resent_count = '0, credits_ignored_count = '0;
    logic [16:0]            ring_fill = 17'd1234;

    logic        flash_cs_n, flash_mosi, flash_miso, reload_request;
    logic [3:0]  control;
    logic [8:0]  pre_length;
    logic [7:0]  post_length;
    logic [23:0] lane_enable;
    logic [3:0]  xoff_enable;
    logic [9:0]  ring_threshold;
    logic [5:0]  queue_threshold;
    logic [31:0] spill_raise, spill_release, resend_timeout, status_interval, card_ip;
    logic [31:0] events_logged_total, events_lost_total;
    logic [15:0] slot_timeout;
    logic [47:0] card_mac;

    trc_regs #(.LANES(LANES)) dut (
        .core_clk              (core_clk),
        .core_rst_n            (core_rst_n),
        .request_valid         (request_valid),
        .request_ready         (request_ready),
        .request_data          (request_data),
        .response_valid        (response_valid),
        .response_ready        (1'b1),
        .response_data         (response_data),
        .response_complete     (response_complete),
        .response_sent_count   (response_sent_count),
        .control               (control),
        .pre_length            (pre_length),
        .post_length           (post_length),
        .lane_enable           (lane_enable),
        .xoff_enable           (xoff_enable),
        .ring_threshold        (ring_threshold),
        .queue_threshold       (queue_threshold),
        .spill_raise           (spill_raise),
        .spill_release         (spill_release),
        .slot_timeout          (slot_timeout),
        .resend_timeout        (resend_timeout),
        .status_interval       (status_interval),
        .card_ip               (card_ip),
        .card_mac              (card_mac),
        .status_levels         (16'h0103),
        .lane_counts           (lane_counts),
        .lane_state            (lane_state),
        .logged_valid          (logged_valid),
        .logged_lane           (logged_lane),
        .count_late            (count_late),
        .count_truncated       (count_truncated),
        .count_drop            (count_drop),
        .count_parity          (count_parity),
        .count_discarded       (count_discarded),
        .slots_written         (slots_written),
        .slots_lost_valid      (slots_lost_valid),
        .slots_lost_count      (slots_lost_count),
        .slots_sent_count      (slots_sent_count),
        .frames_dropped_count  (frames_dropped_count),
        .fcs_error_count       (fcs_error_count),
        .sdram_clk             (sdram_clk),
        .sdram_rst_n           (sdram_rst_n),
        .slots_resent_count    (slots_resent_count),
        .credits_ignored_count (credits_ignored_count),
        .ring_fill             (ring_fill),
        .events_logged_total   (events_logged_total),
        .events_lost_total     (events_lost_total),
        .flash_cs_n            (flash_cs_n),
        .flash_mosi            (flash_mosi),
        .flash_miso            (flash_miso),
        .reload_request        (reload_request)
    );

    trc_spi_flash flash_model (
        .sck  (dut.flash.flash_clock.mclk_pin),
        .cs_n (flash_cs_n),
        .mosi (flash_mosi),
        .miso (flash_miso)
    );

    // ------------------------------------------------------------------------
    // Request and response streams
    // ------------------------------------------------------------------------

    logic [32:0] request_words[$];
    logic [31:0] response_words[$];
    logic [31:0] answers[$][$];
    bit          sent_count_frozen = 1'b0;

    always @(posedge core_clk) begin
        if (request_valid && request_ready) void'(request_words.pop_front());
        request_valid <= core_rst_n && request_words.size() != 0;
        request_data  <= (request_words.size() != 0) ? request_words[0] : '0;
        if (response_valid) response_words.push_back(response_data[31:0]);
        if (response_complete) begin
            answers.push_back(response_words);
            response_words.delete();
        end
    end

    // Transmit stand-in, one response leaves 1 us after it is complete
    always @(posedge core_clk) begin
        if (response_complete && !sent_count_frozen)
            fork begin
                #1us;
                response_sent_count <= response_sent_count + 1'b1;
            end join_none
    end

    int failures = 0;

    bit same_cycle_seen = 1'b0;
    always @(posedge core_clk)
        if (dut.clear_globals && dut.clear_lanes && logged_valid) same_cycle_seen = 1'b1;

    // ------------------------------------------------------------------------
    // Shadow of the counter RAMs
    // ------------------------------------------------------------------------

    // Every counter read stolen from the sweep must return the counter as
    // written back by the sweep entries ahead of it.
    logic [31:0] shadow_lane [256];
    logic [31:0] shadow_core [256];
    logic [31:0] stolen_expected;
    bit          stolen_pending = 1'b0;
    int          stolen_reads = 0, stolen_mismatches = 0, forwarded_reads = 0;

    always @(posedge core_clk) begin
        if (dut.stats.lane_write) shadow_lane[dut.stats.stage_d_index] <= dut.stats.lane_new;
        if (dut.stats.core_write) shadow_core[dut.stats.stage_d_index] <= dut.stats.core_new;
        if (stolen_pending && dut.stats.read_done) begin
            stolen_pending <= 1'b0;
            stolen_reads++;
            if (dut.stats.read_data != stolen_expected) stolen_mismatches++;
        end
        if (dut.stats.stage_d_steal) begin
            stolen_pending  <= 1'b1;
            stolen_expected <= dut.stats.stage_d_core_side ? shadow_core[dut.stats.stage_d_index]
                                                           : shadow_lane[dut.stats.stage_d_index];
            if (dut.stats.forward_valid
                && dut.stats.forward_value != (dut.stats.stage_d_core_side ? dut.stats.core_ram_d : dut.stats.lane_ram_d))
                forwarded_reads++;
        end
    end

    task automatic check(bit condition, string message);
        if (!condition) begin
            failures++;
            $display("FAIL %s", message);
        end else begin
            $display("pass %s", message);
        end
    endtask

    // Operations are {op, address, data}, the answer is {op, status, address}
    // and data for each.
    task automatic transact(logic [63:0] operations[$], output logic [31:0] answer[$]);
        int expected;
        expected = answers.size() + 1;
        request_words.push_back({1'b1, 32'h0200_0000});
        request_words.push_back({1'b0, 32'h0010_9C40});
        request_words.push_back({1'b0, 32'hC0A8_010A});
        request_words.push_back({1'b0, 32'h1301_7777});
        request_words.push_back({1'b0, 16'(operations.size()), 16'h0});
        foreach (operations[index]) begin
            request_words.push_back({1'b0, operations[index][63:56], 8'h00, operations[index][47:32]});
            request_words.push_back({1'b0, operations[index][31:0]});
        end
        for (int cycle = 0; cycle < 20000 && answers.size() < expected; cycle++) @(posedge core_clk);
        if (answers.size() >= expected) answer = answers[expected-1];
        else                            answer = '{};
    endtask

    function automatic logic [63:0] read_op(logic [15:0] address);
        return {8'h01, 8'h00, address, 32'h0};
    endfunction

    function automatic logic [63:0] write_op(logic [15:0] address, logic [31:0] data);
        return {8'h02, 8'h00, address, data};
    endfunction

    task automatic read_register(logic [15:0] address, output logic [31:0] value, output logic [7:0] status);
        logic [63:0] operations[$];
        logic [31:0] answer[$];
        operations.push_back(read_op(address));
        transact(operations, answer);
        if (answer.size() == 7) begin
            value  = answer[6];
            status = answer[5][23:16];
        end else begin
            value  = 'x;
            status = 8'hFF;
        end
    endtask

    // ------------------------------------------------------------------------
    // Lane count source, Gray count in a lane clock
    // ------------------------------------------------------------------------

    int lane_increments [LANES][8];

    task automatic bump_lane(int lane, int kind, int times);
        for (int step = 0; step < times; step++) begin
            logic [5:0] binary;
            repeat (10) @(posedge lane_clk);
            lane_increments[lane][kind]++;
            binary = 6'(lane_increments[lane][kind]);
            lane_counts[lane][6*kind +: 6] <= binary ^ (binary >> 1);
        end
    endtask

    task automatic pulse_logged(int lane, int times);
        for (int step = 0; step < times; step++) begin
            @(posedge core_clk);
            logged_valid <= 1'b1;
            logged_lane  <= 5'(lane);
            @(posedge core_clk);
            logged_valid <= 1'b0;
            repeat (2) @(posedge core_clk);
        end
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    initial begin
        logic [63:0] operations[$];
        logic [31:0] answer[$];
        logic [31:0] value;
        logic [7:0]  status;
        logic [31:0] expected_values[$];
        logic [15:0] addresses[$];
        bit          all_match;
        int          lane_base;

        repeat (4) @(posedge core_clk);
        @(posedge sdram_clk) sdram_rst_n <= 1'b1;
        @(posedge core_clk)  core_rst_n  <= 1'b1;
        repeat (300) @(posedge core_clk);

        // Reset values
        addresses       = '{16'h0000, 16'h0008, 16'h0010, 16'h0014, 16'h0018, 16'h001C, 16'h0020, 16'h0024,
                            16'h0028, 16'h002C, 16'h0030, 16'h0034, 16'h0038, 16'h0040, 16'h0044, 16'h0048,
                            16'h0800, 16'h0804, 16'h0808, 16'h000C, 16'h0084};
        expected_values = '{32'h5452_4331, 32'h0, 32'd256, 32'd64, 32'h00FF_FFFF, 32'hF, 32'd96, 32'd16,
                            32'd61440, 32'd49152, 32'd1000, 32'd20, 32'd1000, 32'hC0A8_0132, 32'h0000_020A,
                            32'h5452_4300, 32'h0, 32'h0, 32'h0, 32'h0103, 32'd1234};
        operations.delete();
        foreach (addresses[index]) operations.push_back(read_op(addresses[index]));
        transact(operations, answer);
        all_match = answer.size() == 5 + 2 * addresses.size();
        if (all_match)
            foreach (addresses[index])
                if (answer[6 + 2 * index] != expected_values[index] || answer[5 + 2 * index][23:16] != 8'd0) begin
                    all_match = 1'b0;
                    $display("  0x%04h read 0x%08h", addresses[index], answer[6 + 2 * index]);
                end
        check(all_match, "reset values");
        check(answer.size() > 4 && answer[3] == 32'h0301_7777 && answer[0] == 32'h0200_0000,
              "response header and destination");

        // Write and read of one register in one datagram, in order
        operations = '{read_op(16'h0014), write_op(16'h0014, 32'd32), read_op(16'h0014)};
        transact(operations, answer);
        check(answer.size() == 11 && answer[6] == 32'd64 && answer[8] == 32'd32 && answer[10] == 32'd32
              && post_length == 8'd32, "write then read in datagram order");

        // Status codes and clamping
        operations = '{write_op(16'h0000, 32'h1), read_op(16'h003C), write_op(16'h0100, 32'h5),
                       {8'h07, 8'h00, 16'h0010, 32'h0}, write_op(16'h0010, 32'd300), read_op(16'h0010),
                       read_op(16'h0050), read_op(16'h0138)};
        transact(operations, answer);
        check(answer.size() == 21 && answer[5][23:16] == 8'd2 && answer[7][23:16] == 8'd1
              && answer[9][23:16] == 8'd2 && answer[11][23:16] == 8'd1 && answer[15][23:16] == 8'd0
              && answer[16] == 32'd256 && answer[17][23:16] == 8'd0 && answer[19][23:16] == 8'd1,
              "status codes, read only, missing, bad op, clamp");

        // Lane-domain counts
        fork
            bump_lane(5, 0, 40);
            bump_lane(23, 6, 70);
            bump_lane(0, 1, 3);
        join
        repeat (600) @(posedge core_clk);
        read_register(16'h0100 + 16'(5 * 64) + 16'h00, value, status);
        check(value == 32'd40, "lane 5 EVENTS_SEEN from its Gray count");
        read_register(16'h0100 + 16'(23 * 64) + 16'h28, value, status);
        check(value == 32'd70, "lane 23 RING_OVERRUNS past the 6-bit wrap");
        read_register(16'h0064, value, status);
        check(value == 32'd3 && events_lost_total == 32'd3, "EVENTS_LOST_TOTAL sums the lane counts");

        // Core pulses
        pulse_logged(2, 17);
        @(posedge core_clk) count_parity[7] <= 1'b1;
        repeat (5) @(posedge core_clk);
        count_parity[7] <= 1'b0;
        repeat (600) @(posedge core_clk);
        read_register(16'h0100 + 16'(2 * 64) + 16'h04, value, status);
        check(value == 32'd17, "lane 2 EVENTS_LOGGED from pulses");
        read_register(16'h0100 + 16'(7 * 64) + 16'h2C, value, status);
        check(value == 32'd5, "lane 7 PARITY_ERRORS from pulses");
        read_register(16'h0060, value, status);
        check(value == 32'd17, "EVENTS_LOGGED_TOTAL");

        // Reads of a counter that changes every cycle, at shifting phases of
        // the sweep, so that some meet the write-back of their own counter
        fork
            begin
                count_parity[9] <= 1'b1;
                repeat (8000) @(posedge core_clk);
                count_parity[9] <= 1'b0;
            end
            for (int round = 0; round < 12; round++) begin
                operations.delete();
                for (int index = 0; index < 32; index++) operations.push_back(read_op(16'h0100 + 16'(9 * 64) + 16'h2C));
                transact(operations, answer);
                repeat (round) @(posedge core_clk);
            end
        join
        repeat (600) @(posedge core_clk);
        read_register(16'h0100 + 16'(9 * 64) + 16'h2C, value, status);
        check(value == 32'd8000, $sformatf("lane 9 PARITY_ERRORS after 8000 cycles of pulses (%0d)", value));
        check(stolen_reads > 300 && stolen_mismatches == 0,
              $sformatf("stolen reads match the counter RAM (%0d reads, %0d wrong)", stolen_reads, stolen_mismatches));
        check(forwarded_reads != 0, $sformatf("stolen reads served by forwarding (%0d)", forwarded_reads));

        // Clear and increment in one cycle leave the increment
        fork
            begin
                operations = '{write_op(16'h0050, 32'h3)};
                transact(operations, answer);
            end
            begin
                @(posedge core_clk iff (dut.bus_write && dut.decode_address == 16'h0050));
                @(posedge core_clk);
                logged_valid <= 1'b1;
                logged_lane  <= 5'd2;
                @(posedge core_clk);
                logged_valid <= 1'b0;
                @(posedge core_clk);
                check(same_cycle_seen, "pulse placed in the clear cycle");
            end
        join
        repeat (600) @(posedge core_clk);
        read_register(16'h0100 + 16'(2 * 64) + 16'h04, value, status);
        check(value == 32'd1, "lane counter clear with increment in the same cycle holds 1");
        read_register(16'h0060, value, status);
        check(value == 32'd1, $sformatf("global counter clear with increment in the same cycle holds 1 (%0d)", value));
        read_register(16'h0100 + 16'(5 * 64), value, status);
        check(value == 32'd0, "cleared lane count reads 0");
        bump_lane(5, 0, 2);
        repeat (600) @(posedge core_clk);
        read_register(16'h0100 + 16'(5 * 64), value, status);
        check(value == 32'd2, "lane count after clear counts new increments only");

        // Flash program, read back, erase, region fault
        operations.delete();
        for (int index = 0; index < 4; index++)
            operations.push_back(write_op(16'h0900 + 16'(4 * index), 32'hA0B0_C0D0 + 32'(index)));
        for (int index = 4; index < 64; index++)
            if (index < 24) operations.push_back(write_op(16'h0900 + 16'(4 * index), 32'hFFFF_FFFF));
        transact(operations, answer);
        operations.delete();
        for (int index = 24; index < 64; index++) operations.push_back(write_op(16'h0900 + 16'(4 * index), 32'hFFFF_FFFF));
        operations = operations[0:31];
        transact(operations, answer);
        operations.delete();
        for (int index = 56; index < 64; index++) operations.push_back(write_op(16'h0900 + 16'(4 * index), 32'hFFFF_FFFF));
        operations.push_back(write_op(16'h0804, 32'h0001_2300));
        operations.push_back(write_op(16'h0800, 32'd3));
        transact(operations, answer);
        do begin
            repeat (200) @(posedge core_clk);
            read_register(16'h0808, value, status);
        end while (value[0]);
        check(flash_model.programs == 1 && flash_model.read_byte(32'h012300) == 8'hA0
              && flash_model.read_byte(32'h012307) == 8'hD1 && flash_model.violations == 0,
              "page program reaches the flash");
        operations = '{write_op(16'h0900, 32'h0), write_op(16'h0904, 32'h0), write_op(16'h0800, 32'd1)};
        transact(operations, answer);
        do begin
            repeat (200) @(posedge core_clk);
            read_register(16'h0808, value, status);
        end while (value[0]);
        read_register(16'h0904, value, status);
        check(value == 32'hA0B0_C0D1, "page read back into the buffer");
        operations = '{write_op(16'h0800, 32'd2)};
        transact(operations, answer);
        do begin
            repeat (200) @(posedge core_clk);
            read_register(16'h0808, value, status);
        end while (value[0]);
        check(flash_model.erases == 1 && flash_model.read_byte(32'h012300) == 8'hFF, "sector erase");
        operations = '{write_op(16'h0804, 32'h0070_0000), write_op(16'h0800, 32'd3), read_op(16'h0808)};
        transact(operations, answer);
        repeat (2000) @(posedge core_clk);
        check(answer.size() == 11 && answer[10] == 32'h4 && flash_model.programs == 1,
              "program at 0x700000 refused with region fault");
        operations = '{write_op(16'h0804, 32'h006F_FF00), write_op(16'h0800, 32'd2), read_op(16'h0808)};
        transact(operations, answer);
        check(answer.size() == 11 && answer[10][2] == 1'b0 && answer[10][0] == 1'b1, "erase at 0x6FFF00 accepted");
        do begin
            repeat (200) @(posedge core_clk);
            read_register(16'h0808, value, status);
        end while (value[0]);

        // Reload waits for its response to leave
        sent_count_frozen = 1'b1;
        operations = '{write_op(16'h0FFC, 32'h5245_4C44)};
        transact(operations, answer);
        repeat (300) @(posedge core_clk);
        check(reload_request == 1'b0 && dut.reload_armed, "reload held until the response has gone");
        fork
            begin
                @(posedge core_clk) response_sent_count <= response_sent_count + 1'b1;
            end
            begin
                for (int cycle = 0; cycle < 20 && !reload_request; cycle++) @(posedge core_clk);
            end
        join
        check(reload_request == 1'b1 || !dut.reload_armed, "reload requested after the response");
        sent_count_frozen = 1'b0;

        // Core reset in mid-request, then a request in the first cycle after it
        request_words.push_back({1'b1, 32'h0200_0000});
        request_words.push_back({1'b0, 32'h0010_9C40});
        repeat (3) @(posedge core_clk);
        core_rst_n <= 1'b0;
        request_words.delete();
        response_words.delete();
        repeat (5) @(posedge core_clk);
        core_rst_n <= 1'b1;
        @(posedge core_clk);
        #1ps;
        check(request_ready == 1'b1, "request port open in the first cycle after core reset");
        repeat (300) @(posedge core_clk);
        read_register(16'h0014, value, status);
        check(value == 32'd64 && status == 8'd0, "register read after core reset returns the reset value");

        if (failures == 0) $display("tb_trc_regs: PASS");
        else               $display("tb_trc_regs: FAIL (%0d)", failures);
        $finish;
    end

    initial begin
        #20ms;
        $display("tb_trc_regs: FAIL (time-out)");
        $finish;
    end

endmodule
