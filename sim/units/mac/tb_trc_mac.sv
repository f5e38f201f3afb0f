// ============================================================================
// tb_trc_mac.sv
// Self-checking testbench for the MAC unit
// ============================================================================

`timescale 1ns/1ps

module tb_trc_mac;

    localparam logic [47:0] CARD_MAC = 48'h020A_5452_4300;

    // ------------------------------------------------------------------------
    // Clocks and resets
    // ------------------------------------------------------------------------

    logic tx_clk = 0, tx_clk_90 = 0, core_clk = 0, sdram_clk = 0;
    logic tx_rst_n = 0, rx_rst_n = 0, core_rst_n = 0, sdram_rst_n = 0;
    logic rx_clk;

    always #4ns     tx_clk    = !tx_clk;
    initial begin
        #2ns;
        forever #4ns tx_clk_90 = !tx_clk_90;
    end
    always #6.667ns core_clk  = !core_clk;
    always #5ns     sdram_clk = !sdram_clk;

    // ------------------------------------------------------------------------
    // Unit and host
    // ------------------------------------------------------------------------

    logic         rgmii_txc, rgmii_tx_ctl, rgmii_rx_ctl;
    logic [3:0]   rgmii_txd, rgmii_rxd;
    logic         item_valid = 0, item_ready;
    logic [32:0]  item_data = '0;
    logic         credit_valid;
    logic [88:0]  credit_data;
    logic         request_valid, request_ready;
    logic [32:0]  request_data;
    logic         response_valid = 0, response_ready;
    logic [32:0]  response_data = '0;
    logic [7:0]   frames_dropped_count, fcs_error_count, slots_sent_count, response_sent_count;

    trc_mac dut (
        .tx_clk               (tx_clk),
        .tx_clk_90            (tx_clk_90),
        .tx_clr_n             (tx_rst_n),
        .tx_rst_in_n          (tx_rst_n),
        .rx_clk               (rx_clk),
        .rx_clr_n             (rx_rst_n),
        .rx_rst_in_n          (rx_rst_n),
        .core_clk             (core_clk),
        .core_clr_n           (core_rst_n),
        .core_rst_in_n        (core_rst_n),
        .sdram_clk            (sdram_clk),
        .sdram_clr_n          (sdram_rst_n),
        .sdram_rst_in_n       (sdram_rst_n),
        .rgmii_txc            (rgmii_txc),
        .rgmii_txd            (rgmii_txd),
        .rgmii_tx_ctl         (rgmii_tx_ctl),
        .rgmii_rxd            (rgmii_rxd),
        .rgmii_rx_ctl         (rgmii_rx_ctl),
        .card_ip              (32'hC0A8_0132),
        .card_mac             (CARD_MAC),
        .item_valid           (item_valid),
        .item_ready           (item_ready),
        .item_data            (item_data),
        .credit_valid         (credit_valid),
        .credit_data          (credit_data),
        .request_valid        (request_valid),
        .request_ready        (request_ready),
        .request_data         (request_data),
        .request_open         (),
        .response_valid       (response_valid),
        .response_ready       (response_ready),
        .response_data        (response_data),
        .response_complete    (response_closing),
        .response_abort       (1'b0),
        .frames_dropped_count (frames_dropped_count),
        .fcs_error_count      (fcs_error_count),
        .slots_sent_count     (slots_sent_count),
        .response_sent_count  (response_sent_count)
    );

    trc_rgmii_host #(.LOG_FILE("tb_trc_mac_datagrams.hex")) host (
        .rgmii_rxc    (rx_clk),
        .rgmii_rxd    (rgmii_rxd),
        .rgmii_rx_ctl (rgmii_rx_ctl),
        .rgmii_txc    (rgmii_txc),
        .rgmii_txd    (rgmii_txd),
        .rgmii_tx_ctl (rgmii_tx_ctl)
    );

    // ------------------------------------------------------------------------
    // Register bus stand-in, echoes each operation
    // ------------------------------------------------------------------------

    logic [32:0] request_words[$];
    logic [32:0] response_words[$];

    bit core_stall = 1'b0;

    assign request_ready = core_rst_n && !core_stall;

    // Outputs change only on the clock edge, after the unit has sampled them
    always @(posedge core_clk) begin
        if (response_valid && response_ready) void'(response_words.pop_front());
        if (!core_rst_n) begin
            request_words.delete();
            response_words.delete();
        end else if (!dut.request_fifo_read_rst_n) begin
            request_words.delete();
        end else if (request_valid && request_ready) begin
            request_words.push_back(request_data);
            if (request_words.size() >= 5 && request_words.size() == 5 + 2 * request_words[4][31:16]) begin
                foreach (request_words[index]) begin
                    if (index == 3)
                        response_words.push_back({1'b0, 8'h03, request_words[3][23:0]});
                    else if (index >= 5 && index % 2 == 1 && request_words[index][31:24] == 8'h01)
                        response_words.push_back({request_words[index][32:24], 8'h00, request_words[index][15:0]});
                    else if (index >= 6 && index % 2 == 0 && request_words[index-1][31:24] == 8'h01)
                        response_words.push_back({17'h0, request_words[index-1][15:0] ^ 16'hA5A5});
                    else
                        response_words.push_back(request_words[index]);
                end
                request_words.delete();
            end
        end
        response_valid    <= core_rst_n && response_words.size() != 0;
        response_data     <= (response_words.size() != 0) ? response_words[0] : '0;
        response_last     <= response_words.size() == 1 || (response_words.size() > 1 && response_words[1][32]);
    end

    // A datagram is complete in the cycle after its last word, as in the
    // register unit
    logic response_last, response_closing = 1'b0;

    always @(posedge core_clk) response_closing <= response_valid && response_ready && response_last;

    // ------------------------------------------------------------------------
    // Spill manager stand-in
    // ------------------------------------------------------------------------

    logic [88:0]  credits[$];

    always @(posedge sdram_clk) if (credit_valid) credits.push_back(credit_data);

    task automatic push_word(logic [32:0] word);
        item_valid <= 1'b1;
        item_data  <= word;
        @(posedge tx_clk);
        while (!item_ready) @(posedge tx_clk);
        item_valid <= 1'b0;
    endtask

    task automatic push_slot(logic [15:0] session, logic [31:0] sequence_number);
        push_word({1'b1, 8'h01, 8'h00, session});
        push_word({1'b0, sequence_number});
        for (int index = 0; index < 256; index++)
            push_word({1'b0, (index < 2) ? 32'hDEAD_BEEF : {sequence_number[15:0], 16'(index)}});
    endtask

    task automatic push_status(logic [15:0] session);
        push_word({1'b1, 8'h02, 8'h00, session});
        for (int index = 0; index < 9; index++) push_word({1'b0, 32'h5000_0000 + 32'(index)});
    endtask

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

    int failures = 0;

    // The request copy has no ready of its own, so a write into a full
    // request FIFO would be lost without trace.
    int request_overruns = 0;

    always @(posedge rx_clk)
        if (dut.staged_valid && !dut.staged_ready && dut.request_fifo_write_rst_n) request_overruns++;

    // Crossing sides against the far reset
    // Each side must accept and deliver nothing from the moment the far
    // final stage falls. The far stages are sampled on the falling edge, so
    // a transfer on the next rising edge counts only when the far reset was
    // already asserted.
    int far_reset_transfers = 0;
    bit rx_down_at_core, tx_down_at_core, core_down_at_rx, tx_down_at_rx, sdram_down_at_rx;
    bit rx_down_at_tx, core_down_at_tx, rx_down_at_sdram;

    always @(negedge core_clk) begin
        rx_down_at_core = !dut.rx_rst_n;
        tx_down_at_core = !dut.tx_rst_n;
    end

    always @(negedge rx_clk) begin
        core_down_at_rx  = !dut.core_rst_n;
        tx_down_at_rx    = !dut.tx_rst_n;
        sdram_down_at_rx = !dut.sdram_rst_n;
    end

    always @(negedge tx_clk) begin
        rx_down_at_tx   = !dut.rx_rst_n;
        core_down_at_tx = !dut.core_rst_n;
    end

    always @(negedge sdram_clk) rx_down_at_sdram = !dut.rx_rst_n;

    always @(posedge core_clk)
        if ((rx_down_at_core && (request_valid && request_ready || dut.address_taken[0]))
            || (tx_down_at_core && (response_valid && response_ready || dut.address_taken[1]))) begin
            far_reset_transfers++;
            $display("far reset transfer at core_clk, %t", $realtime);
        end

    always @(posedge rx_clk)
        if ((core_down_at_rx && (dut.staged_valid && dut.staged_ready || dut.address_at_rx_valid))
            || (tx_down_at_rx && (dut.arp_valid && dut.arp_ready || dut.destination_taken
                                  || dut.reply_owed && dut.reply_ready))
            || (sdram_down_at_rx && dut.credit_source_valid && dut.credit_source_ready)) begin
            far_reset_transfers++;
            $display("far reset transfer at rx_clk, %t", $realtime);
        end

    always @(posedge tx_clk)
        if ((rx_down_at_tx && (dut.arp_at_tx_valid || dut.destination_at_tx_valid || dut.reply_at_tx_valid))
            || (core_down_at_tx && (dut.tx_response_valid && dut.tx_response_ready || dut.address_at_tx_valid))) begin
            far_reset_transfers++;
            $display("far reset transfer at tx_clk, %t", $realtime);
        end

    always @(posedge sdram_clk)
        if (rx_down_at_sdram && credit_valid) begin
            far_reset_transfers++;
            $display("far reset transfer at sdram_clk, %t", $realtime);
        end

    // The dropped, FCS error and sent counts in core_clk step only by one,
    // also over a receive or transmit reset. A core reset clears them.
    int         count_step_errors = 0;
    logic [7:0] dropped_last = '0, fcs_last = '0, sent_last = '0;

    function automatic bit single_step(logic [7:0] now, logic [7:0] last);
        return now == last || now == last + 8'd1;
    endfunction

    always @(posedge core_clk) begin
        if (core_rst_n && !(single_step(frames_dropped_count, dropped_last) && single_step(fcs_error_count, fcs_last)
                            && single_step(slots_sent_count, sent_last))) begin
            count_step_errors++;
            $display("%t counts moved from %0d %0d %0d to %0d %0d %0d", $time, dropped_last, fcs_last, sent_last,
                     frames_dropped_count, fcs_error_count, slots_sent_count);
        end
        dropped_last = frames_dropped_count;
        fcs_last     = fcs_error_count;
        sent_last    = slots_sent_count;
    end

    // The registered position flags must describe the present byte index
    int position_flag_errors = 0;

    always @(posedge rx_clk) begin
        automatic int index = int'(dut.receive.byte_index);
        if (dut.receive.at_byte_42 != (index == 42) || dut.receive.at_byte_43 != (index == 43)
            || dut.receive.at_byte_44 != (index == 44)
            || dut.receive.at_word_end != (index >= 45 && index <= 305 && index % 4 == 1)
            || (index >= 42 && index <= 306 && int'(dut.receive.word_address) != (index - 30) / 4))
            position_flag_errors++;
    end

    // The registered session compares must equal compares of the registers
    int session_compare_errors = 0;

    always @(posedge tx_clk)
        if (dut.transmit.tx_rst_n)
            for (int bank = 0; bank < 2; bank++)
                if (dut.transmit.session_match[bank]
                        != (dut.transmit.current_session == dut.transmit.bank_session[bank])
                    || dut.transmit.pending_match[bank]
                        != (dut.transmit.pending_session == dut.transmit.bank_session[bank]))
                    session_compare_errors++;

    // Frame field copies
    // Copies loaded like the fields but only while the transmit hold is
    // released. Every read of a field must see its copy, so a field loaded
    // during the hold never reaches a frame. The checksum is recomputed from
    // the copies.
    localparam logic [3:0] STATE_IDLE = 4'd0, STATE_FETCH = 4'd1, STATE_PREPARE = 4'd2,
                           STATE_WAIT_GAP = 4'd3, STATE_FCS = 4'd8;

    logic [47:0] copy_frame_mac, copy_card_mac;
    logic [31:0] copy_frame_ip, copy_card_ip;
    logic [15:0] copy_frame_port, copy_payload_bytes;
    logic        copy_register_frame;
    int          field_errors = 0, field_frames = 0, frames_after_reset = 0;
    bit          reset_seen = 1'b0;

    function automatic logic [15:0] header_sum(logic [15:0] payload_bytes, logic [15:0] identification,
                                               logic [31:0] source_ip, logic [31:0] destination_ip);
        logic [31:0] sum = 32'h0000_C511 + 32'(16'(payload_bytes + 16'd28)) + 32'(identification)
                           + 32'(source_ip[31:16]) + 32'(source_ip[15:0])
                           + 32'(destination_ip[31:16]) + 32'(destination_ip[15:0]);
        sum = {16'h0, sum[15:0]} + {16'h0, sum[31:16]};
        sum = {16'h0, sum[15:0]} + {16'h0, sum[31:16]};
        return ~sum[15:0];
    endfunction

    always @(posedge tx_clk) begin
        automatic logic [3:0] state = dut.transmit.state;
        automatic bit send_reply = dut.transmit.bank_reply[dut.transmit.send_bank];

        // Reads
        if (dut.transmit.tx_clr_n && state >= STATE_PREPARE && state <= STATE_FCS) begin
            if (dut.transmit.frame_mac != copy_frame_mac || dut.transmit.frame_ip != copy_frame_ip
                || dut.transmit.frame_port != copy_frame_port || dut.transmit.payload_bytes != copy_payload_bytes
                || dut.transmit.register_frame != copy_register_frame
                || dut.transmit.card_mac != copy_card_mac || dut.transmit.card_ip != copy_card_ip)
                field_errors++;
            if (state >= STATE_WAIT_GAP && dut.transmit.source != 2'd0
                && dut.transmit.header_checksum != header_sum(copy_payload_bytes, dut.transmit.identification,
                                                              copy_card_ip, copy_frame_ip))
                field_errors++;
            if (state == STATE_PREPARE && dut.transmit.prepare_step == 3'd0) begin
                field_frames++;
                if (reset_seen) frames_after_reset++;
                reset_seen = 1'b0;
            end
        end

        // Loads
        if (!dut.transmit.tx_clr_n) begin
            copy_frame_mac      <= '0;
            copy_frame_ip       <= '0;
            copy_frame_port     <= '0;
            copy_payload_bytes  <= '0;
            copy_register_frame <= 1'b0;
            copy_card_mac       <= trc_mac_pkg::CARD_MAC_RESET;
            copy_card_ip        <= trc_mac_pkg::CARD_IP_RESET;
            reset_seen = 1'b1;
        end else if (dut.transmit.tx_rst_n) begin
            if (dut.transmit.address_seen && state == STATE_IDLE)
                {copy_card_mac, copy_card_ip} <= dut.transmit.address_data;
            if (state == STATE_IDLE) begin
                copy_frame_mac      <= dut.transmit.arp_pending ? dut.transmit.arp_data[79:32]
                                       : send_reply ? dut.transmit.reply_data[95:48]
                                       : dut.transmit.current_destination[95:48];
                copy_frame_ip       <= dut.transmit.arp_pending ? dut.transmit.arp_data[31:0]
                                       : send_reply ? dut.transmit.reply_data[47:16]
                                       : dut.transmit.current_destination[47:16];
                copy_frame_port     <= send_reply ? dut.transmit.reply_data[15:0]
                                       : dut.transmit.current_destination[15:0];
                copy_register_frame <= 1'b0;
                copy_payload_bytes  <= dut.transmit.arp_pending ? 16'd0
                                       : dut.transmit.bank_slot[dut.transmit.send_bank] ? 16'd1024 : 16'd40;
            end
            if (state == STATE_FETCH && dut.transmit.response_valid) begin
                if (dut.transmit.fetch_slot[0]) copy_frame_mac[47:16] <= dut.transmit.response_data[31:0];
                if (dut.transmit.fetch_slot[1]) {copy_frame_mac[15:0], copy_frame_port} <= dut.transmit.response_data[31:0];
                if (dut.transmit.fetch_slot[2]) copy_frame_ip <= dut.transmit.response_data[31:0];
                if (dut.transmit.fetch_slot[4]) begin
                    copy_register_frame <= 1'b1;
                    copy_payload_bytes  <= 16'd8 + {dut.transmit.response_data[28:16], 3'b000};
                end
            end
        end
    end

    // Race counts
    // The counts sample the unit's own registers on the falling edge, so
    // they do not depend on when the testbench drives.
    int arp_leaving = 0, arp_waiting = 0, session_leaving = 0, session_waiting = 0;
    int credit_leaving = 0, credit_waiting = 0, credit_kept = 0, fill_frees = 0;

    always @(negedge rx_clk)
        if (dut.receive.rx_rst_n) begin
            if (dut.receive.arp_next && dut.receive.arp_valid) begin
                if (dut.receive.arp_ready) arp_leaving++;
                else                       arp_waiting++;
            end
            if (dut.receive.session_next && dut.receive.destination_valid) begin
                if (dut.receive.destination_ready) session_leaving++;
                else                               session_waiting++;
            end
            if (dut.receive.credit_next && dut.receive.credit_valid) begin
                if (dut.receive.credit_ready)                   credit_leaving++;
                else if (dut.receive.credit_holds_session)      credit_kept++;
                else                                            credit_waiting++;
            end
        end

    logic free_before = 1'b0, last_before = 1'b0;

    always @(negedge tx_clk) begin
        if (free_before && last_before && !dut.transmit.filling) fill_frees++;
        free_before = dut.transmit.free_bank;
        last_before = dut.transmit.filling && dut.transmit.fill_count == dut.transmit.fill_last;
    end

    task automatic check(bit condition, string message);
        if (!condition) begin
            failures++;
            $display("FAIL %s", message);
        end else begin
            $display("pass %s", message);
        end
    endtask

    task automatic wait_tx(int cycles);
        repeat (cycles) @(posedge tx_clk);
    endtask

    // Response for the combined write and read of two operations
    task automatic check_response(logic [15:0] tag, int count, string message);
        byte unsigned payload[$];
        wait_tx(3000);
        check(host.responses.size() != 0, {message, " response arrived"});
        if (host.responses.size() == 0) return;
        payload = host.responses.pop_front();
        check(payload.size() == 8 + 8 * count && payload[0] == 8'h03 && payload[1] == 8'h01
              && {payload[2], payload[3]} == tag && {payload[4], payload[5]} == 16'(count),
              {message, " response header"});
    endtask

    // Two frames of one kind while a far reset holds their crossing shut.
    // The far reset is released a chosen number of receive cycles after
    // byte 40 of the second frame, so a sweep of offsets moves the opening
    // of the crossing across the cycle that decides the second take.
    typedef enum int {RACE_ARP, RACE_SESSION, RACE_CREDIT, RACE_SESSION_CREDIT} race_t;

    task automatic send_race_frame(race_t kind, bit second, int offset);
        if (kind == RACE_ARP)
            host.send_arp_request();
        else if (kind == RACE_SESSION || (kind == RACE_SESSION_CREDIT && !second))
            host.send_log_port(8'h12, 16'h0020 + 16'(offset), 32'h0, 32'd64, 32'h0);
        else
            host.send_log_port(8'h11, 16'h0020, 32'h0, 32'd200 + 32'(2 * offset + int'(second)), 32'h0);
    endtask

    task automatic take_race(race_t kind, int offset, int shift);
        bit sdram_side;
        sdram_side = kind == RACE_CREDIT || kind == RACE_SESSION_CREDIT;

        wait_tx(600 + shift);
        if (sdram_side) sdram_rst_n <= 1'b0;
        else            tx_rst_n    <= 1'b0;
        wait_tx(20);
        send_race_frame(kind, 1'b0, offset);

        fork
            send_race_frame(kind, 1'b1, offset);
            begin
                do @(posedge rx_clk); while (dut.receive.byte_index != 11'd40);
                repeat (offset) @(posedge rx_clk);
                if (sdram_side) sdram_rst_n <= 1'b1;
                else            tx_rst_n    <= 1'b1;
            end
        join
    endtask

    initial begin
        logic [63:0] operations[$];
        byte unsigned payload[$];
        int baseline;
        bit all_whole;

        repeat (4) @(posedge core_clk);
        @(posedge sdram_clk) sdram_rst_n <= 1'b1;
        @(posedge core_clk)  core_rst_n  <= 1'b1;
        @(posedge tx_clk)    tx_rst_n    <= 1'b1;
        @(posedge rx_clk)    rx_rst_n    <= 1'b1;
        wait_tx(50);

        // ARP
        host.send_arp_request();
        wait_tx(400);
        check(host.arp_replies == 1 && host.card_mac == CARD_MAC, "ARP reply with the card MAC");

        // Register request of two operations, write then read of one address
        operations = '{{8'h02, 8'h00, 16'h0010, 32'd100}, {8'h01, 8'h00, 16'h0010, 32'd0}};
        host.send_register_request(16'h55AA, operations);
        check_response(16'h55AA, 2, "two operations");

        // Session open reaches the spill side
        host.open_session(16'h0007);
        wait_tx(400);
        check(credits.size() == 1 && credits[0][88:81] == 8'h12 && credits[0][80:65] == 16'h0007
              && credits[0][32:1] == 32'd64, "session open crosses to sdram_clk");
        credits.delete();

        // Slot item under the session
        push_slot(16'h0007, 32'd0);
        wait_tx(1600);
        check(host.log_datagrams == 1 && host.next_sequence == 1, "slot sent as log datagram");
        check(slots_sent_count == 8'd1, "slots sent count in core_clk");

        // Status item answered by a credit
        push_status(16'h0007);
        wait_tx(1500);
        check(host.status_datagrams == 1, "status datagram sent");
        check(credits.size() == 1 && credits[0][88:81] == 8'h11 && credits[0][64:33] == 32'd1
              && credits[0][32:1] == 32'd65, "credit answers the status datagram");
        credits.delete();

        // A dropped credit is repaired by the next status datagram
        host.drop_credit_number = host.credits_sent + 1;
        push_status(16'h0007);
        wait_tx(1500);
        check(host.credits_dropped == 1 && credits.size() == 0, "chosen credit dropped");
        push_status(16'h0007);
        wait_tx(1500);
        check(credits.size() == 1 && credits[0][64:33] == 32'd1, "next status brings a credit");
        credits.delete();

        // Item of another session is discarded
        baseline = host.log_datagrams;
        push_slot(16'h0009, 32'd0);
        wait_tx(1600);
        check(host.log_datagrams == baseline, "item of an unknown session discarded");

        // Receive errors
        payload = '{8'h11, 8'h01, 8'h00, 8'h07, 0, 0, 0, 1, 0, 0, 0, 65, 0, 0, 0, 0};
        baseline = int'(fcs_error_count);
        host.send_udp(16'd21077, payload, 48'h0, 1'b1);
        wait_tx(300);
        check(int'(fcs_error_count) == baseline + 1 && credits.size() == 0, "bad FCS counted and ignored");
        baseline = int'(frames_dropped_count);
        host.send_udp(16'd21077, payload, 48'h02AA_BBCC_DDEE);
        wait_tx(300);
        check(int'(frames_dropped_count) == baseline + 1 && credits.size() == 0, "other MAC dropped");
        host.send_udp(16'd21077, payload, 48'h0, 1'b0, 1'b1);
        wait_tx(300);
        check(int'(frames_dropped_count) == baseline + 2 && credits.size() == 0, "bad IPv4 checksum dropped");
        host.send_udp(16'd21000, payload);
        wait_tx(300);
        check(int'(frames_dropped_count) == baseline + 3, "unknown port dropped");

        // ARP, register response and log datagram due together. A first slot
        // holds the line while the other three become due.
        host.frame_kinds.delete();
        fork
            begin
                push_slot(16'h0007, 32'd1);
                push_slot(16'h0007, 32'd2);
            end
            begin
                wait_tx(700);
                host.send_arp_request();
                operations = '{{8'h01, 8'h00, 16'h0000, 32'd0}};
                host.send_register_request(16'h0101, operations);
            end
        join
        wait_tx(4000);
        check(host.frame_kinds.size() == 4 && host.frame_kinds[0] == "log" && host.frame_kinds[1] == "arp"
              && host.frame_kinds[2] == "response" && host.frame_kinds[3] == "log",
              "priority ARP, then response, then log");
        void'(host.responses.pop_front());

        // Request FIFO filled to exactly 512 words while the core stalls.
        // The stage behind the FIFO takes the first two words, so the
        // requests hold 514 words.
        baseline = int'(frames_dropped_count);
        core_stall = 1'b1;
        operations.delete();
        for (int index = 0; index < 32; index++) operations.push_back({8'h01, 8'h00, 16'h0010, 32'd0});
        for (int request = 0; request < 7; request++) host.send_register_request(16'h0300 + 16'(request), operations);
        operations = operations[0:12];
        host.send_register_request(16'h0307, operations);
        operations = operations[0:0];
        host.send_register_request(16'h0308, operations);
        wait_tx(300);
        check(dut.staged_used == 10'd512 && dut.request_stage.out_valid && dut.request_stage.spare_valid
              && int'(frames_dropped_count) == baseline + 1,
              "request FIFO fills to 512 words behind the two of its output stage and the next request is dropped");
        core_stall = 1'b0;
        wait_tx(8000);
        all_whole = host.responses.size() == 8;
        for (int request = 0; request < 8 && all_whole; request++) begin
            payload = host.responses.pop_front();
            all_whole = payload.size() == ((request < 7) ? 264 : 112)
                        && {payload[2], payload[3]} == 16'h0300 + 16'(request);
        end
        check(all_whole, "eight whole responses after the stall");
        host.responses.delete();
        operations = '{{8'h01, 8'h00, 16'h0000, 32'd0}};

        // Transmit reset in mid-frame, then an item in the first cycle after it
        baseline = host.fcs_failures;
        fork push_slot(16'h0007, 32'd3); join_none
        wait_tx(1000);
        tx_rst_n <= 1'b0;
        wait_tx(20);
        @(negedge tx_clk) tx_rst_n <= 1'b1;
        #1ps;
        check(item_ready == 1'b0, "item port closed until its reset stage releases");
        @(posedge tx_clk);
        #1ps;
        check(item_ready == 1'b1, "item port open in the first cycle after transmit reset");
        wait_tx(400);
        check(host.fcs_failures == baseline + 1, "cut frame seen by the host as a bad frame");
        host.fcs_failures = baseline;
        host.open_session(16'h0008);
        wait_tx(400);
        credits.delete();
        baseline = host.log_datagrams;
        push_slot(16'h0008, 32'd0);
        wait_tx(1600);
        check(host.log_datagrams == baseline + 1, "log datagram after transmit reset");

        // A status of session 0 has no destination until a credit names its
        // sender, which the transmit reset has cleared
        baseline = host.status_datagrams;
        push_status(16'h0000);
        wait_tx(1500);
        check(host.status_datagrams == baseline, "status of session 0 discarded before any credit");
        host.send_credit();
        wait_tx(400);
        credits.delete();
        push_status(16'h0000);
        wait_tx(1500);
        check(host.status_datagrams == baseline + 1 && host.last_status_session == 16'h0000,
              "status of session 0 sent to the sender of the latest credit");
        check(credits.size() == 0, "status of another session not answered by a credit");

        // Receive reset while an ARP request waits behind a log datagram.
        // The transmit side keeps the requester and the latest credit's
        // sender, so neither reply goes to a cleared address.
        baseline = host.arp_replies;
        fork push_slot(16'h0008, 32'd1); join_none
        wait (rgmii_tx_ctl === 1'b1);
        host.send_arp_request();
        wait_tx(30);
        check(dut.transmit.arp_pending && rgmii_tx_ctl, "ARP request waits behind a log datagram");
        rx_rst_n <= 1'b0;
        wait_tx(10);
        @(posedge rx_clk) rx_rst_n <= 1'b1;
        wait_tx(1500);
        check(host.arp_replies == baseline + 1 && host.header_failures == 0,
              "ARP reply after a receive reset goes to its requester");
        baseline = host.status_datagrams;
        push_status(16'h0000);
        wait_tx(1500);
        check(host.status_datagrams == baseline + 1 && host.header_failures == 0,
              "status of session 0 after a receive reset goes to the latest credit's sender");

        // A fill that completes in the cycle that frees the other bank. The
        // last word of the second slot is held until the first slot's bank
        // is freed, and the count shows that both fell in one cycle.
        baseline = host.log_datagrams;
        push_slot(16'h0008, 32'd2);
        wait (rgmii_tx_ctl === 1'b1);
        push_word({1'b1, 8'h01, 8'h00, 16'h0008});
        push_word({1'b0, 32'd3});
        for (int index = 0; index < 255; index++)
            push_word({1'b0, (index < 2) ? 32'hDEAD_BEEF : {16'd3, 16'(index)}});
        do @(posedge tx_clk); while (!dut.transmit.free_bank);
        push_word({1'b0, 32'h0003_00FF});
        wait_tx(2000);
        check(fill_frees == 1 && host.log_datagrams == baseline + 2,
              "a fill completes in the cycle that frees the other bank");

        // Receive reset in mid-frame, then a request
        fork host.send_register_request(16'h0202, operations); join_none
        wait_tx(30);
        rx_rst_n <= 1'b0;
        wait_tx(10);
        @(posedge rx_clk) rx_rst_n <= 1'b1;
        wait_tx(300);
        check(host.responses.size() == 0, "request cut by receive reset is lost");
        host.send_register_request(16'h0203, operations);
        check_response(16'h0203, 1, "request after receive reset");

        // Receive reset while a request is copied into the request FIFO. The
        // core side takes no word after the reset, and the next request is
        // answered.
        operations.delete();
        for (int index = 0; index < 32; index++) operations.push_back({8'h01, 8'h00, 16'h0010, 32'd0});
        fork host.send_register_request(16'h0205, operations); join_none
        do @(posedge rx_clk); while (!(dut.receive.copying && dut.receive.copy_index == 7'd20));
        rx_rst_n <= 1'b0;
        wait_tx(10);
        @(posedge rx_clk) rx_rst_n <= 1'b1;
        wait_tx(3000);
        check(host.responses.size() == 0, "request cut in its copy is lost");
        operations = '{{8'h01, 8'h00, 16'h0000, 32'd0}};
        host.send_register_request(16'h0206, operations);
        check_response(16'h0206, 1, "request after a receive reset in a copy");

        // Receive reset, then transmit reset. The session keeps its log
        // destination through both.
        rx_rst_n <= 1'b0;
        wait_tx(10);
        @(posedge rx_clk) rx_rst_n <= 1'b1;
        wait_tx(100);
        tx_rst_n <= 1'b0;
        wait_tx(20);
        @(posedge tx_clk) tx_rst_n <= 1'b1;
        wait_tx(100);
        baseline = host.log_datagrams;
        push_slot(16'h0008, 32'd4);
        wait_tx(1600);
        check(host.log_datagrams == baseline + 1, "log datagram after a receive reset and a transmit reset");

        // Core reset flushes both register FIFOs, then a request works again
        core_rst_n <= 1'b0;
        wait_tx(10);
        @(posedge core_clk) core_rst_n <= 1'b1;
        @(posedge core_clk);
        #1ps;
        check(dut.request_fifo.read_rst_n == 1'b1, "request FIFO open in the first cycle after core reset");
        host.send_register_request(16'h0204, operations);
        check_response(16'h0204, 1, "request after core reset");

        // Early takes against an entry that waits or leaves in their cycle.
        // Whether an offset meets the leaving entry depends on the phase of
        // the far clock at the release, so every offset runs at three
        // starting points a transmit cycle apart.
        for (int kind = 0; kind < 4; kind++)
            for (int shift = 0; shift < 3; shift++)
                for (int offset = 14; offset < 30; offset++) take_race(race_t'(kind), offset, shift);
        wait_tx(600);
        $display("race counts ARP %0d leaving %0d waiting, session %0d leaving %0d waiting, credit %0d leaving %0d waiting %0d kept",
                 arp_leaving, arp_waiting, session_leaving, session_waiting, credit_leaving, credit_waiting, credit_kept);
        check(arp_leaving != 0 && arp_waiting != 0, "ARP take decided as a waiting request leaves and stays");
        check(session_leaving != 0 && session_waiting != 0, "session take decided as a waiting open leaves and stays");
        check(credit_leaving != 0 && credit_waiting != 0 && credit_kept != 0,
              "credit take decided as a waiting credit leaves, stays and holds a session open");

        check(host.fcs_failures == 0 && host.header_failures == 0, "every received frame well formed");
        check(request_overruns == 0, "request FIFO never written while full");
        check(far_reset_transfers == 0, "no crossing side moves a word while the far side is in reset");
        check(count_step_errors == 0, "dropped, FCS error and sent counts step by one over receive and transmit resets");
        check(session_compare_errors == 0, "registered session compares follow their registers");
        check(position_flag_errors == 0, "registered position flags follow the byte index");
        $display("frame fields read in %0d frames, %0d of them after a transmit reset", field_frames, frames_after_reset);
        check(field_errors == 0 && frames_after_reset != 0, "every frame reads the fields loaded outside the transmit hold");

        if (failures == 0) $display("tb_trc_mac: PASS");
        else               $display("tb_trc_mac: FAIL (%0d)", failures);
        $finish;
    end

    initial begin
        #5ms;
        $display("tb_trc_mac: FAIL (time-out)");
        $finish;
    end

endmodule
