// ============================================================================
// trc_mac_tx.sv
// Transmit arbitration and frame builder
// ============================================================================

module trc_mac_tx
    import trc_mac_pkg::*;
(
    input  logic         tx_clk,
    input  logic         tx_rst_n,

    input  logic [47:0]  card_mac,
    input  logic [31:0]  card_ip,

    input  logic         arp_valid,
    input  logic [79:0]  arp_data,

    input  logic         destination_valid,
    input  logic [111:0] destination_data,

    input  logic         response_valid,
    output logic         response_ready,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [32:0]  response_data,  // bit 32 marks word 0, fetched by count
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic [7:0]   response_complete_count,

    input  logic         item_valid,
    output logic         item_ready,
    input  logic [32:0]  item_data,

    output logic         tx_enable,
    output logic [7:0]   tx_byte,

    output logic [7:0]   slots_sent_count,
    output logic [7:0]   response_sent_count
);

    localparam int GAP_BYTES = 12;

    // ------------------------------------------------------------------------
    // Item buffer, two banks of 256 words
    // ------------------------------------------------------------------------

    // A full bank takes no writes, so the sent bank is never written while
    // it is read and the RAM needs no collision logic.
    (* no_rw_check *) logic [31:0] item_buffer [512];

    logic [1:0]  bank_full;
    logic [7:0]  bank_type     [2];
    logic [1:0]  bank_slot;
    logic [15:0] bank_session  [2];
    logic [31:0] bank_sequence [2];

    logic        fill_bank, filling;
    logic [8:0]  fill_count, fill_last;
    logic        fill_write;
    logic [7:0]  fill_address;
    logic        free_bank;
    logic        send_bank;

    assign item_ready = !bank_full[fill_bank];

    // Slot items carry the sequence and 256 words, status items nine fields
    // that go to payload words 1 to 9.
    always_comb begin
        fill_write   = filling && item_valid && item_ready && !item_data[32]
                       && !(bank_slot[fill_bank] && fill_count == '0);
        fill_address = bank_slot[fill_bank] ? 8'(fill_count - 1'b1) : 8'(fill_count + 1'b1);
    end

    always_ff @(posedge tx_clk) begin
        if (fill_write) item_buffer[{fill_bank, fill_address}] <= item_data[31:0];
    end

    always_ff @(posedge tx_clk or negedge tx_rst_n) begin
        if (!tx_rst_n) begin
            bank_full     <= '0;
            fill_bank     <= 1'b0;
            filling       <= 1'b0;
            fill_count    <= '0;
            fill_last     <= '0;
            bank_type     <= '{default: '0};
            bank_slot     <= '0;
            bank_session  <= '{default: '0};
            bank_sequence <= '{default: '0};
        end else begin
            if (free_bank) bank_full[send_bank] <= 1'b0;

            if (item_valid && item_ready) begin
                if (item_data[32]) begin
                    filling                 <= item_data[31:24] == TYPE_SLOT || item_data[31:24] == TYPE_STATUS;
                    fill_count              <= '0;
                    fill_last               <= (item_data[31:24] == TYPE_SLOT) ? 9'd256 : 9'd8;
                    bank_type[fill_bank]    <= item_data[31:24];
                    bank_slot[fill_bank]    <= item_data[31:24] == TYPE_SLOT;
                    bank_session[fill_bank] <= item_data[15:0];
                end else if (filling) begin
                    if (bank_slot[fill_bank] && fill_count == '0)
                        bank_sequence[fill_bank] <= item_data[31:0];
                    fill_count <= fill_count + 1'b1;
                    if (fill_count == fill_last) begin
                        filling              <= 1'b0;
                        bank_full[fill_bank] <= 1'b1;
                        fill_bank            <= !fill_bank;
                    end
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Log destination
    // ------------------------------------------------------------------------

    logic         pending_valid, current_valid;
    logic [111:0] pending_destination, current_destination;
    logic         promote;
    logic [1:0]   session_match, pending_match;

    assign promote = !destination_valid && pending_valid && bank_full[send_bank] && pending_match[send_bank];

    always_ff @(posedge tx_clk or negedge tx_rst_n) begin
        if (!tx_rst_n) begin
            pending_valid       <= 1'b0;
            pending_destination <= '0;
            current_valid       <= 1'b0;
            current_destination <= '0;
        end else begin
            if (destination_valid) begin
                pending_valid       <= 1'b1;
                pending_destination <= destination_data;
            end else if (promote) begin
                pending_valid       <= 1'b0;
                current_valid       <= 1'b1;
                current_destination <= pending_destination;
            end
        end
    end

    // Session compares
    // The compares are registered and kept equal to those of the present
    // registers, so the arbiter reads them directly. A register that keeps
    // its value keeps its compare result, and only a new value is compared.
    logic [15:0] pending_session, current_session, destination_session, item_session;
    logic [1:0]  session_load;

    assign pending_session     = pending_destination[111:96];
    assign current_session     = current_destination[111:96];
    assign destination_session = destination_data[111:96];
    assign item_session        = item_data[15:0];

    always_comb begin
        for (int bank = 0; bank < 2; bank++)
            session_load[bank] = item_valid && item_ready && item_data[32] && fill_bank == 1'(bank);
    end

    always_ff @(posedge tx_clk or negedge tx_rst_n) begin
        if (!tx_rst_n) begin
            session_match <= '1;
            pending_match <= '1;
        end else begin
            for (int bank = 0; bank < 2; bank++) begin
                if (session_load[bank]) begin
                    session_match[bank] <= promote ? pending_session == item_session : current_session == item_session;
                    pending_match[bank] <= destination_valid ? destination_session == item_session
                                                             : pending_session == item_session;
                end else begin
                    if (promote) session_match[bank] <= pending_match[bank];
                    if (destination_valid) pending_match[bank] <= destination_session == bank_session[bank];
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Frame sequencer
    // ------------------------------------------------------------------------

    typedef enum logic [3:0] {
        S_IDLE, S_FETCH, S_PREPARE, S_WAIT_GAP, S_PREAMBLE, S_HEADER, S_PAYLOAD, S_PAD, S_FCS
    } tx_state_t;

    typedef enum logic [1:0] {SOURCE_ARP, SOURCE_RESPONSE, SOURCE_ITEM} tx_source_t;

    tx_state_t   state;
    tx_source_t  source;

    logic        arp_pending;
    logic [79:0] arp_request;
    logic [7:0]  response_started;
    logic [2:0]  fetch_count;
    logic [31:0] response_header [5];

    logic [47:0] frame_mac;
    logic [31:0] frame_ip;
    logic [15:0] frame_port, source_port, payload_bytes, identification;
    logic [2:0]  prepare_step;
    logic [16:0] sum_a, sum_b;
    logic [18:0] sum_c;
    logic [17:0] sum_d;
    logic [15:0] header_checksum;
    logic [335:0] header_shift;

    logic [10:0] byte_count;
    logic [10:0] frame_bytes;
    logic [3:0]  gap_count;
    logic [8:0]  word_index;
    logic [1:0]  byte_lane;
    logic [31:0] word_shift;
    logic [31:0] next_word;
    logic [31:0] buffer_read, buffer_word;
    logic [31:0] crc;
    logic [7:0]  byte_out;
    logic        bank_ok;

    logic [15:0] total_length, udp_length;
    assign total_length = payload_bytes + 16'd28;
    assign udp_length   = payload_bytes + 16'd8;

    assign bank_ok = current_valid && session_match[send_bank];

    // The block RAM clock-to-output leaves too little of the cycle, so its
    // word passes a fabric register. The address is steady for the four
    // cycles of each word, which covers the extra stage.
    always_ff @(posedge tx_clk) begin
        buffer_read <= item_buffer[{send_bank, 8'(word_index + 1'b1)}];
        buffer_word <= buffer_read;
    end

    // Word position flags, registered. They are read only in the last byte
    // of a word, and word_index has then been steady for three cycles.
    logic response_more, payload_last, word_zero;

    always_ff @(posedge tx_clk or negedge tx_rst_n) begin
        if (!tx_rst_n) begin
            response_more <= 1'b0;
            payload_last  <= 1'b0;
            word_zero     <= 1'b1;
        end else begin
            response_more <= word_index >= 9'd1 && word_index + 1'b1 < 9'(payload_bytes[10:2]);
            payload_last  <= word_index + 1'b1 == 9'(payload_bytes[10:2]);
            word_zero     <= word_index == 9'd0;
        end
    end

    // Next payload word
    always_comb begin
        next_word = buffer_word;
        if (source == SOURCE_RESPONSE) begin
            next_word = response_data[31:0];
        end else if (bank_slot[send_bank] && word_zero) begin
            next_word = bank_sequence[send_bank];
        end
    end

    assign response_ready = (state == S_FETCH && response_valid)
                            || (state == S_PAYLOAD && source == SOURCE_RESPONSE && byte_lane == 2'd3 && response_more);

    // Byte on the wire this cycle
    always_comb begin
        case (state)
            S_PREAMBLE: byte_out = (byte_count == 11'd7) ? 8'hD5 : 8'h55;
            S_HEADER:   byte_out = header_shift[335:328];
            S_PAYLOAD:  byte_out = word_shift[31:24];
            S_FCS:      byte_out = ~crc[8*byte_count[1:0] +: 8];
            default:    byte_out = 8'h00;
        endcase
    end

    always_ff @(posedge tx_clk or negedge tx_rst_n) begin
        if (!tx_rst_n) begin
            state               <= S_IDLE;
            source              <= SOURCE_ARP;
            arp_pending         <= 1'b0;
            arp_request         <= '0;
            response_started    <= '0;
            fetch_count         <= '0;
            response_header     <= '{default: '0};
            frame_mac           <= '0;
            frame_ip            <= '0;
            frame_port          <= '0;
            source_port         <= '0;
            payload_bytes       <= '0;
            identification      <= '0;
            prepare_step        <= '0;
            sum_a               <= '0;
            sum_b               <= '0;
            sum_c               <= '0;
            sum_d               <= '0;
            header_checksum     <= '0;
            header_shift        <= '0;
            byte_count          <= '0;
            frame_bytes         <= '0;
            gap_count           <= '0;
            word_index          <= '0;
            byte_lane           <= '0;
            word_shift          <= '0;
            crc                 <= '1;
            free_bank           <= 1'b0;
            send_bank           <= 1'b0;
            tx_enable           <= 1'b0;
            tx_byte             <= '0;
            slots_sent_count    <= '0;
            response_sent_count <= '0;
        end else begin
            free_bank <= 1'b0;
            if (free_bank) send_bank <= !send_bank;
            if (gap_count != '0) gap_count <= gap_count - 1'b1;

            if (arp_valid) begin
                arp_pending <= 1'b1;
                arp_request <= arp_data;
            end

            tx_enable <= state == S_PREAMBLE || state == S_HEADER || state == S_PAYLOAD
                         || state == S_PAD || state == S_FCS;
            tx_byte   <= byte_out;

            if (state == S_HEADER || state == S_PAYLOAD || state == S_PAD)
                crc <= crc32_byte(crc, byte_out);

            case (state)
                // Arbitration, ARP first, then register responses, then items
                S_IDLE: begin
                    prepare_step <= '0;

                    // Frame fields are loaded in every idle cycle, to keep
                    // the arbiter off their enables. A response frame loads
                    // its own in S_FETCH, and an ARP reply ignores the rest.
                    frame_mac     <= (arp_pending && !arp_valid) ? arp_request[79:32] : current_destination[95:48];
                    frame_ip      <= current_destination[47:16];
                    frame_port    <= current_destination[15:0];
                    source_port   <= LOG_PORT;
                    payload_bytes <= (arp_pending && !arp_valid) ? 16'd0
                                     : bank_slot[send_bank] ? 16'd1024 : 16'd40;

                    if (arp_pending && !arp_valid) begin
                        arp_pending <= 1'b0;
                        source      <= SOURCE_ARP;
                        state       <= S_PREPARE;
                    end else if (response_complete_count != response_started) begin
                        response_started <= response_started + 1'b1;
                        source           <= SOURCE_RESPONSE;
                        fetch_count      <= '0;
                        state            <= S_FETCH;
                    end else if (bank_full[send_bank] && !free_bank) begin
                        if (bank_ok) begin
                            source <= SOURCE_ITEM;
                            state  <= S_PREPARE;
                        end else if (!(pending_valid && pending_match[send_bank])) begin
                            // No destination for this session, the item is discarded
                            free_bank <= 1'b1;
                        end
                    end
                end

                S_FETCH: begin
                    if (response_valid) begin
                        response_header[fetch_count] <= response_data[31:0];
                        fetch_count <= fetch_count + 1'b1;
                        if (fetch_count == 3'd4) begin
                            frame_mac     <= {response_header[0], response_header[1][31:16]};
                            frame_ip      <= response_header[2];
                            frame_port    <= response_header[1][15:0];
                            source_port   <= REGISTER_PORT;
                            payload_bytes <= 16'd8 + {response_data[28:16], 3'b000};
                            state         <= S_PREPARE;
                        end
                    end
                end

                // IPv4 header checksum over five cycles
                S_PREPARE: begin
                    prepare_step <= prepare_step + 1'b1;
                    case (prepare_step)
                        3'd0: begin
                            sum_a <= 17'h0C511 + {1'b0, total_length};
                            sum_b <= {1'b0, identification} + {1'b0, card_ip[31:16]};
                            sum_d <= {2'b0, card_ip[15:0]} + {2'b0, frame_ip[31:16]};
                        end
                        3'd1: begin
                            sum_c <= {2'b0, sum_a} + {2'b0, sum_b};
                            sum_d <= sum_d + {2'b0, frame_ip[15:0]};
                        end
                        3'd2: sum_c <= sum_c + {1'b0, sum_d};
                        3'd3: sum_c <= {3'b0, sum_c[15:0]} + {16'h0, sum_c[18:16]};
                        3'd4: header_checksum <= ~(sum_c[15:0] + {15'h0, sum_c[16]});
                        default: begin
                            if (source == SOURCE_ARP)
                                header_shift <= {frame_mac, card_mac, ETHERTYPE_ARP,
                                                 16'h0001, 16'h0800, 8'h06, 8'h04, 16'h0002,
                                                 card_mac, card_ip, arp_request[79:32], arp_request[31:0]};
                            else
                                header_shift <= {frame_mac, card_mac, ETHERTYPE_IPV4,
                                                 8'h45, 8'h00, total_length, identification,
                                                 16'h4000, 8'd64, 8'd17, header_checksum,
                                                 card_ip, frame_ip,
                                                 source_port, frame_port, udp_length, 16'h0000};
                            state <= S_WAIT_GAP;
                        end
                    endcase
                end

                S_WAIT_GAP: begin
                    byte_count <= '0;
                    crc        <= '1;
                    if (gap_count == '0) state <= S_PREAMBLE;
                end

                S_PREAMBLE: begin
                    byte_count <= byte_count + 1'b1;
                    if (byte_count == 11'd7) begin
                        byte_count  <= '0;
                        frame_bytes <= '0;
                        state       <= S_HEADER;
                    end
                end

                S_HEADER: begin
                    header_shift <= {header_shift[327:0], 8'h00};
                    frame_bytes  <= frame_bytes + 1'b1;
                    word_index   <= '0;
                    byte_lane    <= '0;
                    if (frame_bytes == 11'd41) begin
                        if (source == SOURCE_ARP) begin
                            state <= S_PAD;
                        end else begin
                            state <= S_PAYLOAD;
                            if (source == SOURCE_RESPONSE)
                                word_shift <= response_header[3];
                            else
                                word_shift <= {bank_type[send_bank], PROTOCOL_VERSION, bank_session[send_bank]};
                        end
                    end
                end

                S_PAYLOAD: begin
                    frame_bytes <= frame_bytes + 1'b1;
                    byte_lane   <= byte_lane + 1'b1;
                    word_shift  <= {word_shift[23:0], 8'h00};
                    if (byte_lane == 2'd3) begin
                        word_index <= word_index + 1'b1;
                        if (source == SOURCE_RESPONSE && word_zero)
                            word_shift <= response_header[4];
                        else
                            word_shift <= next_word;
                        if (payload_last) state <= (frame_bytes < 11'd59) ? S_PAD : S_FCS;
                    end
                end

                S_PAD: begin
                    frame_bytes <= frame_bytes + 1'b1;
                    if (frame_bytes == 11'd59) state <= S_FCS;
                end

                S_FCS: begin
                    byte_count <= byte_count + 1'b1;
                    if (byte_count[1:0] == 2'd3) begin
                        gap_count <= 4'(GAP_BYTES);
                        state     <= S_IDLE;
                        if (source == SOURCE_ITEM) begin
                            free_bank <= 1'b1;
                            if (bank_slot[send_bank]) slots_sent_count <= slots_sent_count + 1'b1;
                        end
                        if (source == SOURCE_RESPONSE) response_sent_count <= response_sent_count + 1'b1;
                        if (source != SOURCE_ARP) identification <= identification + 1'b1;
                    end
                end

                default: state <= S_IDLE;
            endcase
        end
    end

endmodule
