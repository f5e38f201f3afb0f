// ============================================================================
// trc_stats.sv
// Lane and global counters for the register bus
// ============================================================================

module trc_stats #(
    parameter int LANES = 24
) (
    input  logic                   core_clk,
    input  logic                   core_rst_n,

    // Lane counts, eight 6-bit Gray counts per lane from the lane domains
    input  logic [LANES-1:0][47:0] lane_counts,
    input  logic [LANES-1:0][7:0]  lane_state,

    // Core-domain increments
    input  logic                   logged_valid,
    input  logic [4:0]             logged_lane,
    input  logic [LANES-1:0]       count_late,
    input  logic [LANES-1:0]       count_truncated,
    input  logic [LANES-1:0]       count_drop,
    input  logic [LANES-1:0]       count_parity,
    input  logic [LANES-1:0]       count_discarded,
    input  logic                   slots_written,
    input  logic                   slots_lost_valid,
    input  logic [15:0]            slots_lost_count,

    // Counts already in core_clk
    input  logic [7:0]             slots_sent_count,
    input  logic [7:0]             frames_dropped_count,
    input  logic [7:0]             fcs_error_count,

    // SDRAM-domain counts and ring fill
    input  logic                   sdram_clk,
    input  logic                   sdram_rst_n,
    input  logic [7:0]             slots_resent_count,
    input  logic [7:0]             credits_ignored_count,
    input  logic [16:0]            ring_fill,

    input  logic                   clear_lanes,
    input  logic                   clear_globals,

    input  logic                   read_request,
    input  logic [15:0]            read_address,
    output logic                   read_done,
    output logic [31:0]            read_data,

    output logic [31:0]            events_logged_total,
    output logic [31:0]            events_lost_total
);

    localparam int ENTRIES = LANES * 8;

    // ========================================================================
    // Crossings
    // ========================================================================

    logic [LANES-1:0][47:0] lane_gray;

    for (genvar lane = 0; lane < LANES; lane++) begin : lane_sync
        trc_sync #(.WIDTH(48)) counts (
            .clk      (core_clk),
            .rst_n    (core_rst_n),
            .async_in (lane_counts[lane]),
            .sync_out (lane_gray[lane])
        );
    end

    logic [7:0] resent_at_core, ignored_at_core;

    trc_gray_sync #(.WIDTH(8)) resent_to_core (
        .source_clk(sdram_clk), .source_rst_n(sdram_rst_n), .source_count(slots_resent_count),
        .destination_clk(core_clk), .destination_rst_n(core_rst_n),
        .destination_count(resent_at_core)
    );

    trc_gray_sync #(.WIDTH(8)) ignored_to_core (
        .source_clk(sdram_clk), .source_rst_n(sdram_rst_n), .source_count(credits_ignored_count),
        .destination_clk(core_clk), .destination_rst_n(core_rst_n),
        .destination_count(ignored_at_core)
    );

    // Ring fill can jump on a credit, so it crosses as a snapshot
    /* verilator lint_off UNUSEDSIGNAL */
    logic        fill_ready;  // the snapshot is offered continuously
    /* verilator lint_on UNUSEDSIGNAL */
    logic        fill_valid;
    logic [16:0] fill_at_core, ring_fill_core;

    trc_handshake #(.WIDTH(17)) fill_to_core (
        .source_clk        (sdram_clk),
        .source_rst_n      (sdram_rst_n),
        .source_valid      (1'b1),
        .source_ready      (fill_ready),
        .source_data       (ring_fill),
        .destination_clk   (core_clk),
        .destination_rst_n (core_rst_n),
        .destination_valid (fill_valid),
        .destination_data  (fill_at_core)
    );

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n)     ring_fill_core <= '0;
        else if (fill_valid) ring_fill_core <= fill_at_core;
    end

    // ========================================================================
    // Core increment accumulators
    // ========================================================================

    // Widths cover one sweep of at most 256 cycles: an event takes at least
    // three beats, a parity pulse comes at most once a cycle and a discarded
    // entry takes five FIFO rows.
    logic [6:0] logged_accumulator    [LANES];
    logic [6:0] late_accumulator      [LANES];
    logic [6:0] truncated_accumulator [LANES];
    logic [3:0] drop_accumulator      [LANES];
    logic [8:0] parity_accumulator    [LANES];
    logic [5:0] discarded_accumulator [LANES];

    logic       sweep_take;
    logic [7:0] sweep_index;
    logic [2:0] sweep_kind;
    logic       capture;
    logic [4:0] capture_lane;

    assign sweep_kind = sweep_index[2:0];

    // A lane's six accumulators are captured and cleared together in the
    // last slot of the lane before it, and its eight entries are served from
    // the capture. Each accumulator still spans at most one lap.
    assign capture = sweep_take && sweep_kind == 3'd7;

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            logged_accumulator    <= '{default: '0};
            late_accumulator      <= '{default: '0};
            truncated_accumulator <= '{default: '0};
            drop_accumulator      <= '{default: '0};
            parity_accumulator    <= '{default: '0};
            discarded_accumulator <= '{default: '0};
        end else begin
            for (int lane = 0; lane < LANES; lane++) begin
                logic taken;
                taken = capture && capture_lane == 5'(lane);
                logged_accumulator[lane]    <= (taken ? 7'd0 : logged_accumulator[lane])
                                               + 7'(logged_valid && logged_lane == 5'(lane));
                late_accumulator[lane]      <= (taken ? 7'd0 : late_accumulator[lane]) + 7'(count_late[lane]);
                truncated_accumulator[lane] <= (taken ? 7'd0 : truncated_accumulator[lane]) + 7'(count_truncated[lane]);
                drop_accumulator[lane]      <= (taken ? 4'd0 : drop_accumulator[lane]) + 4'(count_drop[lane]);
                parity_accumulator[lane]    <= (taken ? 9'd0 : parity_accumulator[lane]) + 9'(count_parity[lane]);
                discarded_accumulator[lane] <= (taken ? 6'd0 : discarded_accumulator[lane]) + 6'(count_discarded[lane]);
            end
        end
    end

    // Lane capture
    logic [47:0] captured_gray;
    logic [6:0]  captured_logged, captured_late, captured_truncated;
    logic [3:0]  captured_drop;
    logic [8:0]  captured_parity;
    logic [5:0]  captured_discarded;

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            capture_lane       <= 5'd1;
            captured_gray      <= '0;
            captured_logged    <= '0;
            captured_late      <= '0;
            captured_truncated <= '0;
            captured_drop      <= '0;
            captured_parity    <= '0;
            captured_discarded <= '0;
        end else if (capture) begin
            capture_lane       <= (capture_lane == 5'(LANES - 1)) ? 5'd0 : capture_lane + 1'b1;
            captured_gray      <= lane_gray[capture_lane];
            captured_logged    <= logged_accumulator[capture_lane];
            captured_late      <= late_accumulator[capture_lane];
            captured_truncated <= truncated_accumulator[capture_lane];
            captured_drop      <= drop_accumulator[capture_lane];
            captured_parity    <= parity_accumulator[capture_lane];
            captured_discarded <= discarded_accumulator[capture_lane];
        end
    end

    // ========================================================================
    // Sweep
    // ========================================================================

    // Stage A picks one lane count and one core accumulator, stage B reads
    // the previous lane count and both counter RAMs, stage D writes back.
    // A register read takes a stage A slot at most once in four cycles, so
    // a lap of 192 entries never takes more than 256 cycles.
    logic [1:0] steal_cooldown;
    logic       steal;
    logic       read_busy;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [15:0] lane_relative;  // lane number in bits 10:6
    /* verilator lint_on UNUSEDSIGNAL */
    logic       counter_read;
    logic [4:0] read_lane;
    logic [3:0] read_offset;
    logic [3:0] read_place;

    assign lane_relative = read_address - 16'h0100;
    assign read_lane     = lane_relative[10:6];
    assign read_offset  = read_address[5:2];
    assign counter_read = read_address[15:8] != 8'h00 && read_offset != 4'hC;
    // The steal is decided a cycle ahead so that the accumulator clears are
    // driven from a flop.
    logic steal_schedule;
    assign steal_schedule = read_request && counter_read && steal_cooldown == '0 && !read_busy && !steal;

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) steal <= 1'b0;
        else             steal <= steal_schedule;
    end

    logic [5:0] lane_value_a;
    logic [8:0] core_delta_a;

    always_comb begin
        logic [5:0] gray;
        gray = captured_gray[6*sweep_kind +: 6];
        for (int bit_index = 5; bit_index >= 0; bit_index--)
            lane_value_a[bit_index] = ^(gray >> bit_index);
        case (sweep_kind)
            3'd0:    core_delta_a = 9'(captured_logged);
            3'd1:    core_delta_a = 9'(captured_late);
            3'd2:    core_delta_a = 9'(captured_truncated);
            3'd3:    core_delta_a = 9'(captured_drop);
            3'd4:    core_delta_a = captured_parity;
            3'd5:    core_delta_a = 9'(captured_discarded);
            default: core_delta_a = '0;
        endcase
    end

    logic       primed;
    logic [7:0] clear_remaining;
    logic       stage_b_valid, stage_b_steal, stage_b_clear, stage_b_priming;
    logic [7:0] stage_b_index;
    logic [5:0] stage_b_lane_value;
    logic [8:0] stage_b_core_delta;

    assign sweep_take = !steal;

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            sweep_index        <= '0;
            steal_cooldown     <= '0;
            primed             <= 1'b0;
            clear_remaining    <= '0;
            stage_b_valid      <= 1'b0;
            stage_b_steal      <= 1'b0;
            stage_b_clear      <= 1'b0;
            stage_b_priming    <= 1'b0;
            stage_b_index      <= '0;
            stage_b_lane_value <= '0;
            stage_b_core_delta <= '0;
        end else begin
            stage_b_valid <= sweep_take;
            stage_b_steal <= steal;
            if (steal) begin
                steal_cooldown <= 2'd3;
                stage_b_index  <= {read_lane, read_place[2:0]};
            end else begin
                if (steal_cooldown != '0) steal_cooldown <= steal_cooldown - 1'b1;
                stage_b_index      <= sweep_index;
                stage_b_lane_value <= lane_value_a;
                stage_b_core_delta <= core_delta_a;
                stage_b_clear      <= !primed || clear_remaining != '0;
                stage_b_priming    <= !primed;
                sweep_index        <= (sweep_index == 8'(ENTRIES - 1)) ? 8'd0 : sweep_index + 1'b1;
                if (sweep_index == 8'(ENTRIES - 1)) primed <= 1'b1;
                if (clear_remaining != '0) clear_remaining <= clear_remaining - 1'b1;
            end
            // A clear covers the next full lap, so every counter is cleared
            // exactly once after the write and keeps what arrives later.
            if (clear_lanes) clear_remaining <= 8'(ENTRIES);
        end
    end

    // Previous lane counts, distributed RAM
    logic [5:0] previous_count [256];
    logic [5:0] previous_b;
    logic [5:0] lane_delta_b;

    assign previous_b   = previous_count[stage_b_index];
    // Previous counts are unknown until the first lap after reset
    assign lane_delta_b = stage_b_priming ? 6'd0 : stage_b_lane_value - previous_b;

    always_ff @(posedge core_clk) begin
        if (stage_b_valid) previous_count[stage_b_index] <= stage_b_lane_value;
    end

    // Counter RAMs, lane-domain kinds and core-domain kinds
    // A stolen read that meets a write is served by the forwarding below,
    // so the RAMs need no collision logic.
    (* no_rw_check *) logic [31:0] lane_ram [256];
    (* no_rw_check *) logic [31:0] core_ram [256];
    logic [31:0] lane_ram_out, core_ram_out;
    logic [31:0] lane_ram_d, core_ram_d;

    logic       stage_c_valid, stage_c_steal, stage_c_clear;
    logic [7:0] stage_c_index;
    logic [5:0] stage_c_lane_delta;
    logic [8:0] stage_c_core_delta;
    logic       stage_c_core_side;

    logic       stage_d_valid, stage_d_steal, stage_d_clear;
    logic [7:0] stage_d_index;
    logic [5:0] stage_d_lane_delta;
    logic [8:0] stage_d_core_delta;
    logic       stage_d_core_side;

    logic [31:0] lane_new, core_new;
    logic        lane_write, core_write;

    // The block RAM clock-to-output leaves too little of the cycle for the
    // 32-bit add, so the read passes a fabric register (stage D).
    always_ff @(posedge core_clk) begin
        lane_ram_out <= lane_ram[stage_b_index];
        core_ram_out <= core_ram[stage_b_index];
        lane_ram_d   <= lane_ram_out;
        core_ram_d   <= core_ram_out;
        if (lane_write) lane_ram[stage_d_index] <= lane_new;
        if (core_write) core_ram[stage_d_index] <= core_new;
    end

    assign lane_new   = (stage_d_clear ? 32'd0 : lane_ram_d) + 32'(stage_d_lane_delta);
    assign core_new   = (stage_d_clear ? 32'd0 : core_ram_d) + 32'(stage_d_core_delta);
    assign lane_write = stage_d_valid && stage_d_index[2:0] != 3'd7;
    assign core_write = stage_d_valid && stage_d_index[2:0] < 3'd6;

    // Offset to RAM and kind
    function automatic logic [3:0] counter_place(input logic [3:0] offset);
        // bit 3 set for the core RAM, bits 2:0 the kind
        case (offset)
            4'h0:    return 4'b0_000;
            4'h1:    return 4'b1_000;
            4'h2:    return 4'b0_001;
            4'h3:    return 4'b1_001;
            4'h4:    return 4'b1_010;
            4'h5:    return 4'b0_010;
            4'h6:    return 4'b0_011;
            4'h7:    return 4'b0_100;
            4'h8:    return 4'b0_101;
            4'h9:    return 4'b1_011;
            4'hA:    return 4'b0_110;
            4'hB:    return 4'b1_100;
            4'hD:    return 4'b1_101;
            default: return 4'b0_111;
        endcase
    endfunction

    assign read_place = counter_place(read_offset);

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            stage_c_valid      <= 1'b0;
            stage_c_steal      <= 1'b0;
            stage_c_clear      <= 1'b0;
            stage_c_index      <= '0;
            stage_c_lane_delta <= '0;
            stage_c_core_delta <= '0;
            stage_c_core_side  <= 1'b0;
            stage_d_valid      <= 1'b0;
            stage_d_steal      <= 1'b0;
            stage_d_clear      <= 1'b0;
            stage_d_index      <= '0;
            stage_d_lane_delta <= '0;
            stage_d_core_delta <= '0;
            stage_d_core_side  <= 1'b0;
        end else begin
            stage_c_valid      <= stage_b_valid;
            stage_c_steal      <= stage_b_steal;
            stage_c_clear      <= stage_b_clear;
            stage_c_index      <= stage_b_steal ? {read_lane, read_place[2:0]} : stage_b_index;
            stage_c_lane_delta <= lane_delta_b;
            stage_c_core_delta <= stage_b_core_delta;
            stage_c_core_side  <= read_place[3];

            stage_d_valid      <= stage_c_valid;
            stage_d_steal      <= stage_c_steal;
            stage_d_clear      <= stage_c_clear;
            stage_d_index      <= stage_c_index;
            stage_d_lane_delta <= stage_c_lane_delta;
            stage_d_core_delta <= stage_c_core_delta;
            stage_d_core_side  <= stage_c_core_side;
        end
    end

    // Stolen read forwarding
    // The stolen read is issued in stage B while the two sweep entries ahead
    // of it have still to write back, in the same cycle and the next. Their
    // writes to the stolen counter are caught here, the later one winning.
    logic        forward_valid;
    logic [31:0] forward_value;

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            forward_valid <= 1'b0;
            forward_value <= '0;
        end else if (steal) begin
            forward_valid <= 1'b0;
        end else if ((stage_b_steal || stage_c_steal) && stage_d_index == {read_lane, read_place[2:0]}
                     && ((read_place[3] && core_write) || (!read_place[3] && lane_write))) begin
            forward_valid <= 1'b1;
            forward_value <= read_place[3] ? core_new : lane_new;
        end
    end

    // ========================================================================
    // Global counters
    // ========================================================================

    logic [31:0] slots_written_total, slots_sent_total, slots_resent_total, slots_lost_total;
    logic [31:0] credits_ignored_total, frames_dropped_total, fcs_errors_total;
    logic [7:0]  sent_previous, resent_previous, ignored_previous, dropped_previous, fcs_previous;
    logic [31:0] lost_increment;

    assign lost_increment = (stage_c_valid && stage_c_index[2:0] == 3'd1) ? 32'(stage_c_lane_delta) : 32'd0;

    // A clear in the same cycle as an increment leaves the increment
    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            events_logged_total   <= '0;
            events_lost_total     <= '0;
            slots_written_total   <= '0;
            slots_sent_total      <= '0;
            slots_resent_total    <= '0;
            slots_lost_total      <= '0;
            credits_ignored_total <= '0;
            frames_dropped_total  <= '0;
            fcs_errors_total      <= '0;
            sent_previous         <= '0;
            resent_previous       <= '0;
            ignored_previous      <= '0;
            dropped_previous      <= '0;
            fcs_previous          <= '0;
        end else begin
            sent_previous    <= slots_sent_count;
            resent_previous  <= resent_at_core;
            ignored_previous <= ignored_at_core;
            dropped_previous <= frames_dropped_count;
            fcs_previous     <= fcs_error_count;

            events_logged_total   <= (clear_globals ? 32'd0 : events_logged_total) + 32'(logged_valid);
            events_lost_total     <= (clear_globals ? 32'd0 : events_lost_total) + lost_increment;
            slots_written_total   <= (clear_globals ? 32'd0 : slots_written_total) + 32'(slots_written);
            slots_sent_total      <= (clear_globals ? 32'd0 : slots_sent_total) + 32'(8'(slots_sent_count - sent_previous));
            slots_resent_total    <= (clear_globals ? 32'd0 : slots_resent_total) + 32'(8'(resent_at_core - resent_previous));
            slots_lost_total      <= (clear_globals ? 32'd0 : slots_lost_total) + (slots_lost_valid ? 32'(slots_lost_count) : 32'd0);
            credits_ignored_total <= (clear_globals ? 32'd0 : credits_ignored_total) + 32'(8'(ignored_at_core - ignored_previous));
            frames_dropped_total  <= (clear_globals ? 32'd0 : frames_dropped_total) + 32'(8'(frames_dropped_count - dropped_previous));
            fcs_errors_total      <= (clear_globals ? 32'd0 : fcs_errors_total) + 32'(8'(fcs_error_count - fcs_previous));
        end
    end

    // ========================================================================
    // Read port
    // ========================================================================

    logic [31:0] direct_value;

    always_comb begin
        direct_value = '0;
        if (read_address[15:8] == 8'h00) begin
            case (read_address[7:0])
                8'h60:   direct_value = events_logged_total;
                8'h64:   direct_value = events_lost_total;
                8'h68:   direct_value = slots_written_total;
                8'h6C:   direct_value = slots_sent_total;
                8'h70:   direct_value = slots_resent_total;
                8'h74:   direct_value = slots_lost_total;
                8'h78:   direct_value = credits_ignored_total;
                8'h7C:   direct_value = frames_dropped_total;
                8'h80:   direct_value = fcs_errors_total;
                8'h84:   direct_value = 32'(ring_fill_core);
                default: direct_value = '0;
            endcase
        end else begin
            direct_value = 32'(lane_state[read_lane]);
        end
    end

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            read_busy <= 1'b0;
            read_done <= 1'b0;
            read_data <= '0;
        end else begin
            read_done <= 1'b0;
            if (read_done) begin
                read_busy <= 1'b0;
            end else if (read_request && !counter_read && !read_busy) begin
                read_busy <= 1'b1;
                read_done <= 1'b1;
                read_data <= direct_value;
            end else if (steal_schedule) begin
                read_busy <= 1'b1;
            end else if (stage_d_steal) begin
                read_done <= 1'b1;
                if (forward_valid)          read_data <= forward_value;
                else if (stage_d_core_side) read_data <= core_ram_d;
                else                        read_data <= lane_ram_d;
            end
        end
    end

endmodule
