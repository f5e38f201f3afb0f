// ============================================================================
// trc_regs.sv
// Register bus, lane control, counters and flash
// ============================================================================

module trc_regs
    import trc_chain_pkg::*;
#(
    parameter int          LANES   = 24,
    parameter logic [31:0] VERSION = 32'h0001_0000
) (
    input  logic                   core_clk,
    input  logic                   core_clr_n,
    input  logic                   core_rst_in_n,

    // Requests and responses, whole datagrams. request_open is low while
    // the request FIFO is flushed and falls without notice.
    input  logic                   request_valid,
    output logic                   request_ready,
    input  logic [32:0]            request_data,
    input  logic                   request_open,
    output logic                   response_valid,
    input  logic                   response_ready,
    output logic [32:0]            response_data,
    output logic                   response_complete,
    output logic                   response_abort,
    input  logic [7:0]             response_sent_count,

    // Register values, levels in core_clk
    output logic [3:0]             control,
    output logic [3:0]             xoff_enable,
    output logic [31:0]            spill_raise,
    output logic [31:0]            spill_release,
    output logic [15:0]            slot_timeout,
    output logic [31:0]            resend_timeout,
    output logic [31:0]            status_interval,
    output logic [31:0]            card_ip,
    output logic [47:0]            card_mac,

    // STATUS sources, asynchronous levels, bits 15:10 unused
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [15:0]            status_levels,
    /* verilator lint_on UNUSEDSIGNAL */

    // Lane settings, the head of each side's settings chain
    output lane_settings_t         settings [2],

    // Lane sides out of reset, as seen in core_clk
    input  logic [1:0]             side_ready,

    // Register chains, side A lanes 0 to 11 and side B lanes 12 to 23
    output logic [1:0]             chain_out_valid,
    input  logic [1:0]             chain_out_ready,
    output chain_slot_t            chain_out [2],
    input  logic [1:0]             chain_in_valid,
    output logic [1:0]             chain_in_ready,
    input  chain_slot_t            chain_in [2],

    // Counter sources
    input  logic                   logged_valid,
    input  logic [4:0]             logged_lane,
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

    // Final reset stage
    logic core_rst_n;

    trc_reset_stage core_reset_stage (
        .clk      (core_clk),
        .clr_n    (core_clr_n),
        .rst_in_n (core_rst_in_n),
        .rst_n    (core_rst_n)
    );

    localparam logic [31:0] RELOAD_KEY = 32'h5245_4C44;

    // Largest thresholds whose XOFF the merge can always release in a halt
    localparam logic [31:0] RING_THRESHOLD_LIMIT  = 32'd697;
    localparam logic [31:0] QUEUE_THRESHOLD_LIMIT = 32'd14;

    // A lane answer comes back within 22 cycles of the operation word
    localparam int ANSWER_TIMEOUT = 64;

    logic [8:0]  pre_length;
    logic [7:0]  post_length;
    logic [23:0] lane_enable;
    logic [9:0]  ring_threshold;
    logic [5:0]  queue_threshold;

    // ========================================================================
    // Bus decode
    // ========================================================================

    typedef enum logic [2:0] {
        PLACE_NONE, PLACE_LOCAL, PLACE_LOCAL_READ_ONLY, PLACE_WRITE_ONLY, PLACE_COUNTER, PLACE_FLASH,
        PLACE_FLASH_READ_ONLY, PLACE_LANE
    } place_t;

    localparam logic [31:0] LANE_BLOCKS = ((32'd1 << LANES) - 1) << 4;

    logic [15:0] bus_address;
    place_t      bus_place;
    logic        lane_block, lane_operation;

    assign lane_block = bus_address[1:0] == 2'b00 && bus_address[15:11] == 5'd0
                        && LANE_BLOCKS[bus_address[10:6]] && bus_address[5:3] != 3'b111;

    // Writes of a lane block and reads of LANE_STATE go to the lane
    assign lane_operation = lane_block && (request_data[31:24] == 8'h02
                                           || (request_data[31:24] == 8'h01 && bus_address[5:2] == 4'hC));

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
                // Counters at 0x0060 to 0x0084, and lane blocks of 64 bytes
                // from 0x0100 with offsets up to 0x34
                default: begin
                    if (bus_address[15:8] == 8'h00 && (bus_address[7:5] == 3'b011 || bus_address[7:3] == 5'b10000))
                        bus_place = PLACE_COUNTER;
                    else if (lane_block)
                        bus_place = PLACE_COUNTER;
                end
            endcase
        end
    end

    // ========================================================================
    // STATUS
    // ========================================================================

    logic [9:0] status_synced;

    trc_sync #(.WIDTH(10)) status_sync (
        .clk      (core_clk),
        .clr_n    (core_clr_n),
        .rst_n    (core_rst_n),
        .async_in (status_levels[9:0]),
        .sync_out (status_synced)
    );

    // ========================================================================
    // Request execution
    // ========================================================================

    typedef enum logic [2:0] {
        HEADER, OPERATION, DATA, EXECUTE, READ_WAIT, LANE_WAIT, ANSWER_OPERATION, ANSWER_DATA
    } bus_state_t;

    bus_state_t  state;
    logic [2:0]  header_index;
    logic [5:0]  remaining;
    logic        operation_read, operation_write;
    logic [31:0] operation_data;
    logic [1:0]  operation_status;
    logic        bus_write, bus_read_request;
    logic [31:0] local_read, flash_read, stats_read, bus_read_value;
    logic        stats_done;
    logic [7:0]  responses_built;
    logic        clear_lanes, clear_globals;
    logic        lane_pending, lane_sent, lane_answer, lane_side, lane_expired;
    logic [1:0]  answer_side, read_side;
    logic        request_side;
    logic [1:0]  side_status [2];
    logic [11:0] side_data [2];
    logic [3:0]  lane_tag, lane_local;
    logic [5:0]  lane_waited;
    logic [4:0]  poll_gray_lane, poll_scan_lane;
    logic [2:0]  poll_gray_kind, poll_scan_kind;
    logic        poll_gray_valid, poll_issue;

    assign bus_address = request_data[15:0] & 16'hFFFF;

    logic [15:0] held_address;
    logic [7:0]  held_operation;
    logic [1:0]  lane_status;

    // ========================================================================
    // Request flush
    // ========================================================================
    // A receive reset flushes the request FIFO, and a datagram in progress
    // then loses its remaining words. It is dropped in the first cycle in
    // which it needs another word, and its response words are taken back
    // from the response FIFO, so the transmit path never sees them.
    // Operations already carried out stay done. A flush after the last word
    // has been read leaves the datagram whole.
    logic request_open_seen, request_cut, idle, dropping;

    trc_sync open_sync (
        .clk      (core_clk),
        .clr_n    (core_clr_n),
        .rst_n    (core_rst_n),
        .async_in (request_open),
        .sync_out (request_open_seen)
    );

    assign idle     = state == HEADER && header_index == '0;
    assign dropping = request_cut && !idle && (state == HEADER || state == OPERATION || state == DATA);

    always_ff @(posedge core_clk or negedge core_clr_n) begin
        if (!core_clr_n)     request_cut <= 1'b0;
        else if (core_rst_n) request_cut <= !idle && !dropping && (request_cut || !request_open_seen);
    end

    assign response_abort = dropping;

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

    always_ff @(posedge core_clk or negedge core_clr_n) begin
        if (!core_clr_n)                     discarding <= 1'b0;
        else if (core_rst_n) begin
            if (first_word || control[3]) discarding <= discard_now;
        end
    end

    always_comb begin
        request_ready    = 1'b0;
        response_offered = 1'b0;
        case (state)
            HEADER: begin
                response_offered = request_valid && !(header_index == '0 && !request_data[32]);
                request_ready    = response_taken || (request_valid && header_index == '0 && !request_data[32]);
            end
            // A lane operation is answered once the lane has answered
            OPERATION: begin
                response_offered = request_valid && !lane_operation;
                request_ready    = lane_operation || response_taken;
            end
            DATA:             request_ready    = 1'b1;
            ANSWER_OPERATION: response_offered = 1'b1;
            ANSWER_DATA:      response_offered = 1'b1;
            default: ;
        endcase
        if (!core_rst_n || dropping) request_ready = 1'b0;
    end

    // Words 0 to 2 carry the requester and pass through unchanged. Word 3
    // takes the response type, and the operation word is answered as it
    // passes, with its status in place of the zero byte.
    always_comb begin
        response_data     = request_data;
        response_data[32] = state == HEADER && request_data[32];
        if (state == HEADER && header_index == 3'd3) response_data[31:16] = 16'h0301;
        if (state == OPERATION)                      response_data[23:16] = {6'h00, operation_status};
        if (state == ANSWER_OPERATION)               response_data[31:0]  = {held_operation, 6'h00, lane_status,
                                                                             held_address};
        if (state == ANSWER_DATA)                    response_data[31:0]  = operation_data;
    end

    assign response_valid = response_offered && !discard_now && !dropping;
    assign response_taken = discard_now || response_ready;

    always_comb begin
        case (request_data[31:24])
            8'h01: operation_status = (bus_place == PLACE_NONE) ? STATUS_MISSING : STATUS_DONE;
            8'h02: begin
                case (bus_place)
                    PLACE_NONE:                          operation_status = STATUS_MISSING;
                    PLACE_LOCAL_READ_ONLY, PLACE_COUNTER,
                    PLACE_FLASH_READ_ONLY:               operation_status = STATUS_READ_ONLY;
                    default:                             operation_status = STATUS_DONE;
                endcase
            end
            default: operation_status = STATUS_MISSING;
        endcase
    end

    /* verilator lint_off UNUSEDSIGNAL */
    logic [15:0] decode_address;  // address of the operation in progress
    /* verilator lint_on UNUSEDSIGNAL */
    place_t      held_place;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [31:0] local_select;  // one-hot word address, bits without a register unused
    /* verilator lint_on UNUSEDSIGNAL */
    logic        flash_select;

    assign bus_write = state == EXECUTE && operation_write
                       && (held_place == PLACE_LOCAL || held_place == PLACE_WRITE_ONLY || held_place == PLACE_FLASH);

    always_ff @(posedge core_clk or negedge core_clr_n) begin
        if (!core_clr_n) begin
            state             <= HEADER;
            header_index      <= '0;
            remaining         <= '0;
            operation_read    <= 1'b0;
            operation_write   <= 1'b0;
            operation_data    <= '0;
            held_operation    <= '0;
            held_address      <= '0;
            lane_status       <= STATUS_DONE;
            lane_waited       <= '0;
            lane_tag          <= '0;
            lane_pending      <= 1'b0;
            lane_expired      <= 1'b0;
            answer_side       <= '0;
            read_side         <= '0;
            held_place        <= PLACE_NONE;
            bus_read_request  <= 1'b0;
            response_complete <= 1'b0;
            responses_built   <= '0;
        end else if (core_rst_n) begin
            response_complete <= 1'b0;
            if (lane_pending && poll_issue) lane_pending <= 1'b0;

            if (dropping) begin
                header_index <= '0;
                state        <= HEADER;
            end else case (state)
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
                    if (request_valid && request_ready) begin
                        operation_read  <= request_data[31:24] == 8'h01;
                        operation_write <= request_data[31:24] == 8'h02;
                        held_operation  <= request_data[31:24];
                        held_address    <= request_data[15:0];
                        held_place      <= lane_operation ? PLACE_LANE : bus_place;
                        answer_side     <= lane_operation ? {request_side, !request_side} : 2'b00;
                        read_side       <= lane_operation && request_data[31:24] == 8'h01
                                           ? {request_side, !request_side} : 2'b00;
                        state           <= DATA;
                    end
                end

                DATA: begin
                    if (request_valid) begin
                        operation_data <= request_data[31:0];
                        state          <= EXECUTE;
                    end
                end

                // Reads leave their answer in operation_data. A lane whose
                // side is in reset is answered at once.
                EXECUTE: begin
                    state <= ANSWER_DATA;
                    if (held_place == PLACE_LANE) begin
                        lane_status  <= STATUS_LANE_RESET;
                        lane_waited  <= '0;
                        if (operation_read) operation_data <= '0;
                        if ((side_ready & answer_side) != 2'b00) begin
                            lane_pending <= 1'b1;
                            lane_tag     <= lane_tag + 1'b1;
                            state        <= LANE_WAIT;
                        end else begin
                            state        <= ANSWER_OPERATION;
                        end
                    end else if (operation_read) begin
                        if (held_place == PLACE_COUNTER) begin
                            bus_read_request <= 1'b1;
                            state            <= READ_WAIT;
                        end else begin
                            operation_data <= bus_read_value;
                        end
                    end
                end

                // The read value is taken in every cycle of the wait and is
                // final in the cycle of the done, which keeps the done out of
                // the enable of the 32 data flip-flops.
                READ_WAIT: begin
                    operation_data <= stats_read;
                    if (stats_done) begin
                        bus_read_request <= 1'b0;
                        state            <= ANSWER_DATA;
                    end
                end

                // The answer fields are taken from the chain in every cycle
                // of the wait and stop with the state. The data select sees
                // only flip-flops, and the tag match reaches the state and
                // the status alone. A time-out answers as a lane in reset and
                // clears the read data in the next cycle, before ANSWER_DATA
                // can show it. It is never reached while the chain runs.
                LANE_WAIT: begin
                    lane_waited <= lane_waited + 1'b1;
                    lane_status <= side_status[0] | side_status[1];
                    if (read_side != 2'b00) operation_data <= 32'(side_data[0] | side_data[1]);
                    if (lane_answer) begin
                        state <= ANSWER_OPERATION;
                    end else if (lane_waited == 6'(ANSWER_TIMEOUT - 1)) begin
                        lane_status  <= STATUS_LANE_RESET;
                        lane_expired <= operation_read;
                        lane_pending <= 1'b0;
                        state        <= ANSWER_OPERATION;
                    end
                end

                ANSWER_OPERATION: begin
                    lane_expired <= 1'b0;
                    if (lane_expired) operation_data <= '0;
                    if (response_taken) state <= ANSWER_DATA;
                end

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
    // Lane chains
    // ========================================================================
    // Every slot that the heads issue carries the next position of both
    // counter sweeps, so the chains run in step and every slot comes back
    // after the same number of stages. A lane request rides the next slot
    // of its side. The heads issue only when both sides can take a slot,
    // and the tails take every slot.
    assign poll_issue = (!chain_out_valid[0] || chain_out_ready[0]) && (!chain_out_valid[1] || chain_out_ready[1]);
    assign request_side = bus_address[10:6] >= 5'(4 + SIDE_LANES);
    assign lane_side    = held_address[10:6] >= 5'(4 + SIDE_LANES);
    assign lane_local   = lane_side ? 4'(held_address[10:6] - 5'(4 + SIDE_LANES)) : 4'(held_address[10:6] - 5'd4);

    for (genvar side = 0; side < 2; side++) begin : heads
        chain_slot_t slot;

        always_comb begin
            slot            = '0;
            slot.gray_valid = poll_gray_valid && (poll_gray_lane >= 5'(SIDE_LANES)) == side[0];
            slot.gray_lane  = 4'(side == 0 ? poll_gray_lane : poll_gray_lane - 5'(SIDE_LANES));
            slot.gray_kind  = poll_gray_kind;
            slot.scan_valid = (poll_scan_lane >= 5'(SIDE_LANES)) == side[0];
            slot.scan_lane  = 4'(side == 0 ? poll_scan_lane : poll_scan_lane - 5'(SIDE_LANES));
            slot.scan_kind  = poll_scan_kind;
            if (lane_pending && answer_side[side]) begin
                slot.request      = 1'b1;
                slot.tag          = lane_tag;
                slot.request_lane = lane_local;
                slot.write        = operation_write;
            end
        end

        always_ff @(posedge core_clk or negedge core_clr_n) begin
            if (!core_clr_n) begin
                chain_out_valid[side] <= 1'b0;
                chain_out[side]       <= '0;
            end else if (core_rst_n) begin
                if (poll_issue) begin
                    chain_out_valid[side] <= 1'b1;
                    chain_out[side]       <= slot;
                end else if (chain_out_ready[side]) begin
                    chain_out_valid[side] <= 1'b0;
                end
            end
        end
    end

    always_ff @(posedge core_clk or negedge core_clr_n) begin
        if (!core_clr_n)                     lane_sent <= 1'b0;
        else if (core_rst_n) begin
            if (state == EXECUTE)           lane_sent <= 1'b0;
            else if (poll_issue && lane_pending) lane_sent <= 1'b1;
        end
    end

    // Tails
    assign chain_in_ready = 2'b11;

    // Answer of the side that holds the request
    logic [1:0] side_answer;

    for (genvar side = 0; side < 2; side++) begin : answers
        assign side_answer[side] = answer_side[side] && chain_in_valid[side] && chain_in[side].request
                                   && chain_in[side].tag == lane_tag;
        assign side_status[side] = answer_side[side] ? chain_in[side].status : 2'b00;
        assign side_data[side]   = read_side[side] ? chain_in[side].data : 12'h000;
    end

    assign lane_answer = side_answer != 2'b00 && lane_sent;

    // Positions back from both sides, registered before the sweep takes them
    logic                  back_gray_valid, back_scan_valid;
    logic [4:0]            back_gray_lane, back_scan_lane;
    logic [2:0]            back_gray_kind, back_scan_kind;
    logic [5:0]            back_gray_count;
    logic                  back_gray_restart;
    logic [FIRST_BITS-1:0] back_scan_state;

    always_ff @(posedge core_clk or negedge core_clr_n) begin
        if (!core_clr_n) begin
            back_gray_valid   <= 1'b0;
            back_gray_lane    <= '0;
            back_gray_kind    <= '0;
            back_gray_count   <= '0;
            back_gray_restart <= 1'b0;
            back_scan_valid   <= 1'b0;
            back_scan_lane    <= '0;
            back_scan_kind    <= '0;
            back_scan_state   <= '0;
        end else if (core_rst_n) begin
            back_gray_valid   <= 1'b0;
            back_scan_valid   <= 1'b0;
            for (int side = 0; side < 2; side++) begin
                if (chain_in_valid[side] && chain_in[side].gray_valid) begin
                    back_gray_valid   <= 1'b1;
                    back_gray_lane    <= 5'(chain_in[side].gray_lane) + 5'(side * SIDE_LANES);
                    back_gray_kind    <= chain_in[side].gray_kind;
                    back_gray_count   <= chain_in[side].gray_count;
                    back_gray_restart <= chain_in[side].gray_restart;
                end
                if (chain_in_valid[side] && chain_in[side].scan_valid) begin
                    back_scan_valid   <= 1'b1;
                    back_scan_lane    <= 5'(chain_in[side].scan_lane) + 5'(side * SIDE_LANES);
                    back_scan_kind    <= chain_in[side].scan_kind;
                    back_scan_state   <= chain_in[side].scan_state;
                end
            end
        end
    end

    // Settings chain heads
    for (genvar side = 0; side < 2; side++) begin : settings_heads
        assign settings[side] = '{
            enable:          lane_enable[side*SIDE_LANES +: SIDE_LANES],
            pre_length:      pre_length,
            post_length:     post_length,
            ring_threshold:  ring_threshold,
            queue_threshold: queue_threshold
        };
    end

    // ========================================================================
    // Local registers
    // ========================================================================

    // Reads and writes decode registered one-hot selects. The read is an
    // AND-OR of them, which maps to fewer LUTs than a multiplexer on the
    // word address. No select is set outside the local places, so the read
    // is then zero.
    always_ff @(posedge core_clk or negedge core_clr_n) begin
        if (!core_clr_n) begin
            local_select <= '0;
            flash_select <= 1'b0;
        end else if (core_rst_n) begin
            if (state == OPERATION && request_valid) begin
                local_select <= (bus_place == PLACE_LOCAL || bus_place == PLACE_LOCAL_READ_ONLY
                                 || bus_place == PLACE_WRITE_ONLY) ? 32'(1) << bus_address[6:2] : '0;
                flash_select <= bus_place == PLACE_FLASH || bus_place == PLACE_FLASH_READ_ONLY;
            end
        end
    end

    always_comb begin
        local_read = '0;
        local_read |= local_select[5'h00] ? 32'h5452_4331            : '0;
        local_read |= local_select[5'h01] ? VERSION                  : '0;
        local_read |= local_select[5'h02] ? {28'h0, control}         : '0;
        local_read |= local_select[5'h03] ? {22'h0, status_synced}   : '0;
        local_read |= local_select[5'h04] ? {23'h0, pre_length}      : '0;
        local_read |= local_select[5'h05] ? {24'h0, post_length}     : '0;
        local_read |= local_select[5'h06] ? {8'h0, lane_enable}      : '0;
        local_read |= local_select[5'h07] ? {28'h0, xoff_enable}     : '0;
        local_read |= local_select[5'h08] ? {22'h0, ring_threshold}  : '0;
        local_read |= local_select[5'h09] ? {26'h0, queue_threshold} : '0;
        local_read |= local_select[5'h0A] ? spill_raise              : '0;
        local_read |= local_select[5'h0B] ? spill_release            : '0;
        local_read |= local_select[5'h0C] ? {16'h0, slot_timeout}    : '0;
        local_read |= local_select[5'h0D] ? resend_timeout           : '0;
        local_read |= local_select[5'h0E] ? status_interval          : '0;
        local_read |= local_select[5'h10] ? card_ip                  : '0;
        local_read |= local_select[5'h11] ? {16'h0, card_mac[47:32]} : '0;
        local_read |= local_select[5'h12] ? card_mac[31:0]           : '0;
    end

    // Bus read value
    // The read mux of the local and flash registers is registered in every
    // cycle, so its levels and routes are not in series with the operation
    // data mux. The selects and address are set with the operation word, a
    // cycle at least before EXECUTE, so the value taken in EXECUTE is that
    // of its own address, one cycle old.
    always_ff @(posedge core_clk)
        bus_read_value <= local_read | (flash_select ? flash_read : '0);

`ifndef SYNTHESIS
    logic [15:0] address_before;
    logic [31:0] select_before;
    logic        flash_before;

    always_ff @(posedge core_clk) begin
        address_before <= held_address;
        select_before  <= local_select;
        flash_before   <= flash_select;
    end

    always @(posedge core_clk)
        if (core_rst_n && state == EXECUTE && operation_read
            && {address_before, select_before, flash_before} != {held_address, local_select, flash_select})
            $error("trc_regs: a bus read in EXECUTE took a value of another address");
`endif

    logic reload_armed;
    logic [7:0] reload_after;

    always_ff @(posedge core_clk or negedge core_clr_n) begin
        if (!core_clr_n) begin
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
        end else if (core_rst_n) begin
            clear_lanes    <= 1'b0;
            clear_globals  <= 1'b0;
            reload_request <= 1'b0;

            if (bus_write) begin
                if (local_select[5'h02]) control         <= operation_data[3:0];
                // Lengths and thresholds above their limits are clamped
                if (local_select[5'h04]) pre_length      <= (operation_data[8] && operation_data[7:0] != 0)
                                                            ? 9'd256 : operation_data[8:0];
                if (local_select[5'h05]) post_length     <= (operation_data[7] || (operation_data[6] && operation_data[5:0] != 0))
                                                            ? 8'd64 : operation_data[7:0];
                if (local_select[5'h06]) lane_enable     <= operation_data[23:0];
                if (local_select[5'h07]) xoff_enable     <= operation_data[3:0];
                if (local_select[5'h08]) ring_threshold  <= (operation_data > RING_THRESHOLD_LIMIT)
                                                            ? 10'(RING_THRESHOLD_LIMIT) : operation_data[9:0];
                if (local_select[5'h09]) queue_threshold <= (operation_data > QUEUE_THRESHOLD_LIMIT)
                                                            ? 6'(QUEUE_THRESHOLD_LIMIT) : operation_data[5:0];
                if (local_select[5'h0A]) spill_raise     <= operation_data;
                if (local_select[5'h0B]) spill_release   <= operation_data;
                if (local_select[5'h0C]) slot_timeout    <= operation_data[15:0];
                if (local_select[5'h0D]) resend_timeout  <= operation_data;
                if (local_select[5'h0E]) status_interval <= operation_data;
                if (local_select[5'h10]) card_ip         <= operation_data;
                if (local_select[5'h11]) card_mac[47:32] <= operation_data[15:0];
                if (local_select[5'h12]) card_mac[31:0]  <= operation_data;
                if (local_select[5'h14]) begin
                    clear_lanes   <= operation_data[0];
                    clear_globals <= operation_data[1];
                end
                if (local_select[5'h1F] && operation_data == RELOAD_KEY) begin
                    reload_armed <= 1'b1;
                    reload_after <= responses_built + 1'b1;
                end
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
        .core_clr_n            (core_clr_n),
        .core_rst_n            (core_rst_n),
        .poll_gray_valid       (poll_gray_valid),
        .poll_gray_lane        (poll_gray_lane),
        .poll_gray_kind        (poll_gray_kind),
        .poll_scan_lane        (poll_scan_lane),
        .poll_scan_kind        (poll_scan_kind),
        .poll_issue            (poll_issue),
        .back_gray_valid       (back_gray_valid),
        .back_gray_lane        (back_gray_lane),
        .back_gray_kind        (back_gray_kind),
        .back_gray_count       (back_gray_count),
        .back_gray_restart     (back_gray_restart),
        .back_scan_valid       (back_scan_valid),
        .back_scan_lane        (back_scan_lane),
        .back_scan_kind        (back_scan_kind),
        .back_scan_state       (back_scan_state),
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
        .core_clr_n (core_clr_n),
        .core_rst_n (core_rst_n),
        .write      (bus_write && (held_place == PLACE_FLASH)),
        .read_ahead (state == OPERATION && request_valid && response_taken),
        .read_word  (request_data[7:2]),
        .address    (held_address),
        .write_data (operation_data),
        .read_data  (flash_read),
        .flash_cs_n (flash_cs_n),
        .flash_mosi (flash_mosi),
        .flash_miso (flash_miso)
    );

endmodule
