// ============================================================================
// trc_mac.sv
// Gigabit MAC with UDP framing and its crossings
// ============================================================================

module trc_mac (
    // Each domain's clear reaches its flip-flops and final stages, and its
    // stage input is the parent of its stages and pairing clears. The two
    // are copies of one reset stage, equal at every edge, so that each can
    // be placed beside its own loads.
    input  logic         tx_clk,
    input  logic         tx_clk_90,
    input  logic         tx_clr_n,
    input  logic         tx_rst_in_n,
    input  logic         rx_clk,
    input  logic         rx_clr_n,
    input  logic         rx_rst_in_n,
    input  logic         core_clk,
    input  logic         core_clr_n,
    input  logic         core_rst_in_n,
    input  logic         sdram_clk,
    input  logic         sdram_clr_n,
    input  logic         sdram_rst_in_n,

    // RGMII
    output logic         rgmii_txc,
    output logic [3:0]   rgmii_txd,
    output logic         rgmii_tx_ctl,
    input  logic [3:0]   rgmii_rxd,
    input  logic         rgmii_rx_ctl,

    // Card address, core_clk
    input  logic [31:0]  card_ip,
    input  logic [47:0]  card_mac,

    // Transmit items, tx_clk
    input  logic         item_valid,
    output logic         item_ready,
    input  logic [32:0]  item_data,

    // Credits and session opens, sdram_clk
    output logic         credit_valid,
    output logic [88:0]  credit_data,

    // Register requests and responses, core_clk. request_open falls
    // without notice when a receive reset flushes the request FIFO.
    output logic         request_valid,
    input  logic         request_ready,
    output logic [32:0]  request_data,
    output logic         request_open,
    input  logic         response_valid,
    output logic         response_ready,
    input  logic [32:0]  response_data,
    input  logic         response_complete,
    input  logic         response_abort,

    // Counts, core_clk
    output logic [7:0]   frames_dropped_count,
    output logic [7:0]   fcs_error_count,
    output logic [7:0]   slots_sent_count,
    output logic [7:0]   response_sent_count
);

    // Final reset stages
    logic tx_rst_n, rx_rst_n, core_rst_n, sdram_rst_n;

    trc_reset_stage tx_reset_stage (
        .clk      (tx_clk),
        .clr_n    (tx_clr_n),
        .rst_in_n (tx_rst_in_n),
        .rst_n    (tx_rst_n)
    );

    trc_reset_stage rx_reset_stage (
        .clk      (rx_clk),
        .clr_n    (rx_clr_n),
        .rst_in_n (rx_rst_in_n),
        .rst_n    (rx_rst_n)
    );

    trc_reset_stage core_reset_stage (
        .clk      (core_clk),
        .clr_n    (core_clr_n),
        .rst_in_n (core_rst_in_n),
        .rst_n    (core_rst_n)
    );

    trc_reset_stage sdram_reset_stage (
        .clk      (sdram_clk),
        .clr_n    (sdram_clr_n),
        .rst_in_n (sdram_rst_in_n),
        .rst_n    (sdram_rst_n)
    );

    // ------------------------------------------------------------------------
    // Reset pairing
    // ------------------------------------------------------------------------

    // Each crossing port is held while either of its two domains is in reset.
    // A far reset enters the near domain through a reset synchronizer, so it
    // closes the near side of every crossing as it asserts, and the near side
    // opens on the third near edge after the far side is released. The two
    // sides of a crossing are therefore flushed together, and a side that
    // resets alone is never followed by a transfer from the other side.
    logic core_seen_at_rx, tx_seen_at_rx, sdram_seen_at_rx;
    logic rx_seen_at_core, tx_seen_at_core;
    logic rx_seen_at_tx, core_seen_at_tx;
    logic rx_seen_at_sdram;

    trc_reset_sync #(.STAGES(2)) core_reset_at_rx  (.clk(rx_clk),    .clr_n(core_rst_n),  .async_rst_n(1'b1), .rst_n(core_seen_at_rx));
    trc_reset_sync #(.STAGES(2)) tx_reset_at_rx    (.clk(rx_clk),    .clr_n(tx_rst_n),    .async_rst_n(1'b1), .rst_n(tx_seen_at_rx));
    trc_reset_sync #(.STAGES(2)) sdram_reset_at_rx (.clk(rx_clk),    .clr_n(sdram_rst_n), .async_rst_n(1'b1), .rst_n(sdram_seen_at_rx));
    trc_reset_sync #(.STAGES(2)) rx_reset_at_core  (.clk(core_clk),  .clr_n(rx_rst_n),    .async_rst_n(1'b1), .rst_n(rx_seen_at_core));
    trc_reset_sync #(.STAGES(2)) tx_reset_at_core  (.clk(core_clk),  .clr_n(tx_rst_n),    .async_rst_n(1'b1), .rst_n(tx_seen_at_core));
    trc_reset_sync #(.STAGES(2)) rx_reset_at_tx    (.clk(tx_clk),    .clr_n(rx_rst_n),    .async_rst_n(1'b1), .rst_n(rx_seen_at_tx));
    trc_reset_sync #(.STAGES(2)) core_reset_at_tx  (.clk(tx_clk),    .clr_n(core_rst_n),  .async_rst_n(1'b1), .rst_n(core_seen_at_tx));
    trc_reset_sync #(.STAGES(2)) rx_reset_at_sdram (.clk(sdram_clk), .clr_n(rx_rst_n),    .async_rst_n(1'b1), .rst_n(rx_seen_at_sdram));

    // Each pairing of a near and a far domain has a clear stage and a hold
    // stage for every crossing cell. They are siblings of the near domain's
    // final stage and release on its edge. Their clear is the AND of the near
    // parent and the far reset as seen in the near clock, both flip-flop
    // outputs, so it cannot glitch low, and it releases on a near edge. The
    // clear stage is the only asynchronous clear of the pairing, and each
    // cell takes its hold from its own stage, which is placed beside the
    // cell. The credit crossing is the only cell of its pairings. Its
    // destination takes one stage for both, and its source a hold stage of
    // its own, which drives the held data enables and is placed beside them.
    logic rx_core_parent_n, rx_tx_parent_n, rx_sdram_parent_n;
    logic core_rx_parent_n, core_tx_parent_n;
    logic tx_rx_parent_n, tx_core_parent_n;
    logic sdram_rx_parent_n;

    assign rx_core_parent_n  = rx_rst_in_n && core_seen_at_rx;
    assign rx_tx_parent_n    = rx_rst_in_n && tx_seen_at_rx;
    assign rx_sdram_parent_n = rx_rst_in_n && sdram_seen_at_rx;
    assign core_rx_parent_n  = core_rst_in_n && rx_seen_at_core;
    assign core_tx_parent_n  = core_rst_in_n && tx_seen_at_core;
    assign tx_rx_parent_n    = tx_rst_in_n && rx_seen_at_tx;
    assign tx_core_parent_n  = tx_rst_in_n && core_seen_at_tx;
    assign sdram_rx_parent_n = sdram_rst_in_n && rx_seen_at_sdram;

    // Receive side
    logic rx_core_clr_n, address_to_rx_destination_rst_n, receive_core_rst_n, request_fifo_write_rst_n;
    logic rx_tx_clr_n, reply_to_tx_source_rst_n, arp_to_tx_source_rst_n, destination_to_tx_source_rst_n;
    logic rx_sdram_rst_n, credit_to_sdram_source_rst_n, receive_rst_n;

    trc_reset_stage rx_core_stage                       (.clk(rx_clk),    .clr_n(rx_core_parent_n),  .rst_in_n(rx_rst_in_n),    .rst_n(rx_core_clr_n));
    trc_reset_stage address_to_rx_destination_stage     (.clk(rx_clk),    .clr_n(rx_core_parent_n),  .rst_in_n(rx_rst_in_n),    .rst_n(address_to_rx_destination_rst_n));
    trc_reset_stage receive_core_stage                  (.clk(rx_clk),    .clr_n(rx_core_parent_n),  .rst_in_n(rx_rst_in_n),    .rst_n(receive_core_rst_n));
    trc_reset_stage request_fifo_write_stage            (.clk(rx_clk),    .clr_n(rx_core_parent_n),  .rst_in_n(rx_rst_in_n),    .rst_n(request_fifo_write_rst_n));
    trc_reset_stage rx_tx_stage                         (.clk(rx_clk),    .clr_n(rx_tx_parent_n),    .rst_in_n(rx_rst_in_n),    .rst_n(rx_tx_clr_n));
    trc_reset_stage reply_to_tx_source_stage            (.clk(rx_clk),    .clr_n(rx_tx_parent_n),    .rst_in_n(rx_rst_in_n),    .rst_n(reply_to_tx_source_rst_n));
    trc_reset_stage arp_to_tx_source_stage              (.clk(rx_clk),    .clr_n(rx_tx_parent_n),    .rst_in_n(rx_rst_in_n),    .rst_n(arp_to_tx_source_rst_n));
    trc_reset_stage destination_to_tx_source_stage      (.clk(rx_clk),    .clr_n(rx_tx_parent_n),    .rst_in_n(rx_rst_in_n),    .rst_n(destination_to_tx_source_rst_n));
    trc_reset_stage rx_sdram_stage                      (.clk(rx_clk),    .clr_n(rx_sdram_parent_n), .rst_in_n(rx_rst_in_n),    .rst_n(rx_sdram_rst_n));
    trc_reset_stage credit_to_sdram_source_stage        (.clk(rx_clk),    .clr_n(rx_sdram_parent_n), .rst_in_n(rx_rst_in_n),    .rst_n(credit_to_sdram_source_rst_n));
    trc_reset_stage receive_stage                       (.clk(rx_clk),    .clr_n(rx_clr_n),          .rst_in_n(rx_rst_in_n),    .rst_n(receive_rst_n));

    // Core side
    logic core_rx_clr_n, address_to_rx_source_rst_n, request_fifo_read_rst_n;
    logic core_tx_clr_n, address_to_tx_source_rst_n, response_fifo_write_rst_n, complete_to_tx_source_rst_n;

    trc_reset_stage core_rx_stage                       (.clk(core_clk),  .clr_n(core_rx_parent_n),  .rst_in_n(core_rst_in_n),  .rst_n(core_rx_clr_n));
    trc_reset_stage address_to_rx_source_stage          (.clk(core_clk),  .clr_n(core_rx_parent_n),  .rst_in_n(core_rst_in_n),  .rst_n(address_to_rx_source_rst_n));
    trc_reset_stage request_fifo_read_stage             (.clk(core_clk),  .clr_n(core_rx_parent_n),  .rst_in_n(core_rst_in_n),  .rst_n(request_fifo_read_rst_n));
    trc_reset_stage core_tx_stage                       (.clk(core_clk),  .clr_n(core_tx_parent_n),  .rst_in_n(core_rst_in_n),  .rst_n(core_tx_clr_n));
    trc_reset_stage address_to_tx_source_stage          (.clk(core_clk),  .clr_n(core_tx_parent_n),  .rst_in_n(core_rst_in_n),  .rst_n(address_to_tx_source_rst_n));
    trc_reset_stage response_fifo_write_stage           (.clk(core_clk),  .clr_n(core_tx_parent_n),  .rst_in_n(core_rst_in_n),  .rst_n(response_fifo_write_rst_n));
    trc_reset_stage complete_to_tx_source_stage         (.clk(core_clk),  .clr_n(core_tx_parent_n),  .rst_in_n(core_rst_in_n),  .rst_n(complete_to_tx_source_rst_n));

    // Transmit side
    logic tx_rx_clr_n, reply_to_tx_destination_rst_n, arp_to_tx_destination_rst_n, destination_to_tx_destination_rst_n;
    logic tx_core_clr_n, address_to_tx_destination_rst_n, response_fifo_read_rst_n, complete_to_tx_destination_rst_n;
    logic transmit_rst_n, item_port_rst_n;

    trc_reset_stage tx_rx_stage                         (.clk(tx_clk),    .clr_n(tx_rx_parent_n),    .rst_in_n(tx_rst_in_n),    .rst_n(tx_rx_clr_n));
    trc_reset_stage reply_to_tx_destination_stage       (.clk(tx_clk),    .clr_n(tx_rx_parent_n),    .rst_in_n(tx_rst_in_n),    .rst_n(reply_to_tx_destination_rst_n));
    trc_reset_stage arp_to_tx_destination_stage         (.clk(tx_clk),    .clr_n(tx_rx_parent_n),    .rst_in_n(tx_rst_in_n),    .rst_n(arp_to_tx_destination_rst_n));
    trc_reset_stage destination_to_tx_destination_stage (.clk(tx_clk),    .clr_n(tx_rx_parent_n),    .rst_in_n(tx_rst_in_n),    .rst_n(destination_to_tx_destination_rst_n));
    trc_reset_stage tx_core_stage                       (.clk(tx_clk),    .clr_n(tx_core_parent_n),  .rst_in_n(tx_rst_in_n),    .rst_n(tx_core_clr_n));
    trc_reset_stage address_to_tx_destination_stage     (.clk(tx_clk),    .clr_n(tx_core_parent_n),  .rst_in_n(tx_rst_in_n),    .rst_n(address_to_tx_destination_rst_n));
    trc_reset_stage response_fifo_read_stage            (.clk(tx_clk),    .clr_n(tx_core_parent_n),  .rst_in_n(tx_rst_in_n),    .rst_n(response_fifo_read_rst_n));
    trc_reset_stage complete_to_tx_destination_stage    (.clk(tx_clk),    .clr_n(tx_core_parent_n),  .rst_in_n(tx_rst_in_n),    .rst_n(complete_to_tx_destination_rst_n));
    trc_reset_stage transmit_stage                      (.clk(tx_clk),    .clr_n(tx_core_parent_n),  .rst_in_n(tx_rst_in_n),    .rst_n(transmit_rst_n));
    trc_reset_stage item_port_stage                     (.clk(tx_clk),    .clr_n(tx_core_parent_n),  .rst_in_n(tx_rst_in_n),    .rst_n(item_port_rst_n));

    // SDRAM side
    logic sdram_rx_rst_n;

    trc_reset_stage sdram_rx_stage                      (.clk(sdram_clk), .clr_n(sdram_rx_parent_n), .rst_in_n(sdram_rst_in_n), .rst_n(sdram_rx_rst_n));

