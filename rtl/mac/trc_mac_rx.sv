// ============================================================================
// trc_mac_rx.sv
// Receive framing, filtering and UDP dispatch
// ============================================================================

module trc_mac_rx
    import trc_mac_pkg::*;
(
    input  logic         rx_clk,
    input  logic         rx_rst_n,

    input  logic         rx_valid,
    input  logic         rx_error,
    input  logic [7:0]   rx_byte,

    input  logic [47:0]  card_mac,
    input  logic [31:0]  card_ip,

    output logic         arp_valid,
    input  logic         arp_ready,
    output logic [79:0]  arp_data,

    output logic         destination_valid,
    input  logic         destination_ready,
    output logic [111:0] destination_data,

    output logic         credit_valid,
    input  logic         credit_ready,
    output logic [103:0] credit_data,

    output logic         request_valid,
    output logic [32:0]  request_data,
    input  logic [9:0]   request_used,
    input  logic         request_open,

    output logic [7:0]   frames_dropped_count,
    output logic [7:0]   fcs_error_count
);

    localparam int HEADER_BYTES  = 42;
    localparam int PAYLOAD_BYTES = 16;
    localparam int FIFO_WORDS    = 512;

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

    always_ff @(posedge rx_clk or negedge rx_rst_n) begin
        if (!rx_rst_n) begin
            state        <= IDLE;
            byte_index   <= '0;
            crc          <= '1;
            error_seen   <= 1'b0;
            frame_end    <= 1'b0;
            preamble_bad <= 1'b0;
        end else begin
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
    // Header and payload capture
    // ------------------------------------------------------------------------

    logic [7:0]  header  [HEADER_BYTES];
    logic [7:0]  payload [PAYLOAD_BYTES];
    logic [19:0] checksum_sum;
    logic [7:0]  checksum_high;
    logic        taking;

    assign taking = (state == FRAME) && rx_valid;

    always_ff @(posedge rx_clk) begin
        if (taking && byte_index < 11'(HEADER_BYTES))
            header[byte_index[5:0]] <= rx_byte;
        if (taking && byte_index >= 11'(HEADER_BYTES) && byte_index < 11'(HEADER_BYTES + PAYLOAD_BYTES))
            payload[4'(byte_index - HEADER_BYTES)] <= rx_byte;
    end

    // IPv4 header sum over bytes 14 to 33
    always_ff @(posedge rx_clk or negedge rx_rst_n) begin
        if (!rx_rst_n) begin
            checksum_sum  <= '0;
            checksum_high <= '0;
        end else if (state != FRAME) begin
            checksum_sum <= '0;
        end else if (taking && byte_index >= 14 && byte_index < 34) begin
            if (!byte_index[0]) checksum_high <= rx_byte;
            else                checksum_sum  <= checksum_sum + {4'h0, checksum_high, rx_byte};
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
    (* no_rw_check *) logic [31:0] staging [128];
    logic        staging_write;
    logic [6:0]  staging_address;
    logic [31:0] staging_word;
    logic [23:0] payload_shift;

    // Position flags, registered a byte ahead so that they always describe
    // the present byte index
    logic       at_byte_42, at_byte_43, at_byte_44, at_word_end;
    logic [6:0] word_address;

    always_ff @(posedge rx_clk or negedge rx_rst_n) begin
        if (!rx_rst_n) begin
            at_byte_42   <= 1'b0;
            at_byte_43   <= 1'b0;
            at_byte_44   <= 1'b0;
            at_word_end  <= 1'b0;
            word_address <= 7'd3;
        end else if (state == IDLE || state == PREAMBLE) begin
            at_byte_42   <= 1'b0;
            at_byte_43   <= 1'b0;
            at_byte_44   <= 1'b0;
            at_word_end  <= 1'b0;
            word_address <= 7'd3;
        end else if (state == FRAME && rx_valid && byte_index != '1) begin
            at_byte_42   <= byte_index == 11'd41;
            at_byte_43   <= byte_index == 11'd42;
            at_byte_44   <= byte_index == 11'd43;
            at_word_end  <= byte_index >= 11'd44 && byte_index <= 11'd304 && byte_index[1:0] == 2'd0;
            if (byte_index < 11'd45) word_address <= 7'd3;
            else if (at_word_end)    word_address <= word_address + 1'b1;
        end
    end

    always_comb begin
        staging_write   = 1'b0;
        staging_address = '0;
        staging_word    = '0;
        if (taking) begin
            if (at_byte_42) begin
                staging_write = 1'b1;
                staging_word  = {header[6], header[7], header[8], header[9]};
            end else if (at_byte_43) begin
                staging_write   = 1'b1;
                staging_address = 7'd1;
                staging_word    = {header[10], header[11], header[34], header[35]};
            end else if (at_byte_44) begin
                staging_write   = 1'b1;
                staging_address = 7'd2;
                staging_word    = {header[26], header[27], header[28], header[29]};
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

    always_ff @(posedge rx_clk or negedge rx_rst_n) begin
        if (!rx_rst_n) staging_write_q <= 1'b0;
        else           staging_write_q <= staging_write;
    end

    always_ff @(posedge rx_clk) begin
        if (taking) payload_shift <= {payload_shift[15:0], rx_byte};
        staging_address_q <= staging_address;
        staging_word_q    <= staging_word;
        if (staging_write_q) staging[staging_address_q] <= staging_word_q;
    end

    // ------------------------------------------------------------------------
    // Frame checks
    // ------------------------------------------------------------------------

    logic        fcs_good;
    logic        for_card, broadcast;
    logic        arp_request, ipv4_good;
    logic        credit_port, session_port, register_port;

    logic [15:0] ethertype, total_length, udp_length, destination_port, request_count;
    logic [31:0] target_ip, destination_ip;
    logic [16:0] checksum_fold;

    assign ethertype        = {header[12], header[13]};
    assign total_length     = {header[16], header[17]};
    assign destination_ip   = {header[30], header[31], header[32], header[33]};
    assign destination_port = {header[36], header[37]};
    assign udp_length       = {header[38], header[39]};
    assign target_ip        = {header[38], header[39], header[40], header[41]};
    assign request_count    = {payload[4], payload[5]};
    assign checksum_fold    = {1'b0, checksum_sum[15:0]} + {13'h0, checksum_sum[19:16]};

    // Header sums ahead of the frame end. Every frame that can pass the FCS
    // check has held its header and payload fields for many cycles by then.
    logic [16:0] checksum_fold_q;
    logic        checksum_ok, udp_length_ok;
    logic [15:0] length_limit, request_udp_length;

    always_ff @(posedge rx_clk or negedge rx_rst_n) begin
        if (!rx_rst_n) begin
            checksum_fold_q    <= '0;
            checksum_ok        <= 1'b0;
            udp_length_ok      <= 1'b0;
            length_limit       <= '0;
            request_udp_length <= '0;
        end else begin
            checksum_fold_q    <= checksum_fold;
            checksum_ok        <= (checksum_fold_q[15:0] + {15'h0, checksum_fold_q[16]}) == 16'hFFFF;
            udp_length_ok      <= udp_length + 16'd20 == total_length;
            length_limit       <= total_length + 16'd18;
            request_udp_length <= 16'd16 + {request_count[12:0], 3'b000};
        end
    end

    // First stage after the frame, all from registers
    logic evaluate;

    always_ff @(posedge rx_clk or negedge rx_rst_n) begin
        if (!rx_rst_n) begin
            evaluate      <= 1'b0;
            fcs_good      <= 1'b0;
            for_card      <= 1'b0;
            broadcast     <= 1'b0;
            arp_request   <= 1'b0;
            ipv4_good     <= 1'b0;
            credit_port   <= 1'b0;
            session_port  <= 1'b0;
            register_port <= 1'b0;
        end else begin
            evaluate     <= frame_end;
            fcs_good     <= crc == CRC_RESIDUE && !error_seen && byte_index >= 11'd64;
            for_card     <= {header[0], header[1], header[2], header[3], header[4], header[5]} == card_mac;
            broadcast    <= {header[0], header[1], header[2], header[3], header[4], header[5]} == 48'hFFFF_FFFF_FFFF;
            arp_request  <= ethertype == ETHERTYPE_ARP
                            && {header[14], header[15], header[16], header[17]} == 32'h0001_0800
                            && {header[18], header[19], header[20], header[21]} == 32'h0604_0001
                            && target_ip == card_ip;
            ipv4_good    <= ethertype == ETHERTYPE_IPV4 && header[14] == 8'h45
                            && header[20][5:0] == 6'h0 && header[21] == 8'h00
                            && header[23] == 8'd17 && destination_ip == card_ip
                            && checksum_ok && {5'h0, byte_index} >= length_limit && udp_length_ok;
            credit_port   <= destination_port == LOG_PORT && udp_length == 16'd24
                             && payload[0] == TYPE_CREDIT && payload[1] == PROTOCOL_VERSION;
            session_port  <= destination_port == LOG_PORT && udp_length == 16'd24
                             && payload[0] == TYPE_SESSION_OPEN && payload[1] == PROTOCOL_VERSION;
            register_port <= destination_port == REGISTER_PORT
                             && payload[0] == TYPE_REQUEST && payload[1] == PROTOCOL_VERSION
                             && request_count >= 16'd1 && request_count <= 16'd32
                             && udp_length == request_udp_length;
        end
    end

    // ------------------------------------------------------------------------
    // Dispatch
    // ------------------------------------------------------------------------

    logic [6:0] copy_length;
    logic [6:0] copy_index;
    logic       copying;
    logic       is_arp, is_credit, is_session, is_request;
    logic       arp_take, credit_take, request_take;
    logic       count_drop, count_fcs;
    logic       request_room;
    logic       credit_holds_session;

    assign copy_length = 7'(request_count[5:0] * 2 + 5);

    assign is_arp      = fcs_good && (for_card || broadcast) && arp_request;
    assign is_credit   = fcs_good && for_card && ipv4_good && credit_port;
    assign is_session  = fcs_good && for_card && ipv4_good && session_port;
    assign is_request  = fcs_good && for_card && ipv4_good && register_port;

    // A waiting session open is kept against a later credit, every other
    // waiting entry is replaced by the newer one.
    assign arp_take     = is_arp && !arp_valid;
    assign credit_take  = (is_credit && !(credit_valid && credit_holds_session))
                          || (is_session && !destination_valid);
    assign request_take = is_request && !copying && request_open && request_room;

    assign count_fcs  = evaluate && !fcs_good;
    assign count_drop = (evaluate && fcs_good && !(arp_take || credit_take || request_take)) || preamble_bad;

    always_ff @(posedge rx_clk or negedge rx_rst_n) begin
        if (!rx_rst_n) begin
            arp_valid            <= 1'b0;
            arp_data             <= '0;
            destination_valid    <= 1'b0;
            destination_data     <= '0;
            credit_valid         <= 1'b0;
            credit_data          <= '0;
            credit_holds_session <= 1'b0;
            frames_dropped_count <= '0;
            fcs_error_count      <= '0;
        end else begin
            if (arp_valid && arp_ready)                 arp_valid         <= 1'b0;
            if (destination_valid && destination_ready) destination_valid <= 1'b0;
            if (credit_valid && credit_ready)           credit_valid      <= 1'b0;

            if (evaluate && arp_take) begin
                arp_valid <= 1'b1;
                arp_data  <= {header[22], header[23], header[24], header[25], header[26], header[27],
                              header[28], header[29], header[30], header[31]};
            end

            if (evaluate && credit_take) begin
                credit_valid         <= 1'b1;
                credit_holds_session <= is_session;
                credit_data          <= {payload[0], payload[2], payload[3],
                                         payload[4], payload[5], payload[6], payload[7],
                                         payload[8], payload[9], payload[10], payload[11],
                                         payload[14], payload[15]};
                if (is_session) begin
                    destination_valid <= 1'b1;
                    destination_data  <= {payload[2], payload[3],
                                          header[6], header[7], header[8], header[9], header[10], header[11],
                                          header[26], header[27], header[28], header[29],
                                          header[34], header[35]};
                end
            end

            if (count_drop) frames_dropped_count <= frames_dropped_count + 1'b1;
            if (count_fcs)  fcs_error_count      <= fcs_error_count + 1'b1;
        end
    end

    // ------------------------------------------------------------------------
    // Copy of a whole request into the crossing FIFO
    // ------------------------------------------------------------------------

    logic [6:0]  copy_total;
    logic [31:0] staging_read, request_word;
    logic        staging_read_valid, staging_read_first;
    logic        request_word_valid, request_word_first;

    // The staging RAM output passes a fabric register before the FIFO,
    // because the block RAM clock-to-output leaves too little of the cycle.
    always_ff @(posedge rx_clk) begin
        staging_read <= staging[copy_index];
        request_word <= staging_read;
    end

    always_ff @(posedge rx_clk or negedge rx_rst_n) begin
        if (!rx_rst_n) begin
            copying            <= 1'b0;
            copy_index         <= '0;
            copy_total         <= '0;
            staging_read_valid <= 1'b0;
            staging_read_first <= 1'b0;
            request_word_valid <= 1'b0;
            request_word_first <= 1'b0;
        end else begin
            staging_read_valid <= copying && request_open;
            staging_read_first <= copying && copy_index == '0;
            request_word_valid <= staging_read_valid && request_open;
            request_word_first <= staging_read_first;
            if (evaluate && request_take) begin
                copying    <= 1'b1;
                copy_index <= '0;
                copy_total <= copy_length;
            end else if (copying) begin
                if (!request_open || copy_index == copy_total - 1'b1) copying <= 1'b0;
                copy_index <= copy_index + 1'b1;
            end
        end
    end

    // FIFO room, decided in the cycle before evaluate. The fill reaches the
    // compare through two registers, so every word that the last copy may
    // still write, or has written meanwhile, is added back. The read pointer
    // only lags, which makes the room look smaller. A request that fits never
    // meets a full FIFO, so the copy needs no ready of its own.
    logic [9:0]  used_q;
    logic        written_q;
    logic [2:0]  pending_words;
    logic [10:0] room_limit;

    assign pending_words = 3'(written_q) + 3'(request_word_valid) + 3'(staging_read_valid) + 3'(copying);

    always_ff @(posedge rx_clk or negedge rx_rst_n) begin
        if (!rx_rst_n) begin
            used_q       <= '0;
            written_q    <= 1'b0;
            room_limit   <= '0;
            request_room <= 1'b0;
        end else begin
            used_q       <= request_used;
            written_q    <= request_word_valid;
            room_limit   <= 11'(FIFO_WORDS) - 11'(copy_length);
            request_room <= ({1'b0, used_q} + 11'(pending_words)) <= room_limit;
        end
    end

    assign request_valid = request_word_valid;
    assign request_data  = {request_word_first, request_word};

endmodule
