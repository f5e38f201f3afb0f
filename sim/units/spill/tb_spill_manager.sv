// ============================================================================
// tb_spill_manager.sv
// Spill ring, credits, sessions and resets
// ============================================================================

`timescale 1ns / 1ps

module tb_spill_manager;

    parameter int READ_GAP = 2;

    // ------------------------------------------------------------------------
    // Clocks and resets
    // ------------------------------------------------------------------------

    logic core_clk = 1'b0, sdram_clk = 1'b0, tx_clk = 1'b0, rx_clk = 1'b0;
    logic core_rst_n = 1'b1, sdram_rst_n = 1'b1, tx_rst_n = 1'b1, rx_rst_n = 1'b1;
    logic sdram_reset_request = 1'b0;

    always #6.667 core_clk  = !core_clk;
    always #5.000 sdram_clk = !sdram_clk;
    always #4.000 tx_clk    = !tx_clk;
    always #4.050 rx_clk    = !rx_clk;

    // ------------------------------------------------------------------------
    // Device
    // ------------------------------------------------------------------------

    logic         slot_valid = 1'b0, slot_ready, slot_last;
    logic [63:0]  slot_data;
    logic [16:0]  register_fill;
    logic [15:0]  register_session;
    logic [31:0]  register_credits_ignored, slots_lost;
    logic         credit_valid = 1'b0, credit_ready;
    logic [88:0]  credit_data = '0;
    logic         item_valid, item_ready = 1'b0;
    logic [32:0]  item_data;
    logic         spill_xoff;
    logic [16:0]  spill_raise = 17'd12, spill_release = 17'd6;
    logic [15:0]  resend_timeout = 16'd3;

    logic         request_valid, request_ready, request_write;
    logic [15:0]  request_slot;
    logic [31:0]  write_data, read_data;
    logic         write_ready, read_valid;

    logic         sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
    logic [1:0]   sdram_ba;
    logic [12:0]  sdram_a;
    logic [31:0]  sdram_dq_out, sdram_dq_in, model_dq;
    logic         sdram_dq_oe, model_dq_oe;
    logic [3:0]   sdram_dqm;
    int           model_errors, model_refreshes;

    // One millisecond is shortened to ten microseconds
    trc_spill_manager #(.CYCLES_PER_US(100), .US_PER_MS(10)) dut (
        .core_clk                 (core_clk),
        .core_clr_n               (core_rst_n),
        .core_rst_in_n            (core_rst_n),
        .sdram_reset_request      (sdram_reset_request),
        .slot_valid               (slot_valid),
        .slot_ready               (slot_ready),
        .slot_data                (slot_data),
        .slot_last                (slot_last),
        .events_logged            (32'h1234_5678),
        .events_lost              (32'd0),
        .register_fill            (register_fill),
        .register_session         (register_session),
        .register_credits_ignored (register_credits_ignored),
        .slots_lost               (slots_lost),
        .rx_clk                   (rx_clk),
        .rx_clr_n                 (rx_rst_n),
        .rx_rst_in_n              (rx_rst_n),
        .credit_valid             (credit_valid),
        .credit_ready             (credit_ready),
        .credit_data              (credit_data),
        .tx_clk                   (tx_clk),
        .tx_clr_n                 (tx_rst_n),
        .tx_rst_in_n              (tx_rst_n),
        .item_valid               (item_valid),
        .item_ready               (item_ready),
        .item_data                (item_data),
        .sdram_clk                (sdram_clk),
        .sdram_clr_n              (sdram_rst_n),
        .sdram_rst_in_n           (sdram_rst_n),
        .spill_raise              (spill_raise),
        .spill_release            (spill_release),
        .resend_timeout           (resend_timeout),
        .status_interval          (16'd20),
        .xoff_outputs             (4'b0000),
        .spill_xoff               (spill_xoff),
        .request_valid            (request_valid),
        .request_ready            (request_ready),
        .request_write            (request_write),
        .request_slot             (request_slot),
        .write_data               (write_data),
        .write_ready              (write_ready),
        .read_data                (read_data),
        .read_valid               (read_valid)
    );

    trc_sdram_controller #(.READ_GAP(READ_GAP)) controller (
        .sdram_clk     (sdram_clk),
        .sdram_clr_n    (sdram_rst_n),
        .sdram_rst_in_n (sdram_rst_n),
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
        .clk              (sdram_clk),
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

    int failures = 0;

    task automatic fail(input string text);
        failures++;
        if (failures <= 20) $display("%t FAIL %s", $time, text);
    endtask

    // ------------------------------------------------------------------------
    // Slot builder stand-in, core clock
    // ------------------------------------------------------------------------

    function automatic logic [31:0] slot_word(input int slot, input int index);
        return {slot[23:0], index[7:0]};
    endfunction

    int  slots_to_send = 0;
    int  slots_produced = 0;
    int  beat = 0;
    bit  source_checked_reset = 1'b0;

    assign slot_data = {slot_word(slots_produced, 2 * beat), slot_word(slots_produced, 2 * beat + 1)};
    assign slot_last = beat == 127;

    // The slot port moves only on core_clk edges, whenever the far reset
    // asserts
    realtime core_edge_at = 0;

    always @(posedge core_clk) core_edge_at = $realtime;

    always @(slot_ready)
        if (core_rst_n && $realtime != core_edge_at)
            fail($sformatf("slot_ready changed %0t after a core_clk edge", $realtime - core_edge_at));

    // A requested reset closes the port a cycle ahead. An unannounced one
    // may leave it open for three core cycles, the synchronizer's delay.
    int  reset_cycles = 0;
    bit  reset_announced = 1'b0;
    int  beats_after_reset = 0;

    always @(posedge core_clk) begin
        if (sdram_rst_n) begin
            reset_cycles      = 0;
            reset_announced   = sdram_reset_request;
        end else begin
            reset_cycles++;
            if (slot_valid && slot_ready) beats_after_reset++;
        end
        if (!sdram_rst_n && slot_ready && (reset_announced || reset_cycles > 3))
            fail($sformatf("slot port ready %0d cycles into an SDRAM reset", reset_cycles));
        if (slot_valid && slot_ready) begin
            if (beat == 127) begin
                beat <= 0;
                slots_produced <= slots_produced + 1;
            end else begin
                beat <= beat + 1;
            end
        end
        slot_valid <= core_rst_n && (slots_produced + (slot_valid && slot_ready && beat == 127)
                                     < slots_to_send);
    end

    // ------------------------------------------------------------------------
    // Host, transmit clock for items and receive clock for credits
    // ------------------------------------------------------------------------

    int          host_session = 0;
    int          session_numbers = 0;
    longint      host_next = 0;
    int          host_window = 16;
    int          expected_slot = 0;
    bit          expected_known = 1'b0;
    bit          allow_jump = 1'b0;
    int          delivered = 0;
    int          duplicates = 0;
    int          resend_requests = 0;
    int          statuses = 0;
    int          opens = 0;
    int          drop_slot_items = 0;
    int          drop_credits = 0;
    bit          credits_enabled = 1'b1;
    bit          auto_open = 1'b1;
    logic [31:0] status_fields [10];

    // Credits cross on the receive clock, a newer one replaces a waiting one
    logic [88:0]  credit_waiting;
    bit           credit_waiting_valid = 1'b0;

    task automatic send_credit(input logic [7:0] kind, input int session, input longint next,
                               input longint limit, input bit resend);
        if (kind == 8'h11 && drop_credits > 0) begin
            drop_credits--;
            return;
        end
        credit_waiting       = {kind, 16'(session), 32'(next), 32'(limit), resend};
        credit_waiting_valid = 1'b1;
    endtask

    always @(posedge rx_clk) begin
        if (credit_valid && credit_ready) credit_valid <= 1'b0;
        if (credit_waiting_valid && (!credit_valid || credit_ready)) begin
            credit_valid         <= 1'b1;
            credit_data          <= credit_waiting;
            credit_waiting_valid = 1'b0;
        end
    end

    task automatic open_session();
        session_numbers++;
        host_session   = session_numbers;
        host_next      = 0;
        expected_known = 1'b0;
        opens++;
        send_credit(8'h12, host_session, 0, host_window, 1'b0);
    endtask

    // Item parser
    int          item_word = 0;
    logic [7:0]  item_kind;
    int          item_session;
    longint      item_sequence;
    logic [31:0] item_slot_words [256];
    longint      tx_cycle = 0;
    bit          item_reset_seen = 1'b0;
    int          items_cut = 0;

    always @(negedge sdram_rst_n) item_reset_seen = 1'b1;
    longint      last_credit_cycle = 0;

    always @(posedge tx_clk) begin
        tx_cycle++;
        item_ready <= tx_rst_n && ($urandom_range(0, 7) != 0);

        if (item_valid && item_ready) begin
            if (item_data[32]) begin
                // The transmit path drops an item that an SDRAM reset cut
                if (item_word != 0 && !item_reset_seen)
                    fail($sformatf("item cut short, kind %0h at word %0d", item_kind, item_word));
                if (item_word != 0 && item_reset_seen) items_cut++;
                item_reset_seen = 1'b0;
                item_kind    = item_data[31:24];
                item_session = int'(item_data[15:0]);
                item_word    = 1;
            end else if (item_word == 0) begin
                fail("item word without a first word");
            end else begin
                if (item_kind == 8'h01 && item_word == 1) item_sequence = longint'(item_data[31:0]);
                else if (item_kind == 8'h01)              item_slot_words[item_word - 2] = item_data[31:0];
                else                                      status_fields[item_word] = item_data[31:0];
                item_word++;

                if (item_kind == 8'h01 && item_word == 258) begin
                    item_word = 0;
                    take_slot();
                end else if (item_kind == 8'h02 && item_word == 10) begin
                    item_word = 0;
                    take_status();
                end
            end
        end

        if (credits_enabled && host_session != 0 && tx_cycle - last_credit_cycle > 3000) begin
            last_credit_cycle = tx_cycle;
            send_credit(8'h11, host_session, host_next, host_next + host_window, 1'b0);
        end
    end

    task automatic take_slot();
        int slot;
        if (drop_slot_items > 0) begin
            drop_slot_items--;
            return;
        end
        if (item_session != host_session || host_session == 0) return;
        if (item_sequence > host_next) begin
            resend_requests++;
            if (credits_enabled)
                send_credit(8'h11, host_session, host_next, host_next + host_window, 1'b1);
            return;
        end
        if (item_sequence < host_next) begin
            duplicates++;
            return;
        end

        slot = int'(item_slot_words[0][31:8]);
        for (int index = 0; index < 256; index++)
            if (item_slot_words[index] !== slot_word(slot, index))
                fail($sformatf("slot %0d word %0d holds %h", slot, index, item_slot_words[index]));

        // A new session replays from the oldest unacknowledged slot, and a
        // card restart may skip the slots it counted as lost
        if (expected_known && slot != expected_slot && !(allow_jump && slot > expected_slot))
            fail($sformatf("slot %0d delivered, expected %0d", slot, expected_slot));
        if (!expected_known && delivered != 0 && slot > expected_slot && !allow_jump)
            fail($sformatf("session starts at slot %0d past %0d", slot, expected_slot));
        if (!expected_known && slot < expected_slot) duplicates++;
        else                                         delivered++;
        expected_slot  = slot + 1;
        expected_known = 1'b1;
        host_next++;
    endtask

    // The ignored credits never step back, in the register or in the status
    // items, also across an SDRAM reset
    logic [31:0] ignored_register_last = '0, ignored_status_last = '0;

    always @(posedge core_clk) begin
        if (register_credits_ignored < ignored_register_last)
            fail($sformatf("credits ignored stepped back from %0d to %0d", ignored_register_last,
                           register_credits_ignored));
        ignored_register_last = register_credits_ignored;
    end

    task automatic take_status();
        statuses++;
        if (status_fields[1] - status_fields[3] != status_fields[5])
            fail("status fill differs from written less acknowledged");
        if (status_fields[9] < ignored_status_last)
            fail($sformatf("status credits ignored stepped back from %0d to %0d", ignored_status_last,
                           status_fields[9]));
        ignored_status_last = status_fields[9];
        if (auto_open && (item_session != host_session || host_session == 0)) begin
            open_session();
        end else if (credits_enabled && host_session != 0) begin
            send_credit(8'h11, host_session, host_next, host_next + host_window, 1'b0);
        end
    endtask

    // ------------------------------------------------------------------------
    // Cases
    // ------------------------------------------------------------------------

    task automatic wait_delivered(input int count, input int limit_us);
        longint deadline = longint'($time) + longint'(limit_us) * 1000;
        while (delivered < count && longint'($time) < deadline) @(posedge tx_clk);
        if (delivered < count)
            fail($sformatf("only %0d of %0d slots delivered, written %0d sent %0d acknowledged %0d limit %0d",
                           delivered, count, dut.written - dut.base, dut.sent - dut.base, dut.acked - dut.base,
                           dut.limit - dut.base));
    endtask

    task automatic wait_us(input int microseconds);
        #(microseconds * 1000);
    endtask

    int statuses_before, ignored_before, resends_before, duplicates_before;
    int produced_at_reset, delivered_at_reset, acked_at_reset, cut_at_reset;
    int produced_base = 0;

    // SDRAM reset after a number of deliveries or in the middle of a slot
    task automatic sdram_reset_case(input string name, input bit announced, input int deliveries,
                                    input int slots, input int cut_beat);
        int lost_before = int'(slots_lost);
        slots_to_send += slots;
        if (deliveries > 0) wait_delivered(deliveries, 400);
        if (cut_beat >= 0) begin
            wait_us(20);
            while (!(slot_valid && slot_ready && beat == cut_beat)) @(posedge core_clk);
        end
        if (announced) begin
            @(posedge core_clk) sdram_reset_request <= 1'b1;
            @(posedge core_clk);
        end
        @(posedge sdram_clk);
        produced_at_reset  = slots_produced;
        delivered_at_reset = delivered;
        acked_at_reset     = int'(dut.acked);
        cut_at_reset       = beat != 0;
        beats_after_reset  = 0;
        #2 sdram_rst_n = 1'b0;
        allow_jump = 1'b1;
        #200 @(negedge sdram_clk);
        sdram_reset_request = 1'b0;
        sdram_rst_n = 1'b1;
        wait_us(1000);
        $display("case sdram_reset %s: slots lost %0d, cut %0d, beats after the reset %0d, session %0d, %0d delivered, produced %0d",
                 name, int'(slots_lost) - lost_before, cut_at_reset, beats_after_reset, host_session, delivered,
                 slots_produced);
        if (cut_beat >= 0 && !cut_at_reset) fail("no slot cut by the reset");
        // Lost covers every slot the host never had and nothing acknowledged
        // since the last reset, less the cut slot and the snapshot lag. The
        // cut slot completes after the reset and is not taken again.
        if (int'(slots_lost) < produced_at_reset - delivered_at_reset
            || int'(slots_lost) - lost_before > produced_at_reset - produced_base + cut_at_reset - acked_at_reset)
            fail($sformatf("slots lost %0d (total %0d) outside %0d total to %0d", int'(slots_lost) - lost_before,
                           slots_lost, produced_at_reset - delivered_at_reset,
                           produced_at_reset - produced_base + cut_at_reset - acked_at_reset));
        produced_base = produced_at_reset + cut_at_reset;
        // Slots the host held but had not acknowledged count as lost too
        if (delivered + int'(slots_lost) < slots_produced || delivered > slots_produced)
            fail($sformatf("delivered %0d and lost %0d do not cover produced %0d", delivered,
                           slots_lost, slots_produced));
    endtask

    // ------------------------------------------------------------------------
    // Acknowledging credit beside a resend tick
    // ------------------------------------------------------------------------
    // The replay register takes its resend and credit tests a cycle early,
    // and each has a term for a pointer that moves in that cycle. These
    // attempts place a credit that acknowledges one more slot in the cycle
    // before a resend tick, and with its range stage in the tick cycle. The
    // resend tick is the one that finds the timer at the timeout.
    longint sdram_cycle = 0;
    bit     advanced_before = 1'b0;
    int     timer_before = 0;
    int     hits_before_tick = 0;
    int     hits_at_tick = 0;

    always @(posedge sdram_clk) begin
        sdram_cycle++;
        if (dut.millisecond_tick && advanced_before && timer_before >= int'(resend_timeout) && !dut.all_acked)
            hits_before_tick++;
        if (dut.range_stage && dut.resend_due && dut.range_offset != 0)
            hits_at_tick++;
        advanced_before = dut.acked_advanced;
        timer_before    = int'(dut.resend_timer);
    end

    // Counts of this testbench's shortened millisecond
    function automatic int cycles_to_tick();
        return (9 - int'(dut.millisecond_count)) * 100 + (99 - int'(dut.microsecond_count)) + 1;
    endfunction

    task automatic send_acknowledge();
        send_credit(8'h11, host_session, longint'(dut.acked - dut.base) + 1,
                    longint'(dut.limit - dut.base), 1'b0);
    endtask

    task automatic credit_tick_case();
        longint sent_at;
        int     latency;
        int     target;
        int     attempts = 0;

        // Received slots stay unacknowledged, and the timer runs. The window
        // is opened whole first, so that all ten slots can be sent.
        settle_credits();
        credits_enabled = 1'b0;
        slots_to_send += 10;
        wait_delivered(delivered + 10, 400);
        @(negedge sdram_clk);
        sent_at = sdram_cycle;
        send_acknowledge();
        while (!dut.apply_stage) @(negedge sdram_clk);
        latency = int'(sdram_cycle - sent_at);

        while ((hits_before_tick == 0 || hits_at_tick == 0) && attempts < 12) begin
            longint deadline = sdram_cycle + 1000 * (int'(resend_timeout) + 2);
            while (dut.resend_timer != resend_timeout && sdram_cycle < deadline) @(negedge sdram_clk);
            if (dut.resend_timer != resend_timeout) begin
                fail($sformatf("resend timer never reached the timeout of %0d", resend_timeout));
                break;
            end
            target = attempts % 2 == 0 ? latency + 1 : latency - 1;
            if ((attempts / 2) % 3 == 1) target--;
            if ((attempts / 2) % 3 == 2) target++;
            while (cycles_to_tick() != target) @(negedge sdram_clk);
            send_acknowledge();
            attempts++;
            wait_us(2);
        end
        $display("case credit_tick: latency %0d, %0d attempts, %0d before a tick, %0d at a tick",
                 latency, attempts, hits_before_tick, hits_at_tick);
        if (hits_before_tick == 0) fail("no acknowledging credit in the cycle before a resend tick");
        if (hits_at_tick == 0) fail("no acknowledging credit in range with a resend tick");
        credits_enabled = 1'b1;
    endtask

    // ------------------------------------------------------------------------
    // Resend wait measured at the ports
    // ------------------------------------------------------------------------
    // Reads of one resend go up the ring from the acknowledged slot, and a
    // credit during them moves them on, so only a read at or below the last
    // slot read starts a resend. The wait starts at a credit taken at the
    // credit port or at the first read of a slot after every earlier one was
    // acknowledged.
    localparam int MILLISECOND_NS   = 10000;
    localparam int RESEND_MARGIN_NS = 500;

    int      last_read_slot = -1;
    int      highest_read_slot = -1;
    int      resend_starts = 0;
    realtime resend_start_at = 0;
    int      first_reads = 0;
    realtime first_read_at = 0;
    int      credits_taken = 0;
    realtime credit_taken_at = 0;

    always @(negedge sdram_rst_n) begin
        last_read_slot    = -1;
        highest_read_slot = -1;
    end

    always @(posedge sdram_clk)
        if (sdram_rst_n && request_valid && request_ready && !request_write) begin
            if (int'(request_slot) <= last_read_slot) begin
                resend_starts++;
                resend_start_at = $realtime;
            end
            if (int'(request_slot) > highest_read_slot) begin
                highest_read_slot = int'(request_slot);
                first_reads++;
                first_read_at = $realtime;
            end
            last_read_slot = int'(request_slot);
        end

    always @(posedge rx_clk)
        if (credit_valid && credit_ready) begin
            credits_taken++;
            credit_taken_at = $realtime;
        end

    int resend_wait_failures = 0;

    task automatic check_resend_wait(input string start, input realtime started, input int starts_before);
        int      timeout;
        realtime low, high, waited;
        timeout = resend_timeout;
        low     = timeout * MILLISECOND_NS;
        high    = (timeout + 1) * MILLISECOND_NS + RESEND_MARGIN_NS;
        while (resend_starts == starts_before && $realtime < started + high + MILLISECOND_NS) @(posedge sdram_clk);
        if (resend_starts == starts_before) begin
            fail($sformatf("no resend within %0d ns of the %s, RESEND_TIMEOUT %0d", longint'(high), start, timeout));
            resend_wait_failures++;
            return;
        end

        waited = resend_start_at - started;
        $display("case resend_wait: RESEND_TIMEOUT %0d, resend %0d ns after the %s, window %0d to %0d ns",
                 timeout, longint'(waited), start, longint'(low), longint'(high));
        if (waited < low) begin
            fail($sformatf("resend %0d ns after the %s, below RESEND_TIMEOUT %0d ms", longint'(waited), start,
                           timeout));
            resend_wait_failures++;
        end
        if (waited > high) begin
            fail($sformatf("resend %0d ns after the %s, more than 1 ms past RESEND_TIMEOUT %0d ms",
                           longint'(waited), start, timeout));
            resend_wait_failures++;
        end
    endtask

    // Every slot sent and acknowledged, so that no wait runs
    task automatic settle_credits();
        credits_enabled = 1'b1;
        for (int attempt = 0; attempt < 40 && !(slots_produced == slots_to_send && dut.all_acked
                                                 && dut.sent == dut.written); attempt++) begin
            send_credit(8'h11, host_session, host_next, host_next + host_window, 1'b0);
            wait_us(5);
        end
        if (!dut.all_acked || dut.sent != dut.written) fail("slots still unacknowledged before a resend wait");
    endtask

    // Credits that acknowledge one more slot just after a tick, half-way
    // and just before one. Each is sent where the next tick resends nothing,
    // since a resend decided before the credit has crossed is no fault.
    task automatic resend_wait_case(input int timeout);
        longint sent_at;
        int     latency;
        int     phases [3];
        int     starts_before;

        // A short timeout is set only once the slots are out, because its
        // resends would otherwise start again before the last slot is sent
        resend_timeout = 16'd3;
        settle_credits();
        credits_enabled = 1'b0;
        slots_to_send += 5;
        wait_delivered(delivered + 5, 400);
        resend_timeout = 16'(timeout);

        @(negedge sdram_clk);
        sent_at = sdram_cycle;
        send_acknowledge();
        while (!dut.apply_stage) @(negedge sdram_clk);
        latency = int'(sdram_cycle - sent_at);
        phases  = '{990, 500, latency + 2};
        wait_us(1);

        foreach (phases[index]) begin
            int taken_before;
            while (cycles_to_tick() != phases[index] || (timeout > 0 && int'(dut.resend_timer) >= timeout))
                @(negedge sdram_clk);
            taken_before  = credits_taken;
            starts_before = resend_starts;
            send_acknowledge();
            while (credits_taken == taken_before) @(posedge rx_clk);
            check_resend_wait($sformatf("credit %0d cycles before a tick", phases[index]), credit_taken_at,
                              starts_before);
        end
        check_resend_wait("last resend", resend_start_at, resend_starts);

        // First slot sent after every earlier one was acknowledged
        resend_timeout = 16'd3;
        settle_credits();
        resend_timeout = 16'(timeout);
        credits_enabled = 1'b0;
        starts_before = first_reads;
        slots_to_send += 1;
        while (first_reads == starts_before) @(posedge sdram_clk);
        check_resend_wait("first unacknowledged slot", first_read_at, resend_starts);
        settle_credits();
    endtask

    // The controller's final reset stage starts at zero in simulation and
    // would give it no reset edge before the first clock edge, where the
    // model already checks the command pins. It is held high until then.
    initial begin
        force controller.sdram_reset_stage.chain = 1'b1;
        #1 release controller.sdram_reset_stage.chain;
    end

    initial begin
        #2 core_rst_n = 1'b0; sdram_rst_n = 1'b0; tx_rst_n = 1'b0; rx_rst_n = 1'b0;
        #100 core_rst_n = 1'b1; sdram_rst_n = 1'b1; tx_rst_n = 1'b1; rx_rst_n = 1'b1;

        // Stream under session 1, opened when status shows session 0
        slots_to_send = 40;
        wait_delivered(40, 1500);
        $display("case stream: %0d delivered, session %0d, %0d statuses", delivered,
                 host_session, statuses);
        if (opens != 1) fail($sformatf("%0d session opens", opens));

        // No credit, status every interval while slots wait. A credit with
        // the closed window is sent at once, because the periodic one may
        // come after the next slots.
        host_window = 0;
        send_credit(8'h11, host_session, host_next, host_next, 1'b0);
        wait_us(20);
        statuses_before = statuses;
        slots_to_send += 5;
        wait_us(120);
        $display("case status_interval: %0d statuses in 120 us without credit",
                 statuses - statuses_before);
        if (statuses - statuses_before < 4) fail("too few status items while waiting");
        if (delivered != 40) fail("slot sent beyond the limit");
        host_window = 16;
        wait_delivered(45, 200);

        // Lost slot items, resend flag on the gap
        resends_before = resend_requests;
        drop_slot_items = 2;
        slots_to_send += 10;
        wait_delivered(55, 400);
        $display("case resend_flag: %0d gaps seen, %0d delivered", resend_requests - resends_before,
                 delivered);
        if (resend_requests == resends_before) fail("no gap seen after dropped items");

        // Lost final item and no credits, resend timeout
        credits_enabled = 1'b0;
        wait_us(40);
        duplicates_before = duplicates;
        drop_slot_items = 1;
        slots_to_send += 1;
        wait_us(30);
        credits_enabled = 1'b1;
        wait_delivered(56, 300);
        $display("case resend_timeout: %0d delivered", delivered);

        // Lost credits, recovered by status and periodic credits
        drop_credits = 4;
        slots_to_send += 20;
        wait_delivered(76, 600);
        $display("case lost_credits: %0d delivered, %0d credits still to drop", delivered, drop_credits);

        // Credit of another session, ignored and answered by status
        ignored_before = int'(register_credits_ignored);
        statuses_before = statuses;
        send_credit(8'h11, host_session + 7, 0, 100, 1'b0);
        wait_us(20);
        $display("case other_session: credits ignored %0d -> %0d, %0d statuses", ignored_before,
                 register_credits_ignored, statuses - statuses_before);
        if (int'(register_credits_ignored) != ignored_before + 1) fail("credit of another session not counted");
        if (statuses == statuses_before) fail("credit of another session not answered by status");

        // Session open while slots are being sent
        slots_to_send += 30;
        wait_delivered(86, 300);
        open_session();
        wait_delivered(106, 800);
        $display("case session_open: session %0d, %0d delivered, %0d duplicates", host_session,
                 delivered, duplicates);

        // XOFF from the spill marks
        host_window = 0;
        wait_us(20);
        slots_to_send += 14;
        wait_us(150);
        $display("case xoff: fill %0d, xoff %0d", register_fill, spill_xoff);
        if (!spill_xoff) fail("XOFF not raised at the raise mark");
        host_window = 16;
        wait_delivered(120, 600);
        wait_us(20);
        if (spill_xoff) fail("XOFF not released below the release mark");

        // SDRAM reset by request in mid-traffic, slot offered in the first
        // cycle after
        sdram_reset_case("requested", 1'b1, 130, 40, -1);

        // Unannounced SDRAM reset, as on a PLL 2 lock loss, with a slot cut
        // in mid-transfer
        sdram_reset_case("lock_loss", 1'b0, 0, 20, 60);

        // Credit of another session after an SDRAM reset, counted on from
        // the total before it in the register and in the status answer
        ignored_before = int'(register_credits_ignored);
        sdram_reset_case("ignored", 1'b1, 0, 0, -1);
        statuses_before = statuses;
        send_credit(8'h11, host_session + 7, 0, 100, 1'b0);
        wait_us(20);
        $display("case ignored_after_reset: credits ignored %0d -> %0d, status shows %0d, %0d statuses",
                 ignored_before, register_credits_ignored, ignored_status_last, statuses - statuses_before);
        if (int'(register_credits_ignored) < ignored_before + 1)
            fail("credits ignored restarted with the SDRAM reset");
        if (statuses == statuses_before || ignored_status_last != register_credits_ignored)
            fail("status answer differs from the credits ignored register");

        credit_tick_case();

        resend_wait_case(0);
        resend_wait_case(1);
        resend_wait_case(3);
        $display("case resend_wait: %0d resends outside the wait", resend_wait_failures);

        if (model_errors != 0) fail($sformatf("%0d SDRAM model errors", model_errors));
        $display("summary: produced %0d delivered %0d lost %0d duplicates %0d statuses %0d opens %0d items cut %0d",
                 slots_produced, delivered, slots_lost, duplicates, statuses, opens, items_cut);
        if (failures == 0) $display("PASS tb_spill_manager");
        else               $fatal(1, "FAIL tb_spill_manager: %0d failures", failures);
        $finish;
    end

    initial begin
        #20ms;
        $fatal(1, "FAIL time-out");
    end

endmodule
