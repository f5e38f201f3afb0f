// ============================================================================
// trc_lane_capture.sv
// Ring write, record positions and lane FIFO write
// ============================================================================

module trc_lane_capture
    import trc_lane_pkg::*;
(
    input  logic         lane_clk,
    input  logic         lane_clr_n,
    input  logic         lane_rst_n,

    input  logic         stop,
    input  logic         aligned,
    input  logic         drop_done,

    input  logic         probe_valid,
    input  logic         record_word,
    input  logic [31:0]  word_data,
    input  logic [3:0]   word_parity,
    input  logic         entry_next,
    input  logic         heartbeat_done,
    input  logic         good_heartbeat,
    input  logic [47:0]  heartbeat_timestamp,
    input  logic         record_done,
    input  logic         good_record,

    input  logic [8:0]   pre_length,
    input  logic [7:0]   post_length,
    input  logic [9:0]   ring_threshold,
    input  logic [5:0]   queue_threshold,
    output logic         xoff_request,

    input  logic [5:0]   consumed_count,
    input  logic         released_toggle,

    output logic         ring_write_even,
    output logic         ring_write_odd,
    output logic [8:0]   ring_write_address,
    output logic [35:0]  ring_write_data,

    output logic         fifo_write,
    output logic [8:0]   fifo_write_address,
    output logic [35:0]  fifo_write_data,

    output logic [15:0]  written_count,
    output logic [9:0]   published_rows,
    output logic         restarted,

    output logic         record_lost,
    output logic         ring_overrun
);

    // ------------------------------------------------------------------------
    // Pointers
    // ------------------------------------------------------------------------

    // The written count, committed rows and committed records start from
    // zero at every lane reset. The core keeps its copies from before the
    // reset until the leaf has drained the entries that they show, then
    // clears them and sends a drop done. Until that drop done the returned
    // counts may still be those of before the reset, so their synchronizers
    // hold their cleared values, and the ring is not written.
    logic [15:0] written;
    logic [9:0]  committed_rows;
    logic [5:0]  committed_records;

    assign written_count = written;

    // ------------------------------------------------------------------------
    // Record positions and queue room
    // ------------------------------------------------------------------------

    // The returned counts arrive registered from their synchronizers, and
    // every figure built from them lags by a cycle or two. A lag only hides
    // space that was just freed, and the writes that use up space are ten
    // cycles apart.
    logic [15:0] oldest_position;
    logic [5:0]  queue_free;
    logic        queue_room;
    logic        queue_room_next;
    logic        any_outstanding;

    // Kept by name for probes, the logic uses the free places
    /* verilator lint_off UNUSEDSIGNAL */
    logic [5:0]  outstanding;
    /* verilator lint_on UNUSEDSIGNAL */

    assign outstanding = committed_records - consumed_count;

    // Adding 32 modulo 64 only flips the top bit, so the free places take a
    // single subtraction. All 32 places are free only with none outstanding.
    assign any_outstanding = !queue_free[5];
    assign queue_room_next = 6'((consumed_count - committed_records) ^ 6'(RECORD_LIMIT)) != 6'd0;

    // The table is a block RAM with a registered read, and the read is
    // registered again into the oldest position, which keeps the RAM's slow
    // clock-to-output out of the free-word subtraction. A position is
    // written four cycles before its record commits, so both stages hold it
    // by the time the record counts as outstanding. Read and write meet on
    // one place only with none or all 32 outstanding, where the read is
    // unused or nothing is written, so synthesis is told to add no
    // collision logic.
    (* ram_style = "block", no_rw_check *) logic [15:0] positions [RECORD_LIMIT];
    logic [15:0] position_read;

    always_ff @(posedge lane_clk) begin
        position_read <= positions[consumed_count[4:0]];
    end

    // The room test is registered beside the free places, so the take and
    // the write enable see one flip-flop in place of a 6-bit zero test.
    always_ff @(posedge lane_clk or negedge lane_clr_n) begin
        if (!lane_clr_n) begin
            queue_free      <= 6'(RECORD_LIMIT);
            queue_room      <= 1'b1;
            oldest_position <= '0;
        end else if (lane_rst_n) begin
            queue_free      <= (consumed_count - committed_records) ^ 6'(RECORD_LIMIT);
            queue_room      <= queue_room_next;
            oldest_position <= position_read;
        end
    end

    // ------------------------------------------------------------------------
    // Free ring words and XOFF
    // ------------------------------------------------------------------------

    // Words from p_oldest - 256 up are protected, which leaves
    // 1024 - (w - p_oldest + 256) free. The registered value lags by one
    // cycle, and probe words are ten cycles apart.
    logic [10:0] unprotected;
    logic        span_valid;
    logic        ring_full;

    always_ff @(posedge lane_clk or negedge lane_clr_n) begin
        if (!lane_clr_n) begin
            unprotected  <= '0;
            span_valid   <= 1'b0;
            ring_full    <= 1'b0;
            xoff_request <= 1'b0;
        end else if (lane_rst_n) begin
            unprotected  <= 11'(oldest_position - written + 16'd768);
            span_valid   <= any_outstanding;
            ring_full    <= span_valid && unprotected == 0;
            xoff_request <= (span_valid && unprotected < {1'b0, ring_threshold}) || (queue_free < queue_threshold);
        end
    end

    // ------------------------------------------------------------------------
    // Ring write
    // ------------------------------------------------------------------------

    logic       ring_write;
    logic [8:0] since_alignment;
    logic [8:0] since_alignment_next;

    assign ring_write         = aligned && probe_valid && !ring_full && restarted;
    assign ring_overrun       = aligned && probe_valid && ring_full;
    assign ring_write_even    = ring_write && !written[0];
    assign ring_write_odd     = ring_write && written[0];
    assign ring_write_address = written[9:1];
    assign ring_write_data    = {word_parity, word_data};

    always_comb begin
        since_alignment_next = since_alignment;
        if (!aligned)                               since_alignment_next = '0;
        else if (ring_write && !since_alignment[8]) since_alignment_next = 9'(increment(16'(since_alignment)));
    end

    always_ff @(posedge lane_clk or negedge lane_clr_n) begin
        if (!lane_clr_n)     since_alignment <= '0;
        else if (lane_rst_n) since_alignment <= since_alignment_next;
    end

    always_ff @(posedge lane_clk or negedge lane_clr_n) begin
        if (!lane_clr_n)  written <= '0;
        else if (lane_rst_n) begin
            if (ring_write) written <= increment(written);
        end
    end

    // ------------------------------------------------------------------------
    // FIFO gate after a loss
    // ------------------------------------------------------------------------

    // After a loss or reset nothing enters the FIFO until the leaf reports
    // its drop done and a good heartbeat arrives at alignment. After a reset
    // the ring waits for the drop done too. The gates of the two takes are
    // registered from the next gate and room values, so each equals its
    // live AND or OR in every cycle and a take is a single LUT.
    logic drop_seen;
    logic fifo_open;
    logic was_aligned;
    logic drop_seen_next;
    logic fifo_open_next;
    logic record_gate;
    logic heartbeat_gate;

    always_comb begin
        drop_seen_next = drop_seen;
        if (was_aligned && !aligned) drop_seen_next = 1'b0;
        else if (drop_done)          drop_seen_next = 1'b1;

        fifo_open_next = fifo_open;
        if (!aligned)                          fifo_open_next = 1'b0;
        else if (good_heartbeat && drop_seen)  fifo_open_next = 1'b1;
    end

    always_ff @(posedge lane_clk or negedge lane_clr_n) begin
        if (!lane_clr_n) begin
            drop_seen      <= 1'b0;
            fifo_open      <= 1'b0;
            was_aligned    <= 1'b0;
            restarted      <= 1'b0;
            record_gate    <= 1'b0;
            heartbeat_gate <= 1'b0;
        end else if (lane_rst_n) begin
            was_aligned    <= aligned;
            if (drop_done) restarted <= 1'b1;
            drop_seen      <= drop_seen_next;
            fifo_open      <= fifo_open_next;
            record_gate    <= fifo_open_next && queue_room_next;
            heartbeat_gate <= fifo_open_next || drop_seen_next;
        end
    end

    // ------------------------------------------------------------------------
    // Entry arrival
    // ------------------------------------------------------------------------

    logic        record_take;
    logic        heartbeat_take;
    logic        held_valid;
    logic        entry_short;

    assign record_take    = aligned && good_record && record_gate && !stop;
    assign record_lost    = aligned && good_record && !record_take;
    assign heartbeat_take = aligned && good_heartbeat && heartbeat_gate && !stop;

    // ------------------------------------------------------------------------
    // Record words
    // ------------------------------------------------------------------------

    // The four data words of a record queue up as they arrive and shift out
    // again while rows 0 to 3 are written, so every row is taken from the
    // head word. The next record word comes at least ten cycles after the
    // last row is written.
    logic [31:0] record_words [4];
    logic        record_shift;

    always_ff @(posedge lane_clk or negedge lane_clr_n) begin
        if (!lane_clr_n) begin
            for (int index = 0; index < 4; index++) record_words[index] <= '0;
        end else if (lane_rst_n) begin
            if (record_word || record_shift) begin
                for (int index = 0; index < 3; index++) record_words[index] <= record_words[index + 1];
                record_words[3] <= word_data;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Heartbeat room
    // ------------------------------------------------------------------------

    // A heartbeat needs free rows of at least 5 x (32 - outstanding) + 22.
    // A record's five rows are released by its consume, which also frees its
    // place, so the rule only limits the heartbeats in the FIFO to
    // (512 - 160 - 22) / 2 = 165. Each heartbeat taken by the core toggles
    // the released level once, and the lane counts them back from there.
    localparam int HEARTBEAT_LIMIT = (512 - RECORD_ROWS * RECORD_LIMIT - HEARTBEAT_ROWS - 20) / HEARTBEAT_ROWS;

    logic       commit_record;
    logic       commit_heartbeat;
    logic [7:0] heartbeats;
    logic       released_bit;
    logic       heartbeat_released;
    logic       heartbeat_room;

    assign heartbeat_released = released_toggle != released_bit;
    assign heartbeat_room     = not_above(16'(heartbeats), 16'(HEARTBEAT_LIMIT));

    always_ff @(posedge lane_clk or negedge lane_clr_n) begin
        if (!lane_clr_n) begin
            heartbeats   <= '0;
            released_bit <= 1'b0;
        end else if (lane_rst_n) begin
            heartbeats   <= heartbeats + {{7{heartbeat_released && !commit_heartbeat}}, heartbeat_released != commit_heartbeat};
            released_bit <= released_toggle;
        end
    end

    // ------------------------------------------------------------------------
    // Row writer
    // ------------------------------------------------------------------------

    // A record writes row 4 in the cycle it arrives, from the live written
    // count and lengths, and rows 0 to 3 from the head word in the four
    // cycles after. A heartbeat writes its two rows as it arrives and is
    // held there, uncommitted, until there is room. A newer heartbeat or a
    // record overwrites it, which replaces or discards the held one. The
    // rows above the committed pointer are free, because the room rule
    // always leaves at least 20 of them.
    logic       heartbeat_second;
    logic       heartbeat_written;
    logic [3:0] row_step;
    logic       row_follows;

    // Pre length of row 4
    // The pre length and its short flag are registered from the values
    // that the count and the length take at the coming edge, so they equal
    // the live compare in every cycle and the carry chain ends in a
    // flip-flop. The pre_length input is the setting of the next cycle.
    // Only the held count goes through a carry chain. A stepped count is
    // short when the held one is and the step does not reach the length,
    // so the ring write decode meets the compare in the last LUT.
    logic       record_short;
    logic       short_next;
    logic [8:0] record_pre;
    logic       count_step;
    logic       short_held;
    logic       step_reaches;

    assign count_step   = ring_write && !since_alignment[8];
    assign short_held   = since_alignment < pre_length;
    assign step_reaches = 9'(increment(16'(since_alignment))) == pre_length;

    always_comb begin
        if (!aligned)        short_next = pre_length != 0;
        else if (count_step) short_next = short_held && !step_reaches;
        else                 short_next = short_held;
    end

    always_ff @(posedge lane_clk or negedge lane_clr_n) begin
        if (!lane_clr_n) begin
            record_short <= 1'b1;
            record_pre   <= '0;
        end else if (lane_rst_n) begin
            record_short <= short_next;
            record_pre   <= short_next ? since_alignment_next : pre_length;
        end
    end

    // Row and sources of the next write
    // The row and the word select are registered a cycle ahead. A record
    // ends on the word after its fourth data word, so the entry announced
    // after record_word is a record and any other is a heartbeat. They are
    // set from the arrival rather than the take, because an entry that is
    // not taken writes nothing in the cycles that follow. Entries arrive
    // ten cycles apart, so two sources never meet.
    logic [2:0] row;
    logic       record_open;
    logic       word_select;

    always_ff @(posedge lane_clk or negedge lane_clr_n) begin
        if (!lane_clr_n) begin
            row         <= 3'd4;
            record_open <= 1'b0;
            word_select  <= 1'b0;
        end else if (lane_rst_n) begin
            if (record_word)      record_open <= 1'b1;
            else if (record_done) record_open <= 1'b0;

            word_select <= record_done || row_step[2:0] != '0;

            if (record_done)                     row <= 3'd0;
            else if (row_step[0])                row <= 3'd1;
            else if (row_step[1])                row <= 3'd2;
            else if (row_step[2])                row <= 3'd3;
            else if (heartbeat_done)             row <= 3'd1;
            else if (entry_next && !record_open) row <= 3'd0;
            else                                 row <= 3'd4;
        end
    end

    // Each row of the write data is a plain AND-OR of its sources, every
    // select a flip-flop. Every record word sits in bits 31:0, and the
    // heartbeat's low timestamp in bits 15:0, so those bits take no more
    // sources than they must. Row 4 is selected by the row itself, which is
    // 4 only outside the other writes.
    assign fifo_write         = record_take || heartbeat_take || row_follows;
    assign fifo_write_address = committed_rows[8:0] + 9'(row);
    assign fifo_write_data    = ({36{row[2]}} & {written, record_pre, post_length, 3'b0}) |
                                ({36{row_step[0]}} & {ROW_RECORD, entry_short, 1'b0, 32'b0}) |
                                ({36{word_select}} & {4'b0, record_words[0]}) |
                                ({36{heartbeat_done}} & {ROW_HEARTBEAT, 2'b0, heartbeat_timestamp[47:16]}) |
                                ({36{heartbeat_second}} & {20'b0, heartbeat_timestamp[15:0]});

    assign commit_record = row_step[3];
    assign record_shift  = row_step[0] || row_step[1] || row_step[2];

    always_ff @(posedge lane_clk or negedge lane_clr_n) begin
        if (!lane_clr_n) begin
            held_valid        <= 1'b0;
            heartbeat_second  <= 1'b0;
            heartbeat_written <= 1'b0;
            commit_heartbeat  <= 1'b0;
            entry_short       <= 1'b0;
            row_step          <= '0;
            row_follows       <= 1'b0;
        end else if (lane_rst_n) begin
            row_step         <= {row_step[2:0], record_take};
            heartbeat_second <= heartbeat_take;

            // Set exactly when a row step or the second heartbeat row is
            // set, so it equals their OR in every cycle and the write enable
            // takes one term where it took five.
            row_follows      <= row_step[2:0] != '0 || record_take || heartbeat_take;

            // The commit is decided a cycle ahead from registered state. In
            // its cycle no row is written and no entry arrives, because a
            // record takes precedence and a heartbeat arriving replaces the
            // held one.
            commit_heartbeat <= held_valid && heartbeat_written && heartbeat_room && row_step[2:0] == '0 &&
                                !record_done && !heartbeat_done && !entry_next && !commit_heartbeat;

            if (record_take) entry_short <= record_short;

            if (heartbeat_take) begin
                held_valid        <= 1'b1;
                heartbeat_written <= 1'b0;
            end else if (heartbeat_second) begin
                heartbeat_written <= 1'b1;
            end

            if (record_take || commit_heartbeat) held_valid <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Commit
    // ------------------------------------------------------------------------

    // Rows and record count move together on the last row, so the committed
    // rows never end in mid-entry. The position is written
    // on arrival into the first place above the committed records, and is
    // used only once the record is committed.
    always_ff @(posedge lane_clk) begin
        if (record_take) positions[committed_records[4:0]] <= written;
    end

    always_ff @(posedge lane_clk or negedge lane_clr_n) begin
        if (!lane_clr_n) begin
            committed_rows    <= '0;
            committed_records <= '0;
        end else if (lane_rst_n) begin
            if (commit_record || commit_heartbeat)
                committed_rows <= committed_rows + (commit_record ? 10'(RECORD_ROWS) : 10'(HEARTBEAT_ROWS));
            if (commit_record) committed_records <= 6'(increment(16'(committed_records)));
        end
    end

    // ------------------------------------------------------------------------
    // Published row pointer
    // ------------------------------------------------------------------------

    // The crossing pointer steps by one at most every third cycle, which is
    // slower than two core cycles, so its Gray code stays safe.
    logic [1:0] publish_wait;

    always_ff @(posedge lane_clk or negedge lane_clr_n) begin
        if (!lane_clr_n) begin
            published_rows <= '0;
            publish_wait   <= '0;
        end else if (lane_rst_n) begin
            if (publish_wait != 0) begin
                publish_wait <= 2'(decrement(16'(publish_wait)));
            end else if (published_rows != committed_rows) begin
                published_rows <= 10'(increment(16'(published_rows)));
                publish_wait   <= 2'd2;
            end
        end
    end

`ifndef SYNTHESIS
    // ------------------------------------------------------------------------
    // Write port against its live decode
    // ------------------------------------------------------------------------

    // Every write must carry the row and data that the live compare and the
    // live row decode give, since the registered selects rest on the entry
    // spacing and on the next pre length.
    logic [8:0]  pre_now;
    logic        live_last;
    logic [2:0]  live_row;
    logic [8:0]  live_pre;
    logic [35:0] live_data;

    always_ff @(posedge lane_clk or negedge lane_clr_n) begin
        if (!lane_clr_n)     pre_now <= trc_chain_pkg::SETTINGS_RESET.pre_length;
        else if (lane_rst_n) pre_now <= pre_length;
    end

    assign live_last = !(row_step != '0 || heartbeat_second || heartbeat_done);
    assign live_row  = {live_last, row_step[2] | row_step[3], row_step[1] | row_step[3] | heartbeat_second};
    assign live_pre  = (since_alignment < pre_now) ? since_alignment : pre_now;
    assign live_data = ({36{live_last}} & {written, live_pre, post_length, 3'b0}) |
                       ({36{row_step[0]}} & {ROW_RECORD, entry_short, 1'b0, 32'b0}) |
                       ({36{row_step != '0}} & {4'b0, record_words[0]}) |
                       ({36{heartbeat_done}} & {ROW_HEARTBEAT, 2'b0, heartbeat_timestamp[47:16]}) |
                       ({36{heartbeat_second}} & {20'b0, heartbeat_timestamp[15:0]});

    always_ff @(posedge lane_clk) begin
        if (record_gate != (fifo_open && queue_room) || heartbeat_gate != (fifo_open || drop_seen))
            $error("trc_lane_capture: take gates %0d %0d where the live gates give %0d %0d",
                   record_gate, heartbeat_gate, fifo_open && queue_room, fifo_open || drop_seen);
        if (row_follows != (heartbeat_second || row_step != '0))
            $error("trc_lane_capture: row follows %0d where the row steps give %0d",
                   row_follows, heartbeat_second || row_step != '0);
        if (lane_rst_n && fifo_write && (row != live_row || fifo_write_data != live_data))
            $error("trc_lane_capture: row %0d data %h written where the live decode gives row %0d data %h",
                   row, fifo_write_data, live_row, live_data);
        if (lane_rst_n && record_take && record_short != (since_alignment < pre_now))
            $error("trc_lane_capture: short flag %0d taken where the live compare gives %0d",
                   record_short, since_alignment < pre_now);
    end
`endif

endmodule
