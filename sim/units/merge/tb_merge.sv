// ============================================================================
// tb_merge.sv
// Merge tree against 24 modelled lanes
// ============================================================================

module tb_merge;

    localparam int LANES            = 24;
    localparam int SIDE_LANES       = 12;
    localparam int RING_WORDS       = 1024;
    localparam int FIFO_ROWS        = 512;
    localparam int RECORD_ROWS      = 5;
    localparam int HEARTBEAT_ROWS   = 2;
    localparam int OUTSTANDING_MAX  = 32;
    localparam int SILENT_WORDS     = 128;
    localparam int DROP_CYCLES      = 150;
    localparam int RETENTION_CYCLES = 5040;
    localparam int EVENT_CYCLES     = 170;
    localparam int DRAIN_CYCLES     = 40000;
    localparam int ERROR_LIMIT      = 20;
    localparam int GRANT_CYCLES     = 18;
    localparam int GRANT_WAIT       = LANES * GRANT_CYCLES;
    localparam int DRAIN_QUIET      = 16;
    localparam int RETURN_CYCLES    = 200;
    localparam int NIBBLES          = 16;

    // Per-lane lists are fixed arrays, because Verilator 5.046 loses
    // push_back on an element of an array of queues inside a task called
    // from an always block.
    localparam int ENTRY_LIMIT      = 16384;
    localparam int ROW_LIMIT        = 32768;
    localparam int HISTORY_LIMIT    = 65536;

    // ========================================================================
    // Run settings
    // ========================================================================
    string  case_name       = "unnamed";
    string  stimulus_path   = "";
    string  expect_path     = "";
    string  lane_expect_path = "";
    string  wrong           = "";
    int     ready_percent   = 100;
    int     seed            = 1;
    int     retention_check = 0;
    int     measure_cluster = 0;
    int     halt_check      = 0;
    int     written_start   = 0;
    int     liveness_base   = 1500;
    int     event_cycles    = EVENT_CYCLES;
    int     spacing_limit   = 0;
    int     join_trace      = 0;
    int     join_causes     = 0;
    int     row_burst       = 0;

    // ========================================================================
    // Clocks
    // ========================================================================
    // 75 MHz core, side A lanes at 100 MHz and side B 0.06 % slower with its
    // own phase, so the two sides and the core slide past each other
    logic core_clk   = 1'b0;
    logic lane_a_clk = 1'b0;
    logic lane_b_clk = 1'b0;

    always #6.667 core_clk = ~core_clk;
    always #5.000 lane_a_clk = ~lane_a_clk;
    initial begin
        #3.1;
        forever #5.003 lane_b_clk = ~lane_b_clk;
    end

    // ========================================================================
    // Design under test
    // ========================================================================
    logic              core_rst_n = 1'b0;
    logic [LANES-1:0]  lane_enable = '1;
    logic [1:0]        link_present = 2'b11;
    logic [LANES-1:0]  fifo_valid = '0, fifo_ready;
    logic [35:0]       fifo_row        [LANES];
    logic [9:0]        ring_address    [LANES];
    logic [LANES-1:0]  ring_advance;
    logic [71:0]       ring_data       [LANES];
    logic [71:0]       ring_fetched    [LANES];
    logic [15:0]       written_count   [LANES];
    logic [LANES-1:0]  record_consumed, drop_done;
    logic [3:0]        lane_status     [LANES];
    logic [LANES-1:0]  lane_dropped;
    logic              root_valid, root_ready = 1'b0, root_last, root_parity;
    logic [63:0]       root_data;
    logic [LANES-1:0]  count_drop, count_late, count_truncated, count_discarded, count_parity;

    trc_merge #(.LANES(LANES)) dut (
        .core_clk        (core_clk),
        .core_clr_n          (core_rst_n),
        .core_rst_in_n       (core_rst_n),
        .core_rst_group_in_n ({4{core_rst_n}}),
        .lane_enable     (lane_enable),
        .link_present    (link_present),
        .fifo_valid      (fifo_valid),
        .fifo_row        (fifo_row),
        .fifo_ready      (fifo_ready),
        .ring_address    (ring_address),
        .ring_advance    (ring_advance),
        .ring_data       (ring_data),
        .written_count   (written_count),
        .record_consumed (record_consumed),
        .drop_done       (drop_done),
        .lane_status     (lane_status),
        .lane_dropped    (lane_dropped),
        .valid           (root_valid),
        .ready           (root_ready),
        .data            (root_data),
        .last            (root_last),
        .parity_error    (root_parity),
        .count_drop      (count_drop),
        .count_late      (count_late),
        .count_truncated (count_truncated),
        .count_discarded (count_discarded),
        .count_parity    (count_parity)
    );

    // The join token and return ports of each leaf are watched inside
    // trc_merge, which does not bring them out, so that F is known exactly.
    logic [LANES-1:0] tap_join_valid, tap_return_valid, tap_valid, tap_join_request, tap_join_grant;
    logic [3:0]       tap_join_nibble   [LANES];
    logic [3:0]       tap_return_nibble [LANES];
    logic [52:0]      tap_bound         [LANES];

    for (genvar lane = 0; lane < LANES; lane++) begin : taps
        assign tap_join_valid[lane]    = dut.leaves[lane].leaf.join_valid;
        assign tap_join_nibble[lane]   = dut.leaves[lane].leaf.join_nibble;
        assign tap_return_valid[lane]  = dut.leaves[lane].leaf.return_valid;
        assign tap_return_nibble[lane] = dut.leaves[lane].leaf.return_nibble;
        assign tap_bound[lane]         = dut.leaves[lane].leaf.bound;
        assign tap_valid[lane]         = dut.leaves[lane].leaf.valid;
        assign tap_join_request[lane]  = dut.leaves[lane].leaf.join_request;
        assign tap_join_grant[lane]    = dut.leaves[lane].leaf.join_grant;
    end

    // ========================================================================
    // Bookkeeping types
    // ========================================================================
    localparam int PENDING   = 0;
    localparam int LOGGED    = 1;
    localparam int DISCARDED = 2;
    localparam int FORGIVEN  = 3;

    typedef struct {
        int          lane;
        bit          heartbeat;
        longint      timestamp;
        int unsigned checker_id;
        int unsigned expected;
        int unsigned actual;
        longint      position;
        int          pre;
        int          post;
        bit          short_flag;
        int          end_row;
        longint      arrival;
        int          state;
        bit          may_discard;
        bit          cut;
        longint      stop_low;
        longint      stop_high;
        longint      ready_since;
        longint      deadline;
        bit          late_reported;
    } entry_t;

    entry_t      entries [$];
    int          lane_entries [LANES][ENTRY_LIMIT];
    int          lane_records [LANES][ENTRY_LIMIT];
    int          entry_count  [LANES];
    int          record_count [LANES];
    int          lane_head    [LANES];
    int          visible_scan [LANES];
    longint      last_visible_key [LANES];

    // ========================================================================
    // Core-side and episode state
    // ========================================================================
    int          visible_first [LANES];
    int          visible       [LANES];
    int          read_row      [LANES];
    int          row_gap       [LANES];
    longint      written_first [LANES];
    longint      written_core  [LANES];
    logic [3:0]  status_first  [LANES];
    logic [3:0]  status_core   [LANES];
    int          lost_age      [LANES];
    bit          lane_enable_next [LANES];

    bit          joined        [LANES];
    bit          rejoined      [LANES];
    bit          cause_before  [LANES];
    bit          cause_earlier [LANES];
    longint      episode_start [LANES];
    longint      join_cycle    [LANES];
    bit          lost_before   [LANES];
    int          expect_drops  [LANES];
    int          lost_rises    [LANES];
    int          pending_records = 0;
    longint      highest_key = -1;
    longint      last_logged [LANES];

    // ========================================================================
    // Join tokens and returned F
    // ========================================================================
    int          token_nibbles   [LANES];
    logic [63:0] token_shift     [LANES];
    int          return_nibbles  [LANES];
    logic [63:0] return_shift    [LANES];
    bit          token_out       [LANES];
    longint      token_start     [LANES];
    longint      token_value     [LANES];
    bit          token_reported  [LANES];
    longint      join_floor      [LANES];
    bit          episode_valid   [LANES];
    int          episode_slot    [LANES];
    bit          episode_logged  [LANES];
    bit          f_known         [LANES];
    longint      f_value         [LANES];
    longint      f_cycle         [LANES];
    bit          cause_in_join   [LANES];
    bit          join_asked      [LANES];
    bit          join_granted    [LANES];
    bit          cause_waiting   [LANES];
    bit          drop_in_join    [LANES];
    longint      drop_due        [LANES];
    longint      heartbeat_clear [LANES];
    longint      drain_busy      [LANES];
    int          unread_scan     [LANES];
    longint      last_token_cycle = -1;

    bit          trigger_armed     [LANES];
    int          trigger_reference [LANES];
    int          trigger_delay     [LANES];
    int          trigger_duration  [LANES];
    int          trigger_action    [LANES];
    longint      trigger_fire      [LANES];
    longint      trigger_restore   [LANES];
    bit          trigger_on_token  [LANES];
    bit          trigger_on_request [LANES];

    int          tokens_sent = 0;
    int          joins_with_cause = 0;
    int          in_flight = 0;
    int          in_flight_most = 0;
    longint      token_last = -1;
    longint      token_spacing = -1;
    bit          logged_keys [longint];
    longint      returned_value [$];
    longint      returned_token [$];
    int          returned_lane  [$];
    bit          flate_done = 1'b0;

    int          expect_late_low  [LANES];
    int          expect_late_high [LANES];
    int          expect_disc_low  [LANES];
    int          expect_disc_high [LANES];
    int          expect_drop_low  [LANES];
    int          expect_drop_high [LANES];
    bit          lane_expect_given = 1'b0;

    int          pulses_consumed  [LANES];
    int          pulses_drop_done [LANES];
    int          pulses_drop      [LANES];
    int          pulses_late      [LANES];
    int          pulses_truncated [LANES];
    int          pulses_discarded [LANES];
    int          pulses_parity    [LANES];
    int          records_taken    [LANES];
    int          reset_taken      [LANES];
    int          consumed_cut     [LANES];
    int          reset_cut_events = 0;
    int          reset_in_flight  = 0;
    bit          run_open         = 1'b0;

    int          marker_records = -1;
    bit          halt_open = 1'b0;
    bit          first_access_check = 1'b0;
    int          reset_count = 0;
    int          reset_countdown = 10;
    bit          reset_assert = 1'b0;
    bit          sides_start = 1'b0;

    // ========================================================================
    // Error reporting
    // ========================================================================
    longint cycle = 0;
    int     errors = 0;

    task automatic fail(string message);
        if (errors >= ERROR_LIMIT) return;
        errors++;
        $display("ERROR tb_merge %s cycle %0d: %s", case_name, cycle, message);
        if (errors == 1) dump_lanes();
        if (errors >= ERROR_LIMIT) begin
            $display("FAIL tb_merge %s: %0d errors, stopped", case_name, errors);
            $finish;
        end
    endtask

    // Lane state at the first error
    task automatic dump_lanes();
        for (int lane = 0; lane < LANES; lane++) begin
            automatic string head = "none";
            if (lane_head[lane] < record_count[lane])
                head = key_text(make_key(entries[lane_records[lane][lane_head[lane]]].timestamp, lane));
            $display("  lane %2d: bound seen %s, oldest owed %s, rows %0d/%0d/%0d, valid %0d ready %0d, status %04b, dropped %0d, joined %0d",
                     lane, key_text(last_visible_key[lane]), head, read_row[lane], visible[lane], row_count[lane],
                     fifo_valid[lane], fifo_ready[lane], lane_status[lane], lane_dropped[lane], joined[lane]);
        end
    endtask

    function automatic longint make_key(longint timestamp, int lane);
        return (timestamp << 5) | longint'(lane);
    endfunction

    function automatic string key_text(longint key);
        if (key < 0) return "nothing";
        return $sformatf("(%0h, %0d)", key >> 5, key & 31);
    endfunction

    // ========================================================================
    // Stimulus
    // ========================================================================
    int          item_word  [$];
    byte         item_code  [$];
    int          item_lane  [$];
    longint      item_a [$];
    longint      item_b [$];
    longint      item_c [$];
    longint      item_d [$];
    int          first_word, total_words;

    int          expect_lane [$];
    longint      expect_timestamp [$];
    int unsigned expect_checker [$];
    int          expect_next = 0;

    task automatic read_stimulus();
        int     file, count, word, lane;
        string  line, code;
        longint values [4];

        file = $fopen(stimulus_path, "r");
        if (file == 0) begin
            $display("FAIL tb_merge %s: cannot open stimulus %s", case_name, stimulus_path);
            $finish;
        end
        void'($fgets(line, file));
        count = $fscanf(file, "%d %d\n", first_word, total_words);
        if (count != 2) begin
            $display("FAIL tb_merge %s: no word range in %s", case_name, stimulus_path);
            $finish;
        end
        while (!$feof(file)) begin
            count = $fscanf(file, "%d %s %d %h %h %h %h\n", word, code, lane,
                            values[0], values[1], values[2], values[3]);
            if (count == -1) break;
            if (count != 7) begin
                $display("FAIL tb_merge %s: unparsed stimulus line after word %0d", case_name, word);
                $finish;
            end
            item_word.push_back(word);
            item_code.push_back(code[0]);
            item_lane.push_back(lane);
            item_a.push_back(values[0]);
            item_b.push_back(values[1]);
            item_c.push_back(values[2]);
            item_d.push_back(values[3]);
        end
        $fclose(file);

        if (expect_path == "") return;
        file = $fopen(expect_path, "r");
        if (file == 0) begin
            $display("FAIL tb_merge %s: cannot open expected order %s", case_name, expect_path);
            $finish;
        end
        count = $fscanf(file, "%d\n", word);
        for (int index = 0; index < word; index++) begin
            longint      timestamp;
            int unsigned checker_id;
            int          late;
            count = $fscanf(file, "%d %h %h %d\n", lane, timestamp, checker_id, late);
            if (count != 4) begin
                $display("FAIL tb_merge %s: unparsed expected order line %0d", case_name, index);
                $finish;
            end
            expect_lane.push_back(lane);
            expect_timestamp.push_back(timestamp);
            expect_checker.push_back(checker_id);
        end
        $fclose(file);
    endtask

    // One line per lane: late, discarded and drop pulses, each as a low and
    // a high count
    task automatic read_lane_expect();
        int file, count, lane;
        int values [6];
        bit changed = 1'b0;

        if (lane_expect_path == "") return;
        file = $fopen(lane_expect_path, "r");
        if (file == 0) begin
            $display("FAIL tb_merge %s: cannot open lane counts %s", case_name, lane_expect_path);
            $finish;
        end
        for (int line = 0; line < LANES; line++) begin
            count = $fscanf(file, "%d %d %d %d %d %d %d\n", lane, values[0], values[1], values[2], values[3],
                            values[4], values[5]);
            if (count != 7 || lane != line) begin
                $display("FAIL tb_merge %s: unparsed lane count line %0d", case_name, line);
                $finish;
            end
            expect_late_low[lane]  = values[0];
            expect_late_high[lane] = values[1];
            expect_disc_low[lane]  = values[2];
            expect_disc_high[lane] = values[3];
            expect_drop_low[lane]  = values[4];
            expect_drop_high[lane] = values[5];
            if (wrong == "lanecount" && values[1] > 0 && !changed) begin
                expect_late_low[lane]  = values[1] + 1;
                expect_late_high[lane] = values[1] + 1;
                changed = 1'b1;
            end
        end
        $fclose(file);
        lane_expect_given = 1'b1;
    endtask

    // ========================================================================
    // Lane model, lane side
    // ========================================================================
    int          pre_length  = 256;
    int          post_length = 64;

    longint      written       [LANES];
    longint      written_align [LANES];
    bit          aligned       [LANES];
    bit          stopped       [LANES];
    bit          need_heartbeat[LANES];
    bit          awaiting_drop [LANES];
    bit          drop_delivered[LANES];
    bit          silent_level  [LANES];
    bit          lost_level    [LANES];
    bit          training_level[LANES];
    int          lost_countdown[LANES];
    int          quiet         [LANES];
    bit          held_valid    [LANES];
    longint      held_timestamp[LANES];
    int          records_lost  [LANES];
    int          ring_overruns [LANES];

    logic [35:0] ring    [LANES][RING_WORDS];
    logic [35:0] history       [LANES][HISTORY_LIMIT];
    int          history_count [LANES];
    logic [35:0] rows          [LANES][ROW_LIMIT];
    int          row_end       [LANES][ROW_LIMIT];
    bit          row_heartbeat [LANES][ROW_LIMIT];
    int          row_count     [LANES];
    int          published     [LANES];
    int          publish_row   [LANES][ENTRY_LIMIT];
    int          publish_tick  [LANES][ENTRY_LIMIT];
    int          publish_count [LANES];
    int          publish_next  [LANES];
    int          side_ticks    [2];
    int          word_now      [2];
    int          item_pointer  [2];
    bit          side_done     [2];

    int          consumed        [LANES];
    int          heartbeat_taken [LANES];
    int          outstanding     [LANES];

    logic [3:0]  status_lane [LANES];

    function automatic logic [3:0] byte_parity(logic [31:0] value);
        for (int index = 0; index < 4; index++) byte_parity[index] = ^value[8*index +: 8];
    endfunction

    function automatic int rows_used(int lane);
        return row_count[lane] - heartbeat_taken[lane] - RECORD_ROWS * consumed[lane];
    endfunction

    function automatic bit heartbeat_room(int lane);
        int free_rows = FIFO_ROWS - rows_used(lane);
        return free_rows >= RECORD_ROWS * (OUTSTANDING_MAX - outstanding[lane]) + HEARTBEAT_ROWS + 20;
    endfunction

    task automatic push_rows(int lane, logic [35:0] entry_rows [], bit heartbeat, int side);
        int end_row = row_count[lane] + entry_rows.size();
        if (rows_used(lane) + entry_rows.size() > FIFO_ROWS)
            fail($sformatf("lane %0d FIFO overflow, the merge does not drain it", lane));
        if (end_row > ROW_LIMIT || entry_count[lane] >= ENTRY_LIMIT) begin
            $display("FAIL tb_merge %s: lane %0d lists full, case too long", case_name, lane);
            $finish;
        end
        foreach (entry_rows[index]) begin
            rows[lane][row_count[lane]]          = entry_rows[index];
            row_end[lane][row_count[lane]]       = end_row;
            row_heartbeat[lane][row_count[lane]] = heartbeat;
            row_count[lane]++;
        end
        publish_row[lane][publish_count[lane]]  = end_row;
        publish_tick[lane][publish_count[lane]] = side_ticks[side] + 1 + int'($urandom_range(1));
        publish_count[lane]++;
    endtask

    task automatic write_heartbeat(int lane, longint timestamp);
        logic [35:0] entry_rows [] = new [HEARTBEAT_ROWS];
        entry_t      entry;
        entry_rows[0] = {2'b10, 2'b00, timestamp[47:16]};
        entry_rows[1] = {20'h0, timestamp[15:0]};
        push_rows(lane, entry_rows, 1'b1, lane / SIDE_LANES);
        entry             = '{default: 0};
        entry.lane        = lane;
        entry.heartbeat   = 1'b1;
        entry.timestamp   = timestamp;
        entry.end_row     = row_count[lane];
        entry.arrival     = cycle;
        entry.state       = LOGGED;
        entry.ready_since = -1;
        entries.push_back(entry);
        lane_entries[lane][entry_count[lane]] = entries.size() - 1;
        entry_count[lane]++;
    endtask

    task automatic write_record(int lane, longint timestamp, int unsigned checker_id,
                                int unsigned expected_value, int unsigned actual_value);
        logic [35:0] entry_rows [] = new [RECORD_ROWS];
        entry_t      entry;
        longint      position = written[lane];
        int          pre = pre_length;
        logic [15:0] stamp_position = 16'(longint'(written_start) + position);

        if (history_count[lane] >= HISTORY_LIMIT - 1) begin
            $display("FAIL tb_merge %s: lane %0d history full, case too long", case_name, lane);
            $finish;
        end
        if (position - written_align[lane] < pre) pre = int'(position - written_align[lane]);
        entry_rows[0] = {2'b01, pre < pre_length, 1'b0, timestamp[47:16]};
        entry_rows[1] = {4'h0, timestamp[15:0], checker_id[15:0]};
        entry_rows[2] = {4'h0, expected_value};
        entry_rows[3] = {4'h0, actual_value};
        entry_rows[4] = {stamp_position, 9'(pre), 8'(post_length), 3'b000};
        push_rows(lane, entry_rows, 1'b0, lane / SIDE_LANES);

        entry             = '{default: 0};
        entry.lane        = lane;
        entry.timestamp   = timestamp;
        entry.checker_id  = checker_id;
        entry.expected    = expected_value;
        entry.actual      = actual_value;
        entry.position    = position;
        entry.pre         = pre;
        entry.post        = post_length;
        entry.short_flag  = pre < pre_length;
        entry.end_row     = row_count[lane];
        entry.arrival     = cycle;
        entry.state       = PENDING;
        entry.ready_since = -1;
        if (!joined[lane]) begin
            entry.may_discard = 1'b1;
            entry.cut         = 1'b1;
            entry.stop_low    = position;
            entry.stop_high   = position + post_length;
        end
        entries.push_back(entry);
        lane_entries[lane][entry_count[lane]] = entries.size() - 1;
        lane_records[lane][record_count[lane]] = entries.size() - 1;
        entry_count[lane]++;
        record_count[lane]++;
        outstanding[lane]++;
        pending_records++;
    endtask

    // Probe word into the ring, refused where it would overwrite a window
    // that is still protected (the emulator honours XOFF on the card)
    task automatic write_probe(int lane, logic [31:0] value, logic [3:0] flip);
        longint ring_index = longint'(written_start) + written[lane];
        if (outstanding[lane] > 0) begin
            longint oldest = entries[lane_records[lane][consumed[lane]]].position;
            if (written[lane] - (oldest - 256) >= RING_WORDS) begin
                ring_overruns[lane]++;
                fail($sformatf("lane %0d ring overrun at word %0d, window of record at %0d still held",
                               lane, written[lane], oldest));
                return;
            end
        end
        ring[lane][ring_index % RING_WORDS] = {byte_parity(value) ^ flip, value};
        history[lane][history_count[lane]] = {flip, value};
        history_count[lane]++;
        written[lane]++;
    endtask

    task automatic lane_tick_start(int lane, int side);
        while (publish_next[lane] < publish_count[lane] &&
               publish_tick[lane][publish_next[lane]] <= side_ticks[side]) begin
            published[lane] = publish_row[lane][publish_next[lane]];
            publish_next[lane]++;
        end
        if (drop_delivered[lane] && !stopped[lane]) begin
            awaiting_drop[lane]  = 1'b0;
            drop_delivered[lane] = 1'b0;
        end
        if (lost_countdown[lane] > 0) begin
            lost_countdown[lane]--;
            if (lost_countdown[lane] == 0) lost_level[lane] = 1'b1;
        end
        if (held_valid[lane] && heartbeat_room(lane)) begin
            write_heartbeat(lane, held_timestamp[lane]);
            held_valid[lane] = 1'b0;
        end
        if (aligned[lane] && !stopped[lane]) quiet[lane]++;
    endtask

    task automatic lane_tick_end(int lane);
        if (aligned[lane] && !stopped[lane] && !need_heartbeat[lane] && quiet[lane] >= SILENT_WORDS)
            silent_level[lane] = 1'b1;
        status_lane[lane] = {training_level[lane], silent_level[lane], lost_level[lane], aligned[lane]};
    endtask

    task automatic lane_clear(int lane);
        written[lane]        = 0;
        written_align[lane]  = 0;
        aligned[lane]        = !stopped[lane];
        need_heartbeat[lane] = 1'b1;
        awaiting_drop[lane]  = 1'b0;
        drop_delivered[lane] = 1'b0;
        silent_level[lane]   = 1'b0;
        lost_level[lane]     = stopped[lane];
        training_level[lane] = stopped[lane];
        lost_countdown[lane] = 0;
        quiet[lane]          = 0;
        held_valid[lane]     = 1'b0;
        history_count[lane]  = 0;
        row_count[lane]      = 0;
        published[lane]      = 0;
        publish_count[lane]  = 0;
        publish_next[lane]   = 0;
        consumed[lane]        = 0;
        heartbeat_taken[lane] = 0;
        outstanding[lane]     = 0;
        status_lane[lane]     = {training_level[lane], 1'b0, lost_level[lane], aligned[lane]};
    endtask

    // ========================================================================
    // Stimulus items
    // ========================================================================

    task automatic apply_item(int index, int side);
        int     lane = item_lane[index];
        longint value [4];

        value = '{item_a[index], item_b[index], item_c[index], item_d[index]};

        case (item_code[index])
            "P": if (aligned[lane] && !stopped[lane]) write_probe(lane, 32'(value[0]), 4'(value[1]));

            "R": if (aligned[lane] && !stopped[lane]) begin
                quiet[lane] = 0;
                if (need_heartbeat[lane] || awaiting_drop[lane] || outstanding[lane] >= OUTSTANDING_MAX) begin
                    records_lost[lane]++;
                end else begin
                    write_record(lane, value[0], 32'(value[1]), 32'(value[2]), 32'(value[3]));
                    held_valid[lane] = 1'b0;
                end
            end

            "H": if (aligned[lane] && !stopped[lane]) begin
                quiet[lane]        = 0;
                silent_level[lane] = 1'b0;
                if (awaiting_drop[lane]) begin
                end else if (need_heartbeat[lane] || heartbeat_room(lane)) begin
                    need_heartbeat[lane] = 1'b0;
                    held_valid[lane]     = 1'b0;
                    write_heartbeat(lane, value[0]);
                end else begin
                    held_valid[lane]     = 1'b1;
                    held_timestamp[lane] = value[0];
                end
            end

            // A lane already out of alignment, after a loss forced by a
            // join trigger, cannot lose it again.
            "A": if (value[0] == 0) begin
                if (aligned[lane]) lose_alignment(lane);
            end else begin
                aligned[lane]        = 1'b1;
                training_level[lane] = 1'b0;
                lost_level[lane]     = 1'b0;
                lost_countdown[lane] = 0;
                written_align[lane]  = written[lane];
                need_heartbeat[lane] = 1'b1;
                quiet[lane]          = 0;
            end

            "C": for (int other = lane * SIDE_LANES; other < (lane + 1) * SIDE_LANES; other++) begin
                if (value[0] == 0) begin
                    stopped[other]        = 1'b1;
                    aligned[other]        = 1'b0;
                    lost_level[other]     = 1'b1;
                    training_level[other] = 1'b1;
                    silent_level[other]   = 1'b0;
                    need_heartbeat[other] = 1'b1;
                    awaiting_drop[other]  = 1'b1;
                    held_valid[other]     = 1'b0;
                    status_lane[other]    = 4'b1010;
                end else begin
                    stopped[other] = 1'b0;
                end
                if (other == lane * SIDE_LANES) set_link_present(lane, value[0] != 0);
            end

            "E": lane_enable_next[lane] = value[0] != 0;

            "J": begin
                if (trigger_armed[lane] || trigger_fire[lane] >= 0)
                    fail($sformatf("lane %0d join trigger armed twice", lane));
                trigger_armed[lane]     = 1'b1;
                trigger_reference[lane] = int'(value[0]);
                trigger_delay[lane]     = int'(value[1]);
                trigger_duration[lane]  = int'(value[2]);
                trigger_action[lane]    = int'(value[3]);
            end

            "L": begin
                pre_length  = int'(value[0]);
                post_length = int'(value[1]);
            end

            "X": core_reset(int'(value[0]));

            "M": marker(int'(value[0]));

            default: fail($sformatf("unknown stimulus item %c", item_code[index]));
        endcase
    endtask

    task automatic lose_alignment(int lane);
        aligned[lane]        = 1'b0;
        training_level[lane] = 1'b1;
        need_heartbeat[lane] = 1'b1;
        awaiting_drop[lane]  = 1'b1;
        held_valid[lane]     = 1'b0;
        lost_countdown[lane] = 2;
    endtask

    // The toggle monitor reports a stop or a restart 1 to 2 us later
    int link_countdown [2] = '{0, 0};
    bit link_target    [2];

    task automatic set_link_present(int side, bit present);
        link_countdown[side] = 75 + int'($urandom_range(75));
        link_target[side]    = present;
    endtask

    // ------------------------------------------------------------------------
    // Bound rule cover
    // ------------------------------------------------------------------------
    // Cycles in which a node publishes the key in flight while a child bound
    // lies below it, the only cycles where the rule differs from the minimum,
    // and the first nibbles of join tokens that meet a node sending a key
    // above the heartbeat of a joining lane. The node arrays are sized by
    // LANES for sum(), and their last entry stays zero.
    int hidden_cycles       [LANES];
    int hidden_token_cycles [LANES];
    int token_meets_flight  [LANES];
    int release_above_join;

    logic [52:0] joining_low;
    logic [LANES-1:0] leaf_joining;
    logic [52:0] leaf_heartbeat [LANES];

    for (genvar lane = 0; lane < LANES; lane++) begin : leaf_probe
        assign leaf_joining[lane]   = dut.leaves[lane].leaf.mode == 3'd1;
        assign leaf_heartbeat[lane] = dut.leaves[lane].leaf.heartbeat_key;
    end

    always_comb begin
        joining_low = '1;
        for (int lane = 0; lane < LANES; lane++)
            if (leaf_joining[lane] && leaf_heartbeat[lane] < joining_low) joining_low = leaf_heartbeat[lane];
    end

    initial begin
        hidden_cycles[LANES-1]       = 0;
        hidden_token_cycles[LANES-1] = 0;
        token_meets_flight[LANES-1]  = 0;
        release_above_join           = 0;
    end

    for (genvar node = 0; node < 23; node++) begin : bound_cover
        initial begin
            hidden_cycles[node]       = 0;
            hidden_token_cycles[node] = 0;
            token_meets_flight[node]  = 0;
        end

        always @(posedge core_clk) begin
            if (dut.nodes[node].node_unit.sending && !dut.nodes[node].node_unit.sending_late &&
                dut.nodes[node].node_unit.children_bound < dut.nodes[node].node_unit.sending_key) begin
                hidden_cycles[node] <= hidden_cycles[node] + 1;
                if (dut.nodes[node].node_unit.token_valid)
                    hidden_token_cycles[node] <= hidden_token_cycles[node] + 1;
            end
            if (dut.nodes[node].node_unit.token_valid && dut.nodes[node].node_unit.token_index == 4'd0 &&
                dut.nodes[node].node_unit.sending && !dut.nodes[node].node_unit.sending_late &&
                joining_low < dut.nodes[node].node_unit.sending_key)
                token_meets_flight[node] <= token_meets_flight[node] + 1;
        end
    end

    always @(posedge core_clk) begin
        if (dut.nodes[22].node_unit.select && dut.nodes[22].node_unit.winner_key > joining_low &&
            !(dut.nodes[22].node_unit.winner ? dut.nodes[22].node_unit.head_late[1]
                                             : dut.nodes[22].node_unit.head_late[0]))
            release_above_join <= release_above_join + 1;
    end

    always @(posedge core_clk) begin
        for (int side = 0; side < 2; side++)
            if (link_countdown[side] > 0) begin
                link_countdown[side]--;
                if (link_countdown[side] == 0) link_present[side] = link_target[side];
            end
    end

    function automatic bit item_side(int index, int side);
        case (item_code[index])
            "P", "R", "H", "A": return item_lane[index] / SIDE_LANES == side;
            "C":                return item_lane[index] == side;
            default:            return side == 0;
        endcase
    endfunction

    task automatic side_tick(int side);
        int word = word_now[side];
        for (int lane = side * SIDE_LANES; lane < (side + 1) * SIDE_LANES; lane++) lane_tick_start(lane, side);
        while (item_pointer[side] < item_word.size() && item_word[item_pointer[side]] <= word) begin
            if (item_side(item_pointer[side], side)) apply_item(item_pointer[side], side);
            item_pointer[side]++;
        end
        for (int lane = side * SIDE_LANES; lane < (side + 1) * SIDE_LANES; lane++) lane_tick_end(lane);
        side_ticks[side]++;
        word_now[side]++;
    endtask

    // One word every ten lane cycles, with an occasional cycle moved
    // between neighbouring words as jitter
    int side_cycles [2] = '{0, 0};
    int side_period [2] = '{10, 10};
    int side_carry  [2] = '{0, 0};

    task automatic side_clock(int side);
        if (!sides_start || side_done[side]) return;
        side_cycles[side]++;
        if (side_cycles[side] < side_period[side]) return;
        side_cycles[side] = 0;
        side_tick(side);

        side_period[side] = 10;
        if (side_carry[side] != 0) begin
            side_period[side] = 10 - side_carry[side];
            side_carry[side]  = 0;
        end else if ($urandom_range(15) == 0) begin
            side_carry[side]  = $urandom_range(1) ? 1 : -1;
            side_period[side] = 10 + side_carry[side];
        end
        if (word_now[side] >= total_words) side_done[side] = 1'b1;
    endtask

    always @(posedge lane_a_clk) side_clock(0);
    always @(posedge lane_b_clk) side_clock(1);

    // ========================================================================
    // Core reset
    // ========================================================================

    task automatic core_reset(int words);
        reset_count++;
        reset_assert = 1'b1;
        reset_countdown = words * 15 / 2;
    endtask

    // Every model is cleared at the edge that asserts reset, after that
    // edge's transfers, which belong to the run before the reset.
    task automatic clear_models();
        for (int lane = 0; lane < LANES; lane++) begin
            reset_taken[lane] = 0;
            for (int index = lane_head[lane]; index < record_count[lane]; index++)
                if (entries[lane_records[lane][index]].state == PENDING) begin
                    entries[lane_records[lane][index]].state = FORGIVEN;
                    if (entries[lane_records[lane][index]].end_row <= read_row[lane]) reset_taken[lane]++;
                end
            entry_count[lane]      = 0;
            record_count[lane]     = 0;
            lane_head[lane]        = 0;
            visible_scan[lane]     = 0;
            unread_scan[lane]      = 0;
            last_visible_key[lane] = 0;
            lane_clear(lane);
            clear_core_lane(lane);
            joined[lane]           = 1'b1;
            cause_before[lane]     = 1'b0;
            cause_earlier[lane]    = 1'b0;
            clear_join(lane);
        end
        last_token_cycle = -1;
        in_flight       = 0;
        written_start   = 0;
        pending_records = 0;
        highest_key     = -1;
    endtask

    // ========================================================================
    // Lane model, core side
    // ========================================================================

    task automatic clear_core_lane(int lane);
        visible_first[lane] = 0;
        visible[lane]       = 0;
        read_row[lane]      = 0;
        row_gap[lane]       = 0;
        written_first[lane] = 0;
        written_core[lane]  = 0;
        status_first[lane]  = '0;
        status_core[lane]   = '0;
        lost_age[lane]      = 0;
    endtask

 // Reset is asserted and released just after a rising edge. The release
    // edge also offers every complete head row, and the check waits one
    // cycle more for the final reset stage inside each leaf, so each lane
    // port sees an access in the first cycle after its own release.
    bit releasing;
    bit first_access_next = 1'b0;

    always @(posedge core_clk) begin
        releasing = !reset_assert && reset_countdown == 1;
        first_access_check <= first_access_next;
        first_access_next  <= 1'b0;
        if (reset_assert) begin
            core_rst_n <= 1'b0;
        end else if (reset_countdown > 0) begin
            reset_countdown--;
            if (reset_countdown == 0) begin
                core_rst_n         <= 1'b1;
                first_access_next  <= 1'b1;
                for (int lane = 0; lane < LANES; lane++) begin
                    visible_first[lane] = published[lane];
                    visible[lane]       = published[lane];
                    if (row_count[lane] > 0 && row_end[lane][0] <= visible[lane]) begin
                        fifo_valid[lane] <= 1'b1;
                        fifo_row[lane]   <= rows[lane][0];
                    end
                end
            end
        end

        // The ring answers through a read latch and an output register
        // that both move on ring_advance. The ring expectation answers from
        // the latch, a stage early.
        for (int lane = 0; lane < LANES; lane++) begin
            if (ring_advance[lane]) begin
                ring_fetched[lane] <= {ring[lane][(int'(ring_address[lane]) + 1) % RING_WORDS],
                                       ring[lane][ring_address[lane]]};
                ring_data[lane]    <= (wrong == "ring") ? {ring[lane][(int'(ring_address[lane]) + 1) % RING_WORDS],
                                                           ring[lane][ring_address[lane]]}
                                                        : ring_fetched[lane];
            end
            lane_enable[lane] <= lane_enable_next[lane];
        end

        if (core_rst_n) begin
            for (int lane = 0; lane < LANES; lane++) begin

                // row stream
                if (fifo_valid[lane] && fifo_ready[lane]) begin
                    if (row_heartbeat[lane][read_row[lane]]) heartbeat_taken[lane]++;
                    else if (row_end[lane][read_row[lane]] == read_row[lane] + 1) records_taken[lane]++;
                    read_row[lane]++;
                    if (row_burst && $urandom_range(3) != 0) row_gap[lane] = 0;
                    else row_gap[lane] = 1 + (($urandom_range(7) == 0) ? int'($urandom_range(3)) : 0);
                end else if (row_gap[lane] > 0) begin
                    row_gap[lane]--;
                end
                if (row_gap[lane] == 0 && read_row[lane] < row_count[lane] &&
                    row_end[lane][read_row[lane]] <= visible[lane]) begin
                    fifo_valid[lane] <= 1'b1;
                    fifo_row[lane]   <= rows[lane][read_row[lane]];
                end else begin
                    fifo_valid[lane] <= 1'b0;
                end

                // crossings
                visible[lane]       = visible_first[lane];
                visible_first[lane] = published[lane];
                written_count[lane] <= 16'(longint'(written_start) + written_first[lane]);
                written_core[lane]  = written_first[lane];
                written_first[lane] = written[lane];
                status_core[lane]   = status_first[lane];
                status_first[lane]  = status_lane[lane];
                if (!status_core[lane][1])  lost_age[lane] = 0;
                else if (lost_age[lane] != 4) lost_age[lane]++;
                lane_status[lane] <= {status_core[lane][3:2], status_core[lane][1] && lost_age[lane] == 4,
                                      status_core[lane][0]};
            end
        end else if (!releasing) begin
            for (int lane = 0; lane < LANES; lane++) begin
                fifo_valid[lane]    <= 1'b0;
                lane_status[lane]   <= '0;
                written_count[lane] <= '0;
            end
        end

        if (reset_assert) begin
            clear_models();
            for (int lane = 0; lane < LANES; lane++) fifo_valid[lane] <= 1'b0;
            reset_assert = 1'b0;
        end
    end

    // ========================================================================
    // Root link
    // ========================================================================
    always @(posedge core_clk) begin
        root_ready <= (!reset_assert && reset_countdown == 1) || ($urandom_range(99) < ready_percent);
    end

    // ========================================================================
    // Drop episodes and joins
    // ========================================================================

    function automatic bit drop_cause(int lane);
        return lane_status[lane][1] || lane_status[lane][2] || !link_present[lane / SIDE_LANES] ||
               !lane_enable[lane];
    endfunction

    // A drop cuts every capture still open at the written count that the
    // core sees. Where the lane domain has stopped writing, the stop is
    // exact, otherwise the leaf may act up to 2 us (about 20 words) later.
    task automatic start_episode(int lane);
        bit     exact = stopped[lane] || !aligned[lane];
        longint stop  = written_core[lane];
        episode_start[lane] = cycle;
        joined[lane]        = 1'b0;
        expect_drops[lane]++;
        for (int index = lane_head[lane]; index < record_count[lane]; index++) begin
            int slot = lane_records[lane][index];
            if (entries[slot].state != PENDING || entries[slot].cut) continue;
            if (stop - entries[slot].position < entries[slot].post) begin
                entries[slot].cut       = 1'b1;
                entries[slot].stop_low  = stop;
                entries[slot].stop_high = exact ? stop : stop + 21;
            end
        end
    endtask

    task automatic clear_join(int lane);
        token_nibbles[lane]   = 0;
        return_nibbles[lane]  = 0;
        token_out[lane]       = 1'b0;
        token_reported[lane]   = 1'b0;
        episode_valid[lane]   = 1'b0;
        f_known[lane]         = 1'b0;
        cause_in_join[lane]   = 1'b0;
        join_asked[lane]      = 1'b0;
        join_granted[lane]    = 1'b0;
        cause_waiting[lane]   = 1'b0;
        drop_in_join[lane]    = 1'b0;
        drop_due[lane]        = -1;
        heartbeat_clear[lane] = -1;
        trigger_armed[lane]   = 1'b0;
        trigger_fire[lane]    = -1;
        trigger_restore[lane] = -1;
    endtask

    // The lane joins when its token leaves, in the cycle after the leaf has
    // read the heartbeat, and no FIFO row is read while the token leaves.
    task automatic token_leaves(int lane);
        int     index = entry_count[lane] - 1;
        int     slot;

        if (token_out[lane]) fail($sformatf("lane %0d sent a join token before its last F returned", lane));
        if (cause_before[lane] && cause_earlier[lane] && !join_asked[lane])
            fail($sformatf("lane %0d sent a join token for a heartbeat read while a drop cause was present", lane));
        while (index >= 0 && entries[lane_entries[lane][index]].end_row > read_row[lane]) index--;
        if (index < 0 || entries[lane_entries[lane][index]].end_row != read_row[lane] ||
            !entries[lane_entries[lane][index]].heartbeat) begin
            fail($sformatf("lane %0d join token without a heartbeat entry just read (row %0d)", lane, read_row[lane]));
            return;
        end
        slot = lane_entries[lane][index];

        // join grant spacing and bound
        if (last_token_cycle >= 0 && cycle - last_token_cycle < GRANT_CYCLES)
            fail($sformatf("lane %0d join token %0d cycles after the last one, at least %0d expected", lane,
                           cycle - last_token_cycle, GRANT_CYCLES));
        last_token_cycle = cycle;
        if (longint'(tap_bound[lane]) != make_key(entries[slot].timestamp, 31))
            fail($sformatf("lane %0d bound %s beside its join token, heartbeat gives %s", lane,
                           key_text(longint'(tap_bound[lane])), key_text(make_key(entries[slot].timestamp, 31))));

        // entries behind the heartbeat belong to the rejoin
        for (int later = index + 1; later < entry_count[lane]; later++) begin
            automatic int record = lane_entries[lane][later];
            if (!entries[record].heartbeat && entries[record].state == PENDING && entries[record].may_discard) begin
                entries[record].may_discard = 1'b0;
                entries[record].cut         = 1'b0;
            end
        end

        joined[lane]          = 1'b1;
        rejoined[lane]        = 1'b1;
        join_cycle[lane]      = cycle;
        cause_before[lane]    = 1'b0;
        heartbeat_clear[lane] = -1;
        episode_valid[lane]   = 1'b1;
        episode_slot[lane]    = slot;
        episode_logged[lane]  = 1'b0;
        f_known[lane]         = 1'b0;
        cause_in_join[lane]   = 1'b0;
        drop_in_join[lane]    = 1'b0;
        token_out[lane]       = 1'b1;
        token_reported[lane]   = 1'b0;
        token_start[lane]     = cycle;
        join_floor[lane]      = highest_key;

        // A cause met while waiting for the grant drops the lane again once
        // F has returned, like one met while joining.
        if (cause_waiting[lane]) begin
            start_episode(lane);
            cause_in_join[lane] = 1'b1;
        end
        join_asked[lane]    = 1'b0;
        join_granted[lane]  = 1'b0;
        cause_waiting[lane] = 1'b0;

        tokens_sent++;
        if (join_trace)
            $display("join cycle %0d: lane %0d token leaves, H %0h written at cycle %0d, %0d entries behind, floor %s, drop cause %0d",
                     cycle, lane, entries[slot].timestamp, entries[slot].arrival, entry_count[lane] - 1 - index,
                     key_text(highest_key), drop_cause(lane));
        if (token_last >= 0 && (token_spacing < 0 || cycle - token_last < token_spacing))
            token_spacing = cycle - token_last;
        token_last = cycle;
        in_flight++;
        if (in_flight > in_flight_most) in_flight_most = in_flight;

        if (trigger_armed[lane] && trigger_reference[lane] == 0) arm_fire(lane);
    endtask

    task automatic f_returns(int lane, longint value);
        token_out[lane] = 1'b0;
        f_known[lane]   = 1'b1;
        f_value[lane]   = value;
        f_cycle[lane]   = cycle;
        in_flight--;
        if (join_floor[lane] >= 0 && value < join_floor[lane])
            fail($sformatf("lane %0d F %s below %s, logged before its token left", lane, key_text(value),
                           key_text(join_floor[lane])));
        if (join_trace)
            $display("join cycle %0d: lane %0d F %s after %0d cycles, drop cause met %0d", cycle, lane,
                     key_text(value), cycle - token_start[lane], cause_in_join[lane]);
        returned_value.push_back(value);
        returned_token.push_back(token_value[lane]);
        returned_lane.push_back(lane);
        if (cause_in_join[lane]) begin
            joins_with_cause++;
            if (wrong == "deferral" && !drop_in_join[lane])
                fail($sformatf("lane %0d drop cause during its join did not drop it before F returned", lane));
            if (!count_drop[lane]) drop_due[lane] = cycle + DROP_CYCLES;
        end
        if (trigger_armed[lane] && trigger_reference[lane] == 1) arm_fire(lane);
    endtask

    task automatic arm_fire(int lane);
        trigger_armed[lane]    = 1'b0;
        trigger_fire[lane]     = cycle + trigger_delay[lane];
        trigger_on_token[lane]   = trigger_reference[lane] == 0;
        trigger_on_request[lane] = trigger_reference[lane] == 2;
    endtask

    // Enable cleared, or alignment lost, a set time after a join request, a
    // token leaving or F returning
    task automatic fire_trigger(int lane);
        trigger_fire[lane] = -1;
        if (trigger_on_token[lane] && !token_out[lane])
            fail($sformatf("lane %0d join trigger fired after F returned, the case is too slow", lane));
        if (trigger_on_request[lane] && (join_granted[lane] || !join_asked[lane]))
            fail($sformatf("lane %0d join trigger fired after its join grant, the case is too slow", lane));
        if (trigger_action[lane] == 0) begin
            lane_enable_next[lane] = 1'b0;
            if (trigger_duration[lane] > 0) trigger_restore[lane] = cycle + trigger_duration[lane];
        end else if (!aligned[lane] || stopped[lane]) begin
            fail($sformatf("lane %0d join trigger found the lane out of alignment already", lane));
        end else begin
            lose_alignment(lane);
        end
    endtask

    task automatic watch_join(int lane, bit cause);
        bit     returned = 1'b0;
        longint value = 0;

        // a join request holds until its grant
        if (join_asked[lane] && !join_granted[lane] && !tap_join_request[lane]) begin
            fail($sformatf("lane %0d withdrew its join request before the grant", lane));
            join_asked[lane]    = 1'b0;
            cause_waiting[lane] = 1'b0;
        end
        if (tap_join_request[lane] && !join_asked[lane]) begin
            join_asked[lane] = 1'b1;
            if (trigger_armed[lane] && trigger_reference[lane] == 2) arm_fire(lane);
        end
        if (tap_join_request[lane] && tap_join_grant[lane]) join_granted[lane] = 1'b1;
        if (join_asked[lane] && cause) cause_waiting[lane] = 1'b1;

        // token nibbles, most significant first
        if (tap_join_valid[lane]) begin
            if (token_nibbles[lane] == 0) token_leaves(lane);
            token_shift[lane] = {token_shift[lane][59:0], tap_join_nibble[lane]};
            token_nibbles[lane]++;
            if (token_nibbles[lane] == NIBBLES) begin
                token_nibbles[lane] = 0;
                token_value[lane]   = longint'(token_shift[lane][52:0]);
                if (token_shift[lane][63:61] != 0 || token_shift[lane][60:56] != 5'(lane) ||
                    token_shift[lane][55:53] != 0)
                    fail($sformatf("lane %0d join token %016h does not carry its lane", lane, token_shift[lane]));
            end
        end else if (token_nibbles[lane] != 0) begin
            fail($sformatf("lane %0d join token broken after %0d nibbles", lane, token_nibbles[lane]));
            token_nibbles[lane] = 0;
        end

        // returned F on the side's bus
        if (tap_return_valid[lane]) begin
            return_shift[lane] = {return_shift[lane][59:0], tap_return_nibble[lane]};
            return_nibbles[lane]++;
            if (return_nibbles[lane] == NIBBLES) begin
                return_nibbles[lane] = 0;
                if (return_shift[lane][60:56] == 5'(lane)) begin
                    if (!token_out[lane]) fail($sformatf("lane %0d F returned with no token out", lane));
                    else begin
                        returned = 1'b1;
                        value    = longint'(return_shift[lane][52:0]);
                    end
                end
            end
        end else if (return_nibbles[lane] != 0) begin
            fail($sformatf("lane %0d sees a returned F broken after %0d nibbles", lane, return_nibbles[lane]));
            return_nibbles[lane] = 0;
        end

        // a drop cause met while joining waits for F
        if (token_out[lane]) begin
            if (cause) cause_in_join[lane] = 1'b1;
            if (count_drop[lane] && !returned) begin
                drop_in_join[lane] = 1'b1;
                if (wrong != "deferral")
                    fail($sformatf("lane %0d dropped %0d cycles after its token left, before F returned", lane,
                                   cycle - token_start[lane]));
            end
            if (tap_valid[lane] && !token_reported[lane]) begin
                token_reported[lane] = 1'b1;
                fail($sformatf("lane %0d offers a beat %0d cycles after its token left, before F returned", lane,
                               cycle - token_start[lane]));
            end
            if (!token_reported[lane] && cycle - token_start[lane] > RETURN_CYCLES) begin
                token_reported[lane] = 1'b1;
                fail($sformatf("lane %0d F not returned %0d cycles after its token left", lane, RETURN_CYCLES));
            end
        end
        if (returned) f_returns(lane, value);
        else if (drop_due[lane] >= 0) begin
            if (count_drop[lane]) drop_due[lane] = -1;
            else if (cycle > drop_due[lane]) begin
                drop_due[lane] = -1;
                fail($sformatf("lane %0d not dropped %0d cycles after F returned, a drop cause came while joining",
                               lane, DROP_CYCLES));
                if (!drop_cause(lane)) follow_joined(lane);
            end
        end

        // triggers, also those armed in this cycle
        if (trigger_fire[lane] >= 0 && trigger_fire[lane] <= cycle) fire_trigger(lane);
        if (trigger_restore[lane] >= 0 && trigger_restore[lane] <= cycle) begin
            lane_enable_next[lane] = 1'b1;
            trigger_restore[lane]  = -1;
        end
    endtask

    // After a missed drop has been reported, the model takes the lane as
    // joined again, so that one fault is not reported over and over.
    task automatic follow_joined(int lane);
        joined[lane] = 1'b1;
        expect_drops[lane]--;
        for (int index = lane_head[lane]; index < record_count[lane]; index++) begin
            automatic int record = lane_records[lane][index];
            if (entries[record].state == PENDING && entries[record].may_discard) begin
                entries[record].may_discard = 1'b0;
                entries[record].cut         = 1'b0;
            end
        end
    endtask

    always @(posedge core_clk) begin
        if (core_rst_n) begin
            for (int lane = 0; lane < LANES; lane++) begin
                automatic bit cause = drop_cause(lane);

                watch_join(lane, cause);

                if (cause && !cause_before[lane] && joined[lane]) start_episode(lane);
                cause_earlier[lane] = cause_before[lane];
                cause_before[lane]  = cause;

                if (lane_status[lane][1] && !lost_before[lane]) lost_rises[lane]++;
                lost_before[lane] = lane_status[lane][1];

                while (visible_scan[lane] < entry_count[lane] &&
                       entries[lane_entries[lane][visible_scan[lane]]].end_row <= visible[lane]) begin
                    automatic int slot = lane_entries[lane][visible_scan[lane]];
                    if (entries[slot].heartbeat) begin
                        last_visible_key[lane] = make_key(entries[slot].timestamp, 31);
                    end else begin
                        last_visible_key[lane] = make_key(entries[slot].timestamp, lane);
                    end
                    visible_scan[lane]++;
                end

                // A lane that keeps writing keeps its leaf draining, and a
                // heartbeat read while draining is discarded. The rejoin is
                // due once the leaf has been quiet for a while and a
                // heartbeat entry waits unread with no drop cause.
                if (!joined[lane] && (fifo_valid[lane] || tap_valid[lane])) drain_busy[lane] = cycle;
                while (unread_scan[lane] < visible_scan[lane] &&
                       entries[lane_entries[lane][unread_scan[lane]]].end_row <= read_row[lane]) unread_scan[lane]++;
                if (!joined[lane] && !cause && heartbeat_clear[lane] < 0 && cycle - drain_busy[lane] > DRAIN_QUIET &&
                    heartbeat_unread(lane)) heartbeat_clear[lane] = cycle;
                if (cause || joined[lane]) heartbeat_clear[lane] = -1;
            end
        end
    end

    function automatic bit heartbeat_unread(int lane);
        for (int index = unread_scan[lane]; index < visible_scan[lane]; index++)
            if (entries[lane_entries[lane][index]].heartbeat) return 1'b1;
        return 1'b0;
    endfunction

    // ========================================================================
    // Pulse counters and port rules
    // ========================================================================

    logic        root_hold = 1'b0;
    logic [65:0] root_held;

    always @(posedge core_clk) begin
        cycle <= cycle + 1;

        if (!core_rst_n) begin
            if (run_open) close_run();
            run_open = 1'b0;
            if (root_valid) fail("root valid during core reset");
            if (|fifo_ready) fail("FIFO ready during core reset");
            if (|{record_consumed, drop_done, count_drop, count_late, count_truncated, count_discarded,
                  count_parity}) fail("counter or lane pulse during core reset");
            root_hold <= 1'b0;
        end else begin
            run_open = 1'b1;
            if (first_access_check)
                for (int lane = 0; lane < LANES; lane++)
                    if (fifo_valid[lane] && !fifo_ready[lane])
                        fail($sformatf("lane %0d row offered in the first cycle after reset not accepted", lane));

            // valid and data hold until taken
            if (root_hold && (!root_valid || {root_last, root_parity, root_data} != root_held))
                fail("root beat changed or withdrawn before it was taken");
            root_hold <= root_valid && !root_ready;
            root_held <= {root_last, root_parity, root_data};

            for (int lane = 0; lane < LANES; lane++) begin
                if (record_consumed[lane]) begin
                    pulses_consumed[lane]++;
                    consumed[lane]++;
                    outstanding[lane]--;
                    if (pulses_consumed[lane] > records_taken[lane])
                        fail($sformatf("lane %0d record consumed before its entry was read", lane));
                end
                if (drop_done[lane]) begin
                    pulses_drop_done[lane]++;
                    drop_delivered[lane] = 1'b1;
                    if (pulses_drop_done[lane] > lost_rises[lane])
                        fail($sformatf("lane %0d drop done without a rise of lost", lane));
                end
                pulses_drop[lane]      += int'(count_drop[lane]);
                pulses_late[lane]      += int'(count_late[lane]);
                pulses_truncated[lane] += int'(count_truncated[lane]);
                pulses_discarded[lane] += int'(count_discarded[lane]);
                pulses_parity[lane]    += int'(count_parity[lane]);
            end
        end
    end

    // A core reset cuts every event in the tree. A record whose last beat had
    // left its leaf was already returned as consumed, so up to one consumed
    // pulse per record that the leaf had read may have no logged event.
    task automatic close_run();
        for (int lane = 0; lane < LANES; lane++) begin
            int excess = pulses_consumed[lane] - consumed_cut[lane] - logged_count[lane] - discarded_count[lane];
            if (excess < 0 || excess > reset_taken[lane])
                fail($sformatf("lane %0d has %0d consumed pulses without an event at the core reset, %0d records read",
                               lane, excess, reset_taken[lane]));
            if (excess > 0 && wrong != "consumed") consumed_cut[lane] += excess;
            if (excess > 0) reset_cut_events += excess;
        end
    endtask

    // ========================================================================
    // Event collection and checks
    // ========================================================================
    logic [63:0] beats [$];
    bit          beat_parity [$];
    longint      event_start;
    int          events_logged = 0;
    int          beats_logged = 0;
    int          expect_late   [LANES];
    int          expect_trunc  [LANES];
    int          expect_parity [LANES];
    int          logged_count  [LANES];
    int          discarded_count [LANES];
    longint      retention_worst = 0;
    int          wrong_done = 0;

    int          cluster_events = 0;
    longint      cluster_first, cluster_last;
    int          cluster_beats = 0;

    function automatic bit entry_matches(int slot, longint timestamp, int unsigned checker_id,
                                         int unsigned expected_value, int unsigned actual_value);
        return entries[slot].timestamp == timestamp && entries[slot].checker_id == checker_id &&
               entries[slot].expected == expected_value && entries[slot].actual == actual_value;
    endfunction

    task automatic check_event();
        logic [63:0] head = beats[0];
        longint      timestamp = longint'(head[63:16]);
        int          lane = int'(head[15:11]);
        bit          late = head[10], truncated = head[9], short_flag = head[8];
        int unsigned checker_id = beats[1][63:48];
        int          pre = int'(beats[1][47:39]), post = int'(beats[1][38:31]);
        int unsigned expected_value = beats[2][63:32], actual_value = beats[2][31:0];
        longint      key = make_key(timestamp, lane);
        int          words = pre + post;
        int          slot = -1;
        string       name = $sformatf("event %s", key_text(key));
        bit          expect_late_flag;

        events_logged++;
        beats_logged += beats.size();

        if (head[7:0] != 0 || beats[1][30:0] != 0) fail($sformatf("%s has reserved bits set", name));
        if (beats.size() != 3 + (words + 1) / 2)
            fail($sformatf("%s has %0d beats for %0d window words", name, beats.size(), words));
        if (lane >= LANES) begin
            fail($sformatf("%s from lane %0d", name, lane));
            return;
        end

        // ownership and arrival order of the lane
        for (int index = lane_head[lane]; index < record_count[lane]; index++) begin
            int candidate = lane_records[lane][index];
            if (entries[candidate].state != PENDING) continue;
            if (entry_matches(candidate, timestamp, checker_id, expected_value, actual_value)) begin
                slot = candidate;
                break;
            end
            if (!entries[candidate].may_discard) begin
                fail($sformatf("%s logged while the older record %s of lane %0d is still owed", name,
                               key_text(make_key(entries[candidate].timestamp, lane)), lane));
                return;
            end
            entries[candidate].state = DISCARDED;
            discarded_count[lane]++;
            pending_records--;
        end
        if (slot < 0) begin
            fail($sformatf("%s matches no record entry of lane %0d (checker %04h expected %08h actual %08h, %0d records, head %0d)",
                           name, lane, checker_id, expected_value, actual_value, record_count[lane], lane_head[lane]));
            return;
        end
        entries[slot].state = LOGGED;
        pending_records--;
        logged_count[lane]++;
        last_logged[lane] = cycle;
        while (lane_head[lane] < record_count[lane] &&
               entries[lane_records[lane][lane_head[lane]]].state != PENDING) lane_head[lane]++;

        // model order
        if (expect_lane.size() > 0) begin
            if (expect_next >= expect_lane.size()) begin
                fail($sformatf("%s beyond the %0d events of the model", name, expect_lane.size()));
            end else begin
                int index = expect_next++;
                if (wrong == "expect" && index == 1) index = 0;
                if (expect_lane[index] != lane || expect_timestamp[index] != timestamp ||
                    expect_checker[index] != checker_id)
                    fail($sformatf("%s logged where the model expects %s, position %0d", name,
                                   key_text(make_key(expect_timestamp[index], expect_lane[index])), index));
            end
        end

        // record fields and lengths
        if (short_flag != entries[slot].short_flag) fail($sformatf("%s short flag %0d", name, short_flag));
        if (pre != entries[slot].pre) fail($sformatf("%s pre count %0d, entry has %0d", name, pre, entries[slot].pre));
        if (!entries[slot].cut) begin
            if (post != entries[slot].post || truncated)
                fail($sformatf("%s post count %0d truncated %0d, expected %0d whole", name, post, truncated,
                               entries[slot].post));
            if (written_core[lane] - entries[slot].position < entries[slot].post)
                fail($sformatf("%s released before its capture closed", name));
        end else begin
            longint low  = entries[slot].stop_low - entries[slot].position;
            longint high = entries[slot].stop_high - entries[slot].position;
            if (low > entries[slot].post) low = entries[slot].post;
            if (high > entries[slot].post) high = entries[slot].post;
            if (low < 0) low = 0;
            if (post < low || post > high || truncated != (post < entries[slot].post))
                fail($sformatf("%s post count %0d truncated %0d, expected %0d to %0d of %0d", name, post,
                               truncated, low, high, entries[slot].post));
        end

        // window words and parity flags
        for (int index = 0; index < 2 * (beats.size() - 3); index++) begin
            longint      position = entries[slot].position - pre + index;
            logic [31:0] seen = index[0] ? beats[3 + index / 2][31:0] : beats[3 + index / 2][63:32];
            logic [35:0] stored;
            if (index >= words) begin
                if (seen != 0) fail($sformatf("%s pad word is not zero", name));
                continue;
            end
            if (position < 0 || position >= history_count[lane]) begin
                fail($sformatf("%s window word %0d at count %0d was never written", name, index, position));
                continue;
            end
            stored = history[lane][position];
            if (wrong == "data" && wrong_done == 0) begin
                stored[0] = !stored[0];
                wrong_done = 1;
            end
            if (seen != stored[31:0])
                fail($sformatf("%s window word %0d is %08h, ring count %0d holds %08h", name, index, seen,
                               position, stored[31:0]));
            if (stored[35:32] != 0) expect_parity[lane]++;
        end
        for (int beat = 3; beat < beats.size(); beat++) begin
            int  first = 2 * (beat - 3);
            bit  flag = history_flip(lane, entries[slot].position - pre + first) ||
                        (first + 1 < words && history_flip(lane, entries[slot].position - pre + first + 1));
            if (beat_parity[beat] != flag)
                fail($sformatf("%s beat %0d parity flag %0d, expected %0d", name, beat, beat_parity[beat], flag));
        end

        // late flag against everything already logged
        if (key < highest_key)      expect_late_flag = 1'b1;
        else if (key > highest_key) expect_late_flag = 1'b0;
        else                        expect_late_flag = late;
        if (wrong == "late" && wrong_done == 0) begin
            expect_late_flag = !late;
            wrong_done = 1;
        end
        if (late != expect_late_flag)
            fail($sformatf("%s late flag %0d after %s was logged", name, late, key_text(highest_key)));
        if (late && !rejoined[lane]) fail($sformatf("%s late on a lane that never rejoined", name));

        // late flag against the F of the lane's rejoin
        if (episode_valid[lane] && slot > episode_slot[lane]) begin
            if (!f_known[lane] || event_start <= f_cycle[lane]) begin
                fail($sformatf("%s left the root before the F of its rejoin returned", name));
            end else begin
                bit rule_late = key <= f_value[lane];
                if (wrong == "flate" && !flate_done) begin
                    rule_late  = !rule_late;
                    flate_done = 1'b1;
                end
                if (late != rule_late)
                    fail($sformatf("%s late flag %0d, F of its rejoin is %s", name, late, key_text(f_value[lane])));
                if (!episode_logged[lane] && f_value[lane] > highest_key && f_value[lane] != token_value[lane])
                    fail($sformatf("%s is the first of its rejoin, but F %s is above every key logged (%s)", name,
                                   key_text(f_value[lane]), key_text(highest_key)));
                episode_logged[lane] = 1'b1;
            end
        end
        if (!late) logged_keys[key] = 1'b1;
        if (key > highest_key) highest_key = key;

        expect_late[lane]  += int'(late);
        expect_trunc[lane] += int'(truncated);

        // retention
        if (retention_check && !entries[slot].cut) begin
            longint age = cycle - entries[slot].arrival;
            if (age > retention_worst) retention_worst = age;
            if (age > RETENTION_CYCLES)
                fail($sformatf("%s left the root %0d cycles after its record, over %0d", name, age,
                               RETENTION_CYCLES));
        end

        // cluster timing
        if (marker_records >= 0 && cluster_events < 24) begin
            if (cluster_events == 0) cluster_first = event_start;
            cluster_events++;
            cluster_beats += beats.size();
            cluster_last = cycle;
        end
    endtask

    function automatic bit history_flip(int lane, longint position);
        if (position < 0 || position >= history_count[lane]) return 1'b0;
        return history[lane][position][35:32] != 0;
    endfunction

    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            beats.delete();
            beat_parity.delete();
        end else if (root_valid && root_ready) begin
            if (beats.size() == 0) event_start = cycle;
            beats.push_back(root_data);
            beat_parity.push_back(root_parity);
            if (root_last) begin
                if (beats.size() < 3) fail($sformatf("event of %0d beats", beats.size()));
                else                  check_event();
                beats.delete();
                beat_parity.delete();
            end else if (beats.size() > 3 + 192) begin
                fail("event longer than any window without a last beat");
                beats.delete();
                beat_parity.delete();
            end
        end
    end

    // ========================================================================
    // Liveness
    // ========================================================================
    // A record must leave the root within a bound once its capture has
    // closed and every other lane's bound has passed its key.
    function automatic bit lane_passes(int lane, longint key);
        if (!joined[lane] && cycle - episode_start[lane] >= DROP_CYCLES) return 1'b1;
        return last_visible_key[lane] > key;
    endfunction

    always @(posedge core_clk) begin
        if (core_rst_n && cycle % 4 == 0) begin
            for (int lane = 0; lane < LANES; lane++) begin
                int     slot;
                longint key;
                bit     ready;
                if (lane_head[lane] >= record_count[lane]) continue;
                slot = lane_records[lane][lane_head[lane]];
                if (entries[slot].state != PENDING || entries[slot].may_discard) continue;
                if (entries[slot].end_row > visible[lane]) continue;
                key   = make_key(entries[slot].timestamp, lane);
                ready = (written_core[lane] - entries[slot].position >= entries[slot].post) ||
                        (entries[slot].cut && !joined[lane] && cycle - episode_start[lane] >= DROP_CYCLES);
                for (int other = 0; other < LANES && ready; other++)
                    if (other != lane && !lane_passes(other, key)) ready = 1'b0;
                if (!ready) begin
                    entries[slot].ready_since = -1;
                end else if (entries[slot].ready_since < 0) begin
                    entries[slot].ready_since = cycle;
                    entries[slot].deadline    = cycle + liveness_base +
                        longint'(pending_records) * event_cycles * 100 / ready_percent;
                end else if (cycle > entries[slot].deadline && !entries[slot].late_reported) begin
                    entries[slot].late_reported = 1'b1;
                    fail($sformatf("record %s not logged %0d cycles after it could leave", key_text(key),
                                   cycle - entries[slot].ready_since));
                end
            end

            // a lane dropped for a cause is reported within 2 us once it has
            // served what it owed
            for (int lane = 0; lane < LANES; lane++) begin
                if (!joined[lane] && !join_asked[lane] && drop_cause(lane) && cycle - episode_start[lane] > DROP_CYCLES &&
                    cycle - last_logged[lane] > DROP_CYCLES && !owes(lane) && !lane_dropped[lane])
                    fail($sformatf("lane %0d not dropped %0d cycles after its drop cause", lane,
                                   cycle - episode_start[lane]));
                if (!joined[lane] && heartbeat_clear[lane] >= 0 &&
                    cycle - max_of(heartbeat_clear[lane], episode_start[lane] + DROP_CYCLES) >
                    GRANT_WAIT + 3 * GRANT_CYCLES) begin
                    fail($sformatf("lane %0d sent no join token %0d cycles after a heartbeat with no drop cause",
                                   lane, cycle - heartbeat_clear[lane]));
                    heartbeat_clear[lane] = -1;
                end
                if (joined[lane] && rejoined[lane] && cycle - join_cycle[lane] > liveness_base &&
                    lane_dropped[lane])
                    fail($sformatf("lane %0d still dropped %0d cycles after its rejoin heartbeat", lane,
                                   cycle - join_cycle[lane]));
            end
        end
    end

    function automatic longint max_of(longint first, longint second);
        return first > second ? first : second;
    endfunction

    function automatic bit owes(int lane);
        for (int index = lane_head[lane]; index < record_count[lane]; index++)
            if (entries[lane_records[lane][index]].state == PENDING &&
                !entries[lane_records[lane][index]].may_discard) return 1'b1;
        return 1'b0;
    endfunction

    // ========================================================================
    // Markers
    // ========================================================================
    task automatic marker(int number);
        case (number)
            1: marker_records = pending_records;
            2: halt_open = 1'b1;
            3: begin
                halt_open = 1'b0;
                if (halt_check) halt_release_check();
            end
            default: fail($sformatf("unknown marker %0d", number));
        endcase
    endtask

    // Every record whose capture closed before the end of a halt must have
    // left during it, because heartbeats (H, 31) pass every key of cycle H.
    task automatic halt_release_check();
        int held = 0;
        for (int lane = 0; lane < LANES; lane++)
            for (int index = lane_head[lane]; index < record_count[lane]; index++) begin
                int slot = lane_records[lane][index];
                if (entries[slot].state == PENDING && written[lane] - entries[slot].position >= entries[slot].post) begin
                    held++;
                    fail($sformatf("record %s closed but still held at the end of the halt",
                                   key_text(make_key(entries[slot].timestamp, lane))));
                end
            end
        $display("halt: %0d closed records held at its end", held);
    endtask

    // ========================================================================
    // Run
    // ========================================================================
    task automatic final_checks();
        int events_owed = 0;
        for (int lane = 0; lane < LANES; lane++) begin
            for (int index = lane_head[lane]; index < record_count[lane]; index++) begin
                int slot = lane_records[lane][index];
                if (entries[slot].state != PENDING) continue;
                if (entries[slot].may_discard) begin
                    entries[slot].state = DISCARDED;
                    discarded_count[lane]++;
                end else begin
                    events_owed++;
                    if (events_owed <= 5)
                        fail($sformatf("record %s never logged", key_text(make_key(entries[slot].timestamp, lane))));
                end
            end
            if (wrong == "count" && lane == 0) discarded_count[lane]++;
            check_count(lane, "record consumed", pulses_consumed[lane],
                        logged_count[lane] + discarded_count[lane] + consumed_cut[lane]);
            check_count(lane, "discarded", pulses_discarded[lane], discarded_count[lane]);
            check_count(lane, "late", pulses_late[lane], expect_late[lane]);
            check_count(lane, "truncated", pulses_truncated[lane], expect_trunc[lane]);
            check_count(lane, "parity", pulses_parity[lane], expect_parity[lane]);
            check_count(lane, "drop", pulses_drop[lane], expect_drops[lane]);
            check_count(lane, "drop done", pulses_drop_done[lane], lost_rises[lane]);
        end
        if (events_owed > 0) fail($sformatf("%0d records never logged", events_owed));
        join_checks();
        if (expect_lane.size() > 0 && expect_next != expect_lane.size())
            fail($sformatf("%0d events logged, the model expects %0d", expect_next, expect_lane.size()));
    endtask

    // Per-lane counts that the case fixes, and the joins it must produce
    task automatic join_checks();
        for (int lane = 0; lane < LANES; lane++) begin
            if (trigger_armed[lane] || trigger_fire[lane] >= 0)
                fail($sformatf("lane %0d join trigger never fired", lane));
            if (token_out[lane]) fail($sformatf("lane %0d F never returned", lane));
            if (!lane_expect_given) continue;
            check_range(lane, "late", pulses_late[lane], expect_late_low[lane], expect_late_high[lane]);
            check_range(lane, "discarded", pulses_discarded[lane], expect_disc_low[lane], expect_disc_high[lane]);
            check_range(lane, "drop", pulses_drop[lane], expect_drop_low[lane], expect_drop_high[lane]);
        end
        foreach (returned_value[index])
            if (!logged_keys.exists(returned_value[index]) && returned_value[index] != returned_token[index])
                fail($sformatf("lane %0d F %s is neither a logged key nor the value its token left with",
                               returned_lane[index], key_text(returned_value[index])));
        if (spacing_limit > 0 && (token_spacing < 0 || token_spacing > spacing_limit))
            fail($sformatf("join tokens at least %0d cycles apart, the case needs two within %0d", token_spacing,
                           spacing_limit));
        if (reset_cut_events < reset_in_flight)
            fail($sformatf("%0d consumed records cut by a core reset, the case needs %0d", reset_cut_events,
                           reset_in_flight));
        if (joins_with_cause < join_causes)
            fail($sformatf("%0d joins met a drop cause before F returned, the case needs %0d", joins_with_cause,
                           join_causes));
    endtask

    task automatic check_range(int lane, string name, int seen, int low, int high);
        if (seen < low || seen > high)
            fail($sformatf("lane %0d %s pulses %0d, the case expects %0d to %0d", lane, name, seen, low, high));
    endtask

    task automatic check_count(int lane, string name, int seen, int expected);
        if (seen != expected) fail($sformatf("lane %0d %s pulses %0d, expected %0d", lane, name, seen, expected));
    endtask

    function automatic int sum(int values [LANES]);
        sum = 0;
        foreach (values[index]) sum += values[index];
    endfunction

    initial begin
        longint drain_start;

        void'($value$plusargs("case=%s", case_name));
        void'($value$plusargs("stimulus=%s", stimulus_path));
        void'($value$plusargs("expect=%s", expect_path));
        void'($value$plusargs("wrong=%s", wrong));
        void'($value$plusargs("ready_percent=%d", ready_percent));
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("retention_check=%d", retention_check));
        void'($value$plusargs("measure_cluster=%d", measure_cluster));
        void'($value$plusargs("halt_check=%d", halt_check));
        void'($value$plusargs("written_start=%d", written_start));
        void'($value$plusargs("lane_expect=%s", lane_expect_path));
        void'($value$plusargs("token_spacing=%d", spacing_limit));
        void'($value$plusargs("join_trace=%d", join_trace));
        void'($value$plusargs("row_burst=%d", row_burst));
        void'($value$plusargs("join_causes=%d", join_causes));
        void'($value$plusargs("reset_in_flight=%d", reset_in_flight));
        if (wrong == "liveness") begin
            liveness_base = 1;
            event_cycles  = 0;
        end
        void'($urandom(seed));

        read_stimulus();
        read_lane_expect();
        for (int lane = 0; lane < LANES; lane++) begin
            stopped[lane]          = 1'b0;
            lane_clear(lane);
            clear_core_lane(lane);
            lane_head[lane]        = 0;
            visible_scan[lane]     = 0;
            unread_scan[lane]      = 0;
            drain_busy[lane]       = 0;
            last_visible_key[lane] = 0;
            joined[lane]           = 1'b1;
            rejoined[lane]         = 1'b0;
            lane_enable_next[lane] = 1'b1;
            last_logged[lane]      = 0;
            reset_taken[lane]      = 0;
            consumed_cut[lane]     = 0;
            clear_join(lane);
        end

        wait (core_rst_n);

        word_now[0]  = first_word;
        word_now[1]  = first_word;
        sides_start = 1'b1;
        wait (side_done[0] && side_done[1]);

        drain_start = cycle;
        while (pending_records > 0 && cycle - drain_start < DRAIN_CYCLES) @(posedge core_clk);
        repeat (500) @(posedge core_clk);
        final_checks();

        if (measure_cluster) begin
            if (cluster_events < 24) fail($sformatf("cluster: only %0d events logged", cluster_events));
            else $display("cluster: %0d events, %0d beats, %0d cycles from first beat to last", cluster_events,
                          cluster_beats, cluster_last - cluster_first + 1);
        end
        if (retention_check) $display("retention: worst record to root %0d cycles, limit %0d", retention_worst,
                                      RETENTION_CYCLES);
        $display("lanes: %0d records lost at the lane, %0d discarded, %0d late, %0d truncated, %0d drops",
                 sum(records_lost), sum(discarded_count), sum(expect_late), sum(expect_trunc), sum(expect_drops));
        $display("joins: %0d tokens, closest %0d cycles apart, at most %0d out at once, %0d met a drop cause",
                 tokens_sent, token_spacing, in_flight_most, joins_with_cause);
        if (reset_count > 0)
            $display("core resets: %0d, %0d consumed records cut in the tree", reset_count, reset_cut_events);
        $display("bound rule: %0d node cycles with a child bound below the key in flight, %0d with a token passing",
                 sum(hidden_cycles), sum(hidden_token_cycles));
        $display("bound rule: %0d tokens met a node sending above their heartbeat, %0d root selections above a joining heartbeat",
                 sum(token_meets_flight), release_above_join);
        for (int lane = 0; lane < LANES; lane++)
            if (pulses_late[lane] + pulses_drop[lane] + pulses_discarded[lane] > 0)
                $display("  lane %2d: %0d late, %0d discarded, %0d drops", lane, pulses_late[lane],
                         pulses_discarded[lane], pulses_drop[lane]);
        if (errors == 0)
            $display("PASS tb_merge %s: %0d events, %0d beats, %0d core cycles", case_name, events_logged,
                     beats_logged, cycle);
        else
            $display("FAIL tb_merge %s: %0d errors", case_name, errors);
        $finish;
    end

endmodule


