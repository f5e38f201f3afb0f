// ============================================================================
// trc_lane.sv
// Lane receiver with pre-trigger ring and lane FIFO
// ============================================================================

module trc_lane
    import trc_lane_pkg::*;
    import trc_chain_pkg::*;
#(
    parameter int LANE = 0
) (
    input  logic           lane_clk,
    input  logic           lane_eclk,
    input  logic           lane_clr_n,
    input  logic           lane_rst_in_n,
    input  logic           serial_in,
    output logic           xoff_request,
    output logic [LANE_BITS-1:0] lane_counts,

    input  logic           core_clk,
    input  logic           core_clr_n,
    input  logic           core_rst_in_n,
    input  logic           lane_hold_n,
    input  logic           lane_freeze_n,
    input  logic           crossing_clr_n,
    output logic           fifo_valid,
    output logic [35:0]    fifo_row,
    input  logic           fifo_ready,
    input  logic [9:0]     ring_address,
    input  logic           ring_advance,
    output logic [71:0]    ring_data,
    output logic [15:0]    written_count,
    input  logic           record_consumed,
    input  logic           drop_done,
    output logic [3:0]     status,

    // Register slice
    input  logic           dropped,
    input  logic           count_late,
    input  logic           count_truncated,
    input  logic           count_drop,
    input  logic           count_parity,
    input  logic           count_discarded,
    output logic           lane_enable,
    input  lane_settings_t settings_in,
    output lane_settings_t settings_out,
    input  logic           chain_in_valid,
    output logic           chain_in_ready,
    input  chain_slot_t    chain_in,
    output logic           chain_out_valid,
    input  logic           chain_out_ready,
    output chain_slot_t    chain_out
);

    // Final reset stages
    logic lane_rst_n, core_rst_n;

    trc_reset_stage lane_reset_stage (
        .clk      (lane_clk),
        .clr_n    (lane_clr_n),
        .rst_in_n (lane_rst_in_n),
        .rst_n    (lane_rst_n)
    );

    trc_reset_stage core_reset_stage (
        .clk      (core_clk),
        .clr_n    (core_clr_n),
        .rst_in_n (core_rst_in_n),
        .rst_n    (core_rst_n)
    );

    // ------------------------------------------------------------------------
    // Receiver
    // ------------------------------------------------------------------------

    logic        delay_loadn, delay_move;
    logic [6:0]  tap;
    logic        snap_enable, comma_seen, snapped;
    logic        word_valid;
    logic [15:0] word;

`ifdef TRC_RATE_WORDS
    // Rate runs feed coded words to the parser from the testbench, so the
    // serial input and edge clock are left unused in that build only.
    logic [27:0] rate_word;

    assign word = rate_word[15:0];

    trc_rate_words #(.LANE(LANE)) front (
        .lane_clk    (lane_clk),
        .lane_rst_n  (lane_rst_n),
        .delay_loadn (delay_loadn),
        .delay_move  (delay_move),
        .snap_enable (snap_enable),
        .comma_seen  (comma_seen),
        .snapped     (snapped),
        .word_valid  (word_valid),
        .word        (rate_word)
    );
`else
    trc_lane_front front (
        .lane_clk    (lane_clk),
        .lane_eclk   (lane_eclk),
        .lane_clr_n  (lane_clr_n),
        .lane_rst_n  (lane_rst_n),
        .serial_in   (serial_in),
        .delay_loadn (delay_loadn),
        .delay_move  (delay_move),
        .snap_enable (snap_enable),
        .comma_seen  (comma_seen),
        .snapped     (snapped),
        .word_valid  (word_valid),
        .word        (word)
    );
