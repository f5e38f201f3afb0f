// ============================================================================
// trc_mac_rx.sv
// Receive framing, filtering and UDP dispatch
// ============================================================================

module trc_mac_rx
    import trc_mac_pkg::*;
(
    input  logic         rx_clk,
    input  logic         rx_clr_n,
    input  logic         rx_rst_n,

    input  logic         rx_valid,
    input  logic         rx_error,
    input  logic [7:0]   rx_byte,

    // Cleared and held while the core side is in reset
    input  logic         core_side_clr_n,
    input  logic         core_side_rst_n,
    input  logic         address_valid,
    input  logic [79:0]  address_data,

    output logic         arp_valid,
    input  logic         arp_ready,
    output logic [79:0]  arp_data,

    output logic         destination_valid,
    input  logic         destination_ready,
    output logic [111:0] destination_data,

    output logic         credit_valid,
    input  logic         credit_ready,
    output logic [88:0]  credit_data,

    // Sender of the latest credit datagram
    output logic         reply_valid,
    output logic [95:0]  reply_data,

    output logic         request_valid,
    output logic [32:0]  request_data,
    input  logic [9:0]   request_used,

    // Counts, cleared only by the core reset seen in rx_clk
    input  logic         count_clr_n,
    output logic [7:0]   frames_dropped_count,
    output logic [7:0]   fcs_error_count
);

    localparam int FIFO_WORDS = 512;

    // ------------------------------------------------------------------------
    // Frame delineation
    // ------------------------------------------------------------------------

    typedef enum logic [1:0] {IDLE, PREAMBLE, FRAME, DISCARD} rx_state_t;
    rx_state_t state;

    logic [10:0] byte_index;
    logic [31:0] crc;
    logic        error_seen;
    logic        frame_end;
    logic        preamble_bad;

    always_ff @(posedge rx_clk or negedge rx_clr_n) begin
        if (!rx_clr_n) begin
            state        <= IDLE;
            byte_index   <= '0;
            crc          <= '1;
            error_seen   <= 1'b0;
            frame_end    <= 1'b0;
            preamble_bad <= 1'b0;
        end else if (rx_rst_n) begin
            frame_end    <= 1'b0;
            preamble_bad <= 1'b0;
            case (state)
                IDLE, PREAMBLE: begin
                    byte_index <= '0;
                    crc        <= '1;
                    error_seen <= 1'b0;
                    if (!rx_valid)             state <= IDLE;
                    else if (rx_byte == 8'hD5) state <= FRAME;
                    else if (rx_byte == 8'h55) state <= PREAMBLE;
                    else                       state <= DISCARD;
                end
                FRAME: begin
                    if (rx_valid) begin
                        crc <= crc32_byte(crc, rx_byte);
                        if (rx_error) error_seen <= 1'b1;
                        if (byte_index != '1) byte_index <= byte_index + 1'b1;
                    end else begin
                        frame_end <= 1'b1;
                        state     <= IDLE;
                    end
                end
                DISCARD: begin
                    if (!rx_valid) begin
                        preamble_bad <= 1'b1;
                        state        <= IDLE;
                    end
                end
                default: state <= IDLE;
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Card address
    // ------------------------------------------------------------------------

    // The address fields of a frame are compared after its end, so a new
    // address is taken as soon as it arrives.
    logic [47:0] card_mac;
    logic [31:0] card_ip;

    always_ff @(posedge rx_clk or negedge core_side_clr_n) begin
        if (!core_side_clr_n)     {card_mac, card_ip} <= {CARD_MAC_RESET, CARD_IP_RESET};
        else if (core_side_rst_n) begin
            if (address_valid) {card_mac, card_ip} <= address_data;
        end
    end

    // ------------------------------------------------------------------------
    // Header fields
    // ------------------------------------------------------------------------

    // The fields that the frame checks or passes on are shifted in, and the
    // fixed bytes are compared as they pass. Each byte's controls are
    // registered two bytes ahead, and each field's shift a byte behind.
    typedef struct packed {
        logic       destination_mac;
        logic       source_mac;
        logic       total_length;
        logic       sender;
        logic       source_port;
        logic       destination_port;
        logic       payload;
        logic       arp_fixed;
        logic       ipv4_fixed;
        logic       ipv4_low_bits;
        logic       destination_ip;
        logic       target_ip;
        logic [7:0] arp_value;
        logic [7:0] ipv4_value;
    } position_t;

    function automatic position_t position_controls(input logic [5:0] index);
        position_t controls;
        controls                  = '0;
        controls.destination_mac  = index <= 6'd5;
        controls.source_mac       = index >= 6'd6 && index <= 6'd11;
        controls.total_length     = index == 6'd16 || index == 6'd17;
        controls.sender           = index >= 6'd22 && index <= 6'd31;
        controls.source_port      = index == 6'd34 || index == 6'd35;
        controls.destination_port = index == 6'd36 || index == 6'd37;
        controls.payload          = (index >= 6'd42 && index <= 6'd53) || index == 6'd56 || index == 6'd57;
        controls.destination_ip   = index >= 6'd30 && index <= 6'd33;
        controls.target_ip        = index >= 6'd38 && index <= 6'd41;
        case (index)
            // Ethertype, the ARP request up to its operation, and the IPv4
            // version, fragment and protocol fields
            6'd12: begin controls.arp_fixed = 1'b1; controls.arp_value = 8'h08;
                         controls.ipv4_fixed = 1'b1; controls.ipv4_value = 8'h08; end
            6'd13: begin controls.arp_fixed = 1'b1; controls.arp_value = 8'h06;
                         controls.ipv4_fixed = 1'b1; controls.ipv4_value = 8'h00; end
            6'd14: begin controls.arp_fixed = 1'b1; controls.arp_value = 8'h00;
                         controls.ipv4_fixed = 1'b1; controls.ipv4_value = 8'h45; end
            6'd15: begin controls.arp_fixed = 1'b1; controls.arp_value = 8'h01; end
            6'd16: begin controls.arp_fixed = 1'b1; controls.arp_value = 8'h08; end
            6'd17: begin controls.arp_fixed = 1'b1; controls.arp_value = 8'h00; end
            6'd18: begin controls.arp_fixed = 1'b1; controls.arp_value = 8'h06; end
            6'd19: begin controls.arp_fixed = 1'b1; controls.arp_value = 8'h04; end
            6'd20: begin controls.arp_fixed = 1'b1; controls.arp_value = 8'h00;
                         controls.ipv4_low_bits = 1'b1; end
            6'd21: begin controls.arp_fixed = 1'b1; controls.arp_value = 8'h01;
                         controls.ipv4_fixed = 1'b1; controls.ipv4_value = 8'h00; end
            6'd23: begin controls.ipv4_fixed = 1'b1; controls.ipv4_value = 8'd17; end
            default: ;
        endcase
        return controls;
    endfunction

    position_t   position, position_ahead;
    logic [5:0]  next_index;
    logic        taking;

    assign taking = (state == FRAME) && rx_valid;

    // The controls pass two registers, so next_index runs two bytes ahead
    // of the byte that position describes. It stops at 63, where the table
    // is empty.
    always_ff @(posedge rx_clk or negedge rx_clr_n) begin
        if (!rx_clr_n) begin
            next_index     <= '0;
            position_ahead <= '0;
            position       <= '0;
        end else if (rx_rst_n) begin
            if (state != FRAME) begin
                next_index     <= 6'd2;
                position_ahead <= position_controls(6'd1);
                position       <= position_controls(6'd0);
            end else if (rx_valid) begin
                if (next_index != 6'd63) next_index <= next_index + 1'b1;
                position_ahead <= position_controls(next_index);
                position       <= position_ahead;
            end
        end
    end

    // Field shifts, one byte late
    // Each shift enable is a flip-flop of its own, because a field of up to
    // 112 bits spreads far and a LUT in front of its enables did not meet
    // the clock on the full device.
    typedef struct packed {
        logic destination_mac;
        logic source_mac;
        logic total_length;
        logic sender;
        logic destination_ip;
        logic source_port;
        logic destination_port;
        logic target_ip;
        logic payload;
    } shift_t;

    shift_t      shifting;
    logic [7:0]  field_byte;

    always_ff @(posedge rx_clk or negedge rx_clr_n) begin
        if (!rx_clr_n)     shifting <= '0;
        else if (rx_rst_n) shifting <= taking ? '{destination_mac:  position.destination_mac,
                                                  source_mac:       position.source_mac,
                                                  total_length:     position.total_length,
                                                  sender:           position.sender,
                                                  destination_ip:   position.destination_ip,
                                                  source_port:      position.source_port,
                                                  destination_port: position.destination_port,
                                                  target_ip:        position.target_ip,
                                                  payload:          position.payload}
                                               : '0;
    end

    always_ff @(posedge rx_clk) field_byte <= rx_byte;

    logic [47:0]  destination_mac, source_mac;
    logic [79:0]  sender;
    logic [31:0]  destination_ip, target_ip;
    logic [15:0]  total_length, source_port, destination_port, udp_length;
    logic [111:0] payload;  // payload bytes 0 to 11, 14 and 15

    always_ff @(posedge rx_clk) begin
        if (shifting.destination_mac)  destination_mac  <= {destination_mac[39:0], field_byte};
        if (shifting.source_mac)       source_mac       <= {source_mac[39:0], field_byte};
        if (shifting.total_length)     total_length     <= {total_length[7:0], field_byte};
        if (shifting.sender)           sender           <= {sender[71:0], field_byte};
        if (shifting.destination_ip)   destination_ip   <= {destination_ip[23:0], field_byte};
        if (shifting.source_port)      source_port      <= {source_port[7:0], field_byte};
        if (shifting.destination_port) destination_port <= {destination_port[7:0], field_byte};
        if (shifting.target_ip)        target_ip        <= {target_ip[23:0], field_byte};
        if (shifting.payload)          payload          <= {payload[103:0], field_byte};
    end

    // Bytes 38 and 39 are the ARP target address or the UDP length
    assign udp_length = target_ip[31:16];

    // Each byte's compare results are registered first and folded into the
    // frame flags a cycle later, long before the frame ends.
    logic arp_fields_good, ipv4_fields_good;
    logic arp_miss, ipv4_miss;

    always_ff @(posedge rx_clk or negedge rx_clr_n) begin
        if (!rx_clr_n) begin
            arp_miss  <= 1'b0;
            ipv4_miss <= 1'b0;
        end else if (rx_rst_n) begin
            arp_miss  <= taking && position.arp_fixed && rx_byte != position.arp_value;
            ipv4_miss <= taking && ((position.ipv4_fixed && rx_byte != position.ipv4_value)
                                    || (position.ipv4_low_bits && rx_byte[5:0] != 6'h0));
        end
    end

    always_ff @(posedge rx_clk or negedge rx_clr_n) begin
        if (!rx_clr_n) begin
            arp_fields_good  <= 1'b0;
            ipv4_fields_good <= 1'b0;
        end else if (rx_rst_n) begin
            if (state != FRAME && rx_valid && rx_byte == 8'hD5) begin
                arp_fields_good  <= 1'b1;
                ipv4_fields_good <= 1'b1;
            end else begin
                if (arp_miss)  arp_fields_good  <= 1'b0;
                if (ipv4_miss) ipv4_fields_good <= 1'b0;
            end
        end
    end

    // IPv4 header sum over bytes 14 to 33
    logic [19:0] checksum_sum;
    logic [7:0]  checksum_high;

    always_ff @(posedge rx_clk or negedge rx_clr_n) begin
        if (!rx_clr_n) begin
            checksum_sum  <= '0;
            checksum_high <= '0;
        end else if (rx_rst_n) begin
            if (state != FRAME) begin
                checksum_sum <= '0;
            end else if (taking && byte_index >= 14 && byte_index < 34) begin
                if (!byte_index[0]) checksum_high <= rx_byte;
                else                checksum_sum  <= checksum_sum + {4'h0, checksum_high, rx_byte};
            end
        end
    end

    // ------------------------------------------------------------------------
    // Request staging
    // ------------------------------------------------------------------------

    // Words 0 to 2 hold the requester's MAC, port and IP, payload from word 3.
    // The copy of one request runs at a word a cycle and the next frame
    // writes a word every four cycles after its 42 header bytes, so the copy
    // always stays ahead of any overwrite and the RAM needs no collision
    // logic.
    logic        staging_write;
    logic [6:0]  staging_address;
    logic [31:0] staging_word;
    logic [23:0] payload_shift;

    // Position flags, registered a byte ahead so that they always describe
    // the present byte index
    logic       at_byte_42, at_byte_43, at_byte_44, at_word_end;
    logic [6:0] word_address;

    always_ff @(posedge rx_clk or negedge rx_clr_n) begin
        if (!rx_clr_n) begin
            at_byte_42   <= 1'b0;
            at_byte_43   <= 1'b0;
            at_byte_44   <= 1'b0;
            at_word_end  <= 1'b0;
            word_address <= 7'd3;
        end else if (rx_rst_n) begin
            if (state == IDLE || state == PREAMBLE) begin
                at_byte_42   <= 1'b0;
                at_byte_43   <= 1'b0;
                at_byte_44   <= 1'b0;
                at_word_end  <= 1'b0;
                word_address <= 7'd3;
            end else if (state == FRAME && rx_valid) begin
                // word_address holds 3 from the frame start until the first word
                // end at byte 45, and a saturated byte_index clears every flag.
                at_byte_42   <= byte_index == 11'd41;
                at_byte_43   <= byte_index == 11'd42;
                at_byte_44   <= byte_index == 11'd43;
                at_word_end  <= byte_index >= 11'd44 && byte_index <= 11'd304 && byte_index[1:0] == 2'd0;
                if (at_word_end) word_address <= word_address + 1'b1;
            end
        end
    end

    always_comb begin
        staging_write   = 1'b0;
        staging_address = '0;
        staging_word    = '0;
        if (taking) begin
            if (at_byte_42) begin
                staging_write = 1'b1;
                staging_word  = source_mac[47:16];
            end else if (at_byte_43) begin
                staging_write   = 1'b1;
                staging_address = 7'd1;
                staging_word    = {source_mac[15:0], source_port};
            end else if (at_byte_44) begin
                staging_write   = 1'b1;
                staging_address = 7'd2;
                staging_word    = sender[47:16];
            end else begin
                staging_write   = at_word_end;
                staging_address = word_address;
                staging_word    = {payload_shift, rx_byte};
            end
        end
    end

    // The write is registered once more on its way to the RAM. The copy
    // reads far behind the writes, so the delay is never seen.
    logic        staging_write_q;
    logic [6:0]  staging_address_q;
    logic [31:0] staging_word_q;

    always_ff @(posedge rx_clk or negedge rx_clr_n) begin
        if (!rx_clr_n) staging_write_q <= 1'b0;
        else if (rx_rst_n) staging_write_q <= staging_write;
    end

    always_ff @(posedge rx_clk) begin
        if (taking) payload_shift <= {payload_shift[15:0], rx_byte};
        staging_address_q <= staging_address;
        staging_word_q    <= staging_word;
    end

    // ------------------------------------------------------------------------
    // Frame checks
    // ------------------------------------------------------------------------

    logic        fcs_good;
    logic        for_card, broadcast;
    logic        arp_request, ipv4_good;
    logic        credit_port, session_port, register_port;

    logic [7:0]  payload_type, payload_version;
    logic [15:0] request_count;
    logic [16:0] checksum_fold;

    assign payload_type    = payload[111:104];
    assign payload_version = payload[103:96];
    assign request_count   = payload[79:64];
    assign checksum_fold   = {1'b0, checksum_sum[15:0]} + {13'h0, checksum_sum[19:16]};

    // Header sums and compares ahead of the frame end. Every frame that can
    // pass the FCS check has held its header and payload fields for at least
    // five cycles by then, the payload field ending at byte 57. The CRC and
    // length are final from the cycle after the last byte, one cycle before
    // the first stage reads them.
    logic [16:0] checksum_fold_q;
    logic        checksum_ok, udp_length_ok, request_length_ok, request_count_ok;
    logic        log_port, register_port_number, short_datagram;
    logic        crc_good, min_length, length_reached;
    logic [15:0] length_limit, request_udp_length, ip_payload_length;

    always_ff @(posedge rx_clk or negedge rx_clr_n) begin
        if (!rx_clr_n) begin
            checksum_fold_q      <= '0;
            checksum_ok          <= 1'b0;
            udp_length_ok        <= 1'b0;
            length_limit         <= '0;
            request_udp_length   <= '0;
            ip_payload_length    <= '0;
            request_length_ok    <= 1'b0;
            request_count_ok     <= 1'b0;
            log_port             <= 1'b0;
            register_port_number <= 1'b0;
            short_datagram       <= 1'b0;
            crc_good             <= 1'b0;
            min_length           <= 1'b0;
            length_reached       <= 1'b0;
        end else if (rx_rst_n) begin
            checksum_fold_q      <= checksum_fold;
            checksum_ok          <= (checksum_fold_q[15:0] + {15'h0, checksum_fold_q[16]}) == 16'hFFFF;
            ip_payload_length    <= udp_length + 16'd20;
            udp_length_ok        <= ip_payload_length == total_length;
            length_limit         <= total_length + 16'd18;
            request_udp_length   <= 16'd16 + {request_count[12:0], 3'b000};
            request_length_ok    <= udp_length == request_udp_length;
            request_count_ok     <= request_count >= 16'd1 && request_count <= 16'd32;
            log_port             <= destination_port == LOG_PORT;
            register_port_number <= destination_port == REGISTER_PORT;
            short_datagram       <= udp_length == 16'd24;
            crc_good             <= crc == CRC_RESIDUE;
            min_length           <= byte_index >= 11'd64;
            length_reached       <= {5'h0, byte_index} >= length_limit;
        end
    end

    // First stage after the frame, all from registers
    logic evaluate;

    always_ff @(posedge rx_clk or negedge rx_clr_n) begin
        if (!rx_clr_n) begin
            evaluate      <= 1'b0;
            fcs_good      <= 1'b0;
            for_card      <= 1'b0;
            broadcast     <= 1'b0;
            arp_request   <= 1'b0;
            ipv4_good     <= 1'b0;
            credit_port   <= 1'b0;
            session_port  <= 1'b0;
            register_port <= 1'b0;
        end else if (rx_rst_n) begin
            evaluate     <= frame_end;
            fcs_good     <= crc_good && !error_seen && min_length;
            for_card     <= destination_mac == card_mac;
            broadcast    <= destination_mac == 48'hFFFF_FFFF_FFFF;
            arp_request  <= arp_fields_good && target_ip == card_ip;
            ipv4_good    <= ipv4_fields_good && destination_ip == card_ip
                            && checksum_ok && length_reached && udp_length_ok;
            credit_port   <= log_port && short_datagram
                             && payload_type == TYPE_CREDIT && payload_version == PROTOCOL_VERSION;
            session_port  <= log_port && short_datagram
                             && payload_type == TYPE_SESSION_OPEN && payload_version == PROTOCOL_VERSION;
            register_port <= register_port_number && request_count_ok && request_length_ok
                             && payload_type == TYPE_REQUEST && payload_version == PROTOCOL_VERSION;
        end
    end

    // ------------------------------------------------------------------------
    // Dispatch
    // ------------------------------------------------------------------------

    logic [6:0] copy_length;
    logic [6:0] copy_index;
    logic       copying;
    logic       dispatch, frame_good;
    logic       is_credit, is_session, is_request;
    logic       arp_take, session_take, credit_take, request_take;
    logic       arp_next, credit_next, session_next, session_next_take;
    logic       count_drop, count_fcs, drop_pulse, fcs_pulse;
    logic       request_room;
    logic       credit_holds_session;

    assign copy_length = 7'(request_count[5:0] * 2 + 5);

    // Second stage after the frame, the frame kind as one-cycle pulses
    assign arp_next     = evaluate && fcs_good && (for_card || broadcast) && arp_request;
    assign credit_next  = evaluate && fcs_good && for_card && ipv4_good && credit_port;
    assign session_next = evaluate && fcs_good && for_card && ipv4_good && session_port;

    // A waiting session open is kept against a later credit, every other
    // waiting entry is replaced by the newer one.
    // The takes enable up to 112 data flip-flops, so they are decided a
    // cycle ahead against the waiting flags of the next cycle. Frame ends
    // are at least two cycles apart, so no take can set those flags in
    // between.
    assign session_next_take = session_next && !(destination_valid && !destination_ready);

    always_ff @(posedge rx_clk or negedge rx_clr_n) begin
        if (!rx_clr_n) begin
            dispatch     <= 1'b0;
            frame_good   <= 1'b0;
            is_credit    <= 1'b0;
            is_session   <= 1'b0;
            is_request   <= 1'b0;
            arp_take     <= 1'b0;
            session_take <= 1'b0;
            credit_take  <= 1'b0;
        end else if (rx_rst_n) begin
            dispatch     <= evaluate;
            frame_good   <= fcs_good;
            is_credit    <= credit_next;
            is_session   <= session_next;
            is_request   <= evaluate && fcs_good && for_card && ipv4_good && register_port;
            arp_take     <= arp_next && !(arp_valid && !arp_ready);
            session_take <= session_next_take;
            credit_take  <= (credit_next && !(credit_valid && !credit_ready && credit_holds_session))
                            || session_next_take;
        end
    end

    assign request_take = is_request && !copying && core_side_rst_n && request_room;

    assign count_fcs  = dispatch && !frame_good;
    assign count_drop = (dispatch && frame_good && !(arp_take || credit_take || request_take)) || preamble_bad;

    always_ff @(posedge rx_clk or negedge rx_clr_n) begin
        if (!rx_clr_n) begin
            arp_valid            <= 1'b0;
            destination_valid    <= 1'b0;
            reply_valid          <= 1'b0;
            credit_valid         <= 1'b0;
            credit_holds_session <= 1'b0;
            drop_pulse           <= 1'b0;
            fcs_pulse            <= 1'b0;
        end else if (rx_rst_n) begin
            if (arp_valid && arp_ready)                 arp_valid         <= 1'b0;
            if (destination_valid && destination_ready) destination_valid <= 1'b0;
            if (credit_valid && credit_ready)           credit_valid      <= 1'b0;

            if (arp_take) arp_valid <= 1'b1;

            if (credit_take) begin
                credit_valid         <= 1'b1;
                credit_holds_session <= is_session;
            end

            if (session_take) destination_valid <= 1'b1;

            reply_valid <= is_credit;

            drop_pulse <= count_drop;
            fcs_pulse  <= count_fcs;
        end
    end

    // A receive reset leaves the counts alone, so the core never sees them
    // restart. The pulses are cleared with the receive side at any moment,
    // so each passes one more flip-flop of the counts' own reset, and a
    // pulse cut at a clock edge steps its count whole or not at all.
    logic drop_counted, fcs_counted;

    always_ff @(posedge rx_clk or negedge count_clr_n) begin
        if (!count_clr_n) begin
            drop_counted         <= 1'b0;
            fcs_counted          <= 1'b0;
            frames_dropped_count <= '0;
            fcs_error_count      <= '0;
        end else begin
            drop_counted <= drop_pulse;
            fcs_counted  <= fcs_pulse;
            if (drop_counted) frames_dropped_count <= frames_dropped_count + 1'b1;
            if (fcs_counted)  fcs_error_count      <= fcs_error_count + 1'b1;
        end
    end

    // Entry data
    // The data is read only behind its valid, so it needs no clear, and the
    // takes stay low in reset, so it needs no hold.
    always_ff @(posedge rx_clk) begin
        if (arp_take)     arp_data         <= sender;
        if (credit_take)  credit_data      <= {payload_type, payload[95:16], payload[0]};
        if (session_take) destination_data <= {payload[95:80], source_mac, sender[47:16], source_port};
    end

    // The reply entry is written on every credit, and is_credit enabling
    // all 96 bits took up to 8 ns of route. Each 16 bits load on a kept copy
    // of is_credit with its clear, hold and input.
    logic [95:0] reply_entry;

    assign reply_entry = {source_mac, sender[47:16], source_port};

    for (genvar low = 0; low < 96; low += 16) begin : reply_load
        (* keep *) logic load;

        (* keep *)
        always_ff @(posedge rx_clk or negedge rx_clr_n) begin
            if (!rx_clr_n)     load <= 1'b0;
            else if (rx_rst_n) load <= credit_next;
        end

        always_ff @(posedge rx_clk)
            if (load) reply_data[low +: 16] <= reply_entry[low +: 16];

`ifndef SYNTHESIS
        always @(posedge rx_clk)
            if (load != is_credit)
                $error("trc_mac_rx: a reply load copy differs from is_credit");
`endif
    end

`ifndef SYNTHESIS
    // Early takes against the waiting flags of their own cycle
    logic arp_seen;

    always_ff @(posedge rx_clk or negedge rx_clr_n) begin
        if (!rx_clr_n)     arp_seen <= 1'b0;
        else if (rx_rst_n) arp_seen <= arp_next;
    end

    always_ff @(posedge rx_clk)
        if (rx_rst_n && (arp_take != (arp_seen && !arp_valid)
                         || session_take != (is_session && !destination_valid)
                         || credit_take != ((is_credit && !(credit_valid && credit_holds_session))
                                            || (is_session && !destination_valid))))
            $error("trc_mac_rx: an early take differs from the waiting flags of its cycle");
`endif

    // ------------------------------------------------------------------------
    // Copy of a whole request into the crossing FIFO
    // ------------------------------------------------------------------------

    logic [6:0]  copy_last;
    logic [31:0] request_word;
    logic        staging_read_valid, staging_read_first;
    logic        request_word_valid, request_word_first;

    trc_mac_ram staging (
        .clk           (rx_clk),
        .write_enable  (staging_write_q),
        .write_address ({2'b00, staging_address_q}),
        .write_data    (staging_word_q),
        .read_address  ({2'b00, copy_index}),
        .read_data     (request_word)
    );

    // The copy feeds the write side of the crossing FIFO and shares its
    // reset, so a core reset ends a copy at once.
    always_ff @(posedge rx_clk or negedge core_side_clr_n) begin
        if (!core_side_clr_n) begin
            copying            <= 1'b0;
            copy_index         <= '0;
            copy_last          <= '0;
            staging_read_valid <= 1'b0;
            staging_read_first <= 1'b0;
            request_word_valid <= 1'b0;
            request_word_first <= 1'b0;
        end else if (core_side_rst_n) begin
            staging_read_valid <= copying;
            staging_read_first <= copying && copy_index == '0;
            request_word_valid <= staging_read_valid;
            request_word_first <= staging_read_first;
            if (request_take) begin
                copying    <= 1'b1;
                copy_index <= '0;
                copy_last  <= copy_length - 1'b1;
            end else if (copying) begin
                if (copy_index == copy_last) copying <= 1'b0;
                copy_index <= copy_index + 1'b1;
            end
        end
    end

    // FIFO room, decided in the cycle before dispatch. The fill reaches the
    // compare through three registers, so every word that the last copy may
    // still write, or has written meanwhile, is added back. The read pointer
    // only lags, which makes the room look smaller. A request that fits never
    // meets a full FIFO, so the copy needs no ready of its own. A copy ends
    // before the next request frame does, because a frame of n operations is
    // longer than its 2n + 5 words, so no copy runs when the room is decided.
    logic [9:0]  used_q;
    logic        written_q;
    logic [2:0]  pending_words;
    logic [10:0] fill_q, room_limit;

    assign pending_words = 3'(written_q) + 3'(request_word_valid) + 3'(staging_read_valid) + 3'(copying);

    always_ff @(posedge rx_clk or negedge rx_clr_n) begin
        if (!rx_clr_n) begin
            used_q       <= '0;
            written_q    <= 1'b0;
            fill_q       <= '0;
            room_limit   <= '0;
            request_room <= 1'b0;
        end else if (rx_rst_n) begin
            used_q       <= request_used;
            written_q    <= request_word_valid;
            fill_q       <= {1'b0, used_q} + 11'(pending_words);
            room_limit   <= 11'(FIFO_WORDS) - 11'(copy_length);
            request_room <= fill_q <= room_limit;
        end
    end

    assign request_valid = request_word_valid;
    assign request_data  = {request_word_first, request_word};

endmodule
