// ============================================================================
// trc_lane_training.sv
// Eye training, alignment and loss detection
// ============================================================================

module trc_lane_training
    import trc_lane_pkg::*;
(
    input  logic       lane_clk,
    input  logic       lane_clr_n,
    input  logic       lane_rst_n,

    output logic       delay_loadn,
    output logic       delay_move,
    output logic [6:0] delay_tap,

    output logic       snap_enable,
    input  logic       comma_seen,
    input  logic       snapped,

    input  logic       word_done,
    input  logic       word_error,
    input  logic       heartbeat_done,
    input  logic       heartbeat_good,
    input  logic       good_heartbeat,
    input  logic       good_record,

    output logic       aligned,
    output logic       training,
    output logic       silent,
    output logic       lost,
    output logic       loss_event
);

    // ------------------------------------------------------------------------
    // Tap driver
    // ------------------------------------------------------------------------

    // The tap is only ever loaded to 0 and stepped up, one MOVE pulse every
    // two cycles, so DIRECTION stays low. Every request clears at_target,
    // so a settled tap is never taken from a compare against the old target.
    logic [6:0] tap_target;
    logic       tap_request;
    logic       tap_from_zero;
    logic       at_target;
    logic       tap_settled;

    assign tap_settled = at_target && delay_loadn && !delay_move && !tap_request;

    always_ff @(posedge lane_clk or negedge lane_clr_n) begin
        if (!lane_clr_n) begin
            delay_loadn <= 1'b0;
            delay_move  <= 1'b0;
            delay_tap   <= '0;
            at_target   <= 1'b0;
        end else if (lane_rst_n) begin
            delay_loadn <= 1'b1;
            delay_move  <= 1'b0;
            at_target   <= !tap_request && delay_tap == tap_target;
            if (tap_request && tap_from_zero) begin
                delay_loadn <= 1'b0;
                delay_tap   <= '0;
            end else if (delay_loadn && !delay_move && delay_tap != tap_target) begin
                delay_move <= 1'b1;
                delay_tap  <= 7'(increment(16'(delay_tap)));
            end
        end
    end

    // ------------------------------------------------------------------------
    // Word counter
    // ------------------------------------------------------------------------

    // Counts down the words a state waits for. The expiry flag is registered
    // and cleared on every load, and words are ten cycles apart, so its one
    // cycle of lag is never seen.
    logic       count_load;
    logic [8:0] count_value;
    logic [8:0] words_left;
    logic       words_out;

    always_ff @(posedge lane_clk or negedge lane_clr_n) begin
        if (!lane_clr_n) begin
            words_left <= '0;
            words_out  <= 1'b0;
        end else if (lane_rst_n) begin
            if (count_load) begin
                words_left <= count_value;
                words_out  <= 1'b0;
            end else begin
                if (word_done && words_left != 0) words_left <= 9'(decrement(16'(words_left)));
                words_out <= words_left == 0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Training and alignment states
    // ------------------------------------------------------------------------

    typedef enum logic [3:0] {
        SEARCH_MOVE, SEARCH, SCAN_MOVE, SCAN_SETTLE, SCAN_MEASURE, SCAN_RUN, SCAN_CLOSE, SCAN_PICK,
        CENTER, ALIGN_MOVE, ALIGN, ALIGNED
    } state_t;

    // The first comma search sits in the middle of the tap range. The eye
    // of the offset found there then covers at least 64 of the scanned taps
    // whatever the phase, so one scan is enough and training takes about
    // 2,500 words.
    localparam logic [6:0] SEARCH_TAP    = 7'd64;
    localparam logic [8:0] SEARCH_WORDS  = 9'd128;
    localparam logic [8:0] SETTLE_WORDS  = 9'd2;
    localparam logic [8:0] FIRST_SETTLE  = 9'd8;
    localparam logic [8:0] MEASURE_WORDS = 9'd16;
    localparam logic [8:0] ALIGN_WORDS   = 9'd256;
    localparam logic [8:0] QUIET_WORDS   = 9'd128;

    // The state keeps its own encoding. Recoded as an extracted FSM, its
    // decodes came out as functions of the parser strobes as well, which put
    // heartbeat_done five LUTs in front of the window and counter enables.
    (* fsm_encoding = "none" *) state_t state;
    logic [6:0] start_tap;
    logic [6:0] restart_tap;
    logic [1:0] heartbeat_count;
    logic       scan_error;
    logic       first_tap;
    logic       last_tap;
    logic       loss;

    // Spans run from tap 0 to tap 127 only. A span that touches either end
    // must be 32 taps wide and any other 16, and the widest span that meets
    // its rule wins.
    logic [6:0] run_start;
    logic [7:0] run_length;
    logic       closing;
    logic       reach_end;
    logic       wide_enough;
    logic       wider;
    logic [6:0] best_start;
    logic [7:0] best_length;

    // A restart moves the search 32 taps up, wrapping in the range
    assign restart_tap = {start_tap[6] ^ start_tap[5], !start_tap[5], start_tap[4:0]};

    assign snap_enable = (state == SEARCH) || (state == ALIGN_MOVE) || (state == ALIGN);

    // While aligned the word counter times the silent limit, restarted by
    // every good heartbeat or record and first loaded as alignment is made.
    assign count_load  = ((state == SEARCH_MOVE || state == SCAN_MOVE || state == ALIGN_MOVE) && tap_settled) ||
                         (state == SCAN_SETTLE && words_out) ||
                         (state == ALIGN && snapped) ||
                         (state == ALIGN && good_heartbeat && heartbeat_count == 2'd2) ||
                         (aligned && (good_heartbeat || good_record));

    always_comb begin
        case (state)
            SEARCH_MOVE: count_value = SEARCH_WORDS;
            SCAN_MOVE:   count_value = first_tap ? FIRST_SETTLE : SETTLE_WORDS;
            SCAN_SETTLE: count_value = MEASURE_WORDS;
            ALIGN:       count_value = snapped ? ALIGN_WORDS : QUIET_WORDS;
            ALIGNED:     count_value = QUIET_WORDS;
            default:     count_value = ALIGN_WORDS;
        endcase
    end

    always_ff @(posedge lane_clk or negedge lane_clr_n) begin
        if (!lane_clr_n) begin
            state           <= SEARCH_MOVE;
            tap_request     <= 1'b1;
            tap_from_zero   <= 1'b1;
            tap_target      <= SEARCH_TAP;
            start_tap       <= SEARCH_TAP;
            heartbeat_count <= '0;
            scan_error      <= 1'b0;
            first_tap       <= 1'b0;
            last_tap        <= 1'b0;
            run_start       <= '0;
            closing         <= 1'b0;
            reach_end       <= 1'b0;
            wide_enough     <= 1'b0;
            best_start      <= '0;
            best_length     <= '0;
        end else if (lane_rst_n) begin
            tap_request <= 1'b0;

            case (state)
                // Comma search
                SEARCH_MOVE: begin
                    if (tap_settled) state <= SEARCH;
                end

                SEARCH: begin
                    if (comma_seen) begin
                        tap_request   <= 1'b1;
                        tap_from_zero <= 1'b1;
                        tap_target    <= '0;
                        best_length   <= '0;
                        first_tap     <= 1'b1;
                        state <= SCAN_MOVE;
                    end else if (words_out) begin
                        tap_request   <= 1'b1;
                        tap_from_zero <= 1'b1;
                        tap_target    <= restart_tap;
                        start_tap     <= restart_tap;
                        state <= SEARCH_MOVE;
                    end
                end

                // Tap scan. The words in flight while the tap moves are not
                // judged, and the first tap waits longer because the running
                // disparity may still be wrong after the search.
                SCAN_MOVE: begin
                    last_tap <= delay_tap == 7'd127;
                    if (tap_settled) state <= SCAN_SETTLE;
                end

                SCAN_SETTLE: begin
                    if (words_out) begin
                        scan_error <= 1'b0;
                        first_tap  <= 1'b0;
                        state <= SCAN_MEASURE;
                    end
                end

                SCAN_MEASURE: begin
                    if (word_done && word_error && words_left != 0) scan_error <= 1'b1;
                    if (words_out) state <= SCAN_RUN;
                end

                // Span bookkeeping, one step per cycle
                SCAN_RUN: begin
                    if (!scan_error && run_length == 0) run_start <= delay_tap;
                    closing   <= scan_error || last_tap;
                    reach_end <= !scan_error && last_tap;
                    state <= SCAN_CLOSE;
                end

                SCAN_CLOSE: begin
                    wide_enough <= run_length[7:5] != 0 || (run_length[4] && run_start != 0 && !reach_end);
                    state <= SCAN_PICK;
                end

                SCAN_PICK: begin
                    if (closing && run_length != 0 && wide_enough && wider) begin
                        best_start  <= run_start;
                        best_length <= run_length;
                    end
                    if (last_tap) begin
                        state <= CENTER;
                    end else begin
                        tap_request   <= 1'b1;
                        tap_from_zero <= 1'b0;
                        tap_target    <= 7'(increment(16'(delay_tap)));
                        state <= SCAN_MOVE;
                    end
                end

                CENTER: begin
                    tap_request   <= 1'b1;
                    tap_from_zero <= 1'b1;
                    if (best_length == 0) begin
                        tap_target <= restart_tap;
                        start_tap  <= restart_tap;
                        state <= SEARCH_MOVE;
                    end else begin
                        tap_target <= best_start + best_length[7:1];
                        state <= ALIGN_MOVE;
                    end
                end

                // Alignment at the centred tap
                ALIGN_MOVE: begin
                    heartbeat_count <= '0;
                    if (tap_settled) state <= ALIGN;
                end

                ALIGN: begin
                    if (snapped) begin
                        heartbeat_count <= '0;
                    end else if (good_heartbeat) begin
                        if (heartbeat_count == 2'd2) state <= ALIGNED;
                        heartbeat_count <= 2'(increment(16'(heartbeat_count)));
                    end else if (heartbeat_done) begin
                        heartbeat_count <= '0;
                    end else if (words_out) begin
                        tap_request   <= 1'b1;
                        tap_from_zero <= 1'b1;
                        tap_target    <= restart_tap;
                        start_tap     <= restart_tap;
                        state <= SEARCH_MOVE;
                    end
                end

                default: begin
                    if (loss) begin
                        tap_request   <= 1'b1;
                        tap_from_zero <= 1'b1;
                        tap_target    <= SEARCH_TAP;
                        start_tap     <= SEARCH_TAP;
                        state <= SEARCH_MOVE;
                    end
                end
            endcase
        end
    end

    // Alignment flag
    // The flag is loaded from the state's next value, so it equals
    // state == ALIGNED in every cycle and the capture enables see a
    // flip-flop in place of a state decode.
    logic aligned_next;

    assign aligned_next = aligned ? !loss : state == ALIGN && !snapped && good_heartbeat && heartbeat_count == 2'd2;

    always_ff @(posedge lane_clk or negedge lane_clr_n) begin
        if (!lane_clr_n)     aligned <= 1'b0;
        else if (lane_rst_n) aligned <= aligned_next;
    end

    // ------------------------------------------------------------------------
    // Error window over 256 words
    // ------------------------------------------------------------------------

    // The window keeps the word index of each error word still inside it,
    // oldest first, in a 16 x 8 distributed RAM. Each word first drops the
    // oldest entry when it is 256 words old, which is when its index comes
    // round again, and then adds itself if it is an error word. The 16th
    // entry is a loss, so the queue never holds more. It starts empty at
    // every alignment.
    logic [7:0]  error_words [16];
    logic [7:0]  window_index;
    logic [7:0]  step_count;
    logic [3:0]  window_head;
    logic [3:0]  window_tail;
    logic [4:0]  window_count;
    logic        window_step;
    logic        window_error;
    logic        window_expire;

    // The scan run length and the window index share one counter. Every
    // scan ends with the run cleared before alignment, and the next comma
    // search clears it again after a loss.
    assign run_length   = step_count;
    assign window_index = step_count;

    always_ff @(posedge lane_clk or negedge lane_clr_n) begin
        if (!lane_clr_n)                           step_count <= '0;
        else if (lane_rst_n) begin
            if (aligned && window_step)                step_count <= 8'(increment(16'(step_count)));
            else if (state == SEARCH && comma_seen)    step_count <= '0;
            else if (state == SCAN_RUN && !scan_error) step_count <= 8'(increment(16'(step_count)));
            else if (state == SCAN_PICK && closing)    step_count <= '0;
        end
    end

    // A run grows one tap at a time from zero, so it becomes wider than the
    // best span in the step that leaves the best length, and a flag set
    // there replaces a compare. Both are cleared together.
    always_ff @(posedge lane_clk or negedge lane_clr_n) begin
        if (!lane_clr_n)
            wider <= 1'b0;
        else if (lane_rst_n) begin
            if ((state == SEARCH && comma_seen) || (state == SCAN_PICK && closing))
                wider <= 1'b0;
            else if (state == SCAN_RUN && !scan_error && step_count == best_length)
                wider <= 1'b1;
        end
    end

    always_ff @(posedge lane_clk) begin
        if (window_step && window_error) error_words[window_tail] <= window_index;
    end

    // The expiry test is registered in every cycle. Its inputs change only
    // in the cycle after a step, and steps follow words, which are ten
    // cycles apart, so at every step it equals the test of that cycle.
    always_ff @(posedge lane_clk or negedge lane_clr_n) begin
        if (!lane_clr_n)     window_expire <= 1'b0;
        else if (lane_rst_n) window_expire <= window_count != 0 && error_words[window_head] == window_index;
    end

    always_ff @(posedge lane_clk or negedge lane_clr_n) begin
        if (!lane_clr_n) begin
            window_head  <= '0;
            window_tail  <= '0;
            window_count <= '0;
            window_step  <= 1'b0;
            window_error <= 1'b0;
        end else if (lane_rst_n) begin
            if (!aligned) begin
                window_head  <= '0;
                window_tail  <= '0;
                window_count <= '0;
                window_step  <= 1'b0;
            end else begin
                window_step <= word_done;
                if (word_done) window_error <= word_error;

                if (window_step && window_expire) window_head <= 4'(increment(16'(window_head)));
                if (window_step && window_error)  window_tail <= 4'(increment(16'(window_tail)));

                if (window_step && window_error && !window_expire)      window_count <= 5'(increment(16'(window_count)));
                else if (window_step && !window_error && window_expire) window_count <= 5'(decrement(16'(window_count)));
            end
        end
    end

    // ------------------------------------------------------------------------
    // Heartbeat failures and silence
    // ------------------------------------------------------------------------

    logic [2:0] failed_heartbeats;

    always_ff @(posedge lane_clk or negedge lane_clr_n) begin
        if (!lane_clr_n) begin
            failed_heartbeats <= '0;
            silent            <= 1'b0;
        end else if (lane_rst_n) begin
            if (!aligned) begin
                failed_heartbeats <= '0;
                silent            <= 1'b0;
            end else begin
                if (heartbeat_done) failed_heartbeats <= heartbeat_good ? 3'd0 : 3'(increment(16'(failed_heartbeats)));

                if (good_heartbeat)                   silent <= 1'b0;
                else if (words_left == 0)             silent <= 1'b1;
            end
        end
    end

    assign loss = window_count[4] || failed_heartbeats[2];

`ifndef SYNTHESIS
    // ------------------------------------------------------------------------
    // Alignment flag and registered expiry against their live tests
    // ------------------------------------------------------------------------

    logic window_step_last;

    always_ff @(posedge lane_clk or negedge lane_clr_n) begin
        if (!lane_clr_n)     window_step_last <= 1'b0;
        else if (lane_rst_n) window_step_last <= window_step;
    end

    always_ff @(posedge lane_clk) begin
        if (aligned != (state == ALIGNED))
            $error("trc_lane_training: aligned flag %0d in state %0d", aligned, state);
        if (lane_rst_n && aligned && window_step && window_step_last)
            $error("trc_lane_training: window steps in two cycles in a row");
        if (lane_rst_n && aligned && window_step &&
            window_expire != (window_count != 0 && error_words[window_head] == window_index))
            $error("trc_lane_training: registered expiry %0d where the live test gives %0d",
                   window_expire, !window_expire);
    end
`endif

    // ------------------------------------------------------------------------
    // Status
    // ------------------------------------------------------------------------

    // Lost rises 15 cycles after the ring stops and leaves the status
    // register one cycle later, so the last written count has crossed to
    // the core before the leaf acts on it.
    logic [4:0] lost_delay;
    logic       lost_held;

    assign training   = !aligned;
    assign loss_event = aligned && loss;
    assign lost       = lost_held && !aligned;

    always_ff @(posedge lane_clk or negedge lane_clr_n) begin
        if (!lane_clr_n) begin
            lost_held  <= 1'b1;
            lost_delay <= '0;
        end else if (lane_rst_n) begin
            if (aligned) begin
                lost_held  <= 1'b0;
                lost_delay <= 5'd15;
            end else if (lost_delay != 0) begin
                lost_delay <= 5'(decrement(16'(lost_delay)));
                if (lost_delay == 5'd1) lost_held <= 1'b1;
            end
        end
    end

endmodule