`ifdef TRC_RESET_CHECKS
    // Crossing stage check
    // The cells behind a hold stage are cleared by the clear stage of its
    // pairing, so the two must be equal at every edge.
    always @(negedge rx_clk)
        if ({address_to_rx_destination_rst_n, receive_core_rst_n, request_fifo_write_rst_n} != {3{rx_core_clr_n}}
            || {reply_to_tx_source_rst_n, arp_to_tx_source_rst_n, destination_to_tx_source_rst_n} != {3{rx_tx_clr_n}}
            || credit_to_sdram_source_rst_n != rx_sdram_rst_n)
            $error("trc_mac: a receive hold stage differs from its clear stage");

    always @(negedge core_clk)
        if ({address_to_rx_source_rst_n, request_fifo_read_rst_n} != {2{core_rx_clr_n}}
            || {address_to_tx_source_rst_n, response_fifo_write_rst_n, complete_to_tx_source_rst_n} != {3{core_tx_clr_n}})
            $error("trc_mac: a core hold stage differs from its clear stage");

    always @(negedge tx_clk)
        if ({reply_to_tx_destination_rst_n, arp_to_tx_destination_rst_n, destination_to_tx_destination_rst_n} != {3{tx_rx_clr_n}}
            || {address_to_tx_destination_rst_n, response_fifo_read_rst_n, complete_to_tx_destination_rst_n,
                transmit_rst_n, item_port_rst_n} != {5{tx_core_clr_n}})
            $error("trc_mac: a transmit hold stage differs from its clear stage");
`endif

    // ------------------------------------------------------------------------
    // Card address to both MAC domains
    // ------------------------------------------------------------------------

    // Both crossings repeat without pause, so a new address arrives within
    // a few cycles of either clock and no copy is kept for a change compare.
    logic        address_at_rx_valid, address_at_tx_valid;
    logic [79:0] address_at_rx, address_at_tx;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [1:0]  address_taken;  // always requesting
    /* verilator lint_on UNUSEDSIGNAL */

    trc_handshake #(.WIDTH(80), .DATA_CLEAR(1'b0)) address_to_rx (
        .source_clk        (core_clk),
        .source_clr_n      (core_rx_clr_n),
        .source_rst_n      (address_to_rx_source_rst_n),
        .source_valid      (1'b1),
        .source_ready      (address_taken[0]),
        .source_data       ({card_mac, card_ip}),
        .destination_clk   (rx_clk),
        .destination_clr_n (rx_core_clr_n),
        .destination_rst_n (address_to_rx_destination_rst_n),
        .destination_valid (address_at_rx_valid),
        .destination_data  (address_at_rx)
    );

    trc_handshake #(.WIDTH(80), .DATA_CLEAR(1'b0)) address_to_tx (
        .source_clk        (core_clk),
        .source_clr_n      (core_tx_clr_n),
        .source_rst_n      (address_to_tx_source_rst_n),
        .source_valid      (1'b1),
        .source_ready      (address_taken[1]),
        .source_data       ({card_mac, card_ip}),
        .destination_clk   (tx_clk),
        .destination_clr_n (tx_core_clr_n),
        .destination_rst_n (address_to_tx_destination_rst_n),
        .destination_valid (address_at_tx_valid),
        .destination_data  (address_at_tx)
    );

    // ------------------------------------------------------------------------
    // Count resets
    // ------------------------------------------------------------------------

    // The dropped, FCS error and sent counts, with the sources of their Gray
    // crossings, follow only the core reset. A reset of their own domain
    // then never shows at the counters as a restart, whatever its length.
    logic rx_count_clr_n, tx_count_clr_n;

    trc_reset_sync rx_count_reset (
        .clk(rx_clk), .clr_n(core_rst_n), .async_rst_n(core_rst_n), .rst_n(rx_count_clr_n)
    );

    trc_reset_sync tx_count_reset (
        .clk(tx_clk), .clr_n(core_rst_n), .async_rst_n(core_rst_n), .rst_n(tx_count_clr_n)
    );

    // ------------------------------------------------------------------------
    // Receive path
    // ------------------------------------------------------------------------

    logic         rx_valid, rx_error;
    logic [7:0]   rx_byte;

    trc_rgmii_rx rgmii_rx (
        .rx_clk       (rx_clk),
        .rx_clr_n     (rx_clr_n),
        .rx_rst_n     (rx_rst_n),
        .rgmii_rxd    (rgmii_rxd),
        .rgmii_rx_ctl (rgmii_rx_ctl),
        .rx_valid     (rx_valid),
        .rx_error     (rx_error),
        .rx_byte      (rx_byte)
    );

    logic         arp_valid, arp_ready;
    logic [79:0]  arp_data;
    logic         destination_valid, destination_ready;
    logic [111:0] destination_data;
    logic         credit_source_valid, credit_source_ready;
    logic [88:0]  credit_source_data;
    logic         reply_valid;
    logic [95:0]  reply_data;
    logic         staged_valid;
    /* verilator lint_off UNUSEDSIGNAL */
    logic         staged_ready;  // the copy starts only when the request fits
    /* verilator lint_on UNUSEDSIGNAL */
    logic [32:0]  staged_data;
    logic [9:0]   staged_used;
    logic [7:0]   rx_dropped, rx_fcs_errors;

    trc_mac_rx receive (
        .rx_clk               (rx_clk),
        .rx_clr_n             (rx_clr_n),
        .rx_rst_n             (receive_rst_n),
        .rx_valid             (rx_valid),
        .rx_error             (rx_error),
        .rx_byte              (rx_byte),
        .core_side_clr_n      (rx_core_clr_n),
        .core_side_rst_n      (receive_core_rst_n),
        .address_valid        (address_at_rx_valid),
        .address_data         (address_at_rx),
        .arp_valid            (arp_valid),
        .arp_ready            (arp_ready),
        .arp_data             (arp_data),
        .destination_valid    (destination_valid),
        .destination_ready    (destination_ready),
        .destination_data     (destination_data),
        .credit_valid         (credit_source_valid),
        .credit_ready         (credit_source_ready),
        .credit_data          (credit_source_data),
        .reply_valid          (reply_valid),
        .reply_data           (reply_data),
        .request_valid        (staged_valid),
        .request_data         (staged_data),
        .request_used         (staged_used),
        .count_clr_n          (rx_count_clr_n),
        .frames_dropped_count (rx_dropped),
        .fcs_error_count      (rx_fcs_errors)
    );

    // ------------------------------------------------------------------------
    // Receive crossings
    // ------------------------------------------------------------------------

    logic         arp_at_tx_valid, destination_at_tx_valid;
    logic [79:0]  arp_at_tx;
    logic [111:0] destination_at_tx;

    // The transmit path loses its log destination in its own reset, so the
    // last one taken is kept here and offered again after every reset of
    // either side of its crossing. The copy lasts as long as its session,
    // so only the SDRAM reset clears it, which the core reset also asserts.
    // The copy is loaded while a destination waits, not when it is taken,
    // which gives the same value because the receive path holds the data
    // until the transfer. The crossing's ready then stays off its enables.
    logic         destination_kept, destination_owed;
    logic [111:0] kept_destination;
    logic         destination_offer, destination_taken;

    // After a receive reset this side of the crossing opens a few transmit
    // cycles before the other, so the kept copy waits until the transmit
    // side is seen open.
    logic         destination_open;

    trc_sync destination_open_sync (
        .clk      (rx_clk),
        .clr_n    (rx_tx_clr_n),
        .rst_n    (destination_to_tx_source_rst_n),
        .async_in (destination_to_tx_destination_rst_n),
        .sync_out (destination_open)
    );

    assign destination_offer = destination_valid || (destination_owed && destination_open);
    assign destination_taken = destination_offer && destination_ready;

    // Neither the valid nor the ready is high in a receive reset, so the
    // flags need no hold.
    always_ff @(posedge rx_clk or negedge sdram_seen_at_rx) begin
        if (!sdram_seen_at_rx) begin
            destination_kept <= 1'b0;
            destination_owed <= 1'b0;
        end else begin
            if (destination_valid && destination_ready) destination_kept <= 1'b1;
            if (!destination_to_tx_source_rst_n) destination_owed <= destination_kept;
            else if (destination_taken)          destination_owed <= 1'b0;
        end
    end

    // The copy is read only once destination_kept is set, so it needs no
    // clear, and destination_valid stays low in reset, so it needs no hold.
    always_ff @(posedge rx_clk) begin
        if (destination_valid) kept_destination <= destination_data;
    end

    // Status datagrams of session 0 go to the sender of the latest credit,
    // because no session gives a destination then. A sender that arrives
    // while the crossing is busy waits here, and a newer one replaces it.
    logic         reply_owed, reply_ready, reply_at_tx_valid;
    logic [95:0]  reply_waiting, reply_at_tx;

    always_ff @(posedge rx_clk or negedge rx_clr_n) begin
        if (!rx_clr_n)       reply_owed <= 1'b0;
        else if (rx_rst_n) begin
            if (reply_valid)                     reply_owed <= 1'b1;
            else if (reply_owed && reply_ready) reply_owed <= 1'b0;
        end
    end

    always_ff @(posedge rx_clk) begin
        if (reply_valid) reply_waiting <= reply_data;
    end

    trc_handshake #(.WIDTH(96), .DATA_CLEAR(1'b0)) reply_to_tx (
        .source_clk        (rx_clk),
        .source_clr_n      (rx_tx_clr_n),
        .source_rst_n      (reply_to_tx_source_rst_n),
        .source_valid      (reply_owed),
        .source_ready      (reply_ready),
        .source_data       (reply_waiting),
        .destination_clk   (tx_clk),
        .destination_clr_n (tx_rx_clr_n),
        .destination_rst_n (reply_to_tx_destination_rst_n),
        .destination_valid (reply_at_tx_valid),
        .destination_data  (reply_at_tx)
    );

    trc_handshake #(.WIDTH(80), .DATA_CLEAR(1'b0)) arp_to_tx (
        .source_clk        (rx_clk),
        .source_clr_n      (rx_tx_clr_n),
        .source_rst_n      (arp_to_tx_source_rst_n),
        .source_valid      (arp_valid),
        .source_ready      (arp_ready),
        .source_data       (arp_data),
        .destination_clk   (tx_clk),
        .destination_clr_n (tx_rx_clr_n),
        .destination_rst_n (arp_to_tx_destination_rst_n),
        .destination_valid (arp_at_tx_valid),
        .destination_data  (arp_at_tx)
    );

    trc_handshake #(.WIDTH(112), .DATA_CLEAR(1'b0)) destination_to_tx (
        .source_clk        (rx_clk),
        .source_clr_n      (rx_tx_clr_n),
        .source_rst_n      (destination_to_tx_source_rst_n),
        .source_valid      (destination_offer),
        .source_ready      (destination_ready),
        .source_data       (destination_valid ? destination_data : kept_destination),
        .destination_clk   (tx_clk),
        .destination_clr_n (tx_rx_clr_n),
        .destination_rst_n (destination_to_tx_destination_rst_n),
        .destination_valid (destination_at_tx_valid),
        .destination_data  (destination_at_tx)
    );

    trc_handshake #(.WIDTH(89), .DATA_CLEAR(1'b0)) credit_to_sdram (
        .source_clk        (rx_clk),
        .source_clr_n      (rx_sdram_rst_n),
        .source_rst_n      (credit_to_sdram_source_rst_n),
        .source_valid      (credit_source_valid),
        .source_ready      (credit_source_ready),
        .source_data       (credit_source_data),
        .destination_clk   (sdram_clk),
        .destination_clr_n (sdram_rx_rst_n),
        .destination_rst_n (sdram_rx_rst_n),
        .destination_valid (credit_valid),
        .destination_data  (credit_data)
    );

    logic        fifo_request_valid, fifo_request_ready;
    logic [32:0] fifo_request_data;

    trc_async_fifo #(.WIDTH(33), .DEPTH_LOG2(9)) request_fifo (
        .write_clk   (rx_clk),
        .write_clr_n (rx_core_clr_n),
        .write_rst_n (request_fifo_write_rst_n),
        .write_valid (staged_valid),
        .write_ready (staged_ready),
        .write_data  (staged_data),
        .write_used  (staged_used),
        .read_clk    (core_clk),
        .read_clr_n  (core_rx_clr_n),
        .read_rst_n  (request_fifo_read_rst_n),
        .read_valid  (fifo_request_valid),
        .read_ready  (fifo_request_ready),
        .read_data   (fifo_request_data),
        /* verilator lint_off PINCONNECTEMPTY */
        .read_written(),
        /* verilator lint_on PINCONNECTEMPTY */
        .write_commit(1'b0),
        .write_abort (1'b0)
    );

    // Request stage
    // The block RAM output route and the register unit's decode did not fit
    // in one core cycle together, so the words pass a stage whose ready is a
    // flip-flop. It is cleared and held with the FIFO's read side, which
    // flushes the two together under request_open.
    trc_skid_stage #(.WIDTH(33)) request_stage (
        .clk       (core_clk),
        .clr_n     (core_rx_clr_n),
        .rst_n     (request_fifo_read_rst_n),
        .in_valid  (fifo_request_valid),
        .in_ready  (fifo_request_ready),
        .in_data   (fifo_request_data),
        .out_valid (request_valid),
        .out_ready (request_ready),
        .out_data  (request_data)
    );

    assign request_open = request_fifo_read_rst_n;

    trc_gray_sync #(.WIDTH(8)) dropped_to_core (
        .source_clk(rx_clk), .source_clr_n(rx_count_clr_n), .source_rst_n(rx_count_clr_n), .source_count(rx_dropped),
        .destination_clk(core_clk), .destination_clr_n(core_clr_n), .destination_rst_n(core_rst_n),
        .destination_count(frames_dropped_count)
    );

    trc_gray_sync #(.WIDTH(8)) fcs_errors_to_core (
        .source_clk(rx_clk), .source_clr_n(rx_count_clr_n), .source_rst_n(rx_count_clr_n), .source_count(rx_fcs_errors),
        .destination_clk(core_clk), .destination_clr_n(core_clr_n), .destination_rst_n(core_rst_n),
        .destination_count(fcs_error_count)
    );

    // ------------------------------------------------------------------------
    // Response crossing
    // ------------------------------------------------------------------------

    logic        tx_response_valid, tx_response_ready;
    logic [32:0] tx_response_data;
    logic [7:0]  responses_complete, responses_complete_at_tx;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [9:0]  response_used;  // whole responses are counted instead
    /* verilator lint_on UNUSEDSIGNAL */

    // The transmit path sees only whole responses. A response whose request
    // is cut by a receive reset is taken back by the register unit.
    trc_async_fifo #(.WIDTH(33), .DEPTH_LOG2(9), .COMMIT(1'b1)) response_fifo (
        .write_clk   (core_clk),
        .write_clr_n (core_tx_clr_n),
        .write_rst_n (response_fifo_write_rst_n),
        .write_valid (response_valid),
        .write_ready (response_ready),
        .write_data  (response_data),
        .write_used  (response_used),
        .read_clk    (tx_clk),
        .read_clr_n  (tx_core_clr_n),
        .read_rst_n  (response_fifo_read_rst_n),
        .read_valid  (tx_response_valid),
        .read_ready  (tx_response_ready),
        .read_data   (tx_response_data),
        /* verilator lint_off PINCONNECTEMPTY */
        .read_written(),
        /* verilator lint_on PINCONNECTEMPTY */
        .write_commit(response_complete),
        .write_abort (response_abort)
    );

    // Whole responses only, so that the frame never waits for a word
    always_ff @(posedge core_clk or negedge core_tx_clr_n) begin
        if (!core_tx_clr_n)         responses_complete <= '0;
        else if (complete_to_tx_source_rst_n) begin
            if (response_complete) responses_complete <= responses_complete + 1'b1;
        end
    end

    trc_gray_sync #(.WIDTH(8)) complete_to_tx (
        .source_clk(core_clk), .source_clr_n(core_tx_clr_n), .source_rst_n(complete_to_tx_source_rst_n), .source_count(responses_complete),
        .destination_clk(tx_clk), .destination_clr_n(tx_core_clr_n), .destination_rst_n(complete_to_tx_destination_rst_n),
        .destination_count(responses_complete_at_tx)
    );

    // ------------------------------------------------------------------------
    // Transmit path
    // ------------------------------------------------------------------------

    logic       tx_enable;
    logic [7:0] tx_byte;
    logic [7:0] tx_slots_sent, tx_responses_sent;

    trc_mac_tx transmit (
        .tx_clk                  (tx_clk),
        .tx_clr_n                (tx_core_clr_n),
        .tx_rst_n                (transmit_rst_n),
        .item_rst_n              (item_port_rst_n),
        .address_valid           (address_at_tx_valid),
        .address_data            (address_at_tx),
        .arp_valid               (arp_at_tx_valid),
        .arp_data                (arp_at_tx),
        .destination_valid       (destination_at_tx_valid),
        .destination_data        (destination_at_tx),
        .reply_valid             (reply_at_tx_valid),
        .reply_data              (reply_at_tx),
        .response_valid          (tx_response_valid),
        .response_ready          (tx_response_ready),
        .response_data           (tx_response_data),
        .response_complete_count (responses_complete_at_tx),
        .item_valid              (item_valid),
        .item_ready              (item_ready),
        .item_data               (item_data),
        .tx_enable               (tx_enable),
        .tx_byte                 (tx_byte),
        .count_clr_n             (tx_count_clr_n),
        .slots_sent_count        (tx_slots_sent),
        .response_sent_count     (tx_responses_sent)
    );

    trc_rgmii_tx rgmii_tx (
        .tx_clk       (tx_clk),
        .tx_clk_90    (tx_clk_90),
        .tx_clr_n     (tx_clr_n),
        .tx_rst_n     (tx_rst_n),
        .tx_enable    (tx_enable),
        .tx_byte      (tx_byte),
        .rgmii_txc    (rgmii_txc),
        .rgmii_txd    (rgmii_txd),
        .rgmii_tx_ctl (rgmii_tx_ctl)
    );

    trc_gray_sync #(.WIDTH(8)) slots_sent_to_core (
        .source_clk(tx_clk), .source_clr_n(tx_count_clr_n), .source_rst_n(tx_count_clr_n), .source_count(tx_slots_sent),
        .destination_clk(core_clk), .destination_clr_n(core_clr_n), .destination_rst_n(core_rst_n),
        .destination_count(slots_sent_count)
    );

    trc_gray_sync #(.WIDTH(8)) responses_sent_to_core (
        .source_clk(tx_clk), .source_clr_n(tx_clr_n), .source_rst_n(tx_rst_n), .source_count(tx_responses_sent),
        .destination_clk(core_clk), .destination_clr_n(core_clr_n), .destination_rst_n(core_rst_n),
        .destination_count(response_sent_count)
    );

endmodule