`endif

    logic        word_done, word_error;
    logic        probe_valid, record_word;
    logic [31:0] word_data;
    logic [3:0]  word_parity;
    logic        entry_next, heartbeat_done, heartbeat_good, good_heartbeat;
    logic [47:0] heartbeat_timestamp;
    logic        record_done, record_good, good_record;

    trc_lane_parser parser (
        .lane_clk            (lane_clk),
        .lane_clr_n          (lane_clr_n),
        .lane_rst_n          (lane_rst_n),
        .word_valid          (word_valid),
        .word                (word),
        .word_done           (word_done),
        .word_error          (word_error),
        .probe_valid         (probe_valid),
        .record_word         (record_word),
        .word_data           (word_data),
        .word_parity         (word_parity),
        .entry_next          (entry_next),
        .heartbeat_done      (heartbeat_done),
        .heartbeat_good      (heartbeat_good),
        .good_heartbeat      (good_heartbeat),
        .heartbeat_timestamp (heartbeat_timestamp),
        .record_done         (record_done),
        .record_good         (record_good),
        .good_record         (good_record)
    );

    logic aligned, training, silent, lost, loss_event;

    trc_lane_training alignment (
        .lane_clk       (lane_clk),
        .lane_clr_n     (lane_clr_n),
        .lane_rst_n     (lane_rst_n),
        .delay_loadn    (delay_loadn),
        .delay_move     (delay_move),
        .delay_tap      (tap),
        .snap_enable    (snap_enable),
        .comma_seen     (comma_seen),
        .snapped        (snapped),
        .word_done      (word_done),
        .word_error     (word_error),
        .heartbeat_done (heartbeat_done),
        .heartbeat_good (heartbeat_good),
        .good_heartbeat (good_heartbeat),
        .good_record    (good_record),
        .aligned        (aligned),
        .training       (training),
        .silent         (silent),
        .lost           (lost),
        .loss_event     (loss_event)
    );

    // ------------------------------------------------------------------------
    // Capture
    // ------------------------------------------------------------------------

    // The hold of a lane reset stops the taking of entries, so that those
    // already taken are visible before the core side freezes
    logic hold_lane_n;

    trc_sync hold_to_lane (
        .clk      (lane_clk),
        .clr_n    (lane_clr_n),
        .rst_n    (lane_rst_n),
        .async_in (lane_hold_n),
        .sync_out (hold_lane_n)
    );

    logic        drop_done_lane;
    logic        restarted;
    logic [5:0]  consumed_lane;
    logic        released_lane;
    logic        ring_write_even, ring_write_odd;
    logic [8:0]  ring_write_address;
    logic [35:0] ring_write_data;
    logic        fifo_write;
    logic [8:0]  fifo_write_address;
    logic [35:0] fifo_write_data;
    logic [15:0] written_lane;
    logic [9:0]  published_rows;
    logic        record_lost, ring_overrun;
    logic [8:0]  pre_length;
    logic [7:0]  post_length;
    logic [9:0]  ring_threshold;
    logic [5:0]  queue_threshold;

    trc_lane_capture capture (
        .lane_clk            (lane_clk),
        .lane_clr_n          (lane_clr_n),
        .lane_rst_n          (lane_rst_n),
        .stop                (!hold_lane_n),
        .aligned             (aligned),
        .drop_done           (drop_done_lane),
        .probe_valid         (probe_valid),
        .record_word         (record_word),
        .word_data           (word_data),
        .word_parity         (word_parity),
        .entry_next          (entry_next),
        .heartbeat_done      (heartbeat_done),
        .good_heartbeat      (good_heartbeat),
        .heartbeat_timestamp (heartbeat_timestamp),
        .record_done         (record_done),
        .good_record         (good_record),
        .pre_length          (pre_length),
        .post_length         (post_length),
        .ring_threshold      (ring_threshold),
        .queue_threshold     (queue_threshold),
        .xoff_request        (xoff_request),
        .consumed_count      (consumed_lane),
        .released_toggle     (released_lane),
        .ring_write_even     (ring_write_even),
        .ring_write_odd      (ring_write_odd),
        .ring_write_address  (ring_write_address),
        .ring_write_data     (ring_write_data),
        .fifo_write          (fifo_write),
        .fifo_write_address  (fifo_write_address),
        .fifo_write_data     (fifo_write_data),
        .written_count       (written_lane),
        .published_rows      (published_rows),
        .restarted           (restarted),
        .record_lost         (record_lost),
        .ring_overrun        (ring_overrun)
    );

    // ------------------------------------------------------------------------
    // Block RAMs
    // ------------------------------------------------------------------------

    logic        fifo_read_enable;
    logic [8:0]  fifo_read_address;
    logic [35:0] fifo_read_data;
    logic [8:0]  ring_even_address, ring_odd_address;
    logic [35:0] ring_even_data, ring_odd_data;

    trc_lane_ram #(.OUTPUT_REGISTER(1'b1)) ring_even (
        .write_clk     (lane_clk),
        .write_enable  (ring_write_even),
        .write_address (ring_write_address),
        .write_data    (ring_write_data),
        .read_clk      (core_clk),
        .read_enable   (ring_advance),
        .output_enable (ring_advance),
        .read_address  (ring_even_address),
        .read_data     (ring_even_data)
    );

    trc_lane_ram #(.OUTPUT_REGISTER(1'b1)) ring_odd (
        .write_clk     (lane_clk),
        .write_enable  (ring_write_odd),
        .write_address (ring_write_address),
        .write_data    (ring_write_data),
        .read_clk      (core_clk),
        .read_enable   (ring_advance),
        .output_enable (ring_advance),
        .read_address  (ring_odd_address),
        .read_data     (ring_odd_data)
    );

    trc_lane_ram fifo (
        .write_clk     (lane_clk),
        .write_enable  (fifo_write),
        .write_address (fifo_write_address),
        .write_data    (fifo_write_data),
        .read_clk      (core_clk),
        .read_enable   (fifo_read_enable),
        .output_enable (1'b0),
        .read_address  (fifo_read_address),
        .read_data     (fifo_read_data)
    );

    // ------------------------------------------------------------------------
    // Restart after a lane reset
    // ------------------------------------------------------------------------

    // A lane reset clears the lane's pointers and counters. The lane stops
    // taking entries when it sees the hold, and LANE_STOP_CYCLES later,
    // when every entry taken before is visible, the freeze falls. It is a
    // core register, and the clear follows it a cycle later, so the copies
    // of the row pointer, the written count and the lane counters stop in
    // the first core edge after it with values from before the clear. The
    // leaf drains the entries that the frozen copies show. Once the freeze
    // has lasted four cycles, so that the lane's clear has been seen, and
    // nothing from before the reset is left, the flush clears the core side
    // and lets the copies follow the lane again. The lane waits for a drop
    // done before it writes the ring or the FIFO, and that drop done is
    // sent only once the leaf has been dropped with no row offered for 16
    // cycles, so it is dropped and idle.
    typedef enum logic [1:0] {
        RUNNING,
        FROZEN,
        CLEARED
    } restart_t;

    restart_t   restart;
    logic       flush;
    logic       drained;
    logic       hold_before_n;
    logic       hold_start;
    logic       frozen;
    logic [1:0] hold_age;
    logic [4:0] idle_age;

    assign hold_start = !lane_freeze_n && hold_before_n;
    assign frozen     = hold_start || restart == FROZEN;
    assign flush      = restart == FROZEN && hold_age == 2'd3 && drained && !hold_start;

    always_ff @(posedge core_clk or negedge core_clr_n) begin
        if (!core_clr_n) begin
            restart       <= RUNNING;
            hold_before_n <= 1'b0;
            hold_age      <= '0;
            idle_age      <= '0;
        end else if (core_rst_n) begin
            hold_before_n <= lane_freeze_n;
            if (restart == FROZEN && hold_age != 2'd3) hold_age <= hold_age + 2'd1;
            if (restart == CLEARED && dropped && !fifo_valid) idle_age <= 5'(increment(16'(idle_age)));
            else                                               idle_age <= '0;

            // A lane reset that starts before the drop done of the last
            // one finds the lane empty, since the lane has written nothing
            // since its clear, and waits again without a drain. The copies
            // may not yet show the cleared lane, so they must not be read.
            if (hold_start && restart == CLEARED) begin
                idle_age <= '0;
            end else if (hold_start) begin
                restart  <= FROZEN;
                hold_age <= '0;
            end else if (flush) begin
                restart <= CLEARED;
            end else if (restart == CLEARED && idle_age == 5'd16) begin
                restart <= RUNNING;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Core side
    // ------------------------------------------------------------------------

    logic [9:0] visible_rows;
    logic [5:0] consumed_crossing;
    logic       released_crossing;

    trc_lane_core core (
        .core_clk          (core_clk),
        .core_clr_n        (core_clr_n),
        .core_rst_n        (core_rst_n),
        .visible_rows      (visible_rows),
        .fifo_read_enable  (fifo_read_enable),
        .fifo_read_address (fifo_read_address),
        .fifo_read_data    (fifo_read_data),
        .fifo_valid        (fifo_valid),
        .fifo_row          (fifo_row),
        .fifo_ready        (fifo_ready),
        .ring_address      (ring_address),
        .ring_advance      (ring_advance),
        .ring_even_address (ring_even_address),
        .ring_odd_address  (ring_odd_address),
        .ring_even_data    (ring_even_data),
        .ring_odd_data     (ring_odd_data),
        .ring_data         (ring_data),
        .record_consumed   (record_consumed),
        .consumed_crossing (consumed_crossing),
        .released_toggle   (released_crossing),
        .read_hold         (restart == CLEARED),
        .flush             (flush),
        .drained           (drained)
    );

    // ------------------------------------------------------------------------
    // Crossings
    // ------------------------------------------------------------------------

    // The copies in the core hold while frozen, in every flop
    trc_gray_sync #(.WIDTH(10)) rows_to_core (
        .source_clk        (lane_clk),
        .source_clr_n      (lane_clr_n),
        .source_rst_n      (lane_rst_n),
        .source_count      (published_rows),
        .destination_clk   (core_clk),
        .destination_clr_n (core_clr_n),
        .destination_rst_n (core_rst_n && !frozen),
        .destination_count (visible_rows)
    );

    trc_gray_sync #(.WIDTH(16)) written_to_core (
        .source_clk        (lane_clk),
        .source_clr_n      (lane_clr_n),
        .source_rst_n      (lane_rst_n),
        .source_count      (written_lane),
        .destination_clk   (core_clk),
        .destination_clr_n (core_clr_n),
        .destination_rst_n (core_rst_n && !frozen),
        .destination_count (written_count)
    );

    trc_gray_sync #(.WIDTH(6)) consumed_to_lane (
        .source_clk        (core_clk),
        .source_clr_n      (core_clr_n),
        .source_rst_n      (core_rst_n),
        .source_count      (consumed_crossing),
        .destination_clk   (lane_clk),
        .destination_clr_n (lane_clr_n),
        .destination_rst_n (lane_rst_n && restarted),
        .destination_count (consumed_lane)
    );

    // Both returned counts hold their cleared values in the lane until the
    // drop done after a reset, which comes after the core's flush
    trc_sync released_to_lane (
        .clk      (lane_clk),
        .clr_n    (lane_clr_n),
        .rst_n    (lane_rst_n && restarted),
        .async_in (released_crossing),
        .sync_out (released_lane)
    );

    // A drop done that arrives while the handshake is busy waits here. The
    // sending side is held in reset while the lane is, so the drop done of
    // a restart waits too and arrives after it. The leaf's drop done counts
    // only while running, and a new lane reset cancels one still waiting.
    logic drop_pending;
    logic drop_ready;
    logic crossing_rst_n;

    always_ff @(posedge core_clk or negedge core_clr_n) begin
        if (!core_clr_n) drop_pending <= 1'b0;
        else if (core_rst_n) drop_pending <= !hold_start &&
                                             ((drop_done && restart == RUNNING) ||
                                              (restart == CLEARED && idle_age == 5'd16) ||
                                              (drop_pending && !drop_ready));
    end

    /* verilator lint_off PINCONNECTEMPTY */
    trc_handshake #(.WIDTH(1), .SOURCE_SYNC_RESET(1'b1), .EVENT_ONLY(1'b1)) drop_to_lane (
        .source_clk        (core_clk),
        .source_clr_n      (crossing_clr_n),
        .source_rst_n      (crossing_rst_n),
        .source_valid      (drop_pending),
        .source_ready      (drop_ready),
        .source_data       (1'b0),
        .destination_clk   (lane_clk),
        .destination_clr_n (lane_clr_n),
        .destination_rst_n (lane_rst_n),
        .destination_valid (drop_done_lane),
        .destination_data  ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // ------------------------------------------------------------------------
    // Tap report
    // ------------------------------------------------------------------------

    // The tap steps every second lane cycle during training, so it crosses
    // as whole snapshots through a handshake that is always requesting.
    // A reset on either side is then repaired by the next snapshot.
    logic [6:0] tap_core;

    /* verilator lint_off PINCONNECTEMPTY */
    trc_handshake #(.WIDTH(7)) tap_to_core (
        .source_clk        (lane_clk),
        .source_clr_n      (lane_clr_n),
        .source_rst_n      (lane_rst_n),
        .source_valid      (1'b1),
        .source_ready      (),
        .source_data       (tap),
        .destination_clk   (core_clk),
        .destination_clr_n (core_clr_n),
        .destination_rst_n (core_rst_n),
        .destination_valid (),
        .destination_data  (tap_core)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // ------------------------------------------------------------------------
    // Status
    // ------------------------------------------------------------------------

    // The levels leave a register so that no state decode reaches the
    // synchronizer. A lane reset raises lost here at once. Lost is delayed
    // again in the core, because the last written count must cross first.
    logic [3:0] status_lane;
    logic [3:0] status_core;
    logic [2:0] lost_age;

    always_ff @(posedge lane_clk or negedge lane_clr_n) begin
        if (!lane_clr_n) status_lane <= 4'b1010;
        else if (lane_rst_n) status_lane <= {training, silent, lost, aligned};
    end

    trc_sync #(.WIDTH(4), .RESET_VALUE(4'b0000)) status_sync (
        .clk      (core_clk),
        .clr_n    (core_clr_n),
        .rst_n    (core_rst_n),
        .async_in (status_lane),
        .sync_out (status_core)
    );

    always_ff @(posedge core_clk or negedge core_clr_n) begin
        if (!core_clr_n)          lost_age <= '0;
        else if (core_rst_n) begin
            if (!status_core[1]) lost_age <= '0;
            else if (lost_age != 3'd4) lost_age <= 3'(increment(16'(lost_age)));
        end
    end

    assign status = {status_core[3:2], status_core[1] && lost_age == 3'd4, status_core[0]};

    // ------------------------------------------------------------------------
    // Lane counters
    // ------------------------------------------------------------------------

    logic [LANE_KINDS-1:0] count_increment;
    logic [LANE_KINDS-1:0] count_odd;

    assign count_increment = {
        ring_overrun,
        loss_event,
        aligned && heartbeat_done && !heartbeat_good,
        aligned && word_error,
        aligned && record_done && !record_good,
        record_lost,
        aligned && good_record
    };

    for (genvar kind = 0; kind < LANE_KINDS; kind++) begin : counters
        localparam int WIDTH = LANE_WIDTH[kind];
        localparam int BASE  = LANE_BASE[kind];

        always_ff @(posedge lane_clk or negedge lane_clr_n) begin
            if (!lane_clr_n) begin
                lane_counts[BASE +: WIDTH] <= '0;
                count_odd[kind]            <= 1'b0;
            end else if (lane_rst_n) begin
                if (count_increment[kind]) begin
                    lane_counts[BASE +: WIDTH] <= WIDTH'(gray_step(6'(lane_counts[BASE +: WIDTH]), count_odd[kind], WIDTH));
                    count_odd[kind]            <= !count_odd[kind];
                end
            end
        end
    end

`ifndef SYNTHESIS
    // Counter pulse spacing
    int since_count [LANE_KINDS];

    always_ff @(posedge lane_clk or negedge lane_clr_n) begin
        if (!lane_clr_n) begin
            for (int kind = 0; kind < LANE_KINDS; kind++) since_count[kind] <= LANE_SPACING[kind];
        end else if (lane_rst_n) begin
            for (int kind = 0; kind < LANE_KINDS; kind++) begin
                if (count_increment[kind] && since_count[kind] < LANE_SPACING[kind])
                    $error("trc_lane: lane %0d count %0d pulses %0d lane cycles apart, at least %0d expected",
                           LANE, kind, since_count[kind], LANE_SPACING[kind]);
                if (count_increment[kind])                        since_count[kind] <= 1;
                else if (since_count[kind] < LANE_SPACING[kind]) since_count[kind] <= since_count[kind] + 1;
            end
        end
    end
