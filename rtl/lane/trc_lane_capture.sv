// ============================================================================
// trc_lane_capture.sv
// Ring write, record positions and lane FIFO write
// ============================================================================

module trc_lane_capture
    import trc_lane_pkg::*;
(
    input  logic         lane_clk,
    input  logic         lane_rst_n,
    input  logic         pointer_rst_n,

    input  logic         aligned,
    input  logic         drop_done,

    input  logic         probe_valid,
    input  logic         record_word,
    input  logic [31:0]  word_data,
    input  logic         heartbeat_done,
    input  logic         heartbeat_good,
    input  logic [47:0]  heartbeat_timestamp,
    input  logic         record_done,
    input  logic         record_good,

    input  logic [8:0]   pre_length,
    input  logic [7:0]   post_length,
    input  logic [9:0]   ring_threshold,
    input  logic [5:0]   queue_threshold,
    output logic         xoff_request,

    input  logic [5:0]   consumed_count,
    input  logic [9:0]   released_rows,

    output logic         ring_write_even,
    output logic         ring_write_odd,
    output logic [8:0]   ring_write_address,
    output logic [35:0]  ring_write_data,

    output logic         fifo_write,
    output logic [8:0]   fifo_write_address,
    output logic [35:0]  fifo_write_data,

    output logic [15:0]  written_count,
    output logic [9:0]   published_rows,

    output logic         record_lost,
    output logic         ring_overrun
);

    // ------------------------------------------------------------------------
    // Pointers kept through a lane reset
    // ------------------------------------------------------------------------

    // The written count, committed rows and committed records are cleared
    // only with the core, so the leaf can drain across a lane reset.
    logic [15:0] written;
    logic [9:0]  committed_rows;
    logic [5:0]  committed_records;

    assign written_count = written;

    // ------------------------------------------------------------------------
    // Record positions
    // ------------------------------------------------------------------------

    // The returned counts are registered once more, and every figure built
    // from them lags by a few cycles. A lag only hides space that was just
    // freed, and the writes that use up space are ten cycles apart.
    logic [15:0] positions [RECORD_LIMIT];
    logic [15:0] oldest_position;
    logic [5:0]  consumed;
    logic [9:0]  released;
    logic [5:0]  outstanding;
    logic        any_outstanding;

    always_ff @(posedge lane_clk or negedge pointer_rst_n) begin
        if (!pointer_rst_n) begin
            consumed        <= '0;
            released        <= '0;
            outstanding     <= '0;
            any_outstanding <= 1'b0;
            oldest_position <= '0;
        end else begin
            consumed        <= consumed_count;
            released        <= released_rows;
            outstanding     <= committed_records - consumed;
            any_outstanding <= committed_records != consumed;
            oldest_position <= positions[consumed[4:0]];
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
    logic [10:0] ring_free;
    logic [5:0]  queue_free;

    always_ff @(posedge lane_clk or negedge lane_rst_n) begin
        if (!lane_rst_n) begin
            unprotected    <= '0;
            span_valid     <= 1'b0;
            ring_free      <= 11'd1024;
            queue_free     <= 6'(RECORD_LIMIT);
            xoff_request   <= 1'b0;
        end else begin
            unprotected    <= 11'(oldest_position - written + 16'd768);
            span_valid     <= any_outstanding;
            ring_free      <= span_valid ? unprotected : 11'd1024;
            queue_free     <= 6'(RECORD_LIMIT) - outstanding;
            xoff_request   <= (ring_free < {1'b0, ring_threshold}) || (queue_free < queue_threshold);
        end
    end

    // ------------------------------------------------------------------------
    // Ring write
    // ------------------------------------------------------------------------

    logic       ring_write;
    logic [8:0] since_alignment;

    assign ring_write   = aligned && probe_valid && ring_free != 0;
    assign ring_overrun = aligned && probe_valid && ring_free == 0;

    always_ff @(posedge lane_clk or negedge lane_rst_n) begin
        if (!lane_rst_n) begin
            ring_write_even    <= 1'b0;
            ring_write_odd     <= 1'b0;
            ring_write_address <= '0;
            ring_write_data    <= '0;
            since_alignment    <= '0;
        end else begin
            ring_write_even    <= ring_write && !written[0];
            ring_write_odd     <= ring_write && written[0];
            ring_write_address <= written[9:1];
            ring_write_data    <= with_parity(word_data);
            if (!aligned)                          since_alignment <= '0;
            else if (ring_write && !since_alignment[8]) since_alignment <= 9'(increment(16'(since_alignment)));
        end
    end

    always_ff @(posedge lane_clk or negedge pointer_rst_n) begin
        if (!pointer_rst_n)  written <= '0;
        else if (ring_write) written <= increment(written);
    end

    // ------------------------------------------------------------------------
    // FIFO gate after a loss
    // ------------------------------------------------------------------------

    // After a loss or reset nothing enters the FIFO until the leaf reports
    // its drop done and a good heartbeat arrives at alignment.
    logic drop_seen;
    logic fifo_open;
    logic was_aligned;

    always_ff @(posedge lane_clk or negedge lane_rst_n) begin
        if (!lane_rst_n) begin
            drop_seen   <= 1'b0;
            fifo_open   <= 1'b0;
            was_aligned <= 1'b0;
        end else begin
            was_aligned <= aligned;
            if (was_aligned && !aligned) drop_seen <= 1'b0;
            else if (drop_done)          drop_seen <= 1'b1;

            if (!aligned)                                                fifo_open <= 1'b0;
            else if (heartbeat_done && heartbeat_good && drop_seen)      fifo_open <= 1'b1;
        end
    end

    // ------------------------------------------------------------------------
    // Entry arrival
    // ------------------------------------------------------------------------

    logic        record_take;
    logic        heartbeat_take;
    logic        record_pending;
    logic        held_valid;
    logic [47:0] held_timestamp;
    logic [47:0] written_timestamp;
    logic [15:0] entry_position;
    logic [8:0]  entry_pre;
    logic [7:0]  entry_post;
    logic        entry_short;

    assign record_take    = aligned && record_done && record_good && fifo_open && outstanding != 6'(RECORD_LIMIT);
    assign record_lost    = aligned && record_done && record_good && !record_take;
    assign heartbeat_take = aligned && heartbeat_done && heartbeat_good && (fifo_open || drop_seen);

    // ------------------------------------------------------------------------
    // Record words
    // ------------------------------------------------------------------------

    // The four data words of a record queue up as they arrive and shift out
    // again while rows 0 to 3 are written, so every row is taken from the
    // head word. The next record word comes at least ten cycles after the
    // last row is written.
    logic [31:0] record_words [4];
    logic        record_shift;

    always_ff @(posedge lane_clk or negedge lane_rst_n) begin
        if (!lane_rst_n) begin
            for (int index = 0; index < 4; index++) record_words[index] <= '0;
        end else if (record_word || record_shift) begin
            for (int index = 0; index < 3; index++) record_words[index] <= record_words[index + 1];
            record_words[3] <= word_data;
        end
    end

    // ------------------------------------------------------------------------
    // Row writer
    // ------------------------------------------------------------------------

    // Heartbeats wait in the held register while the FIFO could not also
    // take a full record queue, a record written first discards them. The
    // room figure is pipelined, so it is trusted only four cycles after the
    // last commit. Released rows and consumed records cross separately, and
    // the margin of four records covers the time between the two.
    localparam int ROOM_MARGIN = 4 * RECORD_ROWS;

    logic       commit_record;
    logic       commit_heartbeat;
    logic [9:0] free_rows;
    logic [9:0] reserved_rows;
    logic [1:0] room_age;
    logic       heartbeat_room;
    logic [6:0] row_step;
    logic [2:0] row;

    // Rows step one-hot through record rows 0 to 4 or heartbeat rows 0 and
    // 1, so each row of the write data is a plain AND-OR of its sources.
    assign row = {row_step[4], row_step[2] | row_step[3], row_step[1] | row_step[3] | row_step[6]};

    always_ff @(posedge lane_clk or negedge lane_rst_n) begin
        if (!lane_rst_n) begin
            free_rows      <= '0;
            reserved_rows  <= '0;
            room_age       <= '0;
            heartbeat_room <= 1'b0;
        end else begin
            free_rows      <= 10'd512 - (committed_rows - released);
            reserved_rows  <= {2'b0, queue_free, 2'b0} + {4'b0, queue_free} + 10'(HEARTBEAT_ROWS + ROOM_MARGIN);
            if (commit_record || commit_heartbeat) room_age <= '0;
            else if (room_age != 2'd3)             room_age <= room_age + 1'b1;
            heartbeat_room <= free_rows >= reserved_rows && room_age == 2'd3;
        end
    end

    always_ff @(posedge lane_clk or negedge lane_rst_n) begin
        if (!lane_rst_n) begin
            record_pending     <= 1'b0;
            held_valid         <= 1'b0;
            held_timestamp     <= '0;
            written_timestamp  <= '0;
            entry_position     <= '0;
            entry_pre          <= '0;
            entry_post         <= '0;
            entry_short        <= 1'b0;
            row_step           <= '0;
            fifo_write         <= 1'b0;
            fifo_write_address <= '0;
            fifo_write_data    <= '0;
        end else begin
            fifo_write <= 1'b0;

            if (record_take) begin
                record_pending <= 1'b1;
                entry_position <= written;
                entry_short    <= since_alignment < pre_length;
                entry_pre      <= (since_alignment < pre_length) ? since_alignment : pre_length;
                entry_post     <= post_length;
            end

            if (heartbeat_take) begin
                held_valid     <= 1'b1;
                held_timestamp <= heartbeat_timestamp;
            end

            if (row_step == '0) begin
                if (record_pending) begin
                    row_step       <= 7'b0000001;
                    record_pending <= 1'b0;
                    held_valid     <= heartbeat_take;
                end else if (held_valid && heartbeat_room && !heartbeat_take) begin
                    row_step          <= 7'b0100000;
                    held_valid        <= 1'b0;
                    written_timestamp <= held_timestamp;
                end
            end else begin
                fifo_write         <= 1'b1;
                fifo_write_address <= committed_rows[8:0] + 9'(row);
                row_step           <= {row_step[5], 1'b0, row_step[3:0], 1'b0};
                fifo_write_data    <= ({36{row_step[0]}} & {ROW_RECORD, entry_short, 1'b0, record_words[0]}) |
                                      ({36{row_step[1]}} & {record_words[0], 4'b0}) |
                                      ({36{row_step[2] || row_step[3]}} & {4'b0, record_words[0]}) |
                                      ({36{row_step[4]}} & {entry_position, entry_pre, entry_post, 3'b0}) |
                                      ({36{row_step[5]}} & {ROW_HEARTBEAT, 2'b0, written_timestamp[47:16]}) |
                                      ({36{row_step[6]}} & {written_timestamp[15:0], 20'b0});
            end
        end
    end

    // ------------------------------------------------------------------------
    // Commit
    // ------------------------------------------------------------------------

    // Rows, record count and position move together on the last row, so a
    // lane reset in mid-entry leaves no partial entry behind.
    assign record_shift     = |row_step[2:0];
    assign commit_record    = row_step[RECORD_ROWS - 1];
    assign commit_heartbeat = row_step[RECORD_ROWS + HEARTBEAT_ROWS - 1];

    always_ff @(posedge lane_clk) begin
        if (commit_record) positions[committed_records[4:0]] <= entry_position;
    end

    always_ff @(posedge lane_clk or negedge pointer_rst_n) begin
        if (!pointer_rst_n) begin
            committed_rows    <= '0;
            committed_records <= '0;
        end else begin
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

    always_ff @(posedge lane_clk or negedge pointer_rst_n) begin
        if (!pointer_rst_n) begin
            published_rows <= '0;
            publish_wait   <= '0;
        end else if (publish_wait != 0) begin
            publish_wait <= publish_wait - 1'b1;
        end else if (published_rows != committed_rows) begin
            published_rows <= 10'(increment(16'(published_rows)));
            publish_wait   <= 2'd2;
        end
    end

endmodule
