// ============================================================================
// trc_top.sv
// TRC mismatch logger top level
// ============================================================================

module trc_top
    import trc_chain_pkg::*;
(
    input  logic        clk_25m,

    input  logic        link_a_clk_p,
    input  logic        link_b_clk_p,
    input  logic [23:0] lane_p,
    output logic [3:0]  xoff_p,

    output logic        sdram_clk_pin,
    output logic        sdram_cke,
    output logic        sdram_cs_n,
    output logic        sdram_ras_n,
    output logic        sdram_cas_n,
    output logic        sdram_we_n,
    output logic [1:0]  sdram_ba,
    output logic [12:0] sdram_a,
    inout  wire  [31:0] sdram_dq,
    output logic [3:0]  sdram_dqm,

    output logic        rgmii_txc,
    output logic        rgmii_tx_ctl,
    output logic [3:0]  rgmii_txd,
    input  logic        rgmii_rxc,
    input  logic        rgmii_rx_ctl,
    input  logic [3:0]  rgmii_rxd,

    output logic        mdc,
    // verilator lint_off UNUSEDSIGNAL
    input  logic        mdio,
    // verilator lint_on UNUSEDSIGNAL
    output logic        phy_reset_n,
    inout  wire         program_n,
    output logic [5:0]  led,

    output logic        flash_cs_n,
    output logic        flash_mosi,
    input  logic        flash_miso
);

    localparam int LANES = 24;

    // ========================================================================
    // Clocks and resets
    // ========================================================================
    logic core_clk, tx_clk, tx_clk_90, sdram_clk, sdram_clk_shifted;
    logic lane_a_clk, lane_a_eclk, lane_b_clk, lane_b_eclk;
    logic core_rst_n, tx_rst_n, rx_rst_n, sdram_rst_n, lane_a_rst_n, lane_b_rst_n;
    logic core_pll_locked, sdram_pll_locked, rx_clock_present;
    logic [1:0]  link_present, lane_hold_n;
    logic [23:0] lane_freeze_n;

    logic [3:0] reset_request;
    logic       phy_reset_active;
    logic       rx_clk;

    assign rx_clk = rgmii_rxc;

    trc_clocks clocks (
        .clk_25m           (clk_25m),
        .link_a_clk        (link_a_clk_p),
        .link_b_clk        (link_b_clk_p),
        .rx_clk            (rx_clk),
        .reset_request     (reset_request),
        .phy_reset_active  (phy_reset_active),
        .core_clk          (core_clk),
        .tx_clk            (tx_clk),
        .tx_clk_90         (tx_clk_90),
        .sdram_clk         (sdram_clk),
        .sdram_clk_shifted (sdram_clk_shifted),
        .lane_a_clk        (lane_a_clk),
        .lane_a_eclk       (lane_a_eclk),
        .lane_b_clk        (lane_b_clk),
        .lane_b_eclk       (lane_b_eclk),
        .core_rst_n        (core_rst_n),
        .tx_rst_n          (tx_rst_n),
        .rx_rst_n          (rx_rst_n),
        .sdram_rst_n       (sdram_rst_n),
        .lane_a_rst_n      (lane_a_rst_n),
        .lane_b_rst_n      (lane_b_rst_n),
        .lane_hold_n       (lane_hold_n),
        .lane_freeze_n     (lane_freeze_n),
        .core_pll_locked   (core_pll_locked),
        .sdram_pll_locked  (sdram_pll_locked),
        .link_present      (link_present),
        .rx_clock_present  (rx_clock_present)
    );

    // ========================================================================
    // Reset tree
    // ========================================================================
    // Pass stages by region, then by group of six lanes. Each unit holds its
    // own final stage, and every path from a synchronizer to a final stage of
    // one domain has the same number of flip-flops, so the whole domain
    // leaves reset in one cycle.
    logic [3:0] core_rst_region_n;
    logic [3:0] core_rst_group_n;
    logic       core_rst_centre_n, core_rst_top_n;

    // Core regions: side A, side B, centre, top band
    for (genvar region = 0; region < 4; region++) begin : core_regions
        trc_reset_stage stage (.clk(core_clk), .clr_n(core_rst_n), .rst_in_n(core_rst_n), .rst_n(core_rst_region_n[region]));
    end

    for (genvar group = 0; group < 4; group++) begin : core_groups
        trc_reset_stage stage (.clk(core_clk), .clr_n(core_rst_region_n[group / 2]), .rst_in_n(core_rst_region_n[group / 2]), .rst_n(core_rst_group_n[group]));
    end

    trc_reset_stage core_centre_stage (.clk(core_clk), .clr_n(core_rst_region_n[2]), .rst_in_n(core_rst_region_n[2]), .rst_n(core_rst_centre_n));
    trc_reset_stage core_top_stage    (.clk(core_clk), .clr_n(core_rst_region_n[3]), .rst_in_n(core_rst_region_n[3]), .rst_n(core_rst_top_n));

    // SDRAM, transmit and receive
    logic sdram_rst_centre_n, sdram_rst_top_n, tx_rst_centre_n, tx_rst_top_n, rx_rst_top_n;

    trc_reset_stage sdram_centre_stage (.clk(sdram_clk), .clr_n(sdram_rst_n), .rst_in_n(sdram_rst_n), .rst_n(sdram_rst_centre_n));
    trc_reset_stage sdram_top_stage    (.clk(sdram_clk), .clr_n(sdram_rst_n), .rst_in_n(sdram_rst_n), .rst_n(sdram_rst_top_n));
    trc_reset_stage tx_centre_stage    (.clk(tx_clk),    .clr_n(tx_rst_n), .rst_in_n(tx_rst_n),    .rst_n(tx_rst_centre_n));
    trc_reset_stage tx_top_stage       (.clk(tx_clk),    .clr_n(tx_rst_n), .rst_in_n(tx_rst_n),    .rst_n(tx_rst_top_n));
    trc_reset_stage rx_top_stage       (.clk(rx_clk),    .clr_n(rx_rst_n), .rst_in_n(rx_rst_n),    .rst_n(rx_rst_top_n));

    // The receive clear reaches about 300 flip-flops of the MAC, and the
    // placement leaves the driver of so wide a net where its input lies, so
    // the inputs and pairing clears of the MAC's receive stages take a copy
    // of their own, which is placed beside those stages. Both copies have
    // the same clear and input, so they are equal at every edge.
    logic rx_rst_stages_n;

    trc_reset_stage rx_stages_top_stage (.clk(rx_clk), .clr_n(rx_rst_n), .rst_in_n(rx_rst_n),    .rst_n(rx_rst_stages_n));

    // ========================================================================
    // Register values used at the top
    // ========================================================================
    logic [3:0]  xoff_enable;
    logic        reload_request;
    logic        spill_xoff;

    // ========================================================================
    // Lanes
    // ========================================================================
    logic [1:0]       side_clk, side_eclk, side_rst_n;

    assign side_clk   = {lane_b_clk, lane_a_clk};
    assign side_eclk  = {lane_b_eclk, lane_a_eclk};
    assign side_rst_n = {lane_b_rst_n, lane_a_rst_n};

    // Lane reset pass stages, one per group of six lanes for the group's
    // crossing clear and each side's XOFF driver, and one for each lane. A
    // group stage that cleared the flip-flops of six lanes, about 4,500,
    // was left by the placement at the edge of its loads, up to 12.75 ns of
    // route from the farthest, so each lane takes a stage of its own. Every
    // stage has the side's synchronizer as its clear and input, so all of
    // them release on the same edge.
    logic [3:0]       lane_rst_group_n;
    logic [LANES-1:0] lane_rst_lane_n;

    for (genvar group = 0; group < 4; group++) begin : lane_groups
        trc_reset_stage stage (.clk(side_clk[group / 2]), .clr_n(side_rst_n[group / 2]), .rst_in_n(side_rst_n[group / 2]), .rst_n(lane_rst_group_n[group]));
    end

    for (genvar lane = 0; lane < LANES; lane++) begin : lane_stages
        localparam int SIDE = lane / SIDE_LANES;

        trc_reset_stage stage (.clk(side_clk[SIDE]), .clr_n(side_rst_n[SIDE]), .rst_in_n(side_rst_n[SIDE]), .rst_n(lane_rst_lane_n[lane]));
    end

    // Clear of each group's lane reset seen from the core, falling with the
    // core stage, the side's hold or the lane stage of the group
    logic [3:0] crossing_clr_group_n;

    for (genvar group = 0; group < 4; group++) begin : crossing_groups
        assign crossing_clr_group_n[group] = core_rst_group_n[group] && lane_hold_n[group / 2] && lane_rst_group_n[group];
    end

    logic [LANES-1:0]  xoff_request;
    logic [LANES-1:0]  fifo_valid, fifo_ready;
    logic [35:0]       fifo_row        [LANES];
    logic [9:0]        ring_address    [LANES];
    logic [LANES-1:0]  ring_advance;
    logic [71:0]       ring_data       [LANES];
    logic [15:0]       written_count   [LANES];
    logic [LANES-1:0]  record_consumed, drop_done;
    logic [3:0]        lane_status     [LANES];
    logic [LANES-1:0]  lane_enable, lane_dropped;
    logic [LANES-1:0]  count_drop, count_late, count_truncated, count_discarded, count_parity;

    // ------------------------------------------------------------------------
    // Register and settings chains
    // ------------------------------------------------------------------------
    // Each side's chain runs from the register unit through PASS_DOWN stages
    // to its first lane, from lane to lane, and back through PASS_UP stages.
    // The settings follow the same path down, one register per stage.
    logic [1:0]     head_valid, head_ready, tail_valid, tail_ready;
    chain_slot_t    head_slot [2];
    chain_slot_t    tail_slot [2];
    lane_settings_t head_settings [2];

    logic [LANES-1:0] lane_in_valid, lane_in_ready, lane_out_valid, lane_out_ready;
    chain_slot_t      lane_in_slot      [LANES];
    chain_slot_t      lane_out_slot     [LANES];
    lane_settings_t   lane_in_settings  [LANES];
    lane_settings_t   lane_out_settings [LANES];
    logic [1:0]       side_ready;

    for (genvar side = 0; side < 2; side++) begin : chains
        localparam int FIRST = side * SIDE_LANES;
        localparam int LAST  = FIRST + SIDE_LANES - 1;

        logic [PASS_DOWN:0] down_valid, down_ready;
        chain_slot_t        down_slot     [PASS_DOWN+1];
        lane_settings_t     down_settings [PASS_DOWN+1];
        logic [PASS_UP:0]   up_valid, up_ready;
        chain_slot_t        up_slot [PASS_UP+1];

        assign down_valid[0]    = head_valid[side];
        assign head_ready[side] = down_ready[0];
        assign down_slot[0]     = head_slot[side];
        assign down_settings[0] = head_settings[side];

        for (genvar stage = 0; stage < PASS_DOWN; stage++) begin : down
            trc_pass_stage #(.WIDTH($bits(chain_slot_t))) pass (
                .clk       (core_clk),
                .clr_n     (core_rst_group_n[2 * side]),
                .rst_n     (core_rst_group_n[2 * side]),
                .in_valid  (down_valid[stage]),
                .in_ready  (down_ready[stage]),
                .in_data   (down_slot[stage]),
                .out_valid (down_valid[stage+1]),
                .out_ready (down_ready[stage+1]),
                .out_data  (down_slot[stage+1])
            );

            always_ff @(posedge core_clk or negedge core_rst_group_n[2 * side]) begin
                if (!core_rst_group_n[2 * side]) down_settings[stage+1] <= SETTINGS_RESET;
                else                             down_settings[stage+1] <= down_settings[stage];
            end
        end

        assign lane_in_valid[FIRST]       = down_valid[PASS_DOWN];
        assign down_ready[PASS_DOWN]      = lane_in_ready[FIRST];
        assign lane_in_slot[FIRST]        = down_slot[PASS_DOWN];
        assign lane_in_settings[FIRST]    = down_settings[PASS_DOWN];

        for (genvar lane = FIRST + 1; lane <= LAST; lane++) begin : links
            assign lane_in_valid[lane]      = lane_out_valid[lane-1];
            assign lane_out_ready[lane-1]   = lane_in_ready[lane];
            assign lane_in_slot[lane]       = lane_out_slot[lane-1];
            assign lane_in_settings[lane]   = lane_out_settings[lane-1];
        end

        assign up_valid[0]          = lane_out_valid[LAST];
        assign lane_out_ready[LAST] = up_ready[0];
        assign up_slot[0]           = lane_out_slot[LAST];

        for (genvar stage = 0; stage < PASS_UP; stage++) begin : up
            trc_pass_stage #(.WIDTH($bits(chain_slot_t))) pass (
                .clk       (core_clk),
                .clr_n     (core_rst_group_n[2 * side]),
                .rst_n     (core_rst_group_n[2 * side]),
                .in_valid  (up_valid[stage]),
                .in_ready  (up_ready[stage]),
                .in_data   (up_slot[stage]),
                .out_valid (up_valid[stage+1]),
                .out_ready (up_ready[stage+1]),
                .out_data  (up_slot[stage+1])
            );
        end

        assign tail_valid[side]  = up_valid[PASS_UP];
        assign up_ready[PASS_UP] = tail_ready[side];
        assign tail_slot[side]   = up_slot[PASS_UP];

        // The register unit answers a request of a side in reset at once
        trc_reset_sync side_reset_seen (
            .clk         (core_clk),
            .clr_n       (core_rst_group_n[2 * side] && lane_hold_n[side] && side_rst_n[side]),
            .async_rst_n (core_rst_group_n[2 * side] && lane_hold_n[side] && side_rst_n[side]),
            .rst_n       (side_ready[side])
        );
    end

    for (genvar lane = 0; lane < LANES; lane++) begin : lanes
        localparam int SIDE = lane / SIDE_LANES;

        trc_lane #(.LANE(lane)) receiver (
            .lane_clk          (side_clk[SIDE]),
            .lane_eclk         (side_eclk[SIDE]),
            .lane_clr_n        (lane_rst_lane_n[lane]),
            .lane_rst_in_n     (lane_rst_lane_n[lane]),
            .serial_in         (lane_p[lane]),
            .xoff_request      (xoff_request[lane]),
            .lane_counts       (),
            .core_clk          (core_clk),
            .core_clr_n        (core_rst_group_n[lane / 6]),
            .core_rst_in_n     (core_rst_group_n[lane / 6]),
            .lane_hold_n       (lane_hold_n[SIDE]),
            .lane_freeze_n     (lane_freeze_n[lane]),
            .crossing_clr_n    (crossing_clr_group_n[lane / 6]),
            .fifo_valid        (fifo_valid[lane]),
            .fifo_row          (fifo_row[lane]),
            .fifo_ready        (fifo_ready[lane]),
            .ring_address      (ring_address[lane]),
            .ring_advance      (ring_advance[lane]),
            .ring_data         (ring_data[lane]),
            .written_count     (written_count[lane]),
            .record_consumed   (record_consumed[lane]),
            .drop_done         (drop_done[lane]),
            .status            (lane_status[lane]),
            .dropped           (lane_dropped[lane]),
            .count_late        (count_late[lane]),
            .count_truncated   (count_truncated[lane]),
            .count_drop        (count_drop[lane]),
            .count_parity      (count_parity[lane]),
            .count_discarded   (count_discarded[lane]),
            .lane_enable       (lane_enable[lane]),
            .settings_in       (lane_in_settings[lane]),
            .settings_out      (lane_out_settings[lane]),
            .chain_in_valid    (lane_in_valid[lane]),
            .chain_in_ready    (lane_in_ready[lane]),
            .chain_in          (lane_in_slot[lane]),
            .chain_out_valid   (lane_out_valid[lane]),
            .chain_out_ready   (lane_out_ready[lane]),
            .chain_out         (lane_out_slot[lane])
        );
    end

    // ========================================================================
    // XOFF outputs
    // ========================================================================
    logic [3:0] xoff;

    for (genvar side = 0; side < 2; side++) begin : xoff_sides
        trc_xoff driver (
            .lane_clk      (side_clk[side]),
            .lane_clr_n    (lane_rst_group_n[2 * side + 1]),
            .lane_rst_in_n (lane_rst_group_n[2 * side + 1]),
            .lane_request  (xoff_request[side*SIDE_LANES +: SIDE_LANES]),
            .core_clk      (core_clk),
            .core_clr_n    (core_rst_group_n[2 * side + 1]),
            .core_rst_in_n (core_rst_group_n[2 * side + 1]),
            .link_present  (link_present[side]),
            .lane_hold_n   (lane_hold_n[side]),
            .spill_xoff    (spill_xoff),
            .enable        (xoff_enable[side*2 +: 2]),
            .xoff          (xoff[side*2 +: 2])
        );
    end

    assign xoff_p = xoff;

    // ========================================================================
    // Merge tree
    // ========================================================================
    // Each lane's core-side ports (Interfaces, section 3.1) enter the tree,
    // and the root's link (section 3.3) leaves it without its bound and join
    // token, which end at the root. The count outputs pulse once per event
    // in core_clk.
    logic        event_valid, event_ready, event_last, event_parity_error;
    logic [63:0] event_data;

    trc_merge #(.LANES(LANES)) merge (
        .core_clk        (core_clk),
        .core_clr_n          (core_rst_centre_n),
        .core_rst_in_n       (core_rst_centre_n),
        .core_rst_group_in_n (core_rst_group_n),
        .lane_enable     (lane_enable),
        .link_present    (link_present),
        .fifo_valid      (fifo_valid),
        .fifo_row        (fifo_row),
        .fifo_ready      (fifo_ready),
        .ring_address    (ring_address),
        .ring_advance    (ring_advance),
        .ring_data       (ring_data),
        .written_count   (written_count),
        .record_consumed (record_consumed),
        .drop_done       (drop_done),
        .lane_status     (lane_status),
        .lane_dropped    (lane_dropped),
        .valid           (event_valid),
        .ready           (event_ready),
        .data            (event_data),
        .last            (event_last),
        .parity_error    (event_parity_error),
        .count_drop      (count_drop),
        .count_late      (count_late),
        .count_truncated (count_truncated),
        .count_discarded (count_discarded),
        .count_parity    (count_parity)
    );

    // ========================================================================
    // Encoder and slot builder
    // ========================================================================
    logic        byte_valid, byte_ready, byte_start, logged_valid;
    logic [63:0] byte_data;
    logic [3:0]  byte_count;
    logic [4:0]  logged_lane;
    logic        spill_restart;

    trc_encoder encoder (
        .clk               (core_clk),
        .clr_n             (core_rst_centre_n),
        .rst_in_n          (core_rst_centre_n),
        .restart           (spill_restart),
        .tree_valid        (event_valid),
        .tree_ready        (event_ready),
        .tree_data         (event_data),
        .tree_last         (event_last),
        .tree_parity_error (event_parity_error),
        .byte_valid        (byte_valid),
        .byte_ready        (byte_ready),
        .byte_data         (byte_data),
        .byte_count        (byte_count),
        .byte_start        (byte_start),
        .logged_valid      (logged_valid),
        .logged_lane       (logged_lane)
    );

    logic        slot_valid, slot_ready, slot_last;
    logic [63:0] slot_data;
    logic [15:0] slot_timeout;

    trc_slot_builder slot_builder (
        .clk          (core_clk),
        .clr_n        (core_rst_centre_n),
        .rst_in_n     (core_rst_centre_n),
        .slot_timeout (slot_timeout),
        .restart      (spill_restart),
        .byte_valid   (byte_valid),
        .byte_ready   (byte_ready),
        .byte_data    (byte_data),
        .byte_count   (byte_count),
        .byte_start   (byte_start),
        .slot_valid   (slot_valid),
        .slot_ready   (slot_ready),
        .slot_data    (slot_data),
        .slot_last    (slot_last)
    );

    // ========================================================================
    // Spill ring
    // ========================================================================
    logic        request_valid, request_ready, request_write, write_ready, read_valid;
    logic [15:0] request_slot;
    logic [31:0] write_data, read_data;

    logic        tx_item_valid, tx_item_ready;
    logic [32:0] tx_item_data;

    logic         credit_valid;
    logic [88:0]  credit_data;

    logic [31:0]  spill_raise, spill_release, resend_timeout, status_interval;
    logic [31:0]  events_logged_total, events_lost_total;
    logic [7:0]   slots_written_count, slots_resent_count, credits_ignored_count;
    logic [31:0]  slots_lost_total;
    logic [16:0]  ring_fill;
    logic         session_open;

    trc_spill spill (
        .core_clk              (core_clk),
        .core_clr_n            (core_rst_centre_n),
        .core_rst_in_n         (core_rst_centre_n),
        .sdram_reset_request   (reset_request[2]),
        .slot_valid            (slot_valid),
        .slot_ready            (slot_ready),
        .slot_data             (slot_data),
        .slot_last             (slot_last),
        .events_logged         (events_logged_total),
        .events_lost           (events_lost_total),
        .spill_restart         (spill_restart),
        .spill_raise           (spill_raise),
        .spill_release         (spill_release),
        .resend_timeout        (resend_timeout),
        .status_interval       (status_interval),
        .slots_written_count   (slots_written_count),
        .slots_resent_count    (slots_resent_count),
        .slots_lost_total      (slots_lost_total),
        .credits_ignored_count (credits_ignored_count),
        .ring_fill             (ring_fill),
        .session_open          (session_open),
        .sdram_clk             (sdram_clk),
        .sdram_clr_n           (sdram_rst_centre_n),
        .sdram_rst_in_n        (sdram_rst_centre_n),
        .credit_valid          (credit_valid),
        .credit_data           (credit_data),
        .xoff_outputs          (xoff),
        .spill_xoff            (spill_xoff),
        .request_valid         (request_valid),
        .request_ready         (request_ready),
        .request_write         (request_write),
        .request_slot          (request_slot),
        .write_data            (write_data),
        .write_ready           (write_ready),
        .read_data             (read_data),
        .read_valid            (read_valid),
        .tx_clk                (tx_clk),
        .tx_clr_n              (tx_rst_centre_n),
        .tx_rst_in_n           (tx_rst_centre_n),
        .item_valid            (tx_item_valid),
        .item_ready            (tx_item_ready),
        .item_data             (tx_item_data)
    );

    // ========================================================================
    // SDRAM
    // ========================================================================
    logic        sdram_cke_next, sdram_cs_n_next, sdram_ras_n_next, sdram_cas_n_next, sdram_we_n_next;
    logic [1:0]  sdram_ba_next;
    logic [12:0] sdram_a_next;
    logic [3:0]  sdram_dqm_next;
    logic [31:0] sdram_dq_out, sdram_dq_in;
    logic        sdram_dq_oe;
    logic        controller_read_valid;

    trc_sdram_controller sdram_controller (
        .sdram_clk     (sdram_clk),
        .sdram_clr_n    (sdram_rst_top_n),
        .sdram_rst_in_n (sdram_rst_top_n),
        .request_valid (request_valid),
        .request_ready (request_ready),
        .request_write (request_write),
        .request_slot  (request_slot),
        .write_data    (write_data),
        .write_ready   (write_ready),
        .read_data     (read_data),
        .read_valid    (controller_read_valid),
        .sdram_cke     (sdram_cke_next),
        .sdram_cs_n    (sdram_cs_n_next),
        .sdram_ras_n   (sdram_ras_n_next),
        .sdram_cas_n   (sdram_cas_n_next),
        .sdram_we_n    (sdram_we_n_next),
        .sdram_ba      (sdram_ba_next),
        .sdram_a       (sdram_a_next),
        .sdram_dq_out  (sdram_dq_out),
        .sdram_dq_in   (sdram_dq_in),
        .sdram_dq_oe   (sdram_dq_oe),
        .sdram_dqm     (sdram_dqm_next)
    );

    trc_sdram_io sdram (
        .sdram_clk         (sdram_clk),
        .sdram_clk_shifted (sdram_clk_shifted),
        .sdram_clr_n       (sdram_rst_top_n),
        .sdram_rst_in_n    (sdram_rst_top_n),
        .cke               (sdram_cke_next),
        .cs_n              (sdram_cs_n_next),
        .ras_n             (sdram_ras_n_next),
        .cas_n             (sdram_cas_n_next),
        .we_n              (sdram_we_n_next),
        .ba                (sdram_ba_next),
        .a                 (sdram_a_next),
        .dqm               (sdram_dqm_next),
        .dq_out            (sdram_dq_out),
        .dq_oe             (sdram_dq_oe),
        .dq_in             (sdram_dq_in),
        .read_strobe       (controller_read_valid),
        .read_valid        (read_valid),
        .sdram_clk_pin     (sdram_clk_pin),
        .sdram_cke         (sdram_cke),
        .sdram_cs_n        (sdram_cs_n),
        .sdram_ras_n       (sdram_ras_n),
        .sdram_cas_n       (sdram_cas_n),
        .sdram_we_n        (sdram_we_n),
        .sdram_ba          (sdram_ba),
        .sdram_a           (sdram_a),
        .sdram_dqm         (sdram_dqm),
        .sdram_dq          (sdram_dq)
    );

    // ========================================================================
    // Ethernet MAC
    // ========================================================================
    logic        request_valid_rx, request_ready_rx, request_open;
    logic [32:0] request_data_rx;
    logic        response_valid, response_ready, response_complete, response_abort;
    logic [32:0] response_data;
    logic [31:0] card_ip;
    logic [47:0] card_mac;
    logic [7:0]  frames_dropped_count, fcs_error_count, slots_sent_count, response_sent_count;

    trc_mac mac (
        .tx_clk               (tx_clk),
        .tx_clk_90            (tx_clk_90),
        .tx_clr_n             (tx_rst_top_n),
        .tx_rst_in_n          (tx_rst_top_n),
        .rx_clk               (rx_clk),
        .rx_clr_n             (rx_rst_top_n),
        .rx_rst_in_n          (rx_rst_stages_n),
        .core_clk             (core_clk),
        .core_clr_n           (core_rst_top_n),
        .core_rst_in_n        (core_rst_top_n),
        .sdram_clk            (sdram_clk),
        .sdram_clr_n          (sdram_rst_top_n),
        .sdram_rst_in_n       (sdram_rst_top_n),
        .rgmii_txc            (rgmii_txc),
        .rgmii_txd            (rgmii_txd),
        .rgmii_tx_ctl         (rgmii_tx_ctl),
        .rgmii_rxd            (rgmii_rxd),
        .rgmii_rx_ctl         (rgmii_rx_ctl),
        .card_ip              (card_ip),
        .card_mac             (card_mac),
        .item_valid           (tx_item_valid),
        .item_ready           (tx_item_ready),
        .item_data            (tx_item_data),
        .credit_valid         (credit_valid),
        .credit_data          (credit_data),
        .request_valid        (request_valid_rx),
        .request_ready        (request_ready_rx),
        .request_data         (request_data_rx),
        .request_open         (request_open),
        .response_valid       (response_valid),
        .response_ready       (response_ready),
        .response_data        (response_data),
        .response_complete    (response_complete),
        .response_abort       (response_abort),
        .frames_dropped_count (frames_dropped_count),
        .fcs_error_count      (fcs_error_count),
        .slots_sent_count     (slots_sent_count),
        .response_sent_count  (response_sent_count)
    );

    // ========================================================================
    // Registers, counters and flash
    // ========================================================================
    logic [15:0] status_levels;

    // STATUS bits: PLL locks, link clocks, RXC, XOFF outputs, session
    assign status_levels = {6'b0, session_open, xoff, rx_clock_present, link_present,
                            sdram_pll_locked, core_pll_locked};

    trc_regs regs (
        .core_clk              (core_clk),
        .core_clr_n            (core_rst_top_n),
        .core_rst_in_n         (core_rst_top_n),
        .request_valid         (request_valid_rx),
        .request_ready         (request_ready_rx),
        .request_data          (request_data_rx),
        .request_open          (request_open),
        .response_valid        (response_valid),
        .response_ready        (response_ready),
        .response_data         (response_data),
        .response_complete     (response_complete),
        .response_abort        (response_abort),
        .response_sent_count   (response_sent_count),
        .control               (reset_request),
        .xoff_enable           (xoff_enable),
        .spill_raise           (spill_raise),
        .spill_release         (spill_release),
        .slot_timeout          (slot_timeout),
        .resend_timeout        (resend_timeout),
        .status_interval       (status_interval),
        .card_ip               (card_ip),
        .card_mac              (card_mac),
        .status_levels         (status_levels),
        .settings              (head_settings),
        .side_ready            (side_ready),
        .chain_out_valid       (head_valid),
        .chain_out_ready       (head_ready),
        .chain_out             (head_slot),
        .chain_in_valid        (tail_valid),
        .chain_in_ready        (tail_ready),
        .chain_in              (tail_slot),
        .logged_valid          (logged_valid),
        .logged_lane           (logged_lane),
        .slots_written_count   (slots_written_count),
        .slots_sent_count      (slots_sent_count),
        .slots_resent_count    (slots_resent_count),
        .slots_lost_total      (slots_lost_total),
        .credits_ignored_count (credits_ignored_count),
        .frames_dropped_count  (frames_dropped_count),
        .fcs_error_count       (fcs_error_count),
        .ring_fill             (ring_fill),
        .events_logged_total   (events_logged_total),
        .events_lost_total     (events_lost_total),
        .flash_cs_n            (flash_cs_n),
        .flash_mosi            (flash_mosi),
        .flash_miso            (flash_miso),
        .reload_request        (reload_request)
    );

    // ========================================================================
    // Board control
    // ========================================================================
    logic reload_active;

    trc_board board (
        .core_clk         (core_clk),
        .core_clr_n       (core_rst_top_n),
        .core_rst_in_n    (core_rst_top_n),
        .reload_request   (reload_request),
        .plls_locked      (core_pll_locked && sdram_pll_locked),
        .link_present     (link_present),
        .rx_clock_present (rx_clock_present),
        .xoff             (xoff),
        .phy_reset_active (phy_reset_active),
        .phy_reset_n      (phy_reset_n),
        .reload_active    (reload_active),
        .led              (led)
    );

    // PROGRAMN is pulled up on the board and only ever pulled low from here.
    assign program_n = reload_active ? 1'b0 : 1'bz;

    // MDC is held low and MDIO is an unused input, so the PHY runs on its
    // strap settings. A constant z on an inout reads as x in some front ends.
    assign mdc = 1'b0;

endmodule
