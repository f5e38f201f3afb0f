// ============================================================================
// tb_lane.sv
// Self-checking lane receiver testbench
// ============================================================================

module tb_lane;
    import trc_lane_pkg::*;
    import trc_chain_pkg::*;

    // ------------------------------------------------------------------------
    // Clocks and resets
    // ------------------------------------------------------------------------

    logic link_clk = 1'b0;
    logic core_clk = 1'b0;
    logic lane_eclk, lane_clk;
    logic core_rst_n = 1'b0;
    logic lane_rst_n = 1'b0;
    logic divider_rst = 1'b1;

    always #2.5   link_clk = !link_clk;
    always #6.667 core_clk = !core_clk;

    ECLKSYNCB edge_gate (.ECLKI(link_clk), .STOP(1'b0), .ECLKO(lane_eclk));
    CLKDIVF divider (.CLKI(lane_eclk), .RST(divider_rst), .ALIGNWD(1'b0), .CDIVX(lane_clk));

    // ------------------------------------------------------------------------
    // Device under test and lane source
    // ------------------------------------------------------------------------

    logic        serial;
    logic [8:0]  pre_length = 9'd256;
    logic [7:0]  post_length = 8'd64;
    logic [9:0]  ring_threshold = 10'd96;
    logic [5:0]  queue_threshold = 6'd16;
    logic        xoff_request;
    logic [LANE_BITS-1:0] lane_counts;
    logic        fifo_valid;
    logic [35:0] fifo_row;
    logic        fifo_ready = 1'b0;
    logic [9:0]  ring_address = '0;
    logic        ring_advance = 1'b0;
    logic [71:0] ring_data;
    logic [15:0] written_count;
    logic        record_consumed = 1'b0;
    logic        drop_done = 1'b0;
    logic        leaf_dropped = 1'b0;
    logic        lane_hold_n = 1'b1;
    logic        lane_freeze_n = 1'b1;
    logic [3:0]  status;
    logic        chain_in_valid = 1'b0;
    logic        chain_in_ready;
    chain_slot_t chain_in = '0;
    logic        chain_out_valid;
    chain_slot_t chain_out;
    logic        xoff_connect = 1'b0;

    trc_lane #(.LANE(5)) dut (
        .lane_clk          (lane_clk),
        .lane_eclk         (lane_eclk),
        .lane_clr_n        (lane_rst_n),
        .lane_rst_in_n     (lane_rst_n),
        .serial_in         (serial),
        .xoff_request      (xoff_request),
        .lane_counts       (lane_counts),
        .core_clk          (core_clk),
        .core_clr_n        (core_rst_n),
        .core_rst_in_n     (core_rst_n),
        .lane_hold_n       (lane_hold_n),
        .lane_freeze_n     (lane_freeze_n),
        .crossing_clr_n    (core_rst_n && lane_hold_n && lane_rst_n),
        .fifo_valid        (fifo_valid),
        .fifo_row          (fifo_row),
        .fifo_ready        (fifo_ready),
        .ring_address      (ring_address),
        .ring_advance      (ring_advance),
        .ring_data         (ring_data),
        .written_count     (written_count),
        .record_consumed   (record_consumed),
        .drop_done         (drop_done),
        .status            (status),
        .dropped           (leaf_dropped),
        .count_late        (1'b0),
        .count_truncated   (1'b0),
        .count_drop        (1'b0),
        .count_parity      (1'b0),
        .count_discarded   (1'b0),
        .lane_enable       (),
        .settings_in       ({12'hFFF, pre_length, post_length, ring_threshold, queue_threshold}),
        .settings_out      (),
        .chain_in_valid    (chain_in_valid),
        .chain_in_ready    (chain_in_ready),
        .chain_in          (chain_in),
        .chain_out_valid   (chain_out_valid),
        .chain_out_ready   (1'b1),
        .chain_out         (chain_out)
    );

    trc_lane_source #(.HALT_WORDS(32)) source (
        .xoff   (xoff_request && xoff_connect),
        .serial (serial)
    );

    // ------------------------------------------------------------------------
    // Check bookkeeping
    // ------------------------------------------------------------------------

    int errors = 0;
    int checks = 0;

    function automatic void check(bit condition, string what);
        checks++;
        if (!condition) begin
            errors++;
            $display("FAIL %0t ns: %s", $time, what);
        end
    endfunction

    // ------------------------------------------------------------------------
    // LANE_STATE read through the register chain
    // ------------------------------------------------------------------------
    `include "read_lane_state.svh"
    `include "read_ring_window.svh"

    // ------------------------------------------------------------------------
    // Stimulus builder
    // ------------------------------------------------------------------------

    typedef enum int { EXPECT_RECORD, EXPECT_HEARTBEAT } kind_t;

    typedef struct {
        kind_t       kind;
        logic [47:0] timestamp;
        logic [15:0] checker_id;
        logic [31:0] expected;
        logic [31:0] actual;
        int          probe_before;
        int          pre;
        int          post;
        bit          epoch_start;
        bit          may_lose;
        int          stream_index;
    } expect_t;

    expect_t expected_entries [$];

    int          stream_index = 0;
    int          probe_value = 0;
    logic [47:0] timestamp_now = 48'h0001_0000_0000;
    int          current_pre = 256;
    int          current_post = 64;
    bit          next_epoch = 1'b1;
    bit          losing = 1'b0;
    int          bad_records = 0;
    int          bad_heartbeats = 0;

    typedef struct {
        int index;
        int pre;
        int post;
    } length_change_t;

    length_change_t length_changes [$];

    logic [35:0] stream_words [$];

    function automatic void put(logic [3:0] kmask, logic [31:0] value);
        stream_words.push_back({kmask, value});
        stream_index++;
    endfunction

    // The stream goes through a lane hex file, as a generated one would
    task automatic write_stream(string path);
        int file;
        file = $fopen(path, "w");
        if (file == 0) $fatal(1, "tb_lane: cannot write %s", path);
        foreach (stream_words[index]) $fwrite(file, "%09h\n", stream_words[index]);
        $fclose(file);
        check(source.load_file(path) == stream_words.size(), "lane source read the whole hex file");
    endtask

    function automatic void probes(int count);
        repeat (count) begin
            put(4'b0000, probe_value);
            probe_value++;
        end
    endfunction

    function automatic void heartbeat(bit corrupt = 1'b0, logic [15:0] middle = 16'h0000);
        logic [7:0]  crc = '0;
        logic [47:0] value;
        timestamp_now = timestamp_now + 48'd1;
        value = {timestamp_now[47:24], middle == 0 ? timestamp_now[23:8] : middle, timestamp_now[7:0]};
        timestamp_now = value;
        for (int index = 5; index >= 0; index--) crc = crc8_byte(crc, value[8*index +: 8]);
        if (corrupt) begin
            crc = crc ^ 8'h01;
            bad_heartbeats++;
        end
        put(4'b1000, {K28_5, value[47:24]});
        put(4'b0000, {value[23:0], crc});
        if (!corrupt)
            expected_entries.push_back('{kind: EXPECT_HEARTBEAT, timestamp: value, checker_id: 0, expected: 0,
                                         actual: 0, probe_before: probe_value, pre: 0, post: 0,
                                         epoch_start: 0, may_lose: 1, stream_index: stream_index});
    endfunction

    function automatic void record(bit corrupt = 1'b0, logic [23:0] start_tail = 24'h0);
        logic [15:0]  crc = 16'hFFFF;
        logic [127:0] body;
        logic [15:0]  checker_id;
        timestamp_now = timestamp_now + 48'd3;
        checker_id = 16'(probe_value * 7 + 3);
        body = {timestamp_now, checker_id, 32'(probe_value) ^ 32'h5A5A_0000, ~32'(probe_value)};
        for (int index = 15; index >= 0; index--) crc = crc16_byte(crc, body[8*index +: 8]);
        if (corrupt) begin
            crc = crc ^ 16'h0100;
            bad_records++;
        end
        put(4'b1000, {K27_7, start_tail});
        put(4'b0000, body[127:96]);
        put(4'b0000, body[95:64]);
        put(4'b0000, body[63:32]);
        put(4'b0000, body[31:0]);
        put(4'b0000, {crc, 16'h0000});
        if (!corrupt) begin
            expected_entries.push_back('{kind: EXPECT_RECORD, timestamp: timestamp_now, checker_id: checker_id,
                                         expected: body[63:32], actual: body[31:0], probe_before: probe_value,
                                         pre: current_pre, post: current_post, epoch_start: next_epoch,
                                         may_lose: losing, stream_index: stream_index});
            next_epoch = 1'b0;
        end
    endfunction

    // Lengths change in the middle of the words between two records
    function automatic void set_lengths(int pre, int post);
        length_changes.push_back('{index: stream_index, pre: pre, post: post});
        current_pre  = pre;
        current_post = post;
    endfunction

    // Heartbeats every 20 words with probe words between
    function automatic void traffic(int words);
        for (int done = 0; done < words; done += 20) begin
            heartbeat();
            probes(18);
        end
    endfunction

    // ------------------------------------------------------------------------
    // Scenario marks, by stream word
    // ------------------------------------------------------------------------

    int mark_pause, mark_resume, mark_halt_pause, mark_halt_resume;
    int mark_burst, mark_pattern, mark_silence, mark_lane_reset, mark_end;
    int mark_d31, overrun_expected;
    int mark_ring_pause, mark_ring_resume;
    int mark_held_replace, mark_held_replace_resume, mark_held_discard, mark_held_discard_resume;
    int probe_at_burst_first;
    logic [47:0] held_replace_first, held_replace_last, held_discard_first, held_discard_record;

    // A stalled leaf sees heartbeats committed while the free rows before the
    // write are at least 5 x (32 - outstanding) + 22 of 512, which with none
    // outstanding is 166 entries.
    localparam int HELD_ENTRIES = (512 - (5 * 32 + 2 + 20)) / 2 + 1;

    function automatic void build();
        // Training preamble, room for three passes
        traffic(7600);

        // Records with lengths written between them
        for (int index = 0; index < 12; index++) begin
            probes(5 + index * 3);
            record();
            heartbeat();
            probes(4 + index % 4);
            case (index)
                3:  set_lengths(100, 10);
                6:  set_lengths(0, 0);
                8:  set_lengths(256, 64);
                default: ;
            endcase
            probes(6);
        end
        traffic(200);

        // CRC errors, CRC-8 errors and D3.1 turned into D4.1. Symbols 1 to 3
        // of a record start are not checked.
        record(1'b1);
        probes(10);
        record(1'b0, 24'h00A5C3);
        heartbeat(1'b1);
        probes(10);
        heartbeat(1'b1);
        probes(8);
        mark_d31 = stream_index;
        for (int index = 0; index < 6; index++) begin
            heartbeat(1'b0, 16'h2320);
            probes(6);
        end
        traffic(100);

        // Queue of 32 records with the leaf stalled, and ring overrun
        mark_pause = stream_index;
        set_lengths(16, 8);
        probes(10);
        losing = 1'b0;
        probe_at_burst_first = probe_value;
        for (int index = 0; index < 40; index++) begin
            if (index >= 32) losing = 1'b1;
            record();
            probes(4);
        end
        losing = 1'b0;
        for (int index = 0; index < 50; index++) begin
            heartbeat();
            probes(18);
        end
        overrun_expected = probe_value - probe_at_burst_first - 768;
        mark_resume = stream_index;
        for (int index = 0; index < 100; index++) heartbeat();
        set_lengths(256, 64);
        traffic(600);
        next_epoch = 1'b1;

        // One record held, the ring threshold alone raises XOFF
        mark_ring_pause = stream_index;
        probes(10);
        record();
        for (int index = 0; index < 40; index++) begin
            heartbeat();
            probes(18);
        end
        mark_ring_resume = stream_index;
        traffic(600);
        next_epoch = 1'b0;

        // XOFF halts the source before the queue fills
        mark_halt_pause = stream_index;
        probes(10);
        for (int index = 0; index < 30; index++) begin
            record();
            probes(4);
        end
        mark_halt_resume = stream_index;
        traffic(600);

        // Held heartbeat replaced by newer ones while the leaf is stalled
        probes(60);
        mark_held_replace = stream_index;
        for (int index = 0; index < HELD_ENTRIES + 34; index++) begin
            heartbeat();
            if (index == 0) held_replace_first = timestamp_now;
            probes(4);
        end
        held_replace_last = timestamp_now;
        probes(60);
        mark_held_replace_resume = stream_index;
        traffic(400);

        // Held heartbeat discarded by a record
        probes(60);
        mark_held_discard = stream_index;
        for (int index = 0; index < HELD_ENTRIES + 4; index++) begin
            heartbeat();
            if (index == 0) held_discard_first = timestamp_now;
            probes(4);
        end
        record();
        held_discard_record = timestamp_now;
        probes(80);
        mark_held_discard_resume = stream_index;
        traffic(400);

        // Code errors, loss, retraining and rejoin
        traffic(100);
        heartbeat();
        probes(2);
        mark_burst = stream_index;
        probes(16);
        losing = 1'b1;
        mark_pattern = stream_index;
        for (int index = 0; index < 280; index++) begin
            heartbeat();
            probes(8);
            record();
            probes(10);
        end
        losing = 1'b0;
        traffic(400);

        // Silence, then a lane reset with records queued
        mark_silence = stream_index;
        traffic(300);
        mark_lane_reset = stream_index;
        for (int index = 0; index < 4; index++) begin
            losing = (index >= 2);
            record();
            probes(12);
        end
        losing = 1'b0;
        traffic(200);
        mark_end = stream_index;
    endfunction

    // ------------------------------------------------------------------------
    // Lane-domain controls
    // ------------------------------------------------------------------------

    bit consume_enable = 1'b1;
    bit drop_hold = 1'b0;

    initial begin
        int next = 0;
        forever begin
            @(negedge lane_clk);
            if (next < length_changes.size() && source.stream_sent >= length_changes[next].index + 3) begin
                pre_length  <= 9'(length_changes[next].pre);
                post_length <= 8'(length_changes[next].post);
                next++;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Leaf model
    // ------------------------------------------------------------------------

    typedef struct {
        logic [35:0] rows [5];
        int          count;
    } entry_t;

    int          logged_records = 0;
    int          logged_heartbeats = 0;
    int          skipped_lost = 0;
    int          lost_rises = 0;
    int          window_words = 0;
    int          offset = 0;
    bit          drop_pending = 1'b0;
    bit          previous_lost = 1'b0;
    logic [47:0] last_heartbeat = '0;

    task automatic core_cycle();
        @(negedge core_clk);
    endtask

    // Reads one row with a random stall in front
    task automatic read_row(output logic [35:0] row);
        if ($urandom_range(3) == 0) repeat ($urandom_range(3)) core_cycle();
        fifo_ready = 1'b1;
        while (!fifo_valid) core_cycle();
        row = fifo_row;
        core_cycle();
        fifo_ready = 1'b0;
    endtask

    function automatic int match_entry(kind_t kind, logic [47:0] timestamp);
        for (int index = 0; index < expected_entries.size(); index++) begin
            if (expected_entries[index].kind == kind && expected_entries[index].timestamp == timestamp)
                return index;
        end
        return -1;
    endfunction

    task automatic serve_record(entry_t entry);
        expect_t     want;
        int          position, pre, post, found, closed;
        logic [47:0] timestamp;
        logic [35:0] window [$];
        bit          cut;

        timestamp = {entry.rows[0][31:0], entry.rows[1][31:16]};
        position  = int'(entry.rows[4][35:20]);
        pre       = int'(entry.rows[4][19:11]);
        post      = int'(entry.rows[4][10:3]);
        found     = match_entry(EXPECT_RECORD, timestamp);
        check(found >= 0, $sformatf("record %h is expected", timestamp));
        if (found < 0) return;

        // Everything ahead of it must be heartbeats or records allowed to be lost
        for (int index = 0; index < found; index++) begin
            if (expected_entries[index].kind == EXPECT_RECORD) begin
                check(expected_entries[index].may_lose,
                      $sformatf("record %h missing before %h", expected_entries[index].timestamp, timestamp));
                skipped_lost++;
            end
        end
        want = expected_entries[found];
        repeat (found + 1) void'(expected_entries.pop_front());

        check(entry.rows[1][15:0] == want.checker_id, "record checker ID");
        check(entry.rows[2][31:0] == want.expected, "record expected value");
        check(entry.rows[3][31:0] == want.actual, "record actual value");
        check(entry.rows[1][35:32] == 0 && entry.rows[0][32] == 0 && entry.rows[4][2:0] == 0, "record zero fields");
        check(post == want.post, $sformatf("record %h post %0d, wanted %0d", timestamp, post, want.post));

        if (want.epoch_start || entry.rows[0][33]) offset = position - want.probe_before;
        check(position - offset == want.probe_before,
              $sformatf("record %h position %0d, offset %0d, probes before %0d", timestamp, position, offset,
                        want.probe_before));
        if (entry.rows[0][33]) check(pre < want.pre, "short record has a clamped pre length");
        else                   check(pre == want.pre, $sformatf("record %h pre %0d, wanted %0d", timestamp, pre, want.pre));

        // Wait for the capture to close or the lane to stop
        closed = 0;
        while (!closed) begin
            if (16'(written_count - 16'(position)) >= 16'(post)) closed = 1;
            else if (status[1]) closed = 2;
            else core_cycle();
        end
        cut = (closed == 2);
        if (cut) post = int'(16'(written_count - 16'(position)));

        read_ring_window(position - pre, pre + post, window);
        for (int index = 0; index < pre + post; index++) begin
            window_words++;
            check(window[index] == with_parity(32'(position - pre + index - offset)),
                  $sformatf("window word %0d of record %h is %h, wanted %h", position - pre + index, timestamp,
                            window[index], with_parity(32'(position - pre + index - offset))));
        end

        while (!consume_enable && !status[1]) core_cycle();
        record_consumed = 1'b1;
        core_cycle();
        record_consumed = 1'b0;
        logged_records++;
    endtask

    task automatic serve_heartbeat(entry_t entry);
        logic [47:0] timestamp;
        int          found;
        timestamp = {entry.rows[0][31:0], entry.rows[1][15:0]};
        check(entry.rows[1][35:16] == 0 && entry.rows[0][33:32] == 0, "heartbeat zero fields");
        if (timestamp == last_heartbeat) return;
        found = match_entry(EXPECT_HEARTBEAT, timestamp);
        check(found >= 0, $sformatf("heartbeat %h is expected", timestamp));
        if (found < 0) return;
        for (int index = 0; index < found; index++)
            if (expected_entries[index].kind == EXPECT_RECORD) begin
                check(expected_entries[index].may_lose,
                      $sformatf("record %h missing before heartbeat %h", expected_entries[index].timestamp, timestamp));
                skipped_lost++;
            end
        repeat (found + 1) void'(expected_entries.pop_front());
        last_heartbeat = timestamp;
        logged_heartbeats++;
    endtask

    // Every entry read, in order
    typedef struct {
        bit          is_record;
        logic [47:0] timestamp;
    } seen_t;

    seen_t seen_entries [$];

    // After every drop the lane starts again with a heartbeat entry, and a
    // record that arrives before that heartbeat is lost.
    bit after_drop = 1'b0;

    initial begin
        entry_t entry;
        int     idle;
        wait (core_rst_n);
        idle = 0;
        forever begin
            if (status[1] && !previous_lost) begin
                drop_pending = 1'b1;
                leaf_dropped = 1'b1;
                lost_rises++;
            end
            previous_lost = status[1];

            if (fifo_valid && (consume_enable || status[1])) begin
                idle = 0;
                read_row(entry.rows[0]);
                entry.count = (entry.rows[0][35:34] == ROW_RECORD) ? RECORD_ROWS : HEARTBEAT_ROWS;
                check(entry.rows[0][35:34] == ROW_RECORD || entry.rows[0][35:34] == ROW_HEARTBEAT, "row type");
                for (int index = 1; index < entry.count; index++) read_row(entry.rows[index]);
                seen_entries.push_back('{entry.count == RECORD_ROWS,
                                         {entry.rows[0][31:0], entry.count == RECORD_ROWS ? entry.rows[1][31:16]
                                                                                          : entry.rows[1][15:0]}});
                if (after_drop) check(entry.count == HEARTBEAT_ROWS, "first entry after a drop is a heartbeat");
                if (after_drop) leaf_dropped = 1'b0;
                after_drop = 1'b0;
                if (entry.count == RECORD_ROWS) serve_record(entry);
                else                            serve_heartbeat(entry);
            end else begin
                idle++;
                if (drop_pending && idle > 40 && !drop_hold) begin
                    drop_done = 1'b1;
                    core_cycle();
                    drop_done = 1'b0;
                    drop_pending = 1'b0;
                    after_drop = 1'b1;
                end
                core_cycle();
            end
        end
    end

    // ------------------------------------------------------------------------
    // Monitors
    // ------------------------------------------------------------------------

    int xoff_rises = 0;
    int queue_at_xoff = -1;
    int span_at_xoff = -1;
    bit watch_ring = 1'b0;
    bit previous_xoff = 1'b0;
    int silent_rises = 0;
    bit previous_silent = 1'b0;

    always @(posedge lane_clk) begin
        if (xoff_request && !previous_xoff) begin
            xoff_rises++;
            if (queue_at_xoff < 0) queue_at_xoff = int'(dut.capture.outstanding);
            if (watch_ring && span_at_xoff < 0)
                span_at_xoff = int'(16'(dut.capture.written - dut.capture.oldest_position));
        end
        previous_xoff <= xoff_request;
    end

    always @(posedge core_clk) begin
        if (status[2] && !previous_silent) silent_rises++;
        previous_silent <= status[2];
    end

    // Protected span against the oldest outstanding record
    // The capture reads its oldest position from a block RAM behind two
    // registers, so the shadow table checks every cycle that the position
    // in use is never younger than the oldest record still outstanding.
    logic [15:0] position_shadow [32];
    int          protect_samples = 0;
    int          protect_errors = 0;

    always @(posedge lane_clk) begin
        if (dut.capture.record_take)
            position_shadow[dut.capture.committed_records[4:0]] <= dut.capture.written;
        if (dut.capture.span_valid && dut.capture.outstanding != 0) begin
            protect_samples++;
            if (16'(position_shadow[dut.capture.consumed_count[4:0]] - dut.capture.oldest_position) >= 16'h8000) begin
                if (protect_errors == 0)
                    $display("tb_lane: oldest position %0d is younger than record %0d at %0d",
                             dut.capture.oldest_position, dut.capture.consumed_count,
                             position_shadow[dut.capture.consumed_count[4:0]]);
                protect_errors++;
            end
        end
    end

    // Each scan's outcome, for the log
    int scans = 0;

    always @(posedge lane_clk) begin
        if (dut.alignment.state == dut.alignment.CENTER) begin
            scans++;
            $display("tb_lane: scan %0d at word %0d, span from tap %0d, %0d taps", scans, source.sent_words,
                     dut.alignment.best_start, dut.alignment.best_length);
        end
    end

    // ------------------------------------------------------------------------
    // Decoder and CRC references
    // ------------------------------------------------------------------------

    function automatic logic [9:0] symbol_bits(string symbol);
        logic [9:0] bits;
        for (int position = 0; position < 10; position++) bits[position] = (symbol[position] == "1");
        return bits;
    endfunction

    task automatic check_code_tables();
        logic [8:0]  table_value [1024][2];
        bit          table_valid [1024][2];
        logic        rd_in, rd_out;
        logic [9:0]  code;
        decoded_t    result;
        logic [8:0]  k_values [12] = '{9'h11C, 9'h13C, 9'h15C, 9'h17C, 9'h19C, 9'h1BC, 9'h1DC, 9'h1FC,
                                        9'h1F7, 9'h1FB, 9'h1FD, 9'h1FE};
        logic [71:0] crc_text = "123456789";
        logic [15:0] crc16 = 16'hFFFF;
        logic [7:0]  crc8 = 8'h00;
        int          mismatches = 0;

        foreach (table_valid[code_index, rd_index]) table_valid[code_index][rd_index] = 1'b0;
        for (int rd_index = 0; rd_index < 2; rd_index++) begin
            for (int value = 0; value < 268; value++) begin
                logic [8:0] symbol_value;
                symbol_value = (value < 256) ? 9'(value) : k_values[value - 256];
                rd_in = 1'(rd_index);
                rd_out = rd_in;
                code = symbol_bits(source.encode_symbol(symbol_value[7:0], symbol_value[8], rd_out));
                check(symbol_encode(symbol_value[7:0], symbol_value[8], rd_in) == code,
                      $sformatf("encoders agree on %h at RD %0d", symbol_value, rd_index));
                table_valid[code][rd_index] = 1'b1;
                table_value[code][rd_index] = symbol_value;
            end
        end

        // Every code at both disparities against the model's encoder
        for (int rd_index = 0; rd_index < 2; rd_index++) begin
            for (int code_index = 0; code_index < 1024; code_index++) begin
                result = symbol_decode(10'(code_index), 1'(rd_index));
                if (result.error == table_valid[code_index][rd_index] ||
                    (table_valid[code_index][rd_index] && {result.k, result.value} != table_value[code_index][rd_index]))
                    mismatches++;
            end
        end
        check(mismatches == 0, $sformatf("decoder matches encoder on all codes (%0d mismatches)", mismatches));

        // Published code words
        rd_out = 1'b0;
        check(source.encode_symbol(K28_5, 1'b1, rd_out) == "0011111010", "K28.5 RD-");
        rd_out = 1'b1;
        check(source.encode_symbol(K28_5, 1'b1, rd_out) == "1100000101", "K28.5 RD+");
        rd_out = 1'b0;
        check(source.encode_symbol(8'hB5, 1'b0, rd_out) == "1010101010", "D21.5");
        rd_out = 1'b0;
        check(source.encode_symbol(8'h23, 1'b0, rd_out) == "1100011001", "D3.1");
        rd_out = 1'b0;
        check(source.encode_symbol(8'h24, 1'b0, rd_out) == "1101011001", "D4.1 RD-");
        rd_out = 1'b0;
        check(source.encode_symbol(K27_7, 1'b1, rd_out) == "1101101000", "K27.7 RD-");
        rd_out = 1'b0;
        check(source.encode_symbol(8'hF1, 1'b0, rd_out) == "1000110111", "D17.7 RD- uses A7");

        for (int index = 8; index >= 0; index--) begin
            crc16 = crc16_byte(crc16, crc_text[8*index +: 8]);
            crc8  = crc8_byte(crc8, crc_text[8*index +: 8]);
        end
        check(crc16 == 16'h29B1, "CRC-16/CCITT-FALSE check value");
        check(crc8 == 8'hF4, "CRC-8 check value");
    endtask

    // Every code at both disparities against the model's decoder, running
    // disparity after errors included. A short table fails the run.
    task automatic check_model_table(string path);
        int          file;
        int          rows = 0;
        int          mismatches = 0;
        int          rd_in, code, value, k, error, rd_out;
        decoded_t    result;
        file = $fopen(path, "r");
        if (file == 0) $fatal(1, "tb_lane: cannot open %s", path);
        while ($fscanf(file, "%d %h %h %d %d %d", rd_in, code, value, k, error, rd_out) == 6) begin
            rows++;
            result = symbol_decode(10'(code), 1'(rd_in));
            if (result.error != 1'(error) || result.rd != 1'(rd_out) ||
                (!error && {result.k, result.value} != {1'(k), 8'(value)})) begin
                mismatches++;
                if (mismatches <= 8)
                    $display("tb_lane: code %03h at RD %0d decodes to %h k %0d error %0d RD %0d, model %h k %0d error %0d RD %0d",
                             code, rd_in, result.value, result.k, result.error, result.rd, value, k, error, rd_out);
            end
        end
        $fclose(file);
        check(rows == 2048, $sformatf("model code table has %0d rows, wanted 2048", rows));
        check(mismatches == 0, $sformatf("decoder matches the model on all codes (%0d mismatches)", mismatches));
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    // The core reset also clears the hold and the lane domain, as in the top
    task automatic core_reset_test();
        @(negedge core_clk);
        core_rst_n    = 1'b0;
        lane_hold_n   = 1'b0;
        lane_freeze_n = 1'b0;
        lane_rst_n    = 1'b0;
        repeat (4) @(negedge core_clk);
        check(fifo_valid == 1'b0 && written_count == 0, "core reset clears the core side at once");
        core_rst_n = 1'b1;
        fifo_ready = 1'b1;
        #0;
        check(fifo_valid == 1'b0, "no row offered in the first cycle after core reset");
        @(negedge core_clk);
        lane_hold_n   = 1'b1;
        lane_freeze_n = 1'b1;
        repeat (3) @(negedge lane_clk);
        lane_rst_n = 1'b1;
        fifo_ready = 1'b0;
        repeat (10) @(negedge lane_clk);
        check(dut.capture.written == 0 && dut.capture.committed_rows == 0 && dut.capture.committed_records == 0,
              "core reset clears the lane pointers");
        check(lane_counts == 0, "core reset clears the lane counters");
        check(!$isunknown({status, written_count, fifo_valid, xoff_request, lane_counts}), "no unknown after core reset");
    endtask

    int count_totals [LANE_KINDS];

    trc_lane_count_totals totals (
        .lane_clk    (lane_clk),
        .clear_n     (core_rst_n),
        .restart_n   (lane_rst_n),
        .lane_counts (lane_counts),
        .totals      (count_totals)
    );

    function automatic int gray_count(int index);
        return count_totals[index];
    endfunction

    task automatic wait_stream(int index);
        while (source.stream_sent < index) @(posedge lane_clk);
    endtask

    // Stalls the leaf from an empty FIFO to the resume mark, checks the rows
    // committed meanwhile and whether a heartbeat is still held, and returns
    // the index of the first entry read after the stall
    task automatic held_stall(int stall_mark, int resume_mark, int rows_wanted, bit held_wanted, string label,
                              output int first_seen);
        logic [9:0] base_rows;
        wait_stream(stall_mark);
        consume_enable = 1'b0;
        check(!fifo_valid && dut.capture.committed_rows == dut.capture.published_rows,
              $sformatf("%s: FIFO empty when the leaf stalls", label));
        base_rows  = dut.capture.committed_rows;
        first_seen = seen_entries.size();

        wait_stream(resume_mark);
        check(10'(dut.capture.committed_rows - base_rows) == 10'(rows_wanted),
              $sformatf("%s: %0d rows committed under the stall, wanted %0d", label,
                        10'(dut.capture.committed_rows - base_rows), rows_wanted));
        check(dut.capture.held_valid == held_wanted,
              $sformatf("%s: heartbeat held %0d, wanted %0d", label, dut.capture.held_valid, held_wanted));
        $display("tb_lane: %s: %0d rows committed under the stall, heartbeat held %0d", label,
                 10'(dut.capture.committed_rows - base_rows), dut.capture.held_valid);
        consume_enable = 1'b1;

        for (int cycle = 0; cycle < 40000 && seen_entries.size() < first_seen + HELD_ENTRIES + 2; cycle++)
            @(posedge core_clk);
        check(seen_entries.size() >= first_seen + HELD_ENTRIES + 2,
              $sformatf("%s: %0d entries read after the stall, wanted %0d", label, seen_entries.size() - first_seen,
                        HELD_ENTRIES + 2));
    endtask

    function automatic void check_seen(int index, bit is_record, logic [47:0] timestamp, string what);
        if (index >= seen_entries.size()) begin
            check(1'b0, $sformatf("%s: entry %0d never read", what, index));
            return;
        end
        check(seen_entries[index].is_record == is_record && seen_entries[index].timestamp == timestamp,
              $sformatf("%s: entry %0d is %s %h, wanted %s %h", what, index,
                        seen_entries[index].is_record ? "record" : "heartbeat", seen_entries[index].timestamp,
                        is_record ? "record" : "heartbeat", timestamp));
    endfunction

    string stream_path;
    string table_path;
    int phase_ps = 0;
    int wander_ps = 150;
    int wander_words = 3000;
    int aligned_at = -1;
    logic [1:0]  state_status;
    logic [11:0] state_data;

    initial begin
        int lost_before, code_before, loss_before, silence_start;

        if (!$value$plusargs("phase_ps=%d", phase_ps)) phase_ps = 0;
        if (!$value$plusargs("wander_ps=%d", wander_ps)) wander_ps = 150;
        if (!$value$plusargs("wander_words=%d", wander_words)) wander_words = 3000;
        source.phase_ps     = phase_ps;
        source.wander_ps    = wander_ps;
        source.wander_words = wander_words;
        source.halt_delay   = 16;
        $display("tb_lane: phase %0d ps, wander %0d ps", phase_ps, wander_ps);

        check_code_tables();
        if (!$value$plusargs("code_table=%s", table_path)) $fatal(1, "tb_lane: +code_table=<file> is required");
        check_model_table(table_path);
        build();
        if (!$value$plusargs("stream=%s", stream_path)) $fatal(1, "tb_lane: +stream=<hex file> is required");
        write_stream(stream_path);

        // Resets, core first
        #40 divider_rst = 1'b0;
        #100 core_rst_n = 1'b1;
        @(negedge lane_clk);
        @(negedge lane_clk);
        lane_rst_n = 1'b1;
        source.start();

        // Training
        while (!status[0] && source.sent_words < 7500) @(posedge core_clk);
        check(status[0] == 1'b1, "lane aligned within the preamble");
        check(source.sent_words <= 2900, $sformatf("aligned after %0d words, a case preamble is 3,000",
                                                   source.sent_words));
        aligned_at = source.sent_words;
        $display("tb_lane: aligned after %0d words, tap %0d", aligned_at, dut.alignment.delay_tap);
        repeat (40) @(posedge core_clk);
        read_lane_state(5, state_status, state_data);
        check(state_status == STATUS_DONE && state_data[0] == 1'b1,
              $sformatf("LANE_STATE status %0d data %03h, aligned", state_status, state_data));
        check(state_data[11:5] == dut.alignment.delay_tap, $sformatf("tap %0d read from LANE_STATE as %0d",
                                                                     dut.alignment.delay_tap, state_data[11:5]));
        check(status[3] == 1'b0 && status[1] == 1'b0, "training and lost low once aligned");

        // Injections are placed by transmitted word, the next one to go is
        // stream word stream_sent
        wait_stream(mark_d31);
        source.inject_d31_flip(source.sent_words + 1);

        // Stalled leaf, 32 outstanding
        wait_stream(mark_pause);
        consume_enable = 1'b0;
        lost_before = gray_count(1);
        wait_stream(mark_resume);
        repeat (200) @(posedge lane_clk);
        check(int'(dut.capture.outstanding) == 32, $sformatf("32 records outstanding, %0d", dut.capture.outstanding));
        check(gray_count(1) - lost_before == 8, $sformatf("8 records lost, %0d", gray_count(1) - lost_before));
        check(gray_count(6) == overrun_expected,
              $sformatf("ring overruns %0d, wanted %0d", gray_count(6), overrun_expected));
        check(xoff_request == 1'b1, "XOFF requested with a full queue");
        check(queue_at_xoff == 17, $sformatf("XOFF rose at %0d outstanding", queue_at_xoff));
        consume_enable = 1'b1;
        while (int'(dut.capture.outstanding) != 0) @(posedge lane_clk);
        repeat (100) @(posedge lane_clk);
        check(xoff_request == 1'b0, "XOFF released after the queue drains");

        // 1024 - (w - p + 256) < 96 first holds at w - p = 673, and the
        // request follows a few cycles after the written count
        wait_stream(mark_ring_pause);
        consume_enable = 1'b0;
        watch_ring = 1'b1;
        wait_stream(mark_ring_resume);
        check(span_at_xoff == 673, $sformatf("ring XOFF at w - p = %0d, wanted 673", span_at_xoff));
        check(int'(dut.capture.outstanding) == 1, "one record held for the ring case");
        watch_ring = 1'b0;
        consume_enable = 1'b1;
        while (int'(dut.capture.outstanding) != 0) @(posedge lane_clk);
        repeat (100) @(posedge lane_clk);
        check(xoff_request == 1'b0, "ring XOFF released");

        // XOFF halts the source, nothing is lost
        wait_stream(mark_halt_pause);
        xoff_connect = 1'b1;
        consume_enable = 1'b0;
        lost_before = gray_count(1);
        while (!source.halted) @(posedge lane_clk);
        repeat (2000) @(posedge lane_clk);
        check(int'(dut.capture.outstanding) < 32, "halt keeps the queue below 32");
        check(source.halt_latency <= 64, $sformatf("source halted %0d words after XOFF", source.halt_latency));
        consume_enable = 1'b1;
        wait_stream(mark_halt_resume);
        check(gray_count(1) == lost_before, "no record lost under XOFF");
        xoff_connect = 1'b0;

        // The newest heartbeat waits above the committed rows, and only it
        // follows the committed ones
        begin
            int first;
            held_stall(mark_held_replace, mark_held_replace_resume, 2 * HELD_ENTRIES, 1'b1, "held replace", first);
            for (int index = 0; index < HELD_ENTRIES; index++)
                check_seen(first + index, 1'b0, held_replace_first + 48'(index), "held replace");
            check_seen(first + HELD_ENTRIES, 1'b0, held_replace_last, "held replace, newest heartbeat");
            if (first + HELD_ENTRIES + 1 < seen_entries.size())
                check(!seen_entries[first + HELD_ENTRIES + 1].is_record &&
                      seen_entries[first + HELD_ENTRIES + 1].timestamp > held_replace_last,
                      "held replace: no replaced heartbeat read later");

            // A record discards the held heartbeat and takes its rows
            held_stall(mark_held_discard, mark_held_discard_resume, 2 * HELD_ENTRIES + 5, 1'b0, "held discard", first);
            for (int index = 0; index < HELD_ENTRIES; index++)
                check_seen(first + index, 1'b0, held_discard_first + 48'(index), "held discard");
            check_seen(first + HELD_ENTRIES, 1'b1, held_discard_record, "held discard, record");
            if (first + HELD_ENTRIES + 1 < seen_entries.size())
                check(!seen_entries[first + HELD_ENTRIES + 1].is_record &&
                      seen_entries[first + HELD_ENTRIES + 1].timestamp > held_discard_record,
                      "held discard: the entry after the record is a later heartbeat");
        end

        // Code errors lead to a loss, the leaf holds drop done past alignment
        code_before = gray_count(3);
        loss_before = gray_count(5);
        wait_stream(mark_burst);
        source.inject_invalid(source.sent_words + 1, 20 * 4);
        drop_hold = 1'b1;
        while (!status[1]) @(posedge core_clk);
        check(gray_count(5) - loss_before == 1, "one alignment loss");
        check(gray_count(3) - code_before == 16, $sformatf("16 code errors to the loss, %0d", gray_count(3) - code_before));
        while (!status[0]) @(posedge core_clk);
        repeat (100) wait_stream(source.stream_sent + 1);

        // Drop done follows a heartbeat, so the next record comes before
        // the heartbeat that opens the FIFO
        while ((source.stream_sent - mark_pattern) % 26 != 6) wait_stream(source.stream_sent + 1);
        drop_hold = 1'b0;
        check(status[3] == 1'b0, "realigned");

        // Silence, with bit 2 of a D0.0 flipped in the idle words. The
        // running disparity must recover on that symbol's own sub-blocks,
        // because idle words never correct it and a whole-symbol rule would
        // lose alignment here.
        wait_stream(mark_silence);
        code_before = gray_count(3);
        loss_before = gray_count(5);
        silence_start = source.sent_words + 1;
        source.inject_silence(silence_start, 150);
        source.inject_flip(silence_start + 40, 12);
        wait_stream(mark_lane_reset);
        check(gray_count(3) - code_before == 1, $sformatf("one code error in the idle words, %0d",
                                                          gray_count(3) - code_before));
        check(gray_count(5) == loss_before, "idle bit error keeps alignment");
        check(silent_rises == 1, $sformatf("silent raised once, %0d", silent_rises));
        check(status[2] == 1'b0, "silent cleared by the next heartbeat");

        // Lane reset with records in flight, the core side stays readable
        wait_stream(mark_lane_reset + 30);

        // Planted fault: rows wait unread and the drain test is forced on,
        // so the flush comes while rows are offered, which the flush check
        // of the lane core must stop
        if ($test$plusargs("plant_drain_fault")) begin
            force fifo_ready = 1'b0;
            force dut.core.drained = 1'b1;
            repeat (2000) @(posedge core_clk);
        end

        // The hold, the freeze and the clear fall as in the link clock
        // unit, each just after a core edge. The release of the hold comes
        // first.
        @(posedge core_clk);
        #1 lane_hold_n = 1'b0;
        repeat (LANE_STOP_CYCLES + 1) @(posedge core_clk);
        #1 lane_freeze_n = 1'b0;
        @(posedge core_clk);
        #1 lane_rst_n = 1'b0;
        repeat (20) @(negedge lane_clk);
        @(posedge core_clk);
        #1 lane_hold_n   = 1'b1;
        @(posedge core_clk);
        #1 lane_freeze_n = 1'b1;
        repeat (3) @(negedge lane_clk);
        lane_rst_n = 1'b1;
        wait_stream(mark_end);
        repeat (3000) @(posedge lane_clk);

        // Final counts
        check(gray_count(2) == bad_records, $sformatf("CRC errors %0d, wanted %0d", gray_count(2), bad_records));
        check(gray_count(4) == bad_heartbeats + 1,
              $sformatf("heartbeat errors %0d, wanted %0d", gray_count(4), bad_heartbeats + 1));
        check(source.d31_done, "D3.1 flip was injected");
        check(gray_count(0) == logged_records + gray_count(1),
              $sformatf("seen %0d = logged %0d + lost %0d", gray_count(0), logged_records, gray_count(1)));
        check(gray_count(1) > 8 && gray_count(1) <= skipped_lost,
              $sformatf("lost %0d records, more than the queue's 8 and at most the %0d skipped", gray_count(1),
                        skipped_lost));
        check(gray_count(3) == 18, $sformatf("code errors %0d, wanted 18", gray_count(3)));
        check(gray_count(5) == 1, $sformatf("alignment losses %0d, wanted 1", gray_count(5)));
        foreach (expected_entries[index])
            if (expected_entries[index].kind == EXPECT_RECORD)
                check(expected_entries[index].may_lose,
                      $sformatf("record %h was never logged", expected_entries[index].timestamp));
        check(lost_rises >= 3, $sformatf("lost rose at start, loss and reset, %0d", lost_rises));
        check(logged_records > 100, $sformatf("records logged %0d", logged_records));

        $display("tb_lane: %0d records logged, %0d heartbeats, %0d window words, %0d lost records skipped",
                 logged_records, logged_heartbeats, window_words, skipped_lost);
        $display("tb_lane: counts seen %0d lost %0d crc %0d code %0d heartbeat %0d losses %0d overruns %0d",
                 gray_count(0), gray_count(1), gray_count(2), gray_count(3), gray_count(4), gray_count(5),
                 gray_count(6));
        // Core reset alone clears the pointers on both sides, and a read in
        // the first cycle after it finds nothing
        core_reset_test();
        check(protect_samples > 0 && protect_errors == 0,
              $sformatf("oldest position younger than the oldest record in %0d of %0d cycles",
                        protect_errors, protect_samples));

        if (errors == 0) $display("PASS tb_lane phase %0d: %0d checks", phase_ps, checks);
        else             $display("FAIL tb_lane phase %0d: %0d of %0d checks failed", phase_ps, errors, checks);
        $finish;
    end

    initial begin
        #40ms;
        $display("FAIL tb_lane: time-out");
        $finish;
    end

endmodule
