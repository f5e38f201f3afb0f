// ============================================================================
// trc_regs.sv
// Register bus, lane control, counters and flash
// ============================================================================

module trc_regs #(
    parameter int          LANES   = 24,
    parameter logic [31:0] VERSION = 32'h0001_0000
) (
    input  logic                   core_clk,
    input  logic                   core_rst_n,

    // Requests and responses, whole datagrams
    input  logic                   request_valid,
    output logic                   request_ready,
    input  logic [32:0]            request_data,
    output logic                   response_valid,
    input  logic                   response_ready,
    output logic [32:0]            response_data,
    output logic                   response_complete,
    input  logic [7:0]             response_sent_count,

    // Register values, levels in core_clk
    output logic [3:0]             control,
    output logic [8:0]             pre_length,
    output logic [7:0]             post_length,
    output logic [23:0]            lane_enable,
    output logic [3:0]             xoff_enable,
    output logic [9:0]             ring_threshold,
    output logic [5:0]             queue_threshold,
    output logic [31:0]            spill_raise,
    output logic [31:0]            spill_release,
    output logic [15:0]            slot_timeout,
    output logic [31:0]            resend_timeout,
    output logic [31:0]            status_interval,
    output logic [31:0]            card_ip,
    output logic [47:0]            card_mac,

    // STATUS sources, asynchronous levels
    input  logic [15:0]            status_levels,

    // Counter sources
    input  logic [LANES-1:0][47:0] lane_counts,
    input  logic [LANES-1:0][7:0]  lane_state,
    input  logic                   logged_valid,
    input  logic [4:0]             logged_lane,
    input  logic [LANES-1:0]       count_late,
    input  logic [LANES-1:0]       count_truncated,
    input  logic [LANES-1:0]       count_drop,
    input  logic [LANES-1:0]       count_parity,
    input  logic [LANES-1:0]       count_discarded,
    input  logic [7:0]             slots_written_count,
    input  logic [7:0]             slots_sent_count,
    input  logic [7:0]             slots_resent_count,
    input  logic [31:0]            slots_lost_total,
    input  logic [7:0]             credits_ignored_count,
    input  logic [7:0]             frames_dropped_count,
    input  logic [7:0]             fcs_error_count,
    input  logic [16:0]            ring_fill,
    output logic [31:0]            events_logged_total,
    output logic [31:0]            events_lost_total,

    // Flash and reload
    output logic                   flash_cs_n,
    output logic                   flash_mosi,
    input  logic                   flash_miso,
    output logic                   reload_request
);

    localparam logic [31:0] RELOAD_KEY = 32'h5245_4C44;

    localparam logic [7:0] STATUS_DONE      = 8'd0;
    localparam logic [7:0] STATUS_MISSING   = 8'd1;
    localparam logic [7:0] STATUS_READ_ONLY = 8'd2;

    // ========================================================================
    // Bus decode
    // ========================================================================

    typedef enum logic [2:0] {
        PLACE_NONE, PLACE_LOCAL, PLACE_LOCAL_READ_ONLY, PLACE_WRITE_ONLY, PLACE_COUNTER, PLACE_FLASH,
        PLACE_FLASH_READ_ONLY
    } place_t;

    logic [15:0] bus_address;
    place_t      bus_place;

    always_comb begin
        bus_place = PLACE_NONE;
        if (bus_address[1:0] == 2'b00) begin
            casez (bus_address)
                16'h0000, 16'h0004, 16'h000C:               bus_place = PLACE_LOCAL_READ_ONLY;
                16'h0008, 16'h0010, 16'h0014, 16'h0018,
                16'h001C, 16'h0020, 16'h0024, 16'h0028,
                16'h002C, 16'h0030, 16'h0034, 16'h0038,
                16'h0040, 16'h0044, 16'h0048:               bus_place = PLACE_LOCAL;
                16'h0050, 16'h0FFC:                         bus_place = PLACE_WRITE_ONLY;
                16'h0800, 16'h0804:                         bus_place = PLACE_FLASH;
                16'h0808:                                   bus_place = PLACE_FLASH_READ_ONLY;
                16'h09??:                                   bus_place = PLACE_FLASH;
                default: begin
                    if (bus_address >= 16'h0060 && bus_address <= 16'h0084)
                        bus_place = PLACE_COUNTER;
                    else if (bus_address >= 16'h0100 && bus_address < 16'h0100 + 16'(LANES * 64)
                             && bus_address[5:2] <= 4'hD)
                        bus_place = PLACE_COUNTER;
                end
            endcase
        end
    end

    // ========================================================================
    // STATUS
    // ========================================================================

    logic [15:0] status_synced;

    trc_sync #(.WIDTH(16)) status_sync (
        .clk      (core_clk),
        .rst_n    (core_rst_n),
        .async_in (status_levels),
        .sync_out (status_synced)
    );

    // ========================================================================
    // Request execution
    // ========================================================================

    typedef enum logic [2:0] {
        HEADER, OPERATION, DATA, EXECUTE, READ_WAIT, ANSWER_OPERATION, ANSWER_DATA
    } bus_state_t;

    bus_state_t  state;
    logic [2:0]  header_index;
    logic [5:0]  remaining;
    logic [7:0]  operation_code;
    logic [31:0] operation_data;
    logic [7:0]  operation_status;
    logic [31:0] answer_data;
    logic        bus_write, bus_read_request;
    logic [31:0] local_read, flash_read, stats_read;
    logic        stats_done;
    logic [7:0]  responses_built;
    logic        clear_lanes, clear_globals;

    assign bus_address = request_data[15:0] & 16'hFFFF;

    logic [15:0] held_address;

    // ========================================================================
    // Response discard
    // ========================================================================
    // CONTROL bit 3 is the only source that resets tx_clk alone, and the
    // response FIFO accepts nothing while it is set. A response that starts
    // then is dropped whole, and one cut by the bit drops its remaining
    // words, so no part of a datagram ever follows a FIFO reset. After the
    // bit is cleared the next response waits for the FIFO to open.
    logic first_word, discarding, discard_now, response_taken;
    logic response_offered;

    assign first_word  = state == HEADER && header_index == '0 && request_valid && request_data[32];
    assign discard_now = control[3] || (discarding && !first_word);

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n)                     discarding <= 1'b0;
        else if (first_word || control[3]) discarding <= discard_now;
    end

    always_comb begin
        request_ready    = 1'b0;
        response_offered = 1'b0;
        response_data    = '0;
        case (state)
            HEADER: begin
                // Words 0 to 2 carry the requester and pass through unchanged
                response_offered = request_valid && !(header_index == '0 && !request_data[32]);
                request_ready    = response_taken || (request_valid && header_index == '0 && !request_data[32]);
                case (header_index)
                    3'd3:    response_data = {1'b0, 8'h03, 8'h01, request_data[15:0]};
                    default: response_data = request_data;
                endcase
            end
            OPERATION, DATA: request_ready = 1'b1;
            ANSWER_OPERATION: begin
                response_offered = 1'b1;
                response_data    = {1'b0, operation_code, operation_status, held_address};
            end
            ANSWER_DATA: begin
                response_offered = 1'b1;
                response_data    = {1'b0, answer_data};
            end
            default: ;
        endcase
    end

    assign response_valid = response_offered && !discard_now;
    assign response_taken = discard_now || response_ready;

    logic [15:0] decode_address;
    place_t      held_place;

    assign bus_write = state == EXECUTE && operation_code == 8'h02
                       && (held_place == PLACE_LOCAL || held_place == PLACE_WRITE_ONLY || held_place == PLACE_FLASH);

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            state             <= HEADER;
            header_index      <= '0;
            remaining         <= '0;
            operation_code    <= '0;
            operation_data    <= '0;
            operation_status  <= '0;
            answer_data       <= '0;
            held_address      <= '0;
            held_place        <= PLACE_NONE;
            bus_read_request  <= 1'b0;
            response_complete <= 1'b0;
            responses_built   <= '0;
        end else begin
            response_complete <= 1'b0;
            case (state)
                HEADER: begin
                    if (request_valid && response_offered && response_taken) begin
                        header_index <= header_index + 1'b1;
                        if (header_index == 3'd4) begin
                            header_index <= '0;
                            remaining    <= 6'(request_data[31:16]);
                            state        <= OPERATION;
                        end
                    end
                end

                OPERATION: begin
                    if (request_valid) begin
                        operation_code <= request_data[31:24];
                        held_address   <= request_data[15:0];
                        held_place     <= bus_place;
                        state          <= DATA;
                    end
                end

                DATA: begin
                    if (request_valid) begin
                        operation_data <= request_data[31:0];
                        state          <= EXECUTE;
                    end
                end

                EXECUTE: begin
                    answer_data <= operation_data;
                    if (operation_code == 8'h01) begin
                        operation_status <= (held_place == PLACE_NONE) ? STATUS_MISSING : STATUS_DONE;
                        case (held_place)
                            PLACE_LOCAL, PLACE_LOCAL_READ_ONLY: begin
                                answer_data <= local_read;
                                state       <= ANSWER_OPERATION;
                            end
                            PLACE_FLASH, PLACE_FLASH_READ_ONLY: begin
                                answer_data <= flash_read;
                                state       <= ANSWER_OPERATION;
                            end
                            PLACE_COUNTER: begin
                                bus_read_request <= 1'b1;
                                state            <= READ_WAIT;
                            end
                            default: begin
                                answer_data <= '0;
                                state       <= ANSWER_OPERATION;
                            end
                        endcase
                    end else if (operation_code == 8'h02) begin
                        case (held_place)
                            PLACE_NONE:                                       operation_status <= STATUS_MISSING;
                            PLACE_LOCAL_READ_ONLY, PLACE_COUNTER,
                            PLACE_FLASH_READ_ONLY:                            operation_status <= STATUS_READ_ONLY;
                            default:                                          operation_status <= STATUS_DONE;
                        endcase
                        state <= ANSWER_OPERATION;
                    end else begin
                        operation_status <= STATUS_MISSING;
                        state            <= ANSWER_OPERATION;
                    end
                end

                READ_WAIT: begin
                    if (stats_done) begin
                        bus_read_request <= 1'b0;
                        answer_data      <= stats_read;
                        state            <= ANSWER_OPERATION;
                    end
                end

                ANSWER_OPERATION: if (response_taken) state <= ANSWER_DATA;

                ANSWER_DATA: begin
                    if (response_taken) begin
                        remaining <= remaining - 1'b1;
                        if (remaining == 6'd1) begin
                            response_complete <= !discard_now;
                            if (!discard_now) responses_built <= responses_built + 1'b1;
                            state             <= HEADER;
                        end else begin
                            state <= OPERATION;
                        end
                    end
                end

                default: state <= HEADER;
            endcase

            // The transmit side counts responses from zero after its reset
            if (control[3]) responses_built <= '0;
        end
    end

    assign decode_address = held_address;

    // ========================================================================
    // Local registers
    // ========================================================================

    always_comb begin
        case (decode_address)
            16'h0000: local_read = 32'h5452_4331;
            16'h0004: local_read = VERSION;
            16'h0008: local_read = {28'h0, control};
            16'h000C: local_read = {16'h0, status_synced};
            16'h0010: local_read = {23'h0, pre_length};
            16'h0014: local_read = {24'h0, post_length};
            16'h0018: local_read = {8'h0, lane_enable};
            16'h001C: local_read = {28'h0, xoff_enable};
            16'h0020: local_read = {22'h0, ring_threshold};
            16'h0024: local_read = {26'h0, queue_threshold};
            16'h0028: local_read = spill_raise;
            16'h002C: local_read = spill_release;
            16'h0030: local_read = {16'h0, slot_timeout};
            16'h0034: local_read = resend_timeout;
            16'h0038: local_read = status_interval;
            16'h0040: local_read = card_ip;
            16'h0044: local_read = {16'h0, card_mac[47:32]};
            16'h0048: local_read = card_mac[31:0];
            default:  local_read = '0;
        endcase
    end

    logic reload_armed;
    logic [7:0] reload_after;

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            control         <= '0;
            pre_length      <= 9'd256;
            post_length     <= 8'd64;
            lane_enable     <= 24'hFF_FFFF;
            xoff_enable     <= 4'hF;
            ring_threshold  <= 10'd96;
            queue_threshold <= 6'd13;
            spill_raise     <= 32'd61440;
            spill_release   <= 32'd49152;
            slot_timeout    <= 16'd1000;
            resend_timeout  <= 32'd20;
            status_interval <= 32'd1000;
            card_ip         <= 32'hC0A8_0132;
            card_mac        <= 48'h020A_5452_4300;
            clear_lanes     <= 1'b0;
            clear_globals   <= 1'b0;
            reload_armed    <= 1'b0;
            reload_after    <= '0;
            reload_request  <= 1'b0;
        end else begin
            clear_lanes    <= 1'b0;
            clear_globals  <= 1'b0;
            reload_request <= 1'b0;

            if (bus_write) begin
                case (decode_address)
                    16'h0008: control         <= operation_data[3:0];
                    // Window lengths above the maximum are clamped to it
                    16'h0010: pre_length      <= (operation_data[8:0] > 9'd256) ? 9'd256 : operation_data[8:0];
                    16'h0014: post_length     <= (operation_data[7:0] > 8'd64) ? 8'd64 : operation_data[7:0];
                    16'h0018: lane_enable     <= operation_data[23:0];
                    16'h001C: xoff_enable     <= operation_data[3:0];
                    16'h0020: ring_threshold  <= operation_data[9:0];
                    16'h0024: queue_threshold <= operation_data[5:0];
                    16'h0028: spill_raise     <= operation_data;
                    16'h002C: spill_release   <= operation_data;
                    16'h0030: slot_timeout    <= operation_data[15:0];
                    16'h0034: resend_timeout  <= operation_data;
                    16'h0038: status_interval <= operation_data;
                    16'h0040: card_ip         <= operation_data;
                    16'h0044: card_mac[47:32] <= operation_data[15:0];
                    16'h0048: card_mac[31:0]  <= operation_data;
                    16'h0050: begin
                        clear_lanes   <= operation_data[0];
                        clear_globals <= operation_data[1];
                    end
                    16'h0FFC: begin
                        if (operation_data == RELOAD_KEY) begin
                            reload_armed <= 1'b1;
                            reload_after <= responses_built + 1'b1;
                        end
                    end
                    default: ;
                endcase
            end

            // Reload once the response carrying the write has left the card,
            // or at once when a transmit reset has dropped that response
            if (reload_armed && (8'(response_sent_count - reload_after) < 8'd128
                                 || control[3] || (discarding && state == HEADER))) begin
                reload_armed   <= 1'b0;
                reload_request <= 1'b1;
            end
        end
    end

    // ========================================================================
    // Units on the bus
    // ========================================================================

    trc_stats #(.LANES(LANES)) stats (
        .core_clk              (core_clk),
        .core_rst_n            (core_rst_n),
        .lane_counts           (lane_counts),
        .lane_state            (lane_state),
        .logged_valid          (logged_valid),
        .logged_lane           (logged_lane),
        .count_late            (count_late),
        .count_truncated       (count_truncated),
        .count_drop            (count_drop),
        .count_parity          (count_parity),
        .count_discarded       (count_discarded),
        .slots_written_count   (slots_written_count),
        .slots_sent_count      (slots_sent_count),
        .slots_resent_count    (slots_resent_count),
        .slots_lost_total      (slots_lost_total),
        .credits_ignored_count (credits_ignored_count),
        .frames_dropped_count  (frames_dropped_count),
        .fcs_error_count       (fcs_error_count),
        .ring_fill             (ring_fill),
        .sent_count_hold       (control[3]),
        .clear_lanes           (clear_lanes),
        .clear_globals         (clear_globals),
        .read_request          (bus_read_request),
        .read_address          (held_address),
        .read_done             (stats_done),
        .read_data             (stats_read),
        .events_logged_total   (events_logged_total),
        .events_lost_total     (events_lost_total)
    );

    trc_flash flash (
        .core_clk   (core_clk),
        .core_rst_n (core_rst_n),
        .write      (bus_write && (held_place == PLACE_FLASH)),
        .address    (held_address),
        .write_data (operation_data),
        .read_data  (flash_read),
        .flash_cs_n (flash_cs_n),
        .flash_mosi (flash_mosi),
        .flash_miso (flash_miso)
    );

endmodule
