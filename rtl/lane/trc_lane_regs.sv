// ============================================================================
// trc_lane_regs.sv
// Lane register slice on its side's chain
// ============================================================================

module trc_lane_regs
    import trc_chain_pkg::*;
#(
    parameter int LANE = 0
) (
    input  logic           core_clk,
    input  logic           core_clr_n,
    input  logic           core_rst_n,
    input  logic           lane_hold_n,
    input  logic           counts_hold,
    input  logic           counts_thaw,
    input  logic           crossing_clr_n,
    output logic           crossing_rst_n,
    input  logic           lane_clk,
    input  logic           lane_clr_n,
    input  logic           lane_rst_n,

    // Lane domain
    input  logic [LANE_BITS-1:0] lane_counts,
    output logic [8:0]     pre_length,
    output logic [7:0]     post_length,
    output logic [9:0]     ring_threshold,
    output logic [5:0]     queue_threshold,

    // Core-domain sources
    input  logic [3:0]     status,
    input  logic [6:0]     tap,
    input  logic           dropped,
    input  logic           count_late,
    input  logic           count_truncated,
    input  logic           count_drop,
    input  logic           count_parity,
    input  logic           count_discarded,
    output logic           lane_enable,

    // Settings chain
    input  lane_settings_t settings_in,
    output lane_settings_t settings_out,

    // Register chain
    input  logic           chain_in_valid,
    output logic           chain_in_ready,
    input  chain_slot_t    chain_in,
    output logic           chain_out_valid,
    input  logic           chain_out_ready,
    output chain_slot_t    chain_out
);

    localparam logic [3:0] LOCAL = 4'(LANE % SIDE_LANES);

    // ========================================================================
    // Lane reset seen from the core
    // ========================================================================
    // Assertion comes from the core-side request that starts the lane reset,
    // so it is seen at once even with the link clock stopped. Release waits
    // for the lane reset itself through the synchronizer.
    // The clear is that of the lane's group, and falls with each term. The
    // lane's drop handshake is reset from the same synchronizer.

    trc_reset_sync lane_reset_seen (
        .clk         (core_clk),
        .clr_n       (crossing_clr_n),
        .async_rst_n (core_rst_n && lane_hold_n && lane_rst_n),
        .rst_n       (crossing_rst_n)
    );

    // ========================================================================
    // Settings
    // ========================================================================
    lane_settings_t held;

    always_ff @(posedge core_clk or negedge core_clr_n) begin
        if (!core_clr_n) held <= SETTINGS_RESET;
        else if (core_rst_n) held <= settings_in;
    end

    assign settings_out = held;
    assign lane_enable  = held.enable[LOCAL];

    // The handshake runs continuously, so after a reset of either side the
    // lane holds the reset values for one round trip and then the current
    // ones.
    logic        settings_valid;
    logic [32:0] settings_lane;

    /* verilator lint_off PINCONNECTEMPTY */
    trc_handshake #(.WIDTH(33), .SOURCE_SYNC_RESET(1'b1)) settings_to_lane (
        .source_clk        (core_clk),
        .source_clr_n      (crossing_clr_n),
        .source_rst_n      (crossing_rst_n),
        .source_valid      (1'b1),
        .source_ready      (),
        .source_data       ({held.pre_length, held.post_length, held.ring_threshold, held.queue_threshold}),
        .destination_clk   (lane_clk),
        .destination_clr_n (lane_clr_n),
        .destination_rst_n (lane_rst_n),
        .destination_valid (settings_valid),
        .destination_data  (settings_lane)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    logic [8:0] pre_held;

    always_ff @(posedge lane_clk or negedge lane_clr_n) begin
        if (!lane_clr_n) begin
            pre_held        <= SETTINGS_RESET.pre_length;
            post_length     <= SETTINGS_RESET.post_length;
            ring_threshold  <= SETTINGS_RESET.ring_threshold;
            queue_threshold <= SETTINGS_RESET.queue_threshold;
        end else if (lane_rst_n) begin
            if (settings_valid) begin
                {pre_held, post_length, ring_threshold, queue_threshold} <= settings_lane;
            end
        end
    end

    // The pre length leaves as the value held from the coming edge, so
    // that the capture can register its compare a cycle early and still
    // take the length of the record's own cycle. The lane reset is left
    // out of the select because the capture holds with it.
    assign pre_length = settings_valid ? settings_lane[32:24] : pre_held;

    // ========================================================================
    // Counter sources
    // ========================================================================
    logic [LANE_BITS-1:0] gray_core;
    logic [5:0]           gray_kinds [8];

    // A lane reset clears the lane counts. The synchronizer holds from the
    // first core edge after the freeze, so every poll until the thaw
    // returns the counts of before the reset. The thaw comes with the poll
    // of the last count in a sweep of this lane that began after the
    // freeze, once the restart has seen the lane's clear. The next sweep of
    // the lane, 185 cycles later, is marked, so that the statistics engine
    // takes each last count as zero. A mark stays through a new freeze
    // until its sweep has passed, because the counts held then are also
    // counted from zero.
    logic counts_frozen;
    logic sweep_seen;
    logic restart_sweep;
    logic thaw;
    logic polled;

    assign thaw = polled && chain_in.gray_kind == 3'(LANE_KINDS - 1) && counts_frozen && sweep_seen &&
                  counts_thaw && !counts_hold;

    trc_sync #(.WIDTH(LANE_BITS)) counts_to_core (
        .clk      (core_clk),
        .clr_n    (core_clr_n),
        .rst_n    (core_rst_n && !counts_hold && !counts_frozen),
        .async_in (lane_counts),
        .sync_out (gray_core)
    );

    always_ff @(posedge core_clk or negedge core_clr_n) begin
        if (!core_clr_n) begin
            counts_frozen <= 1'b0;
            sweep_seen    <= 1'b0;
            restart_sweep <= 1'b0;
        end else if (core_rst_n) begin
            if (counts_hold)                                               counts_frozen <= 1'b1;
            else if (thaw)                                                 counts_frozen <= 1'b0;

            if (counts_hold)                                               sweep_seen <= 1'b0;
            else if (polled && counts_frozen && chain_in.gray_kind == 3'd0) sweep_seen <= 1'b1;

            if (thaw)                                                      restart_sweep <= 1'b1;
            else if (polled && chain_in.gray_kind == 3'(LANE_KINDS - 1))   restart_sweep <= 1'b0;
        end
    end

    for (genvar kind = 0; kind < 8; kind++) begin : lane_kinds
        if (kind < LANE_KINDS) begin : count
            assign gray_kinds[kind] = 6'(gray_core[LANE_BASE[kind] +: LANE_WIDTH[kind]]);
        end else begin : idle
            assign gray_kinds[kind] = '0;
        end
    end

    logic [KINDS-1:1] pulses;

    assign pulses = {count_discarded, count_parity, count_drop, count_truncated, count_late};

    logic [FIRST_BITS-1:0] first_state;

    for (genvar kind = 1; kind < KINDS; kind++) begin : first_kinds
        localparam int WIDTH = FIRST_WIDTH[kind];
        localparam int BASE  = FIRST_BASE[kind];

        always_ff @(posedge core_clk or negedge core_clr_n) begin
            if (!core_clr_n)        first_state[BASE +: WIDTH] <= '0;
            else if (core_rst_n) begin
                if (pulses[kind]) first_state[BASE +: WIDTH] <= WIDTH'(advance(5'(first_state[BASE +: WIDTH]), WIDTH));
            end
        end
    end

    // ========================================================================
    // Chain stage
    // ========================================================================
    chain_slot_t filled;
    logic        sampled;

    always_comb begin
        filled = chain_in;

        if (chain_in.gray_valid && chain_in.gray_lane == LOCAL) begin
            filled.gray_count   = gray_kinds[chain_in.gray_kind];
            filled.gray_restart = restart_sweep;
        end

        if (chain_in.scan_valid && chain_in.scan_lane == LOCAL)
            filled.scan_state = first_state;

        // A lane in reset is answered without waiting for it
        if (chain_in.request && !chain_in.answered && chain_in.request_lane == LOCAL) begin
            filled.answered = 1'b1;
            filled.data     = '0;
            if (!crossing_rst_n)     filled.status = STATUS_LANE_RESET;
            else if (chain_in.write) filled.status = STATUS_READ_ONLY;
            else begin
                filled.status = STATUS_DONE;
                filled.data   = {tap, dropped, status};
            end
        end
    end

    assign sampled = chain_in_valid && chain_in_ready && chain_in.scan_valid && chain_in.scan_lane == LOCAL;
    assign polled  = chain_in_valid && chain_in_ready && chain_in.gray_valid && chain_in.gray_lane == LOCAL;

    trc_pass_stage #(.WIDTH($bits(chain_slot_t))) stage (
        .clk       (core_clk),
        .clr_n     (core_clr_n),
        .rst_n     (core_rst_n),
        .in_valid  (chain_in_valid),
        .in_ready  (chain_in_ready),
        .in_data   (filled),
        .out_valid (chain_out_valid),
        .out_ready (chain_out_ready),
        .out_data  (chain_out)
    );

