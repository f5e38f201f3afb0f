// ============================================================================
// tb_lane_case.sv
// Lane receiver against the reference model on one case lane
// ============================================================================

module tb_lane_case;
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
    logic [3:0]  status;
    logic        chain_in_valid = 1'b0;
    logic        chain_in_ready;
    chain_slot_t chain_in = '0;
    logic        chain_out_valid;
    chain_slot_t chain_out;

    trc_lane #(.LANE(0)) dut (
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
        .lane_hold_n       (1'b1),
        .lane_freeze_n     (1'b1),
        .crossing_clr_n    (core_rst_n && lane_rst_n),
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
        .dropped           (1'b0),
        .count_late        (1'b0),
        .count_truncated   (1'b0),
        .count_drop        (1'b0),
        .count_parity      (1'b0),
        .count_discarded   (1'b0),
        .lane_enable       (),
        .settings_in       ({12'hFFF, pre_length, post_length, 10'd96, 6'd16}),
        .settings_out      (),
        .chain_in_valid    (chain_in_valid),
        .chain_in_ready    (chain_in_ready),
        .chain_in          (chain_in),
        .chain_out_valid   (chain_out_valid),
        .chain_out_ready   (1'b1),
        .chain_out         (chain_out)
    );

    // XOFF halts the source as the emulator would. The halt repeats the
    // last heartbeat, which the model does not list, and moves no position.
    trc_lane_source source (
        .xoff   (xoff_request),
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
            if (errors <= 20) $display("FAIL %0t ns: %s", $time, what);
        end
    endfunction

    // ------------------------------------------------------------------------
    // LANE_STATE read through the register chain
    // ------------------------------------------------------------------------
    `include "read_lane_state.svh"
    `include "read_ring_window.svh"

    // ------------------------------------------------------------------------
    // Expected entries from the model
    // ------------------------------------------------------------------------

    typedef struct {
        bit          is_record;
        logic [47:0] timestamp;
        logic [15:0] checker_id;
        logic [31:0] expected;
        logic [31:0] actual;
        logic [15:0] position;
        int          pre;
        int          post;
        bit          short_window;
        int          post_count;
        int          window_first;
    } entry_t;

    entry_t      wanted [$];
    logic [31:0] window_words [$];
    int          stream_words = -1;
    int          wanted_counts [7];
    bit          counts_read = 1'b0;
    int          length_word [$];
    int          length_pre [$];
    int          length_post [$];

    // Every line must parse and the file must end with its end line, so a
    // short or garbled file fails the run
    task automatic read_expected(string path);
        int    file;
        string keyword;
        bit    ended = 1'b0;
        file = $fopen(path, "r");
        if (file == 0) $fatal(1, "tb_lane_case: cannot open %s", path);
        while (!ended && $fscanf(file, "%s", keyword) == 1) begin
            entry_t entry;
            int     fields;
            int     word, value_a, value_b;
            logic [31:0] window_word;
            entry = '{default: 0};
            case (keyword)
                "words": fields = $fscanf(file, "%h", stream_words) - 1;
                "length": begin
                    fields = $fscanf(file, "%h %h %h", word, value_a, value_b) - 3;
                    length_word.push_back(word);
                    length_pre.push_back(value_a);
                    length_post.push_back(value_b);
                end
                "bit_error": begin
                    fields = $fscanf(file, "%h %h", word, value_a) - 2;
                    source.inject_stream_flip(word, value_a);
                end
                "alignment_loss": begin
                    fields = $fscanf(file, "%h %h", word, value_a) - 2;
                    source.inject_stream_invalid(word, 4 * value_a);
                end
                "heartbeat": begin
                    fields = $fscanf(file, "%h", entry.timestamp) - 1;
                    wanted.push_back(entry);
                end
                "record": begin
                    entry.is_record = 1'b1;
                    fields = $fscanf(file, "%h %h %h %h %h %h %h %h %h", entry.timestamp, entry.checker_id,
                                     entry.expected, entry.actual, entry.position, entry.pre, entry.post,
                                     entry.short_window, entry.post_count) - 9;
                    if ($fscanf(file, "%s", keyword) != 1 || keyword != "window") fields = -1;
                    entry.window_first = window_words.size();
                    for (int index = 0; index < entry.pre + entry.post_count; index++) begin
                        if ($fscanf(file, "%h", window_word) != 1) fields = -1;
                        window_words.push_back(window_word);
                    end
                    wanted.push_back(entry);
                end
                "counts": begin
                    fields = 0;
                    foreach (wanted_counts[index]) fields += $fscanf(file, "%h", wanted_counts[index]);
                    fields -= 7;
                    counts_read = 1'b1;
                end
                "end": begin
                    fields = 0;
                    ended = 1'b1;
                end
                default: fields = -1;
            endcase
            if (fields != 0) $fatal(1, "tb_lane_case: %s: unparsed %s line", path, keyword);
        end
        $fclose(file);
        if (!ended || !counts_read || stream_words < 0) $fatal(1, "tb_lane_case: %s is incomplete", path);
    endtask

    // ------------------------------------------------------------------------
    // Length writes, by stream word
    // ------------------------------------------------------------------------

    initial begin
        int next = 0;
        forever begin
            @(negedge lane_clk);
            if (next < length_word.size() && source.stream_sent > length_word[next]) begin
                pre_length  = 9'(length_pre[next]);
                post_length = 8'(length_post[next]);
                next++;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Leaf
    // ------------------------------------------------------------------------

    // Heartbeats that the model took while the lane was still training, or
    // retraining after a loss, are absent from the FIFO. They may be skipped
    // only until the first entry after each alignment. A record is never
    // skipped.
    int          records_seen = 0;
    int          heartbeats_seen = 0;
    int          heartbeats_skipped = 0;
    int          heartbeats_repeated = 0;
    logic [47:0] last_heartbeat = '1;
    int          lost_rises = 0;
    bit          resync = 1'b1;
    bit          drop_pending = 1'b0;
    bit          previous_lost = 1'b0;

    task automatic core_cycle();
        @(negedge core_clk);
    endtask

    task automatic read_row(output logic [35:0] row);
        if ($urandom_range(3) == 0) repeat ($urandom_range(3)) core_cycle();
        fifo_ready = 1'b1;
        while (!fifo_valid) core_cycle();
        row = fifo_row;
        core_cycle();
        fifo_ready = 1'b0;
    endtask

    // Pops the heartbeats that may be skipped and returns the next entry
    function automatic int next_wanted(bit is_record, logic [47:0] timestamp);
        for (int index = 0; index < wanted.size(); index++) begin
            if (!wanted[index].is_record && !is_record && wanted[index].timestamp == timestamp) return index;
            if (wanted[index].is_record) return is_record ? index : -1;
            if (!resync) return -1;
        end
        return -1;
    endfunction

    task automatic serve_heartbeat(logic [35:0] rows [5]);
        logic [47:0] timestamp;
        int          found;
        timestamp = {rows[0][31:0], rows[1][15:0]};
        check(rows[0][33:32] == 0 && rows[1][35:16] == 0, "heartbeat zero fields");
        found = next_wanted(1'b0, timestamp);
        if (found < 0 && timestamp == last_heartbeat) begin
            heartbeats_repeated++;
            return;
        end
        check(found >= 0, $sformatf("heartbeat %h in model order", timestamp));
        if (found < 0) return;
        heartbeats_skipped += found;
        repeat (found + 1) void'(wanted.pop_front());
        resync = 1'b0;
        last_heartbeat = timestamp;
        heartbeats_seen++;
    endtask

    task automatic serve_record(logic [35:0] rows [5]);
        entry_t      want;
        logic [47:0] timestamp;
        int          position, pre, post, found, available;
        logic [35:0] window [$];

        timestamp = {rows[0][31:0], rows[1][31:16]};
        position  = int'(rows[4][35:20]);
        pre       = int'(rows[4][19:11]);
        post      = int'(rows[4][10:3]);
        found     = next_wanted(1'b1, timestamp);
        check(found >= 0, $sformatf("record %h in model order", timestamp));
        if (found < 0) return;
        heartbeats_skipped += found;
        repeat (found) void'(wanted.pop_front());
        want = wanted.pop_front();
        resync = 1'b0;
        records_seen++;

        check(timestamp == want.timestamp, $sformatf("record %h timestamp, model %h", timestamp, want.timestamp));
        check(rows[1][15:0] == want.checker_id, $sformatf("record %h checker %h, model %h", timestamp,
                                                          rows[1][15:0], want.checker_id));
        check(rows[2] == {4'b0, want.expected}, $sformatf("record %h expected value", timestamp));
        check(rows[3] == {4'b0, want.actual}, $sformatf("record %h actual value", timestamp));
        check(rows[4][35:20] == want.position, $sformatf("record %h p %0d, model %0d", timestamp, position,
                                                         want.position));
        check(pre == want.pre, $sformatf("record %h pre %0d, model %0d", timestamp, pre, want.pre));
        check(post == want.post, $sformatf("record %h post %0d, model %0d", timestamp, post, want.post));
        check(rows[0][33] == want.short_window, $sformatf("record %h short %0d, model %0d", timestamp, rows[0][33],
                                                          want.short_window));
        check(rows[0][32] == 0 && rows[1][35:32] == 0 && rows[4][2:0] == 0, "record zero fields");

        // Close on the written count, or cut where the lane stopped
        available = 0;
        forever begin
            available = int'(16'(written_count - 16'(position)));
            if (available >= post || status[1]) break;
            core_cycle();
        end
        if (available > post) available = post;
        check(available == want.post_count, $sformatf("record %h closes with %0d post words, model %0d", timestamp,
                                                      available, want.post_count));

        read_ring_window(position - pre, pre + available, window);
        for (int index = 0; index < pre + available; index++)
            check(window[index] == with_parity(window_words[want.window_first + index]),
                  $sformatf("record %h window word %0d is %h, model %h", timestamp, index, window[index],
                            window_words[want.window_first + index]));

        record_consumed = 1'b1;
        core_cycle();
        record_consumed = 1'b0;
    endtask

    // One-cycle drop done after every rise of lost, once the FIFO is empty
    initial begin
        logic [35:0] rows [5];
        int          idle;
        wait (core_rst_n);
        idle = 0;
        forever begin
            if (status[1] && !previous_lost) begin
                drop_pending = 1'b1;
                resync = 1'b1;
                lost_rises++;
            end
            previous_lost = status[1];

            if (fifo_valid) begin
                idle = 0;
                read_row(rows[0]);
                if (rows[0][35:34] == ROW_RECORD) begin
                    for (int index = 1; index < RECORD_ROWS; index++) read_row(rows[index]);
                    serve_record(rows);
                end else begin
                    check(rows[0][35:34] == ROW_HEARTBEAT, $sformatf("row type %b", rows[0][35:34]));
                    read_row(rows[1]);
                    serve_heartbeat(rows);
                end
            end else begin
                idle++;
                if (drop_pending && idle > 40) begin
                    drop_done = 1'b1;
                    core_cycle();
                    drop_done = 1'b0;
                    drop_pending = 1'b0;
                end
                core_cycle();
            end
        end
    end

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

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

    string label;
    string expect_path;
    string lane_path;
    int    phase_ps = 0;
    int    wander_ps = 0;
    int    wander_words = 4000;
    int    aligned_at = -1;
    logic [1:0]  state_status;
    logic [11:0] state_data;
    string counter_names [7] = '{"EVENTS_SEEN", "EVENTS_LOST", "CRC_ERRORS", "CODE_ERRORS", "HEARTBEAT_ERRORS",
                                 "ALIGNMENT_LOSSES", "RING_OVERRUNS"};

    initial begin
        if (!$value$plusargs("label=%s", label)) label = "case";
        if (!$value$plusargs("expect=%s", expect_path)) $fatal(1, "tb_lane_case: +expect=<file> is required");
        if (!$value$plusargs("lane=%s", lane_path)) $fatal(1, "tb_lane_case: +lane=<hex file> is required");
        void'($value$plusargs("phase_ps=%d", phase_ps));
        void'($value$plusargs("wander_ps=%d", wander_ps));
        void'($value$plusargs("wander_words=%d", wander_words));
        source.phase_ps     = phase_ps;
        source.wander_ps    = wander_ps;
        source.wander_words = wander_words;
        $display("tb_lane_case %s: phase %0d ps, wander %0d ps over %0d words", label, phase_ps, wander_ps,
                 wander_words);

        read_expected(expect_path);
        check(source.load_file(lane_path) == stream_words, "lane source read the whole hex file");

        // Resets, core first, and the source starts with the lane
        #40 divider_rst = 1'b0;
        #100 core_rst_n = 1'b1;
        @(negedge lane_clk);
        @(negedge lane_clk);
        lane_rst_n = 1'b1;
        source.start();

        while (!status[0] && source.stream.size() != 0) @(posedge core_clk);
        aligned_at = source.sent_words;
        $display("tb_lane_case %s: aligned after %0d words at tap %0d", label, aligned_at, dut.alignment.delay_tap);
        repeat (40) @(posedge core_clk);
        read_lane_state(0, state_status, state_data);
        check(state_status == STATUS_DONE && state_data[0] == 1'b1,
              $sformatf("LANE_STATE status %0d data %03h, aligned", state_status, state_data));
        check(state_data[11:5] == dut.alignment.delay_tap, $sformatf("tap %0d read from LANE_STATE as %0d",
                                                                     dut.alignment.delay_tap, state_data[11:5]));

        // Stream end, then the last entries drain
        while (source.stream.size() != 0) @(posedge lane_clk);
        for (int cycle = 0; cycle < 100000 && wanted.size() != 0; cycle++) @(posedge lane_clk);
        repeat (2000) @(posedge lane_clk);
        check(!fifo_valid, "FIFO drained");

        foreach (wanted[index])
            check(0, $sformatf("model %s %h never left the FIFO", wanted[index].is_record ? "record" : "heartbeat",
                               wanted[index].timestamp));
        for (int index = 0; index < 7; index++)
            check(gray_count(index) == wanted_counts[index],
                  $sformatf("%s %0d, model %0d", counter_names[index], gray_count(index),
                            wanted_counts[index]));

        $display("tb_lane_case %s: %0d records, %0d heartbeats, %0d repeated in halts, %0d taken before alignment",
                 label, records_seen, heartbeats_seen, heartbeats_repeated, heartbeats_skipped);
        $display("tb_lane_case %s: %0d lost rises, %0d words halted", label, lost_rises, source.halted_words);
        if (errors == 0) $display("PASS tb_lane_case %s: %0d checks", label, checks);
        else             $display("FAIL tb_lane_case %s: %0d of %0d checks failed", label, errors, checks);
        $finish;
    end

    initial begin
        #20ms;
        $display("FAIL tb_lane_case %s: time-out", label);
        $finish;
    end

endmodule