`endif

    // ------------------------------------------------------------------------
    // Register slice
    // ------------------------------------------------------------------------

    trc_lane_regs #(.LANE(LANE)) registers (
        .core_clk        (core_clk),
        .core_clr_n      (core_clr_n),
        .core_rst_n      (core_rst_n),
        .lane_hold_n     (lane_hold_n),
        .counts_hold     (hold_start),
        .counts_thaw     (restart != FROZEN || hold_age == 2'd3),
        .crossing_clr_n  (crossing_clr_n),
        .crossing_rst_n  (crossing_rst_n),
        .lane_clk        (lane_clk),
        .lane_clr_n      (lane_clr_n),
        .lane_rst_n      (lane_rst_n),
        .lane_counts     (lane_counts),
        .pre_length      (pre_length),
        .post_length     (post_length),
        .ring_threshold  (ring_threshold),
        .queue_threshold (queue_threshold),
        .status          (status),
        .tap             (tap_core),
        .dropped         (dropped),
        .count_late      (count_late),
        .count_truncated (count_truncated),
        .count_drop      (count_drop),
        .count_parity    (count_parity),
        .count_discarded (count_discarded),
        .lane_enable     (lane_enable),
        .settings_in     (settings_in),
        .settings_out    (settings_out),
        .chain_in_valid  (chain_in_valid),
        .chain_in_ready  (chain_in_ready),
        .chain_in        (chain_in),
        .chain_out_valid (chain_out_valid),
        .chain_out_ready (chain_out_ready),
        .chain_out       (chain_out)
    );

endmodule
