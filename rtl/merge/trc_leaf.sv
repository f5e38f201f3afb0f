// ============================================================================
// trc_leaf.sv
// Merge leaf for one lane FIFO and ring
// ============================================================================

module trc_leaf #(
    parameter int LANE = 0
) (
    input  logic        core_clk,
    input  logic        core_clr_n,
    input  logic        core_rst_in_n,

    // Lane core side
    input  logic        lane_enable,
    input  logic        link_present,
    input  logic        fifo_valid,
    input  logic [35:0] fifo_row,
    output logic        fifo_ready,
    output logic [9:0]  ring_address,
    output logic        ring_advance,
    input  logic [71:0] ring_data,
    input  logic [15:0] written_count,
    output logic        record_consumed,
    output logic        drop_done,
    // Aligned and training are not drop causes
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [3:0]  lane_status,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic        lane_dropped,

    // Join grant and join return bus
    output logic        join_request,
    input  logic        join_grant,
    input  logic        return_valid,
    input  logic [3:0]  return_nibble,

    // Link to the parent node
    output logic        valid,
    input  logic        ready,
    output logic [66:0] beat,
    output logic [52:0] bound,
    output logic        join_valid,
    output logic [3:0]  join_nibble,

    // Lane counter pulses
    output logic        count_drop,
    output logic        count_late,
    output logic        count_truncated,
    output logic        count_discarded,
    output logic        count_parity
);

    // Final reset stage
    logic core_rst_n;

    trc_reset_stage core_reset_stage (
        .clk      (core_clk),
        .clr_n    (core_clr_n),
        .rst_in_n (core_rst_in_n),
        .rst_n    (core_rst_n)
    );

    localparam logic [4:0]  LANE_NUMBER    = 5'(LANE);
    localparam logic [1:0]  ROW_RECORD     = 2'b01;
    localparam logic [3:0]  DRAIN_IDLE     = 4'd12;

    typedef enum logic [2:0] {
        ACTIVE,
        JOINING,
        RETURNED,
        DRAINING,
        DROPPED
    } mode_t;

    mode_t mode;

    // ========================================================================
    // Drop cause and lost tracking
    // ========================================================================
    logic cause;
    logic cause_owed;
    logic drop_now;
    logic lost_before;
    logic done_owed;

    // A cause seen while waiting for the join grant or joining is kept until
    // F has returned, even if it has gone by then, and takes effect in the
    // first active cycle.
    logic join_asked;

    assign drop_now = mode == ACTIVE && (cause || cause_owed);

    always_ff @(posedge core_clk or negedge core_clr_n) begin
        if (!core_clr_n) begin
            cause       <= 1'b0;
            cause_owed  <= 1'b0;
            lost_before <= 1'b0;
        end else if (core_rst_n) begin
            cause       <= !lane_enable || !link_present || lane_status[1] || lane_status[2];
            cause_owed  <= (mode == JOINING || mode == RETURNED || join_asked) && (cause_owed || cause);
            lost_before <= lane_status[1];
        end
    end

    // ========================================================================
    // FIFO rows
    // ========================================================================
    logic [2:0]  row;
    logic        entry_heartbeat;
    logic        head_loading;
    logic        head_valid;
    logic        join_wait;
    logic        token_active;
    logic        take;

    logic [47:0] stamp;
    logic        short_flag;
    logic [15:0] checker_id;
    logic [31:0] expected;
    logic [31:0] actual;
    logic [15:0] position;
    logic [8:0]  pre;
    logic [7:0]  post;

    // A rejoining heartbeat is read only in the cycle of this leaf's join
    // grant, so that no two join tokens meet at a node. No row is read while
    // the token leaves, because the token is read from the heartbeat key.
    // Once asked for, the grant is awaited even if a drop cause appears, so
    // that the heartbeat and the records behind it are not discarded.
    assign join_wait    = mode == DROPPED && row == 3'd1 && entry_heartbeat && (join_asked || !cause);
    assign join_request = join_wait && fifo_valid;

    always_ff @(posedge core_clk or negedge core_clr_n) begin
        if (!core_clr_n) join_asked <= 1'b0;
        else if (core_rst_n) join_asked <= join_request && !join_grant;
    end

    assign fifo_ready   = core_rst_n && !head_loading && !head_valid && !(join_wait && !join_grant) &&
                          !token_active;
    assign take       = fifo_valid && fifo_ready;

    logic heartbeat_done;
    logic record_done;

    assign heartbeat_done = take && row == 3'd1 && entry_heartbeat;
    assign record_done    = take && row == 3'd4;

    always_ff @(posedge core_clk or negedge core_clr_n) begin
        if (!core_clr_n) begin
            row             <= '0;
            entry_heartbeat <= 1'b0;
        end else if (core_rst_n) begin
            if (take) begin
                if (row == 3'd0)                        entry_heartbeat <= fifo_row[35:34] != ROW_RECORD;
                if (heartbeat_done || row == 3'd4)      row <= '0;
                else                                    row <= row + 3'd1;
            end
        end
    end

    always_ff @(posedge core_clk) begin
        if (take) begin
            case (row)
                3'd0: begin
                    stamp[47:16] <= fifo_row[31:0];
                    short_flag   <= fifo_row[33];
                end
                3'd1: begin
                    stamp[15:0] <= fifo_row[31:16];
                    checker_id  <= fifo_row[15:0];
                end
                3'd2: expected <= fifo_row[31:0];
                3'd3: actual   <= fifo_row[31:0];
                default: begin
                    position <= fifo_row[35:20];
                    pre      <= fifo_row[19:11];
                    post     <= fifo_row[10:3];
                end
            endcase
        end
    end

    // ========================================================================
    // Keys, join value and late test
    // ========================================================================
    logic [52:0] head_key;
    logic [52:0] heartbeat_key;
    logic [52:0] limit;
    logic        limit_valid;
    logic        head_late;
    logic [3:0]  token_index;
    logic [63:0] token_word;
    logic [3:0]  token_nibble;
    logic [3:0]  return_index;
    logic        return_mine;
    logic        returned;

    assign head_key = {stamp, LANE_NUMBER};

    // ========================================================================
    // Join token and return
    // ========================================================================
    // Both carry 16 nibbles on consecutive cycles, most significant first:
    // 3 zero bits and the lane, then 3 zero bits and the 53-bit key.
    assign token_word   = {3'd0, LANE_NUMBER, 3'd0, heartbeat_key};
    assign token_nibble = token_active ? token_word[4*(15 - token_index) +: 4] : 4'd0;
    assign returned     = mode == JOINING && return_valid && return_index == 4'd15 && return_mine;

    always_ff @(posedge core_clk or negedge core_clr_n) begin
        if (!core_clr_n) begin
            return_index <= '0;
            return_mine  <= 1'b0;
        end else if (core_rst_n) begin
            if (!return_valid) begin
                return_index <= '0;
            end else begin
                return_index <= return_index + 4'd1;
                if (return_index == 4'd0)      return_mine <= return_nibble == {3'd0, LANE_NUMBER[4]};
                else if (return_index == 4'd1) return_mine <= return_mine && return_nibble == LANE_NUMBER[3:0];
            end
        end
    end

    // The test is registered. The head key is complete a cycle before the
    // head is valid, and F is loaded a cycle before the leaf turns active.
    // It uses < alone, because yosys maps <= and > to a carry chain plus an
    // inverting LUT per bit.
    always_ff @(posedge core_clk or negedge core_clr_n) begin
        if (!core_clr_n) head_late <= 1'b0;
        else if (core_rst_n) head_late <= limit_valid && !(limit < head_key);
    end

    // ========================================================================
    // Event send
    // ========================================================================
    logic        sending;
    logic [1:0]  beat_index;
    logic [8:0]  words_left;
    logic [7:0]  post_sent;
    logic        link_ready;
    logic        closed;
    logic        may_send;
    logic        push;
    logic        push_last;

    // Window length against a held copy of the written count, which stops
    // in the cycle the drop is decided, so no select is needed while
    // draining. A record visible after the stop gets no post words. Copy and
    // distance are both registered, so a capture is seen closed two cycles
    // after the count reaches its end.
    logic [15:0] written_held;
    logic [15:0] distance;
    logic        before_stop;
    logic [7:0]  post_now;
    logic        truncated_now;

    always_ff @(posedge core_clk) begin
        if (mode != DRAINING && !drop_now) written_held <= written_count;
        distance <= written_held - position;
    end

    assign before_stop   = distance[15];
    assign closed        = !before_stop && (distance[14:8] != '0 || distance[7:0] >= post);
    assign truncated_now = !closed;
    assign post_now      = before_stop ? 8'd0 : (closed ? post : distance[7:0]);

    // At most two words left is tested on the bits, because yosys maps a
    // compare with a constant to a carry chain.
    assign may_send  = head_valid && ((mode == ACTIVE && closed) || mode == DRAINING);
    assign push      = link_ready && (sending || may_send);
    assign push_last = (beat_index == 2'd2 && words_left == 9'd0) ||
                       (beat_index == 2'd3 && words_left[8:2] == '0 && words_left[1:0] != 2'd3);

    // Window words, even byte parity in bits 35:32 of each word
    logic [35:0] word_first;
    logic [35:0] word_second;
    logic        pad_second;
    logic        bad_first;
    logic        bad_second;

    assign word_first  = ring_data[35:0];
    assign word_second = ring_data[71:36];
    assign pad_second  = words_left == 9'd1;

    function automatic logic parity_bad(logic [35:0] word);
        logic bad = 1'b0;
        for (int byte_index = 0; byte_index < 4; byte_index++)
            bad |= word[32 + byte_index] != ^word[8*byte_index +: 8];
        return bad;
    endfunction

    assign bad_first  = parity_bad(word_first);
    assign bad_second = parity_bad(word_second) && !pad_second;

    // Beat formats
    // An AND-OR of decoded selects packs the zero fields of beats 0 and 1
    // and the padded second word into fewer LUTs than a case.
    logic [3:0]  beat_select;
    logic        second_select;
    logic [63:0] push_data;
    logic        push_parity;

    assign beat_select   = 4'b0001 << beat_index;
    assign second_select = beat_select[3] && !pad_second;
    assign push_parity   = beat_select[3] && (bad_first || bad_second);

    assign push_data = ({64{beat_select[0]}} & {stamp, LANE_NUMBER, head_late, truncated_now, short_flag, 8'h00}) |
                       ({64{beat_select[1]}} & {checker_id, pre, post_sent, 31'h0}) |
                       ({64{beat_select[2]}} & {expected, actual}) |
                       ({64{beat_select[3]}} & {word_first[31:0], 32'h0}) |
                       ({64{second_select}}  & {32'h0, word_second[31:0]});

    always_ff @(posedge core_clk or negedge core_clr_n) begin
        if (!core_clr_n) begin
            sending      <= 1'b0;
            beat_index   <= '0;
            head_loading <= 1'b0;
            head_valid   <= 1'b0;
        end else if (core_rst_n) begin
            head_loading <= record_done && mode != DROPPED;
            if (head_loading) head_valid <= 1'b1;
            if (push) begin
                sending    <= !push_last;
                beat_index <= push_last ? 2'd0 : (beat_index == 2'd3 ? 2'd3 : beat_index + 2'd1);
                if (push_last) head_valid <= 1'b0;
            end
        end
    end

    always_ff @(posedge core_clk) begin
        if (push && beat_index == 2'd0) begin
            post_sent  <= post_now;
            words_left <= 9'(pre) + 9'(post_now);
        end else if (push && beat_index == 2'd3) begin
            words_left <= words_left - 9'd2;
        end
    end

    // The ring answers through its read latch and output register, which
    // both move in every cycle in which the link can take a beat. During an
    // event that is every push, so the port is given the pair two pushes
    // ahead of its beat, and beats 1 and 2 bring in the first two pairs.
    // Between events the stages move on unused addresses.
    assign ring_advance = link_ready;

    always_ff @(posedge core_clk or negedge core_clr_n) begin
        if (!core_clr_n) ring_address <= '0;
        else if (core_rst_n) begin
            if (push && beat_index == 2'd0) ring_address <= position[9:0] - 10'(pre);
            else if (link_ready)            ring_address <= ring_address + 10'd2;
        end
    end

    // ========================================================================
    // Heartbeat key
    // ========================================================================
    // The key has a single load condition, so that it maps to the flip-flop
    // enable and takes no LUT. A dropped leaf publishes its infinite bound
    // from the mode instead of loading ones here, which would put a LUT in
    // front of every bit.
    logic heartbeat_load;

    assign heartbeat_load = heartbeat_done && (mode == ACTIVE || mode == JOINING || mode == RETURNED || join_wait);

    always_ff @(posedge core_clk or negedge core_clr_n) begin
        if (!core_clr_n)                        heartbeat_key <= '0;
        else if (core_rst_n && heartbeat_load) heartbeat_key <= {stamp[47:16], fifo_row[15:0], 5'd31};
    end

    // ========================================================================
    // Mode
    // ========================================================================
    logic [3:0] idle;

    always_ff @(posedge core_clk or negedge core_clr_n) begin
        if (!core_clr_n) begin
            mode          <= ACTIVE;
            limit_valid   <= 1'b0;
            token_active  <= 1'b0;
            token_index   <= '0;
            idle          <= '0;
            done_owed     <= 1'b0;
        end else if (core_rst_n) begin
            if (token_active) begin
                token_index <= token_index + 4'd1;
                if (token_index == 4'd15) token_active <= 1'b0;
            end

            // F is shifted in while joining, so the last nibble of this
            // lane's return leaves the whole value in the register.
            if (mode == JOINING && return_valid) limit <= {limit[48:0], return_nibble};

            if (lane_status[1] && !lost_before) done_owed <= 1'b1;
            else if (mode == DROPPED)            done_owed <= 1'b0;

            if (mode == DRAINING && !head_valid && row == 3'd0 && !fifo_valid) idle <= idle + 4'd1;
            else                                                               idle <= '0;

            case (mode)
                ACTIVE: if (drop_now) begin
                    mode <= DRAINING;
                end

                JOINING: if (returned) begin
                    mode        <= RETURNED;
                    limit_valid <= 1'b1;
                end

                RETURNED: mode <= ACTIVE;

                DRAINING: if (idle == DRAIN_IDLE) begin
                    mode        <= DROPPED;
                    limit_valid <= 1'b0;
                end

                default: if (heartbeat_done && join_wait) begin
                    mode         <= JOINING;
                    token_active <= 1'b1;
                    token_index  <= '0;
                end
            endcase
        end
    end

    assign lane_dropped = mode == DRAINING || mode == DROPPED;

    // ========================================================================
    // Published bound and join token
    // ========================================================================
    // With a late head the bound is F. The larger of F and the last
    // heartbeat key is the same, because that heartbeat came before the head
    // and so lies below its key, which is at most F.
    logic        late_head;
    logic [52:0] head_or_heartbeat;
    logic [52:0] leaf_bound;

    assign late_head         = head_valid && mode == ACTIVE && head_late;
    assign head_or_heartbeat = head_valid ? head_key : heartbeat_key;
    assign leaf_bound        = (mode == DROPPED) ? '1 : (late_head ? limit : head_or_heartbeat);

    // The link has no skid buffer, because the node's ready is registered
    // behind its own uplink.
    trc_merge_link #(.SKID(1'b0)) uplink (
        .core_clk         (core_clk),
        .core_clr_n       (core_clr_n),
        .core_rst_n       (core_rst_n),
        .push_valid       (sending || may_send),
        .push_ready       (link_ready),
        .push_beat        ({beat_index == 2'd0, push_last, push_parity, push_data}),
        .push_bound       (leaf_bound),
        .push_join_valid  (token_active),
        .push_join_nibble (token_nibble),
        .valid            (valid),
        .ready            (ready),
        .beat             (beat),
        .bound            (bound),
        .join_valid       (join_valid),
        .join_nibble      (join_nibble)
    );

    // ========================================================================
    // Counter pulses
    // ========================================================================
    // Two bad words can arrive in one beat, so parity errors queue and leave
    // as one pulse a cycle.
    logic [8:0] parity_owed;
    logic [1:0] parity_new;
    logic [8:0] parity_step;

    // The bad words are counted a cycle after their beat, because the
    // parity of the ring read is late and the count is a carry chain.
    always_ff @(posedge core_clk or negedge core_clr_n) begin
        if (!core_clr_n)     parity_new <= '0;
        else if (core_rst_n) parity_new <= 2'(push && beat_index == 2'd3 && bad_first) +
                                           2'(push && beat_index == 2'd3 && bad_second);
    end

    assign parity_step = 9'(parity_new) - 9'(parity_owed != '0);

    always_ff @(posedge core_clk or negedge core_clr_n) begin
        if (!core_clr_n) begin
            parity_owed     <= '0;
            record_consumed <= 1'b0;
            drop_done       <= 1'b0;
            count_drop      <= 1'b0;
            count_late      <= 1'b0;
            count_truncated <= 1'b0;
            count_discarded <= 1'b0;
            count_parity    <= 1'b0;
        end else if (core_rst_n) begin
            parity_owed     <= parity_owed + parity_step;
            count_parity    <= parity_owed != '0;
            record_consumed <= (push && push_last) || (record_done && mode == DROPPED);
            count_discarded <= record_done && mode == DROPPED;
            drop_done       <= mode == DROPPED && done_owed;
            count_drop      <= drop_now;
            count_late      <= push && beat_index == 2'd0 && head_late;
            count_truncated <= push && beat_index == 2'd0 && truncated_now;
        end
    end

endmodule
