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

    // Core-domain pulses
    input  logic                   logged_valid,
    input  logic [4:0]             logged_lane,
    input  logic [LANES-1:0]       count_late,
    input  logic [LANES-1:0]       count_truncated,
    input  logic [LANES-1:0]       count_drop,
    input  logic [LANES-1:0]       count_parity,
    input  logic [LANES-1:0]       count_discarded,

    // Free-running counts and levels in core_clk
    input  logic [7:0]             slots_written_count,
    input  logic [7:0]             slots_sent_count,
    input  logic [7:0]             slots_resent_count,
    input  logic [31:0]            slots_lost_total,
    input  logic [7:0]             credits_ignored_count,
    input  logic [7:0]             frames_dropped_count,
    input  logic [7:0]             fcs_error_count,
    input  logic [16:0]            ring_fill,
    input  logic                   sent_count_hold,

    // Clears, asserted in the cycle of the register write
    input  logic                   clear_lanes,
    input  logic                   clear_globals,

    input  logic                   read_request,
    input  logic [15:0]            read_address,
    output logic                   read_done,
    output logic [31:0]            read_data,

    output logic [31:0]            events_logged_total,
    output logic [31:0]            events_lost_total
);

    localparam int ENTRIES      = LANES * 8;
    localparam int GLOBALS      = 8;
    localparam int GLOBAL_KIND  = 6;

    // Global slots of the core sweep
    localparam int G_LOGGED  = 0;
    localparam int G_LOST    = 1;
    localparam int G_WRITTEN = 2;
    localparam int G_SENT    = 3;
    localparam int G_RESENT  = 4;
    localparam int G_IGNORED = 5;
    localparam int G_DROPPED = 6;
    localparam int G_FCS     = 7;

    // ========================================================================
    // Lane count crossing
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

    // ========================================================================
    // Lane-domain counters
    // ========================================================================
    // Lanes are swept in order, seven kinds each. Kind 7 of every lane is an
    // idle slot, in which the next lane's counts are taken into a register,
    // so each counter is polled once in every 192 cycles.

    logic [4:0]       gray_lane;
    logic [2:0]       gray_kind;
    logic [LANES-1:0] gray_next;  // one-hot, the lane after gray_lane
    logic [41:0]      gray_group;
    logic             gray_first_lap;
    logic [7:0]       gray_clear_remaining;

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            gray_lane            <= 5'(LANES - 1);
            gray_kind            <= 3'd7;
            gray_next            <= LANES'(1);
            gray_first_lap       <= 1'b1;
            gray_clear_remaining <= '0;
        end else begin
            gray_kind <= gray_kind + 1'b1;
            if (gray_kind == 3'd7) begin
                gray_lane <= (gray_lane == 5'(LANES - 1)) ? 5'd0 : gray_lane + 1'b1;
                gray_next <= {gray_next[LANES-2:0], gray_next[LANES-1]};
                if (gray_lane == 5'(LANES - 2)) gray_first_lap <= 1'b0;
            end
            if (clear_lanes)                    gray_clear_remaining <= 8'(ENTRIES);
            else if (gray_clear_remaining != 0) gray_clear_remaining <= gray_clear_remaining - 1'b1;
        end
    end

    // The group is loaded in the idle slot of the lane before, from the
    // lane that gray_next points at.
    logic [41:0] gray_selected;

    always_comb begin
        gray_selected = '0;
        for (int lane = 0; lane < LANES; lane++)
            gray_selected |= gray_next[lane] ? lane_gray[lane][41:0] : '0;
    end

    always_ff @(posedge core_clk) begin
        if (gray_kind == 3'd7) gray_group <= gray_selected;
    end

    // Stage A, Gray decode
    logic [5:0] gray_value;
    logic [5:0] count_a;

    always_comb begin
        gray_value = gray_group[6*gray_kind[2:0] +: 6];
        for (int bit_index = 0; bit_index < 6; bit_index++)
            count_a[bit_index] = ^(gray_value >> bit_index);
    end

    // Stage B, difference against the previous poll
    logic       gray_valid_b, gray_first_b, gray_clear_b;
    logic [7:0] gray_index_b;
    logic [5:0] count_b;
    logic [5:0] previous_count [ENTRIES];
    logic [5:0] previous_b;
    logic [5:0] gray_delta_b;

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            gray_valid_b <= 1'b0;
            gray_first_b <= 1'b0;
            gray_clear_b <= 1'b0;
            gray_index_b <= '0;
            count_b      <= '0;
        end else begin
            gray_valid_b <= gray_kind != 3'd7;
            gray_first_b <= gray_first_lap;
            gray_clear_b <= gray_first_lap || gray_clear_remaining != 0;
            gray_index_b <= {gray_lane, gray_kind};
            count_b      <= count_a;
        end
    end

    // The lane counts restart from zero with the core reset, so the first
    // lap takes its previous counts as zero.
    assign previous_b   = gray_first_b ? 6'd0 : previous_count[gray_index_b];
    assign gray_delta_b = count_b - previous_b;

    always_ff @(posedge core_clk) begin
        if (gray_valid_b) previous_count[gray_index_b] <= count_b;
    end

    // Stages C and D, counter RAM
    (* no_rw_check *) logic [31:0] lane_ram [ENTRIES];
    logic [31:0] lane_ram_c, lane_ram_d, lane_new;
    logic        gray_valid_c, gray_valid_d, gray_clear_c, gray_clear_d;
    logic [7:0]  gray_index_c, gray_index_d;
    logic [5:0]  gray_delta_c, gray_delta_d;

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            gray_valid_c <= 1'b0;
            gray_valid_d <= 1'b0;
            gray_clear_c <= 1'b0;
            gray_clear_d <= 1'b0;
            gray_index_c <= '0;
            gray_index_d <= '0;
            gray_delta_c <= '0;
            gray_delta_d <= '0;
        end else begin
            gray_valid_c <= gray_valid_b;
            gray_clear_c <= gray_clear_b;
            gray_index_c <= gray_index_b;
            gray_delta_c <= gray_delta_b;
            gray_valid_d <= gray_valid_c;
            gray_clear_d <= gray_clear_c;
            gray_index_d <= gray_index_c;
            gray_delta_d <= gray_delta_c;
        end
    end

    // The block RAM output passes a fabric register before the add, because
    // its clock-to-output delay leaves too little of the cycle.
    always_ff @(posedge core_clk) begin
        lane_ram_c <= lane_ram[gray_index_b];
        lane_ram_d <= lane_ram_c;
        if (gray_valid_d) lane_ram[gray_index_d] <= lane_new;
    end

    assign lane_new = (gray_clear_d ? 32'd0 : lane_ram_d) + 32'(gray_delta_d);

    // ========================================================================
    // Core-domain lane counters
    // ========================================================================
    // Pulses gather in small per-lane accumulators, which a scan takes one
    // lane per cycle into wider sums in distributed RAM. The sweep of the
    // counter RAM runs kind by kind in step with the scan, so the sum of
    // the kind being swept is handed on and cleared by the same write.

    localparam int KINDS = 6;

    // Kind order in the sums and in the counter RAM
    localparam int K_LOGGED    = 0;
    localparam int K_LATE      = 1;
    localparam int K_TRUNCATED = 2;
    localparam int K_DROP      = 3;
    localparam int K_PARITY    = 4;
    localparam int K_DISCARDED = 5;

    // First-level widths hold 24 cycles of pulses: an event takes at least
    // three beats, a drop at least four cycles, a discarded entry five
    // rows, and a parity pulse comes at most once a cycle.
    localparam int FIRST_WIDTH [KINDS] = '{4, 4, 4, 3, 5, 3};
    localparam int FIRST_BASE  [KINDS] = '{0, 4, 8, 12, 15, 20};
    localparam int FIRST_BITS          = 23;

    // Sums hold one sweep of 192 cycles
    localparam int SUM_WIDTH   [KINDS] = '{7, 7, 7, 6, 8, 6};
    localparam int SUM_BASE    [KINDS] = '{0, 7, 14, 21, 27, 35};
    localparam int SUM_BITS            = 41;

    logic [4:0]       scan_lane;
    logic [2:0]       core_kind;
    logic [LANES-1:0] scan_select;  // one-hot, scan_lane
    logic             core_first_lap;
    logic [7:0]       core_clear_remaining;

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            scan_lane            <= '0;
            core_kind            <= '0;
            scan_select          <= LANES'(1);
            core_first_lap       <= 1'b1;
            core_clear_remaining <= '0;
        end else begin
            scan_select <= {scan_select[LANES-2:0], scan_select[LANES-1]};
            scan_lane   <= (scan_lane == 5'(LANES - 1)) ? 5'd0 : scan_lane + 1'b1;
            if (scan_lane == 5'(LANES - 1)) begin
                core_kind <= core_kind + 1'b1;
                if (core_kind == 3'd7) core_first_lap <= 1'b0;
            end
            if (clear_lanes)                    core_clear_remaining <= 8'(ENTRIES);
            else if (core_clear_remaining != 0) core_clear_remaining <= core_clear_remaining - 1'b1;
        end
    end

    // First-level accumulators
    logic [LANES-1:0][KINDS-1:0] pulses;

    always_comb begin
        for (int lane = 0; lane < LANES; lane++) begin
            pulses[lane][K_LOGGED]    = logged_valid && logged_lane == 5'(lane);
            pulses[lane][K_LATE]      = count_late[lane];
            pulses[lane][K_TRUNCATED] = count_truncated[lane];
            pulses[lane][K_DROP]      = count_drop[lane];
            pulses[lane][K_PARITY]    = count_parity[lane];
            pulses[lane][K_DISCARDED] = count_discarded[lane];
        end
    end

    logic [FIRST_BITS-1:0] first_selected, taken;

    for (genvar kind = 0; kind < KINDS; kind++) begin : first_kinds
        localparam int WIDTH = FIRST_WIDTH[kind];

        logic [LANES-1:0][WIDTH-1:0] accumulator;
        logic [WIDTH-1:0]            selected;

        // A pulse in the cycle of the take starts the next accumulation.
        // The increment is written out bit by bit, because an adder would
        // take a carry chain for every accumulator.
        always_ff @(posedge core_clk or negedge core_rst_n) begin
            if (!core_rst_n) begin
                accumulator <= '0;
            end else begin
                for (int lane = 0; lane < LANES; lane++) begin
                    for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
                        logic carry;
                        carry = pulses[lane][kind];
                        for (int lower = 0; lower < bit_index; lower++) carry &= accumulator[lane][lower];
                        if (scan_select[lane])
                            accumulator[lane][bit_index] <= bit_index == 0 && pulses[lane][kind];
                        else
                            accumulator[lane][bit_index] <= accumulator[lane][bit_index] ^ carry;
                    end
                end
            end
        end

        always_comb begin
            selected = '0;
            for (int lane = 0; lane < LANES; lane++)
                selected |= scan_select[lane] ? accumulator[lane] : '0;
        end

        assign first_selected[FIRST_BASE[kind] +: WIDTH] = selected;

`ifndef SYNTHESIS
        // The widths rest on the pulse spacing above
        always_ff @(posedge core_clk)
            for (int lane = 0; lane < LANES; lane++)
                if (pulses[lane][kind] && !scan_select[lane] && &accumulator[lane])
                    $error("trc_stats: accumulator of lane %0d kind %0d overflowed", lane, kind);
`endif
    end

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) taken <= '0;
        else             taken <= first_selected;
    end

    // Stage B, sums in distributed RAM
    logic [SUM_BITS-1:0] sums [LANES];
    logic [SUM_BITS-1:0] sum_row, sum_next;
    logic [4:0]          scan_lane_b;
    logic [2:0]          core_kind_b;
    logic                core_first_b, core_clear_b, core_valid_b;
    logic [7:0]          sum_out;

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            scan_lane_b  <= '0;
            core_kind_b  <= '0;
            core_first_b <= 1'b0;
            core_clear_b <= 1'b0;
            core_valid_b <= 1'b0;
        end else begin
            scan_lane_b  <= scan_lane;
            core_kind_b  <= core_kind;
            core_first_b <= core_first_lap;
            core_valid_b <= 1'b1;
            // Lane clears leave the global slots alone
            core_clear_b <= core_first_lap
                            || (core_clear_remaining != 0 && core_kind != 3'(GLOBAL_KIND));
        end
    end

    // The rows hold nothing until kind 0 of the first lap has written them
    assign sum_row = (core_first_b && core_kind_b == 3'd0) ? '0 : sums[scan_lane_b];

    logic [KINDS-1:0][7:0] kind_total;

    for (genvar kind = 0; kind < KINDS; kind++) begin : sum_kinds
        localparam int WIDTH = SUM_WIDTH[kind];

        assign kind_total[kind] = 8'(sum_row[SUM_BASE[kind] +: WIDTH])
                                  + 8'(taken[FIRST_BASE[kind] +: FIRST_WIDTH[kind]]);
        assign sum_next[SUM_BASE[kind] +: WIDTH] = (core_kind_b == 3'(kind)) ? '0 : WIDTH'(kind_total[kind]);
    end

    assign sum_out = (core_kind_b < 3'(KINDS)) ? kind_total[core_kind_b] : 8'd0;

    always_ff @(posedge core_clk) begin
        if (core_valid_b) sums[scan_lane_b] <= sum_next;
    end

    // ------------------------------------------------------------------------
    // Global counters
    // ------------------------------------------------------------------------
    // Each global follows a free-running count. A clear takes the count of
    // the write cycle as its new base and zeroes the counter at its next
    // visit, so increments from the cycle after the write are kept.
    logic [7:0]  logged_count;
    logic [11:0] lost_count;
    logic [GLOBALS-1:0][11:0] global_count;
    logic [GLOBALS-1:0][11:0] global_previous;
    logic [GLOBALS-1:0]       global_pending;
    logic [GLOBALS-1:0]       global_visit;
    logic [11:0]              global_delta;

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            logged_count <= '0;
            lost_count   <= '0;
        end else begin
            logged_count <= logged_count + 8'(logged_valid);
            if (gray_valid_b && gray_index_b[2:0] == 3'd1) lost_count <= lost_count + 12'(gray_delta_b);
        end
    end

    assign global_count[G_LOGGED]  = 12'(logged_count);
    assign global_count[G_LOST]    = lost_count;
    assign global_count[G_WRITTEN] = 12'(slots_written_count);
    assign global_count[G_SENT]    = 12'(slots_sent_count);
    assign global_count[G_RESENT]  = 12'(slots_resent_count);
    assign global_count[G_IGNORED] = 12'(credits_ignored_count);
    assign global_count[G_DROPPED] = 12'(frames_dropped_count);
    assign global_count[G_FCS]     = 12'(fcs_error_count);

    for (genvar global_index = 0; global_index < GLOBALS; global_index++) begin : visits
        assign global_visit[global_index] = core_kind_b == 3'(GLOBAL_KIND) && scan_lane_b == 5'(global_index);
    end

    // The sent count restarts while the transmit side is in reset. Its
    // previous value then follows every step of the count, so the slots
    // sent before the reset are still owed at the next visit and the jump
    // to zero adds nothing. Visits wait until the hold ends.
    logic [7:0]         sent_last;
    logic [GLOBALS-1:0] global_taken;

    always_comb begin
        global_taken = global_visit;
        if (sent_count_hold) global_taken[G_SENT] = 1'b0;
    end

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            global_previous <= '0;
            global_pending  <= '0;
            sent_last       <= '0;
        end else begin
            sent_last <= slots_sent_count;
            for (int global_index = 0; global_index < GLOBALS; global_index++) begin
                if (clear_globals || global_taken[global_index])
                    global_previous[global_index] <= global_count[global_index];
                else if (global_index == G_SENT && sent_count_hold)
                    global_previous[global_index] <= global_previous[global_index] + 12'(slots_sent_count - sent_last);
                if (clear_globals)                    global_pending[global_index] <= 1'b1;
                else if (global_taken[global_index]) global_pending[global_index] <= 1'b0;
            end
        end
    end

    // Only the lost sum is wider than eight bits
    always_comb begin
        logic [11:0] difference;
        difference = global_count[scan_lane_b[2:0]] - global_previous[scan_lane_b[2:0]];
        if (scan_lane_b[2:0] == 3'(G_LOST))                          global_delta = difference;
        else if (scan_lane_b[2:0] == 3'(G_SENT) && sent_count_hold) global_delta = '0;
        else                                                         global_delta = {4'h0, difference[7:0]};
    end

    // Stages C and D, counter RAM
    (* no_rw_check *) logic [31:0] core_ram [256];
    logic [31:0] core_ram_c, core_ram_d, core_new;
    logic        core_valid_c, core_valid_d, core_clear_c, core_clear_d;
    logic [7:0]  core_index_c, core_index_d;
    logic [11:0] core_delta_c, core_delta_d;
    logic        core_write_b;

    assign core_write_b = core_kind_b < 3'(KINDS) || (core_kind_b == 3'(GLOBAL_KIND) && scan_lane_b < 5'(GLOBALS));

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            core_valid_c <= 1'b0;
            core_valid_d <= 1'b0;
            core_clear_c <= 1'b0;
            core_clear_d <= 1'b0;
            core_index_c <= '0;
            core_index_d <= '0;
            core_delta_c <= '0;
            core_delta_d <= '0;
        end else begin
            core_valid_c <= core_valid_b && core_write_b;
            core_index_c <= {core_kind_b, scan_lane_b};
            if (core_kind_b == 3'(GLOBAL_KIND)) begin
                core_delta_c <= global_delta;
                core_clear_c <= core_first_b || global_pending[scan_lane_b[2:0]];
            end else begin
                core_delta_c <= 12'(sum_out);
                core_clear_c <= core_clear_b;
            end
            core_valid_d <= core_valid_c;
            core_clear_d <= core_clear_c;
            core_index_d <= core_index_c;
            core_delta_d <= core_delta_c;
        end
    end

    always_ff @(posedge core_clk) begin
        core_ram_c <= core_ram[{core_kind_b, scan_lane_b}];
        core_ram_d <= core_ram_c;
        if (core_valid_d) core_ram[core_index_d] <= core_new;
    end

    assign core_new = (core_clear_d ? 32'd0 : core_ram_d) + 32'(core_delta_d);

    // Totals for the status datagram, one visit behind
    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            events_logged_total <= '0;
            events_lost_total   <= '0;
        end else if (core_valid_d) begin
            if (core_index_d == {3'(GLOBAL_KIND), 5'(G_LOGGED)}) events_logged_total <= core_new;
            if (core_index_d == {3'(GLOBAL_KIND), 5'(G_LOST)})   events_lost_total   <= core_new;
        end
    end

    // ========================================================================
    // Slots lost
    // ========================================================================
    // A lost count can jump by a whole ring, so it is kept as a base under
    // the running total instead of passing the sweep.
    logic [31:0] lost_base;

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n)        lost_base <= '0;
        else if (clear_globals) lost_base <= slots_lost_total;
    end

    // ========================================================================
    // Read port
    // ========================================================================
    // A counter read waits for the sweep to write that counter and returns
    // the value written, so a read never races an update.

    /* verilator lint_off UNUSEDSIGNAL */
    logic [15:0] lane_relative;  // lane number in bits 10:6
    /* verilator lint_on UNUSEDSIGNAL */
    logic [4:0]  read_lane;
    logic [3:0]  read_offset;
    logic        read_global;
    logic        read_direct, read_gray;
    logic [7:0]  read_index;
    logic [31:0] direct_value;

    assign lane_relative = read_address - 16'h0100;
    assign read_lane     = lane_relative[10:6];
    assign read_offset   = read_address[5:2];
    assign read_global   = read_address[15:8] == 8'h00;

    always_comb begin
        read_direct  = 1'b0;
        read_gray    = 1'b0;
        read_index   = '0;
        direct_value = '0;
        if (read_global) begin
            read_index = {3'(GLOBAL_KIND), 5'd0};
            case (read_address[7:0])
                8'h60:   read_index[4:0] = 5'(G_LOGGED);
                8'h64:   read_index[4:0] = 5'(G_LOST);
                8'h68:   read_index[4:0] = 5'(G_WRITTEN);
                8'h6C:   read_index[4:0] = 5'(G_SENT);
                8'h70:   read_index[4:0] = 5'(G_RESENT);
                8'h78:   read_index[4:0] = 5'(G_IGNORED);
                8'h7C:   read_index[4:0] = 5'(G_DROPPED);
                8'h80:   read_index[4:0] = 5'(G_FCS);
                8'h74: begin
                    read_direct  = 1'b1;
                    direct_value = slots_lost_total - lost_base;
                end
                default: begin
                    read_direct  = 1'b1;
                    direct_value = 32'(ring_fill);
                end
            endcase
        end else begin
            case (read_offset)
                4'h0: begin read_gray = 1'b1; read_index = {read_lane, 3'd0}; end
                4'h2: begin read_gray = 1'b1; read_index = {read_lane, 3'd1}; end
                4'h5: begin read_gray = 1'b1; read_index = {read_lane, 3'd2}; end
                4'h6: begin read_gray = 1'b1; read_index = {read_lane, 3'd3}; end
                4'h7: begin read_gray = 1'b1; read_index = {read_lane, 3'd4}; end
                4'h8: begin read_gray = 1'b1; read_index = {read_lane, 3'd5}; end
                4'hA: begin read_gray = 1'b1; read_index = {read_lane, 3'd6}; end
                4'h1:    read_index = {3'(K_LOGGED), read_lane};
                4'h3:    read_index = {3'(K_LATE), read_lane};
                4'h4:    read_index = {3'(K_TRUNCATED), read_lane};
                4'h9:    read_index = {3'(K_DROP), read_lane};
                4'hB:    read_index = {3'(K_PARITY), read_lane};
                4'hD:    read_index = {3'(K_DISCARDED), read_lane};
                default: begin
                    read_direct  = 1'b1;
                    direct_value = 32'(lane_state[read_lane]);
                end
            endcase
        end
    end

    logic read_busy;

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            read_busy <= 1'b0;
            read_done <= 1'b0;
            read_data <= '0;
        end else begin
            read_done <= 1'b0;
            if (read_done) begin
                read_busy <= 1'b0;
            end else if (read_request && !read_busy) begin
                if (read_direct) begin
                    read_busy <= 1'b1;
                    read_done <= 1'b1;
                    read_data <= direct_value;
                end else if (read_gray && gray_valid_d && gray_index_d == read_index) begin
                    read_busy <= 1'b1;
                    read_done <= 1'b1;
                    read_data <= lane_new;
                end else if (!read_gray && core_valid_d && core_index_d == read_index) begin
                    read_busy <= 1'b1;
                    read_done <= 1'b1;
                    read_data <= core_new;
                end
            end
        end
    end

endmodule
