// ============================================================================
// trc_lane_training.sv
// Eye training, alignment and loss detection
// ============================================================================

module trc_lane_training (
    input  logic       lane_clk,
    input  logic       lane_rst_n,

    output logic       delay_loadn,
    output logic       delay_move,

    output logic       snap_enable,
    input  logic       comma_seen,
    input  logic       snapped,

    input  logic       word_done,
    input  logic       word_error,
    input  logic       heartbeat_done,
    input  logic       heartbeat_good,
    input  logic       record_done,
    input  logic       record_good,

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
    // two cycles, so DIRECTION stays low.
    logic [6:0] delay_tap;
    logic [6:0] tap_target;
    logic       tap_load;
    logic       tap_busy;

    assign tap_busy = tap_load || !delay_loadn || delay_move || (delay_tap != tap_target);

    always_ff @(posedge lane_clk or negedge lane_rst_n) begin
        if (!lane_rst_n) begin
            delay_loadn <= 1'b0;
            delay_move  <= 1'b0;
            delay_tap   <= '0;
        end else begin
            delay_loadn <= 1'b1;
            delay_move  <= 1'b0;
            if (tap_load) begin
                delay_loadn <= 1'b0;
                delay_tap   <= '0;
            end else if (delay_loadn && !delay_move && delay_tap != tap_target) begin
                delay_move <= 1'b1;
                delay_tap  <= delay_tap + 1'b1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Training and alignment states
    // ------------------------------------------------------------------------

    typedef enum logic [3:0] {
        LOAD, SEARCH, SCAN_MOVE, SCAN_SETTLE, SCAN_MEASURE, SCAN_JUDGE, SCAN_NEXT, CENTER,
        ALIGN_MOVE, ALIGN, ALIGNED
    } state_t;

    localparam int SEARCH_WORDS  = 128;
    localparam int SETTLE_WORDS  = 2;
    localparam int FIRST_SETTLE  = 8;
    localparam int MEASURE_WORDS = 16;
    localparam int ALIGN_WORDS   = 256;
    localparam int MINIMUM_SPAN  = 16;
    localparam int CLIPPED_SPAN  = 32;

    state_t     state;
    logic [6:0] start_tap;
    logic [8:0] word_count;
    logic [1:0] heartbeat_count;
    logic       scan_error;
    logic       first_tap;
    logic       loss;

    // Span bookkeeping, the run that starts at tap 0 can join the run that
    // ends at tap 127. A span cut off by tap 0 or tap 127 may be the edge of
    // an eye that lies mostly outside the scan, because 128 taps of 25 ps
    // cover 1.28 bits. Such a span must be 32 taps wide to be trusted, or
    // its centre can sit within a few taps of the real edge.
    logic [6:0] run_start;
    logic [7:0] run_length;
    logic [7:0] first_length;
    logic [6:0] best_start;
    logic [7:0] best_length;
    logic       best_clipped;
    logic       tap_good;
    logic       last_tap;
    logic       closing;
    logic [7:0] closing_length;
    logic [6:0] closing_start;
    logic       closing_clipped;

    logic [6:0] open_start;

    assign tap_good   = !scan_error;
    assign last_tap   = (delay_tap == 7'd127);
    assign open_start = (run_length == 0) ? delay_tap : run_start;

    assign snap_enable = (state == SEARCH) || (state == ALIGN_MOVE) || (state == ALIGN);

    always_ff @(posedge lane_clk or negedge lane_rst_n) begin
        if (!lane_rst_n) begin
            state           <= LOAD;
            tap_load        <= 1'b1;
            tap_target      <= '0;
            start_tap       <= '0;
            word_count      <= '0;
            heartbeat_count <= '0;
            scan_error      <= 1'b0;
            first_tap       <= 1'b0;
            run_start       <= '0;
            run_length      <= '0;
            first_length    <= '0;
            best_start      <= '0;
            best_length     <= '0;
            best_clipped    <= 1'b0;
            closing         <= 1'b0;
            closing_start   <= '0;
            closing_length  <= '0;
            closing_clipped <= 1'b0;
        end else begin
            tap_load <= 1'b0;
            if (word_done) word_count <= word_count + 1'b1;

            case (state)
                // Word counts restart in every state that waits for the tap
                LOAD: begin
                    word_count <= '0;
                    if (!tap_busy) state <= SEARCH;
                end

                SEARCH: begin
                    if (comma_seen) begin
                        tap_load     <= 1'b1;
                        tap_target   <= '0;
                        run_length   <= '0;
                        first_length <= '0;
                        best_length  <= '0;
                        word_count   <= '0;
                        first_tap    <= 1'b1;
                        state <= SCAN_MOVE;
                    end else if (word_count == 9'(SEARCH_WORDS)) begin
                        tap_load   <= 1'b1;
                        tap_target <= start_tap + 7'd32;
                        start_tap  <= start_tap + 7'd32;
                        state <= LOAD;
                    end
                end

                // The words in flight while the tap moves are not judged. The
                // first tap waits longer, because the running disparity may
                // still be wrong after the comma search.
                SCAN_MOVE: begin
                    word_count <= '0;
                    if (!tap_busy) state <= SCAN_SETTLE;
                end

                SCAN_SETTLE: begin
                    if (word_count == (first_tap ? 9'(FIRST_SETTLE) : 9'(SETTLE_WORDS))) begin
                        word_count <= '0;
                        scan_error <= 1'b0;
                        first_tap  <= 1'b0;
                        state <= SCAN_MEASURE;
                    end
                end

                SCAN_MEASURE: begin
                    if (word_done && word_error) scan_error <= 1'b1;
                    if (word_done && word_count == 9'(MEASURE_WORDS - 1)) begin
                        word_count <= '0;
                        state <= SCAN_JUDGE;
                    end
                end

                // A run closes on a failed tap or at tap 127
                SCAN_JUDGE: begin
                    closing         <= !tap_good || last_tap;
                    closing_start   <= open_start;
                    closing_length  <= run_length + 8'(tap_good) +
                                       ((last_tap && tap_good && open_start != 0) ? first_length : 8'd0);
                    closing_clipped <= open_start == 0 || (last_tap && tap_good && first_length == 0);
                    if (tap_good) begin
                        if (run_length == 0) run_start <= delay_tap;
                        run_length <= run_length + 1'b1;
                    end else begin
                        run_length <= '0;
                        if (run_length != 0 && run_start == 0) first_length <= run_length;
                    end
                    state <= SCAN_NEXT;
                end

                SCAN_NEXT: begin
                    if (closing && closing_length > best_length) begin
                        best_length  <= closing_length;
                        best_start   <= closing_start;
                        best_clipped <= closing_clipped;
                    end
                    word_count <= '0;
                    if (last_tap) begin
                        state <= CENTER;
                    end else begin
                        tap_target <= delay_tap + 1'b1;
                        state <= SCAN_MOVE;
                    end
                end

                CENTER: begin
                    tap_load <= 1'b1;
                    if (best_length < (best_clipped ? 8'(CLIPPED_SPAN) : 8'(MINIMUM_SPAN))) begin
                        start_tap  <= start_tap + 7'd32;
                        tap_target <= start_tap + 7'd32;
                        state <= LOAD;
                    end else begin
                        tap_target <= best_start + best_length[7:1];
                        state <= ALIGN_MOVE;
                    end
                    word_count      <= '0;
                    heartbeat_count <= '0;
                end

                ALIGN_MOVE: begin
                    word_count      <= '0;
                    heartbeat_count <= '0;
                    if (!tap_busy) state <= ALIGN;
                end

                ALIGN: begin
                    if (snapped) begin
                        word_count      <= '0;
                        heartbeat_count <= '0;
                    end else if (heartbeat_done && heartbeat_good) begin
                        if (heartbeat_count == 2'd2) state <= ALIGNED;
                        heartbeat_count <= heartbeat_count + 1'b1;
                    end else if (heartbeat_done) begin
                        heartbeat_count <= '0;
                    end else if (word_count == 9'(ALIGN_WORDS)) begin
                        tap_load   <= 1'b1;
                        tap_target <= start_tap + 7'd32;
                        start_tap  <= start_tap + 7'd32;
                        state <= LOAD;
                    end
                end

                default: begin
                    if (loss) begin
                        tap_load   <= 1'b1;
                        tap_target <= '0;
                        start_tap  <= '0;
                        state <= LOAD;
                    end
                end
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Error window over 256 words
    // ------------------------------------------------------------------------

    // Error flags sit in a 16 x 16 distributed RAM. A row whose valid bit is
    // clear reads as zero, so the window is empty whenever the lane is not
    // aligned. Words are ten cycles apart, so the update takes three stages.
    logic [15:0] error_rows [16];
    logic [15:0] row_valid;
    logic [7:0]  window_index;
    logic [4:0]  window_count;
    logic [15:0] row_old;
    logic [15:0] row_new;
    logic        window_word;
    logic        window_error;
    logic        window_step;
    logic        bit_old;

    always_comb begin
        row_old = row_valid[window_index[7:4]] ? error_rows[window_index[7:4]] : '0;
        row_new = row_old;
        row_new[window_index[3:0]] = window_error;
    end

    always_ff @(posedge lane_clk) begin
        if (window_word) error_rows[window_index[7:4]] <= row_new;
    end

    always_ff @(posedge lane_clk or negedge lane_rst_n) begin
        if (!lane_rst_n) begin
            row_valid    <= '0;
            window_index <= '0;
            window_count <= '0;
            window_word  <= 1'b0;
            window_error <= 1'b0;
            window_step  <= 1'b0;
            bit_old      <= 1'b0;
        end else if (state != ALIGNED) begin
            row_valid    <= '0;
            window_index <= '0;
            window_count <= '0;
            window_word  <= 1'b0;
            window_step  <= 1'b0;
        end else begin
            window_word <= (state == ALIGNED) && word_done;
            if (word_done) window_error <= word_error;

            window_step <= window_word;
            if (window_word) begin
                row_valid[window_index[7:4]] <= 1'b1;
                window_index <= window_index + 1'b1;
                bit_old      <= row_old[window_index[3:0]];
            end

            if (window_step) window_count <= window_count + 5'(window_error) - 5'(bit_old);
        end
    end

    // ------------------------------------------------------------------------
    // Heartbeat failures and silence
    // ------------------------------------------------------------------------

    logic [2:0] failed_heartbeats;
    logic [7:0] quiet_words;

    always_ff @(posedge lane_clk or negedge lane_rst_n) begin
        if (!lane_rst_n) begin
            failed_heartbeats <= '0;
            quiet_words       <= '0;
            silent            <= 1'b0;
        end else if (state != ALIGNED) begin
            failed_heartbeats <= '0;
            quiet_words       <= '0;
            silent            <= 1'b0;
        end else begin
            if (heartbeat_done) failed_heartbeats <= heartbeat_good ? 3'd0 : failed_heartbeats + 1'b1;

            if ((heartbeat_done && heartbeat_good) || (record_done && record_good)) quiet_words <= '0;
            else if (word_done && !quiet_words[7])                                  quiet_words <= quiet_words + 1'b1;

            if (heartbeat_done && heartbeat_good) silent <= 1'b0;
            else if (quiet_words[7])              silent <= 1'b1;
        end
    end

    assign loss = (window_count >= 5'd16) || (failed_heartbeats >= 3'd4);

    // ------------------------------------------------------------------------
    // Status
    // ------------------------------------------------------------------------

    // Lost rises 16 cycles after the ring stops, so that the last written
    // count has crossed to the core before the leaf acts on it.
    logic [4:0] lost_delay;
    logic       lost_held;

    assign aligned    = (state == ALIGNED);
    assign training   = (state != ALIGNED);
    assign loss_event = aligned && loss;
    assign lost       = lost_held && !aligned;

    always_ff @(posedge lane_clk or negedge lane_rst_n) begin
        if (!lane_rst_n) begin
            lost_held  <= 1'b1;
            lost_delay <= '0;
        end else if (aligned) begin
            lost_held  <= 1'b0;
            lost_delay <= 5'd16;
        end else if (lost_delay != 0) begin
            lost_delay <= lost_delay - 1'b1;
            if (lost_delay == 5'd1) lost_held <= 1'b1;
        end
    end

endmodule
