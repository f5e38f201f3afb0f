// ============================================================================
// trc_spill_manager.sv
// Spill ring pointers, credits, sessions and replay
// ============================================================================

module trc_spill_manager #(
    parameter int CYCLES_PER_US = 100,
    parameter int US_PER_MS     = 1000
) (
    input  logic         core_clk,
    input  logic         core_clr_n,
    input  logic         core_rst_in_n,
    input  logic         sdram_reset_request,
    input  logic         slot_valid,
    output logic         slot_ready,
    input  logic [63:0]  slot_data,
    input  logic         slot_last,
    input  logic [31:0]  events_logged,
    input  logic [31:0]  events_lost,
    output logic [16:0]  register_fill,
    output logic [15:0]  register_session,
    output logic [31:0]  register_credits_ignored,
    output logic [31:0]  slots_lost,
    output logic         restart,

    input  logic         rx_clk,
    input  logic         rx_clr_n,
    input  logic         rx_rst_in_n,
    input  logic         credit_valid,
    output logic         credit_ready,
    input  logic [88:0]  credit_data,

    input  logic         tx_clk,
    input  logic         tx_clr_n,
    input  logic         tx_rst_in_n,
    output logic         item_valid,
    input  logic         item_ready,
    output logic [32:0]  item_data,

    input  logic         sdram_clk,
    input  logic         sdram_clr_n,
    input  logic         sdram_rst_in_n,
    input  logic [16:0]  spill_raise,
    input  logic [16:0]  spill_release,
    input  logic [15:0]  resend_timeout,
    input  logic [15:0]  status_interval,
    input  logic [3:0]   xoff_outputs,
    output logic         spill_xoff,

    output logic         request_valid,
    input  logic         request_ready,
    output logic         request_write,
    output logic [15:0]  request_slot,
    output logic [31:0]  write_data,
    input  logic         write_ready,
    input  logic [31:0]  read_data,
    input  logic         read_valid
);

    // Final reset stages
    logic core_rst_n, rx_rst_n, tx_rst_n, sdram_rst_n;

    trc_reset_stage core_reset_stage (
        .clk      (core_clk),
        .clr_n    (core_clr_n),
        .rst_in_n (core_rst_in_n),
        .rst_n    (core_rst_n)
    );

    trc_reset_stage rx_reset_stage (
        .clk      (rx_clk),
        .clr_n    (rx_clr_n),
        .rst_in_n (rx_rst_in_n),
        .rst_n    (rx_rst_n)
    );

    trc_reset_stage tx_reset_stage (
        .clk      (tx_clk),
        .clr_n    (tx_clr_n),
        .rst_in_n (tx_rst_in_n),
        .rst_n    (tx_rst_n)
    );

    trc_reset_stage sdram_reset_stage (
        .clk      (sdram_clk),
        .clr_n    (sdram_clr_n),
        .rst_in_n (sdram_rst_in_n),
        .rst_n    (sdram_rst_n)
    );

    localparam logic [7:0] ITEM_SLOT     = 8'h01;
    localparam logic [7:0] ITEM_STATUS   = 8'h02;
    localparam logic [7:0] TYPE_CREDIT   = 8'h11;
    localparam logic [7:0] TYPE_OPEN     = 8'h12;
    localparam int         SLOT_ITEM     = 258;
    localparam int         STATUS_ITEM   = 10;
    localparam int         TX_DEPTH      = 512;

    // ========================================================================
    // Resets shared by both sides of each FIFO
    // ========================================================================

    // The FIFO resets are also sampled as levels
    // verilator lint_off SYNCASYNCNET
    logic input_core_rst_n, input_sdram_rst_n;
    logic input_sdram_clr_n;
    assign input_sdram_clr_n = input_sdram_rst_n;
    logic input_core_clr_n;
    assign input_core_clr_n = input_core_rst_n;
    logic output_sdram_rst_n, output_tx_rst_n;
    logic output_tx_clr_n;
    assign output_tx_clr_n = output_tx_rst_n;
    logic output_sdram_clr_n;
    assign output_sdram_clr_n = output_sdram_rst_n;
    // verilator lint_on SYNCASYNCNET
    logic sdram_up;

    // The core side of the input FIFO follows the SDRAM reset through a
    // synchronizer, so its reset, the slot port and the restart pulse all
    // change on core_clk edges. Its SDRAM side is released only after the
    // core side, so it never sees a write pointer from before the flush.

    trc_sync sdram_up_sync (
        .clk(core_clk), .clr_n(core_clr_n), .rst_n(core_rst_n), .async_in(sdram_rst_n), .sync_out(sdram_up)
    );

    always_ff @(posedge core_clk or negedge core_clr_n) begin
        if (!core_clr_n) input_core_rst_n <= 1'b0;
        else if (core_rst_n) input_core_rst_n <= sdram_up;
    end

    trc_reset_sync input_sdram_reset (
        .clk(sdram_clk), .clr_n(sdram_rst_n & input_core_rst_n), .async_rst_n(sdram_rst_n & input_core_rst_n), .rst_n(input_sdram_rst_n)
    );
    trc_reset_sync output_sdram_reset (
        .clk(sdram_clk), .clr_n(sdram_rst_n & tx_rst_n), .async_rst_n(sdram_rst_n & tx_rst_n), .rst_n(output_sdram_rst_n)
    );
    trc_reset_sync output_tx_reset (
        .clk(tx_clk), .clr_n(sdram_rst_n & tx_rst_n), .async_rst_n(sdram_rst_n & tx_rst_n), .rst_n(output_tx_rst_n)
    );

    // The ignored credits follow only the core reset, so the register and
    // the status datagram both keep counting across an SDRAM reset
    logic count_clr_n;

    trc_reset_sync count_reset (
        .clk(sdram_clk), .clr_n(core_rst_n), .async_rst_n(core_rst_n), .rst_n(count_clr_n)
    );

    // ========================================================================
    // Core side
    // ========================================================================

    logic        input_write_ready;
    logic        discard;
    logic        in_slot;
    logic [31:0] slots_accepted;

    // Restart in the first cycle of the core-side reset, slots lost counted
    // in the cycle after it, when the port and the snapshot are frozen
    logic        restart_count;
    logic [31:0] acked_copy;
    logic [31:0] lost_increment;

    always_ff @(posedge core_clk or negedge core_clr_n) begin
        if (!core_clr_n) begin
            restart       <= 1'b0;
            restart_count <= 1'b0;
        end else if (core_rst_n) begin
            restart       <= input_core_rst_n && !sdram_up;
            restart_count <= restart;
        end
    end

    // The port closes on the register request of an SDRAM reset, a cycle
    // before the reset itself. A PLL 2 lock loss is not announced and is seen
    // two or three cycles late. Beats taken meanwhile belong to the slot that
    // the reset cuts and are dropped with it.
    assign slot_ready = input_core_rst_n && !sdram_reset_request && !restart && !restart_count
                     && (discard || input_write_ready);

    // A snapshot is used three cycles after it lands and only if the core
    // side is still up, because a handshake cut by an SDRAM reset can deliver
    // cleared data before the synchronizer has seen that reset.
    logic         snapshot_valid;
    logic [96:0]  snapshot_data;
    logic [2:0]   snapshot_age;
    logic         snapshot_take;

    assign snapshot_take = snapshot_age[2] && input_core_rst_n;

    always_ff @(posedge core_clk or negedge core_clr_n) begin
        if (!core_clr_n)            snapshot_age <= '0;
        else if (core_rst_n) begin
            if (!input_core_rst_n) snapshot_age <= '0;
            else                        snapshot_age <= {snapshot_age[1:0], snapshot_valid};
        end
    end

    always_ff @(posedge core_clk or negedge core_clr_n) begin
        if (!core_clr_n) begin
            discard                  <= 1'b0;
            in_slot                  <= 1'b0;
            slots_accepted           <= '0;
            slots_lost               <= '0;
            acked_copy               <= '0;
            lost_increment           <= '0;
            register_fill            <= '0;
            register_session         <= '0;
            register_credits_ignored <= '0;
        end else if (core_rst_n) begin
            if (!input_core_rst_n) begin
                if (in_slot) discard <= 1'b1;
                in_slot <= 1'b0;
            end else if (slot_valid && slot_ready) begin
                if (discard) begin
                    if (slot_last) discard <= 1'b0;
                end else begin
                    in_slot <= !slot_last;
                    if (slot_last) slots_accepted <= slots_accepted + 1'b1;
                end
            end

            if (snapshot_take) begin
                {register_fill, register_session, register_credits_ignored, acked_copy} <= snapshot_data;
            end

            lost_increment <= slots_accepted - acked_copy + {31'd0, in_slot};
            if (restart_count) begin
                slots_lost       <= slots_lost + lost_increment;
                slots_accepted   <= '0;
                acked_copy       <= '0;
                register_fill    <= '0;
                register_session <= '0;
            end
        end
    end

    // ========================================================================
    // Crossings
    // ========================================================================

    logic [63:0] input_beat;
    logic        input_beat_valid;
    logic        input_beat_ready;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [9:0]  input_words_written;  // whole slots only
    /* verilator lint_on UNUSEDSIGNAL */

    trc_async_fifo #(.WIDTH(64), .DEPTH_LOG2(9)) input_fifo (
        .write_clk   (core_clk),
        .write_clr_n (input_core_clr_n),
        .write_rst_n (input_core_rst_n),
        .write_valid (slot_valid && slot_ready && !discard),
        .write_ready (input_write_ready),
        .write_data  (slot_data),
        .write_used  (),
        .read_clk    (sdram_clk),
        .read_clr_n  (input_sdram_clr_n),
        .read_rst_n  (input_sdram_rst_n),
        .read_valid  (input_beat_valid),
        .read_ready  (input_beat_ready),
        .read_data   (input_beat),
        .read_written(input_words_written),
        .write_commit(1'b0),
        .write_abort (1'b0)
    );

    // Type, session, next, limit and the resend flag, the only flag with a
    // meaning
    logic        credit_arrived;
    logic [88:0] credit_fields;

    trc_handshake #(.WIDTH(89)) credit_crossing (
        .source_clk        (rx_clk),
        .source_clr_n      (rx_clr_n),
        .source_rst_n      (rx_rst_n),
        .source_valid      (credit_valid),
        .source_ready      (credit_ready),
        .source_data       (credit_data),
        .destination_clk   (sdram_clk),
        .destination_clr_n (sdram_clr_n),
        .destination_rst_n (sdram_rst_n),
        .destination_valid (credit_arrived),
        .destination_data  (credit_fields)
    );

    logic        events_arrived;
    logic [63:0] events_fields;

    trc_handshake #(.WIDTH(64)) events_crossing (
        .source_clk        (core_clk),
        .source_clr_n      (input_core_clr_n),
        .source_rst_n      (input_core_rst_n),
        .source_valid      (1'b1),
        .source_ready      (),
        .source_data       ({events_logged, events_lost}),
        .destination_clk   (sdram_clk),
        .destination_clr_n (sdram_clr_n),
        .destination_rst_n (sdram_rst_n),
        .destination_valid (events_arrived),
        .destination_data  (events_fields)
    );

    logic [96:0] snapshot_source;

    trc_handshake #(.WIDTH(97)) snapshot_crossing (
        .source_clk        (sdram_clk),
        .source_clr_n      (sdram_clr_n),
        .source_rst_n      (sdram_rst_n),
        .source_valid      (1'b1),
        .source_ready      (),
        .source_data       (snapshot_source),
        .destination_clk   (core_clk),
        .destination_clr_n (core_clr_n),
        .destination_rst_n (core_rst_n),
        .destination_valid (snapshot_valid),
        .destination_data  (snapshot_data)
    );

    // Room is reserved before each read, so the FIFO is never full when written
    logic        tx_write_valid;
    /* verilator lint_off UNUSEDSIGNAL */
    logic        tx_write_ready;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [32:0] tx_write_data;
    logic [9:0]  tx_used;

    trc_async_fifo #(.WIDTH(33), .DEPTH_LOG2(9)) output_fifo (
        .write_clk   (sdram_clk),
        .write_clr_n (output_sdram_clr_n),
        .write_rst_n (output_sdram_rst_n),
        .write_valid (tx_write_valid),
        .write_ready (tx_write_ready),
        .write_data  (tx_write_data),
        .write_used  (tx_used),
        .read_clk    (tx_clk),
        .read_clr_n  (output_tx_clr_n),
        .read_rst_n  (output_tx_rst_n),
        .read_valid  (item_valid),
        .read_ready  (item_ready),
        .read_data   (item_data),
        .read_written(),
        .write_commit(1'b0),
        .write_abort (1'b0)
    );

    logic [3:0] xoff_sync;

    trc_sync #(.WIDTH(4)) xoff_outputs_sync (
        .clk(sdram_clk), .clr_n(sdram_clr_n), .rst_n(sdram_rst_n), .async_in(xoff_outputs), .sync_out(xoff_sync)
    );

    logic output_up;

    trc_sync output_up_sync (
        .clk(sdram_clk), .clr_n(sdram_clr_n), .rst_n(sdram_rst_n), .async_in(output_sdram_rst_n), .sync_out(output_up)
    );

    // ========================================================================
    // SDRAM side
    // ========================================================================

    // ------------------------------------------------------------------------
    // Ring pointers, absolute since the last SDRAM reset
    // ------------------------------------------------------------------------

    logic [31:0] written, sent, replay, acked, limit, base;
    logic [15:0] session;
    logic [31:0] credits_ignored;
    logic [31:0] logged_copy, lost_copy;
    logic [16:0] fill;

    // The core side reads only the fill, session, ignored credits and the
    // acknowledged pointer, so the snapshot carries nothing else
    assign snapshot_source = {fill, session, credits_ignored, acked};

    // Session sequence numbers for the status datagram, one cycle behind
    logic [31:0] sequence_written, sequence_sent, sequence_acked, sequence_limit;

    always_ff @(posedge sdram_clk or negedge sdram_clr_n) begin
        if (!sdram_clr_n) begin
            fill             <= '0;
            sequence_written <= '0;
            sequence_sent    <= '0;
            sequence_acked   <= '0;
            sequence_limit   <= '0;
            logged_copy      <= '0;
            lost_copy        <= '0;
            spill_xoff       <= 1'b0;
        end else if (sdram_rst_n) begin
            fill             <= 17'(written - acked);
            sequence_written <= written - base;
            sequence_sent    <= sent - base;
            sequence_acked   <= acked - base;
            sequence_limit   <= limit - base;
            if (events_arrived) {logged_copy, lost_copy} <= events_fields;
            if (fill >= spill_raise)       spill_xoff <= 1'b1;
            else if (fill < spill_release) spill_xoff <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Slots waiting in the input FIFO
    // ------------------------------------------------------------------------

    // Every slot fills exactly 128 FIFO words, so bits 9:7 of the FIFO's own
    // synchronized write pointer count the whole slots that have crossed. A
    // slot is never seen before its last word can be read.
    logic [2:0] slots_taken;
    logic       slot_waiting;
    logic       load_write;
    logic       load_read;
    logic       resend_due;

    assign slot_waiting = input_words_written[9:7] != slots_taken;

    always_ff @(posedge sdram_clk or negedge input_sdram_clr_n) begin
        if (!input_sdram_clr_n) slots_taken <= '0;
        else if (input_sdram_rst_n) begin
            if (load_write)    slots_taken <= slots_taken + 1'b1;
        end
    end

    // Write words, high half of each beat first
    logic word_low;

    // A write burst takes 256 words on consecutive cycles, so every high word
    // is followed by its low word. The beat is therefore taken on word_low
    // alone, which keeps the controller's write_ready off the FIFO read
    // enable.
    assign write_data       = word_low ? input_beat[31:0] : input_beat[63:32];
    assign input_beat_ready = word_low;

    // The hold is the clear itself here, so write_ready, the latest input of
    // this side, drives the enable with no gate in front of it
    always_ff @(posedge sdram_clk or negedge input_sdram_clr_n) begin
        if (!input_sdram_clr_n) word_low <= 1'b0;
        else if (write_ready)   word_low <= !word_low;
    end

`ifndef SYNTHESIS
    always_ff @(posedge sdram_clk)
        if (input_sdram_rst_n && write_ready && !input_beat_valid)
            $error("trc_spill_manager: slot word written to the SDRAM before it crossed");
        else if (input_sdram_rst_n && word_low && !write_ready)
            $error("trc_spill_manager: write burst stopped after a high word");
`endif

    // ------------------------------------------------------------------------
    // Timers
    // ------------------------------------------------------------------------

    logic [$clog2(CYCLES_PER_US)-1:0] microsecond_count;
    logic [$clog2(US_PER_MS)-1:0]     millisecond_count;
    logic                             microsecond_tick;
    logic                             millisecond_tick;
    logic [15:0]                      resend_timer;
    logic [15:0]                      status_timer;

    always_ff @(posedge sdram_clk or negedge sdram_clr_n) begin
        if (!sdram_clr_n) begin
            microsecond_count <= '0;
            millisecond_count <= '0;
            microsecond_tick  <= 1'b0;
            millisecond_tick  <= 1'b0;
        end else if (sdram_rst_n) begin
            microsecond_tick <= 1'b0;
            millisecond_tick <= 1'b0;
            if (microsecond_count == $bits(microsecond_count)'(CYCLES_PER_US - 1)) begin
                microsecond_count <= '0;
                microsecond_tick  <= 1'b1;
                if (millisecond_count == $bits(millisecond_count)'(US_PER_MS - 1)) begin
                    millisecond_count <= '0;
                    millisecond_tick  <= 1'b1;
                end else begin
                    millisecond_count <= millisecond_count + 1'b1;
                end
            end else begin
                microsecond_count <= microsecond_count + 1'b1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Credit pipeline
    // ------------------------------------------------------------------------

    logic        credit_stage;
    logic [7:0]  credit_type;
    logic        credit_open;
    logic [15:0] credit_session;
    logic [31:0] credit_next;
    logic [31:0] credit_limit;
    logic        credit_resend;

    logic        check_stage;
    logic [7:0]  check_type;
    logic [15:0] check_session;
    logic [31:0] check_next;
    logic [31:0] check_limit;
    logic        check_resend;

    logic        range_stage;
    logic [7:0]  range_type;
    logic [15:0] range_session;
    logic [31:0] range_next;
    logic [31:0] range_limit;
    logic        range_resend;
    logic [31:0] range_offset;
    logic [31:0] range_window;

    logic        apply_stage;
    logic        apply_open;
    logic        apply_credit;
    logic        apply_advance;
    logic        apply_ignore;
    logic        apply_resend;
    logic        apply_behind;
    logic [31:0] apply_next;
    logic [31:0] apply_limit;
    logic [15:0] apply_session;

    always_ff @(posedge sdram_clk or negedge sdram_clr_n) begin
        if (!sdram_clr_n) begin
            credit_stage   <= 1'b0;
            credit_type    <= '0;
            credit_open    <= 1'b0;
            credit_session <= '0;
            credit_next    <= '0;
            credit_limit   <= '0;
            credit_resend  <= 1'b0;
            check_stage    <= 1'b0;
            check_type     <= '0;
            check_session  <= '0;
            check_next     <= '0;
            check_limit    <= '0;
            check_resend   <= 1'b0;
            range_stage    <= 1'b0;
            range_type     <= '0;
            range_session  <= '0;
            range_next     <= '0;
            range_limit    <= '0;
            range_resend   <= 1'b0;
            range_offset   <= '0;
            range_window   <= '0;
            apply_stage    <= 1'b0;
            apply_open     <= 1'b0;
            apply_credit   <= 1'b0;
            apply_advance  <= 1'b0;
            apply_ignore   <= 1'b0;
            apply_resend   <= 1'b0;
            apply_behind   <= 1'b0;
            apply_next     <= '0;
            apply_limit    <= '0;
            apply_session  <= '0;
        end else if (sdram_rst_n) begin
            credit_stage <= credit_arrived;
            if (credit_arrived) begin
                credit_type    <= credit_fields[88:81];
                credit_open    <= credit_fields[88:81] == TYPE_OPEN;
                credit_session <= credit_fields[80:65];
                credit_next    <= credit_fields[64:33];
                credit_limit   <= credit_fields[32:1];
                credit_resend  <= credit_fields[0];
            end

            check_stage   <= credit_stage;
            check_type    <= credit_type;
            check_session <= credit_session;
            check_resend  <= credit_resend;
            check_next    <= base + credit_next;
            check_limit   <= (credit_open ? acked : base) + credit_limit;

            // Range check against the highest slot sent, not the replay
            // position, so a credit during a resend still advances
            range_stage   <= check_stage;
            range_type    <= check_type;
            range_session <= check_session;
            range_resend  <= check_resend;
            range_next    <= check_next;
            range_limit   <= check_limit;
            range_offset  <= check_next - acked;
            range_window  <= sent - acked;

            apply_stage   <= range_stage;
            apply_session <= range_session;
            apply_resend  <= range_resend;
            apply_next    <= range_next;
            apply_limit   <= range_limit;
            apply_open    <= range_type == TYPE_OPEN && range_session != 16'd0
                          && range_session != session;
            apply_credit  <= range_type == TYPE_CREDIT && range_session == session
                          && range_offset <= range_window;
            // The acknowledged pointer moves only when a credit applies,
            // and credits arrive far apart, so this offset still holds
            apply_advance <= range_offset != 32'd0;
            apply_ignore  <= range_type == TYPE_CREDIT && (range_session != session
                          || range_offset > range_window);

            // Replay position behind the credit, tested a cycle early to keep
            // the 32-bit compare off the replay enable. A load in this cycle
            // moves replay by one, which still ends on the credit's slot. A
            // resend or transmit reset moves it to acked, which is behind
            // exactly when the credit advances.
            apply_behind  <= (resend_due || !output_up) ? range_offset != 32'd0
                                                        : $signed(replay - range_next) < 0;
        end
    end

    // ------------------------------------------------------------------------
    // Requests to the controller
    // ------------------------------------------------------------------------

    logic [31:0] limit_gap;
    logic        limit_allows;
    logic        waiting;
    logic        want_write;
    logic        want_read;
    logic        prefer_read;
    logic [1:0]  reads_outstanding;
    logic [9:0]  tx_reserved;
    logic        status_pending;
    logic        status_busy;
    logic        dropping;

    logic [3:0]  pointers_moved;
    logic [9:0]  tx_used_copy;
    logic        tx_room;
    logic [15:0] status_interval_last;

    always_ff @(posedge sdram_clk or negedge sdram_clr_n) begin
        if (!sdram_clr_n) begin
            limit_gap            <= '0;
            limit_allows         <= 1'b0;
            waiting              <= 1'b0;
            tx_used_copy         <= '0;
            tx_room              <= 1'b0;
            status_interval_last <= '0;
        end else if (sdram_rst_n) begin
            limit_gap            <= limit - replay;
            limit_allows         <= !limit_gap[31] && limit_gap != '0;
            tx_used_copy         <= tx_used;
            tx_room              <= {1'b0, tx_used_copy} + {1'b0, tx_reserved}
                                 <= 11'(TX_DEPTH - SLOT_ITEM - 1);
            waiting              <= written != replay && (session == 16'd0 || !limit_allows);
            status_interval_last <= status_interval == 16'd0 ? 16'd0 : status_interval - 1'b1;
        end
    end

    // The conditions, the fill, the limit test and the transmit room are
    // registered, so no load is made in the four cycles after anything that
    // moves the pointers, and none while a credit applies. The limit test
    // takes two of the four, its difference and its sign.
    always_ff @(posedge sdram_clk or negedge sdram_clr_n) begin
        if (!sdram_clr_n) begin
            want_write     <= 1'b0;
            want_read      <= 1'b0;
            pointers_moved <= '0;
        end else if (sdram_rst_n) begin
            want_write     <= slot_waiting && !fill[16];
            want_read      <= session != 16'd0 && written != replay && limit_allows
                           && !status_pending && !status_busy && !dropping
                           && reads_outstanding != 2'd2 && tx_room;
            pointers_moved <= {pointers_moved[2:0],
                               load_write || load_read || apply_stage || resend_due || !output_up};
        end
    end

    always_comb begin
        load_write = 1'b0;
        load_read  = 1'b0;
        if ((!request_valid || request_ready) && pointers_moved == 4'b0000 && !apply_stage) begin
            if (want_write && (!want_read || !prefer_read)) load_write = 1'b1;
            else if (want_read)                             load_read  = 1'b1;
        end
    end

    // ------------------------------------------------------------------------
    // Pointer and session update
    // ------------------------------------------------------------------------

    logic [31:0] acked_next;
    logic [31:0] replay_next;
    logic        acked_advanced;

    always_comb begin
        acked_next     = acked;
        acked_advanced = 1'b0;
        if (apply_stage && apply_credit) begin
            acked_next     = apply_next;
            acked_advanced = apply_advance;
        end

        replay_next = load_read ? replay + 1'b1 : replay;
        if (apply_stage && apply_open)
            replay_next = acked;
        else if (apply_stage && apply_credit && (apply_resend || apply_behind))
            replay_next = apply_next;
        if (resend_due || !output_up)
            replay_next = acked_next;
    end

    // Acknowledged equals sent, kept as a flag beside the two pointers so
    // that the resend decision needs no 32-bit compare
    logic all_acked;

    // The timeout test is registered a cycle before its use. The timer moves
    // only by a clear or on a tick, and ticks are more than a cycle apart, so
    // the flag is current in every tick cycle. It compares against the
    // timeout of the cycle before, as the registered limit did. The first
    // tick after a clear can come at once, so the resend waits for the tick
    // after the one that brings the count to the timeout.
    logic [16:0] resend_timer_plus;
    logic        resend_clear;
    logic        resend_expired;

    assign resend_timer_plus = {1'b0, resend_timer} + 17'd1;
    assign resend_clear      = all_acked || acked_advanced || resend_due;
    assign resend_due        = millisecond_tick && !all_acked && !acked_advanced && resend_expired;

    logic [15:0] header_session [2];
    logic [31:0] header_sequence [2];
    logic [1:0]  header_count;
    logic        header_pop;
    logic        header_slot;
    logic [31:0] popped_sequence;

    assign header_slot = header_count == 2'd2 || (header_count == 2'd1 && !header_pop);

    always_ff @(posedge sdram_clk or negedge sdram_clr_n) begin
        if (!sdram_clr_n) begin
            written         <= '0;
            sent            <= '0;
            replay          <= '0;
            acked           <= '0;
            limit           <= '0;
            all_acked       <= 1'b1;
            base            <= '0;
            session         <= '0;
            request_valid   <= 1'b0;
            request_write   <= 1'b0;
            request_slot    <= '0;
            prefer_read     <= 1'b0;
            resend_timer    <= '0;
            resend_expired  <= 1'b0;
            status_timer    <= '0;
            status_pending  <= 1'b0;
            header_count    <= '0;
            popped_sequence <= '0;
            for (int entry = 0; entry < 2; entry++) begin
                header_session[entry]  <= '0;
                header_sequence[entry] <= '0;
            end
        end else if (sdram_rst_n) begin
            if (request_valid && request_ready) request_valid <= 1'b0;

            if (load_write) begin
                request_valid <= 1'b1;
                request_write <= 1'b1;
                request_slot  <= written[15:0];
                written       <= written + 1'b1;
                prefer_read   <= 1'b1;
            end

            if (load_read) begin
                request_valid <= 1'b1;
                request_write <= 1'b0;
                request_slot  <= replay[15:0];
                prefer_read   <= 1'b0;
                if (replay == sent) sent <= replay + 1'b1;
            end

            // Slot headers wait until the previous item's data has gone
            if (header_pop) begin
                header_session[0]  <= header_session[1];
                header_sequence[0] <= header_sequence[1];
                popped_sequence    <= header_sequence[0];
            end
            if (load_read) begin
                header_session[header_slot]  <= session;
                header_sequence[header_slot] <= replay - base;
            end
            if (!output_up)
                header_count <= '0;
            else
                header_count <= header_count + 2'(load_read) - 2'(header_pop);

            // Credits and session opens
            replay <= replay_next;
            acked  <= acked_next;

            if (apply_stage && apply_credit) limit <= apply_limit;
            if (apply_stage && apply_ignore) status_pending <= 1'b1;
            if (apply_stage && apply_open) begin
                session <= apply_session;
                base    <= acked;
                sent    <= acked;
                limit   <= apply_limit;
            end

            if (apply_stage && apply_open)        all_acked <= 1'b1;
            else if (apply_stage && apply_credit) all_acked <= apply_next == sent;
            else if (load_read && replay == sent) all_acked <= 1'b0;

            // Resend when no credit advances the acknowledged pointer
            if (resend_clear)
                resend_timer <= '0;
            else if (millisecond_tick)
                resend_timer <= resend_timer_plus[15:0];
            resend_expired <= resend_clear ? (resend_timeout == 16'd0)
                                           : (resend_timer_plus > {1'b0, resend_timeout});

            // Status while slots wait for credit
            if (!waiting) begin
                status_timer <= '0;
            end else if (microsecond_tick) begin
                if (status_timer >= status_interval_last) begin
                    status_timer   <= '0;
                    status_pending <= 1'b1;
                end else begin
                    status_timer <= status_timer + 1'b1;
                end
            end
            if (status_busy) status_pending <= 1'b0;
        end
    end

    // The apply stage is cleared with the SDRAM side, so no credit counts
    // while that side is in reset. That clear can come at any moment, so the
    // step passes one more flip-flop of the count's own reset, and a credit
    // cut at a clock edge steps the count whole or not at all.
    logic ignore_counted;

    always_ff @(posedge sdram_clk or negedge count_clr_n) begin
        if (!count_clr_n) begin
            ignore_counted  <= 1'b0;
            credits_ignored <= '0;
        end else begin
            ignore_counted <= apply_stage && apply_ignore;
            if (ignore_counted) credits_ignored <= credits_ignored + 1'b1;
        end
    end

`ifndef SYNTHESIS
    always_ff @(posedge sdram_clk)
        if (sdram_rst_n && (all_acked != (acked == sent)
                            || (apply_stage && apply_credit && apply_advance != (apply_next != acked))))
            $error("trc_spill_manager: acknowledged flags differ from the pointers");

    // Resend decision and replay step by the direct tests they replace
    logic [15:0] timeout_before;
    logic        resend_direct;
    logic [31:0] replay_direct;
    logic [31:0] replay_expected;
    logic        replay_checked;

    assign resend_direct = millisecond_tick && !all_acked && !acked_advanced && resend_timer >= timeout_before;

    always_comb begin
        replay_direct = load_read ? replay + 1'b1 : replay;
        if (apply_stage && apply_open)
            replay_direct = acked;
        else if (apply_stage && apply_credit && (apply_resend || $signed(replay - apply_next) < 0))
            replay_direct = apply_next;
        if (resend_direct || !output_up)
            replay_direct = acked_next;
    end

    always_ff @(posedge sdram_clk) begin
        timeout_before  <= resend_timeout;
        replay_expected <= replay_direct;
        replay_checked  <= sdram_clr_n && sdram_rst_n;
        if (sdram_rst_n && resend_due != resend_direct)
            $error("trc_spill_manager: resend decision differs from the timer");
        if (sdram_clr_n && replay_checked && replay != replay_expected)
            $error("trc_spill_manager: replay position differs from its direct update");
    end
`endif

    // ------------------------------------------------------------------------
    // Transmit items
    // ------------------------------------------------------------------------

    logic [8:0]  data_words;
    logic        data_done;
    logic [7:0]  read_word_count;
    logic        header_second;
    logic [3:0]  status_index;
    logic [31:0] status_word;

    assign header_pop = output_up && !read_valid && data_done && !header_second
                     && header_count != 2'd0 && !status_busy;

    // The status word is selected a cycle ahead to keep the field multiplexer
    // off the staging path, so every field is sent as it stood one cycle
    // earlier. The select is the index registers alone. A transmit reset
    // ends the item, and the word it then holds is never staged.
    always_ff @(posedge sdram_clk or negedge sdram_clr_n) begin
        if (!sdram_clr_n) begin
            status_word <= '0;
        end else if (sdram_rst_n) begin
            if (!status_busy) begin
                status_word <= {ITEM_STATUS, 8'h00, session};
            end else begin
                case (status_index)
                    4'd0:    status_word <= sequence_written;
                    4'd1:    status_word <= sequence_sent;
                    4'd2:    status_word <= sequence_acked;
                    4'd3:    status_word <= sequence_limit;
                    4'd4:    status_word <= {15'd0, fill};
                    4'd5:    status_word <= {28'd0, xoff_sync | {4{spill_xoff}}};
                    4'd6:    status_word <= logged_copy;
                    4'd7:    status_word <= lost_copy;
                    4'd8:    status_word <= credits_ignored;
                    default: status_word <= {ITEM_STATUS, 8'h00, session};
                endcase
            end
        end
    end

    logic        stage_valid;
    logic [32:0] stage_data;

    always_comb begin
        stage_valid = 1'b0;
        stage_data  = '0;
        if (read_valid) begin
            stage_valid = !dropping;
            stage_data  = {1'b0, read_data};
        end else if (header_second) begin
            stage_valid = 1'b1;
            stage_data  = {1'b0, popped_sequence};
        end else if (header_pop) begin
            stage_valid = 1'b1;
            stage_data  = {1'b1, ITEM_SLOT, 8'h00, header_session[0]};
        end else if (status_busy) begin
            stage_valid = 1'b1;
            stage_data  = {status_index == 4'd0, status_word};
        end
    end

    // One register stage ahead of the FIFO, room is reserved before a read
    always_ff @(posedge sdram_clk or negedge output_sdram_clr_n) begin
        if (!output_sdram_clr_n) begin
            tx_write_valid <= 1'b0;
            tx_write_data  <= '0;
        end else if (output_sdram_rst_n) begin
            tx_write_valid <= stage_valid && output_up;
            tx_write_data  <= stage_data;
        end
    end

    always_ff @(posedge sdram_clk or negedge sdram_clr_n) begin
        if (!sdram_clr_n) begin
            data_words         <= '0;
            data_done          <= 1'b1;
            read_word_count    <= '0;
            reads_outstanding  <= '0;
            header_second      <= 1'b0;
            status_busy        <= 1'b0;
            status_index       <= '0;
            tx_reserved        <= '0;
            dropping           <= 1'b0;
        end else if (sdram_rst_n) begin
            if (read_valid) read_word_count <= read_word_count + 1'b1;
            reads_outstanding <= reads_outstanding + 2'(load_read)
                               - 2'(read_valid && read_word_count == 8'hFF);

            // A transmit reset loses the queued items, which are then
            // dropped until every read already requested has returned
            if (!output_up) dropping <= 1'b1;
            else if (reads_outstanding == 2'd0 && !load_read) dropping <= 1'b0;

            if (!output_up) begin
                data_words    <= '0;
                data_done     <= 1'b1;
                header_second <= 1'b0;
                status_busy   <= 1'b0;
                status_index  <= '0;
                tx_reserved   <= '0;
            end else begin
                header_second <= header_pop;
                if (header_second) begin
                    data_words <= 9'd256;
                    data_done  <= 1'b0;
                end else if (read_valid && !data_done) begin
                    data_words <= data_words - 1'b1;
                    data_done  <= data_words == 9'd1;
                end

                tx_reserved <= tx_reserved + (load_read ? 10'(SLOT_ITEM) : 10'd0)
                             - 10'(stage_valid && !status_busy);

                if (status_busy) begin
                    status_index <= status_index + 1'b1;
                    if (status_index == 4'(STATUS_ITEM - 1)) begin
                        status_busy  <= 1'b0;
                        status_index <= '0;
                    end
                end else if (status_pending && reads_outstanding == 2'd0
                             && header_count == 2'd0 && data_done && !header_second
                             && !dropping && tx_used_copy <= 10'(TX_DEPTH - STATUS_ITEM)) begin
                    status_busy <= 1'b1;
                end
            end
        end
    end

endmodule
