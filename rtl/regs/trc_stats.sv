// ============================================================================
// trc_stats.sv
// Lane and global counters for the register bus
// ============================================================================

module trc_stats
    import trc_chain_pkg::*;
#(
    parameter int LANES = 24
) (
    input  logic                   core_clk,
    input  logic                   core_clr_n,
    input  logic                   core_rst_n,

    // Sweep positions to issue, stepped by poll_issue
    output logic                   poll_gray_valid,
    output logic [4:0]             poll_gray_lane,
    output logic [2:0]             poll_gray_kind,
    output logic [4:0]             poll_scan_lane,
    output logic [2:0]             poll_scan_kind,
    input  logic                   poll_issue,

    // The same positions back from the lanes, with their counts
    input  logic                   back_gray_valid,
    input  logic [4:0]             back_gray_lane,
    input  logic [2:0]             back_gray_kind,
    input  logic [5:0]             back_gray_count,
    input  logic                   back_gray_restart,
    input  logic                   back_scan_valid,
    input  logic [4:0]             back_scan_lane,
    input  logic [2:0]             back_scan_kind,
    input  logic [FIRST_BITS-1:0]  back_scan_state,

    // Logged events of the encoder
    input  logic                   logged_valid,
    input  logic [4:0]             logged_lane,

    // Free-running counts and levels in core_clk
    input  logic [7:0]             slots_written_count,
    input  logic [7:0]             slots_sent_count,
    input  logic [7:0]             slots_resent_count,
    input  logic [31:0]            slots_lost_total,
    input  logic [7:0]             credits_ignored_count,
    input  logic [7:0]             frames_dropped_count,
    input  logic [7:0]             fcs_error_count,
    input  logic [16:0]            ring_fill,

    // Clears, asserted in the cycle after the register write
    input  logic                   clear_lanes,
    input  logic                   clear_globals,

    input  logic                   read_request,
    input  logic [15:0]            read_address,
    output logic                   read_done,
    output logic [31:0]            read_data,

    output logic [31:0]            events_logged_total,
    output logic [31:0]            events_lost_total
);

    localparam int GLOBALS     = 8;
    localparam int GLOBAL_KIND = 6;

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
    // Sweep timing
    // ========================================================================
    // Both sweeps are issued together from reset and take 192 cycles a lap.
    // Their positions come back from the lane chains a fixed number of
    // cycles later, and everything below runs on the returned positions.
    // The counter RAMs and sums hold nothing valid until the first lap has
    // written every row.

    logic       first_lap;
    logic [7:0] clear_remaining;
    logic       lap_end;

    always_ff @(posedge core_clk or negedge core_clr_n) begin
        if (!core_clr_n) begin
            first_lap       <= 1'b1;
            clear_remaining <= '0;
        end else if (core_rst_n) begin
            if (lap_end) first_lap <= 1'b0;
            if (clear_lanes)               clear_remaining <= 8'(LANES * 8);
            else if (clear_remaining != 0) clear_remaining <= clear_remaining - 1'b1;
        end
    end

    // ========================================================================
    // Sweep issue
    // ========================================================================
    // Each lane takes eight slots of the gray sweep, kinds 0 to 6 and an
    // idle slot. The scan visits one lane a cycle and steps its kind once a
    // round of 24 lanes.
    logic [4:0] gray_lane, scan_lane;
    logic [2:0] gray_kind, core_kind;

    always_ff @(posedge core_clk or negedge core_clr_n) begin
        if (!core_clr_n) begin
            gray_lane <= '0;
            gray_kind <= '0;
            scan_lane <= '0;
            core_kind <= '0;
        end else if (core_rst_n) begin
            if (poll_issue) begin
                gray_kind <= gray_kind + 1'b1;
                if (gray_kind == 3'd7) gray_lane <= (gray_lane == 5'(LANES - 1)) ? 5'd0 : gray_lane + 1'b1;
                scan_lane <= (scan_lane == 5'(LANES - 1)) ? 5'd0 : scan_lane + 1'b1;
                if (scan_lane == 5'(LANES - 1)) core_kind <= core_kind + 1'b1;
            end
        end
    end

    assign poll_gray_valid = gray_kind != 3'd7;
    assign poll_gray_lane  = gray_lane;
    assign poll_gray_kind  = gray_kind;
    assign poll_scan_lane  = scan_lane;
    assign poll_scan_kind  = core_kind;

    // ========================================================================
    // Lane-domain counters
    // ========================================================================

    // Stage A, Gray decode
    logic [5:0] count_a;

    always_comb begin
        for (int bit_index = 0; bit_index < 6; bit_index++)
            count_a[bit_index] = ^(back_gray_count >> bit_index);
    end

    // Stage B, polled count
    logic       gray_valid_b, gray_first_b, gray_clear_b, gray_restart_b;
    logic [7:0] gray_index_b;
    logic [5:0] count_b;

    always_ff @(posedge core_clk or negedge core_clr_n) begin
        if (!core_clr_n) begin
            gray_valid_b   <= 1'b0;
            gray_first_b   <= 1'b0;
            gray_clear_b   <= 1'b0;
            gray_restart_b <= 1'b0;
            gray_index_b   <= '0;
            count_b        <= '0;
        end else if (core_rst_n) begin
            gray_valid_b   <= back_gray_valid;
            gray_first_b   <= first_lap;
            gray_clear_b   <= first_lap || clear_remaining != 0;
            gray_restart_b <= back_gray_restart;
            gray_index_b   <= {back_gray_lane, back_gray_kind};
            count_b        <= count_a;
        end
    end

    // Stages C and D, counter RAM. Each row holds the counter and the low
    // four bits of the count at its last poll, and distributed RAM holds
    // the high two bits.
    (* no_rw_check *) logic [35:0] lane_ram [LANES * 8];
    logic [1:0]  previous_high [LANES * 8];
    logic [35:0] lane_ram_c;
    logic [31:0] lane_ram_d, lane_new;
    logic        gray_valid_c, gray_valid_d, gray_first_c, gray_clear_c, gray_restart_c;
    logic [7:0]  gray_index_c, gray_index_d;
    logic [5:0]  count_c, count_d, previous_c, gray_delta_c, gray_delta_d;
    logic [5:0]  gray_mask_c;
    logic [5:0]  lane_masks [8];

    for (genvar kind = 0; kind < 8; kind++) begin : lane_kinds
        if (kind < LANE_KINDS) begin : count
            assign lane_masks[kind] = 6'((1 << LANE_WIDTH[kind]) - 1);
        end else begin : idle
            assign lane_masks[kind] = '0;
        end
    end

    always_ff @(posedge core_clk or negedge core_clr_n) begin
        if (!core_clr_n) begin
            gray_valid_c   <= 1'b0;
            gray_valid_d   <= 1'b0;
        end else if (core_rst_n) begin
            gray_valid_c   <= gray_valid_b;
            gray_valid_d   <= gray_valid_c;
        end
    end

    always_ff @(posedge core_clk) begin
        gray_first_c   <= gray_first_b;
        gray_restart_c <= gray_restart_b;
        gray_clear_c   <= gray_clear_b;
        gray_index_c   <= gray_index_b;
        count_c        <= count_b;
        gray_mask_c    <= lane_masks[gray_index_b[2:0]];
        gray_index_d   <= gray_index_c;
        count_d        <= count_c;
        gray_delta_d   <= gray_delta_c;
    end

    // The lane counts restart from zero with the core reset, so the first
    // lap takes its previous counts as zero, and so does the first poll of
    // a count after a lane reset, which its lane marks. A narrow count
    // arrives zero extended, and its step is taken modulo its own range.
    assign previous_c   = (gray_first_c || gray_restart_c) ? 6'd0 : {previous_high[gray_index_c], lane_ram_c[35:32]};
    assign gray_delta_c = (count_c - previous_c) & gray_mask_c;

    // The block RAM output passes a fabric register before the add, because
    // its clock-to-output delay leaves too little of the cycle. A clear is
    // the synchronous reset of that register.
    always_ff @(posedge core_clk) begin
        lane_ram_c <= lane_ram[gray_index_b];
        lane_ram_d <= gray_clear_c ? 32'd0 : lane_ram_c[31:0];
        if (gray_valid_d) begin
            lane_ram[gray_index_d]      <= {count_d[3:0], lane_new};
            previous_high[gray_index_d] <= count_d[5:4];
        end
    end

    assign lane_new = lane_ram_d + 32'(gray_delta_d);

    // ========================================================================
    // Core-domain lane counters
    // ========================================================================
    // Pulses step small free-running counters in each lane. A scan reads
    // one lane per cycle and adds the steps since its last read into wider
    // sums in distributed RAM. The sweep of the counter RAM runs kind by
    // kind in step with the scan, so the sum of the kind being swept is
    // handed on and cleared by the same write. Logged events carry their
    // lane number instead and count in place.
    //
    // The first-level counters sit in the lanes, and each scan slot brings
    // one lane's counters back as stage A.

    // A row holds the sums of one sweep of 192 cycles and the logged count
    // that the sweep last took
    localparam int SUM_WIDTH   [KINDS] = '{8, 7, 7, 6, 8, 6};
    localparam int SUM_BASE    [KINDS] = '{0, 8, 15, 22, 28, 36};
    localparam int SUM_BITS            = 42;

    typedef logic [4:0] position_table_t [32];

    function automatic position_table_t positions(int width);
        position_table_t table_out;
        logic [4:0]      state;
        for (int index = 0; index < 32; index++) table_out[index] = '0;
        state = '0;
        for (int count = 0; count < (1 << width) - 1; count++) begin
            table_out[state] = 5'(count);
            state = advance(state, width);
        end
        return table_out;
    endfunction

    // Steps from one position to the next, modulo the period
    function automatic logic [4:0] steps(logic [4:0] now, logic [4:0] last_read, int width);
        logic [5:0] difference;
        difference = {1'b0, now} - {1'b0, last_read};
        if (difference[5]) difference = difference + 6'((1 << width) - 1);
        return difference[4:0];
    endfunction

    assign lap_end = back_scan_valid && back_scan_lane == 5'(LANES - 1) && back_scan_kind == 3'd7;

    // Stage B control
    logic [4:0]       scan_lane_b;
    logic [2:0]       core_kind_b;
    logic [KINDS-1:0] kind_select_b;
    logic             global_select_b;
    logic             core_first_b, core_clear_b, core_valid_b, row_fresh_b;
    logic             row_fresh_a;

    // Each row is first visited in the first 24 cycles after reset, when the
    // counters are still at zero
    assign row_fresh_a = first_lap && back_scan_kind == 3'd0;

    always_ff @(posedge core_clk or negedge core_clr_n) begin
        if (!core_clr_n) begin
            scan_lane_b     <= '0;
            core_kind_b     <= '0;
            kind_select_b   <= '0;
            global_select_b <= 1'b0;
            core_first_b    <= 1'b0;
            core_clear_b <= 1'b0;
            core_valid_b <= 1'b0;
            row_fresh_b  <= 1'b0;
        end else if (core_rst_n) begin
            scan_lane_b     <= back_scan_lane;
            core_kind_b     <= back_scan_kind;
            global_select_b <= back_scan_kind == 3'(GLOBAL_KIND);
            for (int kind = 0; kind < KINDS; kind++) kind_select_b[kind] <= back_scan_kind == 3'(kind);
            core_first_b <= first_lap;
            core_valid_b <= back_scan_valid;
            // Lane clears leave the global slots alone
            core_clear_b <= first_lap || (clear_remaining != 0 && back_scan_kind != 3'(GLOBAL_KIND));
            row_fresh_b  <= row_fresh_a;
        end
    end

    // Stage A, steps since the last read
    logic [FIRST_BITS-1:0] position_a, step_a, step;
    logic [FIRST_BITS-1:0] last_read [LANES];
    logic [FIRST_BITS-1:0] last_read_a;

    for (genvar kind = 1; kind < KINDS; kind++) begin : first_kinds
        localparam int              WIDTH    = FIRST_WIDTH[kind];
        localparam int              BASE     = FIRST_BASE[kind];
        localparam position_table_t POSITION = positions(WIDTH);

        assign position_a[BASE +: WIDTH] = WIDTH'(POSITION[5'(back_scan_state[BASE +: WIDTH])]);
        assign step_a[BASE +: WIDTH]     = WIDTH'(steps(5'(position_a[BASE +: WIDTH]),
                                                        5'(last_read_a[BASE +: WIDTH]), WIDTH));
    end

    always_ff @(posedge core_clk or negedge core_clr_n) begin
        if (!core_clr_n) step <= '0;
        else if (core_rst_n) step <= step_a;
    end

    // Positions last read, in distributed RAM
    assign last_read_a = row_fresh_a ? '0 : last_read[back_scan_lane];

    always_ff @(posedge core_clk) begin
        if (back_scan_valid) last_read[back_scan_lane] <= position_a;
    end

    // Stage B, sums in distributed RAM
    logic [SUM_BITS-1:0] sums [LANES];
    logic [SUM_BITS-1:0] sum_row, sum_next;
    logic [KINDS-1:0][7:0] kind_total;

    // A row holds nothing until its first visit has written it
    assign sum_row = row_fresh_b ? '0 : sums[scan_lane_b];

    // Logged counts, free-running per lane. They start undefined, so the
    // first lap takes them as its base and counts nothing, which loses no
    // event because the tree is empty for far longer than a lap after a
    // core reset.
    logic [7:0] logged_counts [LANES];
    logic [7:0] logged_now, logged_taken;

    always_ff @(posedge core_clk) begin
        if (logged_valid) logged_counts[logged_lane] <= logged_counts[logged_lane] + 1'b1;
    end

    assign logged_now   = logged_counts[scan_lane_b];
    assign logged_taken = sum_row[SUM_BASE[K_LOGGED] +: 8];

    assign kind_total[K_LOGGED] = core_first_b ? 8'd0 : logged_now - logged_taken;
    assign sum_next[SUM_BASE[K_LOGGED] +: 8] = (core_kind_b == 3'(K_LOGGED)) ? logged_now : logged_taken;

    for (genvar kind = 1; kind < KINDS; kind++) begin : sum_kinds
        localparam int WIDTH = SUM_WIDTH[kind];

        assign kind_total[kind] = 8'(sum_row[SUM_BASE[kind] +: WIDTH])
                                  + 8'(step[FIRST_BASE[kind] +: FIRST_WIDTH[kind]]);
        assign sum_next[SUM_BASE[kind] +: WIDTH] = (core_kind_b == 3'(kind)) ? '0 : WIDTH'(kind_total[kind]);
    end

    always_ff @(posedge core_clk) begin
        if (core_valid_b) sums[scan_lane_b] <= sum_next;
    end

    // Sum of the swept counter
    // The kind is selected by a one-hot copy of the kind register, so the
    // select behind the adders is a two-level AND-OR.
    logic [7:0] sum_out;

    always_comb begin
        sum_out = '0;
        for (int kind = 0; kind < KINDS; kind++) sum_out |= kind_select_b[kind] ? kind_total[kind] : 8'd0;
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

    always_ff @(posedge core_clk or negedge core_clr_n) begin
        if (!core_clr_n) begin
            logged_count <= '0;
            lost_count   <= '0;
        end else if (core_rst_n) begin
            logged_count <= logged_count + 8'(logged_valid);
            if (gray_valid_d && gray_index_d[2:0] == 3'd1) lost_count <= lost_count + 12'(gray_delta_d);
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

    // The counts from the other domains follow only the core reset, so every
    // step of a count is an increment, taken modulo its width
    always_ff @(posedge core_clk or negedge core_clr_n) begin
        if (!core_clr_n) begin
            global_previous <= '0;
            global_pending  <= '0;
        end else if (core_rst_n) begin
            for (int global_index = 0; global_index < GLOBALS; global_index++) begin
                if (clear_globals || global_visit[global_index])
                    global_previous[global_index] <= global_count[global_index];
                if (clear_globals)                    global_pending[global_index] <= 1'b1;
                else if (global_visit[global_index]) global_pending[global_index] <= 1'b0;
            end
        end
    end

    // Only the lost sum is wider than eight bits
    always_comb begin
        logic [11:0] difference;
        difference = global_count[scan_lane_b[2:0]] - global_previous[scan_lane_b[2:0]];
        if (scan_lane_b[2:0] == 3'(G_LOST)) global_delta = difference;
        else                                global_delta = {4'h0, difference[7:0]};
    end

    // Stages C and D, counter RAM
    (* no_rw_check *) logic [31:0] core_ram [256];
    logic [31:0] core_ram_c, core_ram_d, core_new;
    logic        core_valid_c, core_valid_d, core_clear_c;
    logic [7:0]  core_index_c, core_index_d;
    logic [11:0] core_delta_c, core_delta_d;
    logic        core_write_b;

    assign core_write_b = core_kind_b < 3'(KINDS) || (core_kind_b == 3'(GLOBAL_KIND) && scan_lane_b < 5'(GLOBALS));

    always_ff @(posedge core_clk or negedge core_clr_n) begin
        if (!core_clr_n) begin
            core_valid_c <= 1'b0;
            core_valid_d <= 1'b0;
        end else if (core_rst_n) begin
            core_valid_c <= core_valid_b && core_write_b;
            core_valid_d <= core_valid_c;
        end
    end

    always_ff @(posedge core_clk) begin
        core_index_c <= {core_kind_b, scan_lane_b};
        core_delta_c <= (global_select_b ? global_delta : 12'd0) | 12'(sum_out);
        if (core_kind_b == 3'(GLOBAL_KIND)) core_clear_c <= core_first_b || global_pending[scan_lane_b[2:0]];
        else                                core_clear_c <= core_clear_b;
        core_index_d <= core_index_c;
        core_delta_d <= core_delta_c;
    end

    always_ff @(posedge core_clk) begin
        core_ram_c <= core_ram[{core_kind_b, scan_lane_b}];
        core_ram_d <= core_clear_c ? 32'd0 : core_ram_c;
        if (core_valid_d) core_ram[core_index_d] <= core_new;
    end

    assign core_new = core_ram_d + 32'(core_delta_d);

    // Totals for the status datagram, one visit behind
    always_ff @(posedge core_clk or negedge core_clr_n) begin
        if (!core_clr_n) begin
            events_logged_total <= '0;
            events_lost_total   <= '0;
        end else if (core_rst_n) begin
            if (core_valid_d) begin
                if (core_index_d == {3'(GLOBAL_KIND), 5'(G_LOGGED)}) events_logged_total <= core_new;
                if (core_index_d == {3'(GLOBAL_KIND), 5'(G_LOST)})   events_lost_total   <= core_new;
            end
        end
    end

    // ========================================================================
    // Slots lost
    // ========================================================================
    // A lost count can jump by a whole ring, so it is kept as a base under
    // the running total instead of passing the sweep.
    logic [31:0] lost_base;

    always_ff @(posedge core_clk or negedge core_clr_n) begin
        if (!core_clr_n)        lost_base <= '0;
        else if (core_rst_n) begin
            if (clear_globals) lost_base <= slots_lost_total;
        end
    end

    // ========================================================================
    // Read port
    // ========================================================================
    // A counter read waits for the sweep to write that counter and returns
    // the value written, so a read never races an update.

    logic [4:0]  read_lane;
    logic [3:0]  read_offset;
    logic        read_global;
    logic        read_direct, read_gray;
    logic [7:0]  read_index;
    logic [31:0] direct_value;

    // Lane blocks start at 0x0100, four blocks up
    assign read_lane     = read_address[10:6] - 5'd4;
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
                // LANE_STATE is read through the lane chain
                default: read_direct = 1'b1;
            endcase
        end
    end

    // Registered decode
    // The bus holds the address from two cycles before its request until
    // the request drops, so the decode and the direct value are registered,
    // and read_done and read_data depend only on flip-flops. A direct value
    // is therefore one cycle old when it is read.
    logic        held_direct, held_gray;
    logic [7:0]  held_index;
    logic [31:0] held_value;

    always_ff @(posedge core_clk) begin
        held_direct <= read_direct;
        held_gray   <= read_gray;
        held_index  <= read_index;
        held_value  <= direct_value;
    end

`ifndef SYNTHESIS
    logic [15:0] address_before;

    always_ff @(posedge core_clk) begin
        address_before <= read_address;
        if (core_rst_n && read_request && address_before != read_address)
            $error("trc_stats: read address changed a cycle before or during a read request");
    end
`endif

    // The bus takes the value in the cycle of read_done and drops its
    // request with the same edge.
    always_comb begin
        read_done = 1'b0;
        read_data = held_value;
        if (read_request) begin
            if (held_direct) begin
                read_done = 1'b1;
            end else if (held_gray) begin
                read_done = gray_valid_d && gray_index_d == held_index;
                read_data = lane_new;
            end else begin
                read_done = core_valid_d && core_index_d == held_index;
                read_data = core_new;
            end
        end
    end

endmodule