`ifndef SYNTHESIS
    // ========================================================================
    // Pulse spacing
    // ========================================================================
    // The first-level widths rest on the spacing of FIRST_SPACING and on a
    // sample every SCAN_PERIOD cycles. Either rule broken is an error.
    int since_pulse [KINDS];
    int unread      [KINDS];
    int since_sample;

    always_ff @(posedge core_clk or negedge core_clr_n) begin
        if (!core_clr_n) begin
            for (int kind = 1; kind < KINDS; kind++) begin
                since_pulse[kind] <= FIRST_SPACING[kind];
                unread[kind]      <= 0;
            end
            since_sample <= -1;
        end else if (core_rst_n) begin
            if (sampled)                since_sample <= 1;
            else if (since_sample >= 0) since_sample <= since_sample + 1;
            if (sampled && since_sample > SCAN_PERIOD)
                $error("trc_lane_regs: lane %0d sampled %0d cycles after the last sample", LANE, since_sample);

            for (int kind = 1; kind < KINDS; kind++) begin
                if (pulses[kind] && since_pulse[kind] < FIRST_SPACING[kind])
                    $error("trc_lane_regs: lane %0d kind %0d pulses %0d cycles apart, at least %0d expected",
                           LANE, kind, since_pulse[kind], FIRST_SPACING[kind]);
                if (!sampled && pulses[kind] && unread[kind] == (1 << FIRST_WIDTH[kind]) - 2)
                    $error("trc_lane_regs: lane %0d kind %0d counter wrapped", LANE, kind);
                since_pulse[kind] <= pulses[kind] ? 1 : (since_pulse[kind] < 64 ? since_pulse[kind] + 1 : 64);
                unread[kind]      <= (sampled ? 0 : unread[kind]) + int'(pulses[kind]);
            end
        end
    end

    // ========================================================================
    // Lane count moves
    // ========================================================================
    // The lane-domain widths rest on a poll of each count every POLL_PERIOD
    // cycles and on at most half the count's range between two polls. The
    // moves are taken from the synchronized count, which steps at most once
    // a core cycle, so they are exact whatever the width.
    logic [LANE_BITS-1:0] gray_last;
    int                   moved      [LANE_KINDS];
    int                   since_poll [LANE_KINDS];

    function automatic int gray_value(logic [5:0] gray);
        int value;
        value = 0;
        for (int bit_index = 0; bit_index < 6; bit_index++) value ^= int'(6'(gray >> bit_index));
        return value;
    endfunction

    always_ff @(posedge core_clk or negedge core_clr_n) begin
        if (!core_clr_n) begin
            gray_last <= '0;
            for (int kind = 0; kind < LANE_KINDS; kind++) begin
                moved[kind]      <= 0;
                since_poll[kind] <= -1;
            end
        end else if (core_rst_n) begin
            gray_last <= gray_core;

            for (int kind = 0; kind < LANE_KINDS; kind++) begin
                automatic int range = 1 << LANE_WIDTH[kind];
                automatic int step  = (gray_value(gray_kinds[kind]) - gray_value(6'(gray_last >> LANE_BASE[kind]) &
                                       6'(range - 1)) + range) % range;
                automatic bit taken = polled && chain_in.gray_kind == 3'(kind);
                // A marked poll counts from zero, not from the count held
                // through the reset
                automatic int moves = restart_sweep ? gray_value(gray_kinds[kind]) : moved[kind] + step;

                if (taken && moves > range / 2)
                    $error("trc_lane_regs: lane %0d count %0d moved %0d between polls, at most %0d expected",
                           LANE, kind, moves, range / 2);
                if (taken && since_poll[kind] > POLL_PERIOD)
                    $error("trc_lane_regs: lane %0d count %0d polled %0d cycles after the last poll",
                           LANE, kind, since_poll[kind]);
                moved[kind] <= taken ? 0 : moves;
                if (taken)                      since_poll[kind] <= 1;
                else if (since_poll[kind] >= 0) since_poll[kind] <= since_poll[kind] + 1;
            end
        end
    end
`endif

endmodule
