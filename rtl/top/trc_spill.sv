// ============================================================================
// trc_spill.sv
// Spill manager with its settings and counter crossings
// ============================================================================

module trc_spill (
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
    output logic         spill_restart,

    // Register values, core_clk
    input  logic [31:0]  spill_raise,
    input  logic [31:0]  spill_release,
    input  logic [31:0]  resend_timeout,
    input  logic [31:0]  status_interval,

    // Counter and status sources for the register bus, core_clk
    output logic [7:0]   slots_written_count,
    output logic [7:0]   slots_resent_count,
    output logic [31:0]  slots_lost_total,
    output logic [7:0]   credits_ignored_count,
    output logic [16:0]  ring_fill,
    output logic         session_open,

    input  logic         sdram_clk,
    input  logic         sdram_clr_n,
    input  logic         sdram_rst_in_n,
    input  logic         credit_valid,
    input  logic [88:0]  credit_data,
    input  logic [3:0]   xoff_outputs,
    output logic         spill_xoff,
    output logic         request_valid,
    input  logic         request_ready,
    output logic         request_write,
    output logic [15:0]  request_slot,
    output logic [31:0]  write_data,
    input  logic         write_ready,
    input  logic [31:0]  read_data,
    input  logic         read_valid,

    input  logic         tx_clk,
    input  logic         tx_clr_n,
    input  logic         tx_rst_in_n,
    output logic         item_valid,
    input  logic         item_ready,
    output logic [32:0]  item_data
);

    // Final reset stages
    logic core_rst_n, sdram_rst_n;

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

    // ========================================================================
    // Settings into sdram_clk
    // ========================================================================
    // Values too wide for the manager saturate, so that a large mark means
    // never rather than wrapping to a small one.
    function automatic logic [16:0] saturate17(input logic [31:0] value);
        return (value > 32'h1_FFFF) ? 17'h1_FFFF : value[16:0];
    endfunction

    function automatic logic [15:0] saturate16(input logic [31:0] value);
        return (value > 32'hFFFF) ? 16'hFFFF : value[15:0];
    endfunction

    localparam int SETTINGS_WIDTH = 66;

    logic                      settings_valid;
    logic [SETTINGS_WIDTH-1:0] settings_data;

    // The handshake runs continuously, so after an SDRAM reset the register
    // defaults hold for one round trip and the current values follow.
    logic settings_rst_n;
    logic settings_clr_n;
    assign settings_clr_n = settings_rst_n;

    trc_reset_sync settings_reset (
        .clk(core_clk), .clr_n(core_rst_n & sdram_rst_n), .async_rst_n(core_rst_n & sdram_rst_n), .rst_n(settings_rst_n)
    );

    trc_handshake #(.WIDTH(SETTINGS_WIDTH)) settings_crossing (
        .source_clk        (core_clk),
        .source_clr_n      (settings_clr_n),
        .source_rst_n      (settings_rst_n),
        .source_valid      (1'b1),
        .source_ready      (),
        .source_data       ({saturate17(spill_raise), saturate17(spill_release),
                             saturate16(resend_timeout), saturate16(status_interval)}),
        .destination_clk   (sdram_clk),
        .destination_clr_n (sdram_clr_n),
        .destination_rst_n (sdram_rst_n),
        .destination_valid (settings_valid),
        .destination_data  (settings_data)
    );

    logic [16:0] sdram_spill_raise, sdram_spill_release;
    logic [15:0] sdram_resend_timeout, sdram_status_interval;

    always_ff @(posedge sdram_clk or negedge sdram_clr_n) begin
        if (!sdram_clr_n) begin
            sdram_spill_raise     <= 17'd61440;
            sdram_spill_release   <= 17'd49152;
            sdram_resend_timeout  <= 16'd20;
            sdram_status_interval <= 16'd1000;
        end else if (sdram_rst_n) begin
            if (settings_valid) begin
                {sdram_spill_raise, sdram_spill_release, sdram_resend_timeout, sdram_status_interval}
                    <= settings_data;
            end
        end
    end

    // ========================================================================
    // Spill manager
    // ========================================================================
    // Credits arrive already in sdram_clk from the MAC, so the manager's own
    // receive-side handshake runs with sdram_clk at both ends.
    logic         credit_ready;
    logic [31:0]  register_credits_ignored;
    logic [16:0]  register_fill;
    logic [15:0]  register_session;

    trc_spill_manager manager (
        .core_clk                 (core_clk),
        .core_clr_n               (core_rst_in_n),
        .core_rst_in_n            (core_rst_in_n),
        .sdram_reset_request      (sdram_reset_request),
        .slot_valid               (slot_valid),
        .slot_ready               (slot_ready),
        .slot_data                (slot_data),
        .slot_last                (slot_last),
        .events_logged            (events_logged),
        .events_lost              (events_lost),
        .register_fill            (register_fill),
        .register_session         (register_session),
        .register_credits_ignored (register_credits_ignored),
        .slots_lost               (slots_lost_total),
        .restart                  (spill_restart),
        .rx_clk                   (sdram_clk),
        .rx_clr_n                 (sdram_rst_in_n),
        .rx_rst_in_n              (sdram_rst_in_n),
        .credit_valid             (credit_valid),
        .credit_ready             (credit_ready),
        .credit_data              (credit_data),
        .tx_clk                   (tx_clk),
        .tx_clr_n                 (tx_rst_in_n),
        .tx_rst_in_n              (tx_rst_in_n),
        .item_valid               (item_valid),
        .item_ready               (item_ready),
        .item_data                (item_data),
        .sdram_clk                (sdram_clk),
        .sdram_clr_n              (sdram_rst_in_n),
        .sdram_rst_in_n           (sdram_rst_in_n),
        .spill_raise              (sdram_spill_raise),
        .spill_release            (sdram_spill_release),
        .resend_timeout           (sdram_resend_timeout),
        .status_interval          (sdram_status_interval),
        .xoff_outputs             (xoff_outputs),
        .spill_xoff               (spill_xoff),
        .request_valid            (request_valid),
        .request_ready            (request_ready),
        .request_write            (request_write),
        .request_slot             (request_slot),
        .write_data               (write_data),
        .write_ready              (write_ready),
        .read_data                (read_data),
        .read_valid               (read_valid)
    );

    // A credit comes at most once per received frame (84 rx_clk cycles), and
    // the manager's handshake is free again 12 sdram_clk cycles after taking
    // one, so credit_ready is never low when a credit arrives.
`ifndef SYNTHESIS
    always_ff @(posedge sdram_clk)
        if (sdram_rst_n && credit_valid && !credit_ready)
            $error("trc_spill: credit arrived while the manager was busy and was lost");
`endif

    assign ring_fill    = register_fill;
    assign session_open = register_session != 16'd0;

    // ========================================================================
    // SDRAM-side counts
    // ========================================================================
    // These counts follow only the core reset, so an SDRAM reset alone does
    // not step them back and the core sees every increment once.
    logic count_rst_n;
    logic count_clr_n;
    assign count_clr_n = count_rst_n;

    trc_reset_sync count_reset (
        .clk         (sdram_clk),
        .clr_n       (core_rst_n),
        .async_rst_n (core_rst_n),
        .rst_n       (count_rst_n)
    );

    // Slots written, one per write request to the controller. The request
    // is cleared with the SDRAM side at any moment, so each step passes one
    // more flip-flop of this reset, and a request cut at a clock edge steps
    // the count whole or not at all. The resent count steps the same way.
    logic       write_counted;
    logic [7:0] written_count;

    always_ff @(posedge sdram_clk or negedge count_clr_n) begin
        if (!count_clr_n) begin
            write_counted <= 1'b0;
            written_count <= '0;
        end else if (count_rst_n) begin
            write_counted <= request_valid && request_ready && request_write;
            if (write_counted) written_count <= written_count + 1'b1;
        end
    end

    // Slots resent
    // A read of any slot other than the next one never read before is a
    // resend. That covers the replay after a session open as well as a
    // resend on request or timeout. The ring restarts at slot 0 after an
    // SDRAM reset, and so does the next fresh slot.
    logic [15:0] next_fresh;
    logic [7:0]  resent_count;
    logic        read_request;

    assign read_request = request_valid && request_ready && !request_write;

    always_ff @(posedge sdram_clk or negedge sdram_clr_n) begin
        if (!sdram_clr_n)                                     next_fresh <= '0;
        else if (sdram_rst_n) begin
            if (read_request && request_slot == next_fresh) next_fresh <= next_fresh + 1'b1;
        end
    end

    logic resend_counted;

    always_ff @(posedge sdram_clk or negedge count_clr_n) begin
        if (!count_clr_n) begin
            resend_counted <= 1'b0;
            resent_count   <= '0;
        end else if (count_rst_n) begin
            resend_counted <= read_request && request_slot != next_fresh;
            if (resend_counted) resent_count <= resent_count + 1'b1;
        end
    end

    // Both counts step at most once per slot request, 256 sdram_clk cycles
    // apart, well inside the Gray crossing's one step per two core cycles.
    trc_gray_sync #(.WIDTH(8)) written_crossing (
        .source_clk        (sdram_clk),
        .source_clr_n      (count_clr_n),
        .source_rst_n      (count_rst_n),
        .source_count      (written_count),
        .destination_clk   (core_clk),
        .destination_clr_n (core_clr_n),
        .destination_rst_n (core_rst_n),
        .destination_count (slots_written_count)
    );

    trc_gray_sync #(.WIDTH(8)) resent_crossing (
        .source_clk        (sdram_clk),
        .source_clr_n      (count_clr_n),
        .source_rst_n      (count_rst_n),
        .source_count      (resent_count),
        .destination_clk   (core_clk),
        .destination_clr_n (core_clr_n),
        .destination_rst_n (core_rst_n),
        .destination_count (slots_resent_count)
    );

    // ========================================================================
    // Credits ignored in core_clk
    // ========================================================================
    // The manager's count follows only the core reset and never steps back.
    // The manager keeps a snapshot cut by an SDRAM reset out, and a lower
    // value is also skipped here, so that it can never show as a wrap.
    logic [31:0] ignored_seen;
    logic [31:0] ignored_step;

    assign ignored_step = register_credits_ignored - ignored_seen;

    always_ff @(posedge core_clk or negedge core_clr_n) begin
        if (!core_clr_n) begin
            ignored_seen          <= '0;
            credits_ignored_count <= '0;
        end else if (core_rst_n && !ignored_step[31]) begin
            ignored_seen          <= register_credits_ignored;
            credits_ignored_count <= credits_ignored_count + ignored_step[7:0];
        end
    end

endmodule
