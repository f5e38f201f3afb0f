// ============================================================================
// trc_mac_tx.sv
// Transmit arbitration and frame builder
// ============================================================================

module trc_mac_tx
    import trc_mac_pkg::*;
(
    input  logic         tx_clk,
    input  logic         tx_clr_n,
    input  logic         tx_rst_n,
    input  logic         item_rst_n,

    input  logic         address_valid,
    input  logic [79:0]  address_data,

    input  logic         arp_valid,
    input  logic [79:0]  arp_data,

    input  logic         destination_valid,
    input  logic [111:0] destination_data,

    input  logic         reply_valid,
    input  logic [95:0]  reply_data,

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

    // Cleared only by the core reset seen in tx_clk
    input  logic         count_clr_n,
    output logic [7:0]   slots_sent_count,
    output logic [7:0]   response_sent_count
);

    localparam int GAP_BYTES = 12;

    // ------------------------------------------------------------------------
    // Item buffer, two banks of 256 words
    // ------------------------------------------------------------------------

    // A full bank takes no writes, so the sent bank is never written while
    // it is read and the RAM needs no collision logic.
    logic [1:0]  bank_full;
    logic [7:0]  bank_type     [2];
    logic [1:0]  bank_slot;
    logic [15:0] bank_session  [2];

    logic        fill_bank, filling;
    logic [8:0]  fill_count, fill_last;
    logic        fill_write, fill_skip;
    logic [7:0]  fill_address;
    logic        free_bank;
    logic        send_bank;

    // The port's ready is registered ahead as fill_open, the inverse of
    // bank_full[fill_bank], so that the many enables behind the item port
    // start at two flip-flops. The fill registers take their hold from
    // item_rst_n, a sibling of tx_rst_n with few loads, which is placed
    // beside them.
    logic        fill_open, fill_done, fill_bank_next;
    logic [1:0]  bank_full_next;

    assign item_ready = item_rst_n && fill_open;

    // A slot's sequence goes to word 1 in place of the slot's own words 0
    // and 1, which the datagram header replaces. Status items carry nine
    // fields that go to payload words 1 to 9. The address and the skip of
    // slot word 1 are registered with the count of the word before.
    assign fill_write = filling && item_valid && item_ready && !item_data[32] && !fill_skip;

    assign fill_done      = item_valid && item_ready && !item_data[32] && filling && fill_count == fill_last;
    assign fill_bank_next = fill_bank ^ fill_done;

    always_comb begin
        bank_full_next = bank_full;
        if (free_bank) bank_full_next[send_bank] = 1'b0;
        if (fill_done) bank_full_next[fill_bank] = 1'b1;
    end

    always_ff @(posedge tx_clk or negedge tx_clr_n) begin
        if (!tx_clr_n)       fill_open <= 1'b1;
        else if (item_rst_n) fill_open <= !bank_full_next[fill_bank_next];
    end

`ifndef SYNTHESIS
    always_ff @(posedge tx_clk)
        if (tx_clr_n && fill_open != !bank_full[fill_bank])
            $error("trc_mac_tx: the registered item ready differs from the fill bank's state");
`endif

    always_ff @(posedge tx_clk or negedge tx_clr_n) begin
        if (!tx_clr_n) begin
            bank_full     <= '0;
            fill_bank     <= 1'b0;
            filling       <= 1'b0;
            fill_count    <= '0;
            fill_address  <= '0;
            fill_skip     <= 1'b0;
            fill_last     <= '0;
            bank_type     <= '{default: '0};
            bank_slot     <= '0;
        end else if (item_rst_n) begin
            if (free_bank) bank_full[send_bank] <= 1'b0;

            if (item_valid && item_ready) begin
                if (item_data[32]) begin
                    filling                 <= item_data[31:24] == TYPE_SLOT || item_data[31:24] == TYPE_STATUS;
                    fill_count              <= '0;
                    fill_address            <= 8'd1;
                    fill_skip               <= 1'b0;
                    fill_last               <= (item_data[31:24] == TYPE_SLOT) ? 9'd256 : 9'd8;
                    bank_type[fill_bank]    <= item_data[31:24];
                    bank_slot[fill_bank]    <= item_data[31:24] == TYPE_SLOT;
                end else if (filling) begin
                    fill_count   <= fill_count + 1'b1;
                    fill_address <= bank_slot[fill_bank] ? 8'(fill_count) : 8'(fill_count + 2'd2);
                    fill_skip    <= bank_slot[fill_bank] && fill_count == 9'd1;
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

    // The crossing holds its data until the next transfer, so a new
    // destination is taken one cycle after it lands, from a local copy of
    // its session.
    logic        destination_arrived;
    logic [15:0] destination_session;

    always_ff @(posedge tx_clk or negedge tx_clr_n) begin
        if (!tx_clr_n) begin
            destination_arrived <= 1'b0;
            destination_session <= '0;
        end else if (tx_rst_n) begin
            destination_arrived <= destination_valid;
            if (destination_valid) destination_session <= destination_data[111:96];
        end
    end

    // A promotion is decided a cycle ahead. Nothing that it reads can change
    // in that cycle except by a new destination, which still wins, and that
    // destination is already in the crossing's valid.
    always_ff @(posedge tx_clk or negedge tx_clr_n) begin
        if (!tx_clr_n) promote <= 1'b0;
        else if (tx_rst_n) promote <= !destination_arrived && !promote && pending_valid && !destination_valid
                                  && bank_full[send_bank] && pending_match[send_bank];
    end

    always_ff @(posedge tx_clk or negedge tx_clr_n) begin
        if (!tx_clr_n) begin
            pending_valid <= 1'b0;
            current_valid <= 1'b0;
        end else if (tx_rst_n) begin
            if (destination_arrived) begin
                pending_valid <= 1'b1;
            end else if (promote) begin
                pending_valid <= 1'b0;
                current_valid <= 1'b1;
            end
        end
    end

    // Both loads are flags that tx_rst_n holds low, so the 112-bit enables
    // take no hold term.
    always_ff @(posedge tx_clk or negedge tx_clr_n) begin
        if (!tx_clr_n) begin
            pending_destination <= '0;
            current_destination <= '0;
        end else begin
            if (destination_arrived) pending_destination <= destination_data;
            if (promote)             current_destination <= pending_destination;
        end
    end

    // Sender of the latest credit, held by the crossing until the next one
    logic reply_known;

    always_ff @(posedge tx_clk or negedge tx_clr_n) begin
        if (!tx_clr_n)        reply_known <= 1'b0;
        else if (tx_rst_n) begin
            if (reply_valid) reply_known <= 1'b1;
        end
    end

    // Session compares
    // The compares are registered and kept equal to those of the present
    // registers, so the arbiter reads them directly. A register that keeps
    // its value keeps its compare result, and only a new value is compared.
    // An item's session is taken one cycle after its first word, and a bank
    // is read only when full, many cycles later.
    //
    // Every compare is made a cycle ahead against the values that the
    // registers will hold, and only picked in the cycle of use. A pending
    // session becomes the new destination's or stays, the current one
    // becomes the pending one or stays, and the same holds for a bank's.
    logic [15:0] pending_session, current_session, item_session;
    logic [1:0]  session_load, arrival_matches_bank;
    logic        new_matches_item, pending_matches_item, current_matches_item, arrival_matches_item;
    logic        promoted, arrived, landed;
    logic        pending_will_match, current_will_match, arrival_will_match;

    assign pending_session = pending_destination[111:96];
    assign current_session = current_destination[111:96];

    // Item session, held with the fill registers
    always_ff @(posedge tx_clk or negedge tx_clr_n) begin
        if (!tx_clr_n) begin
            session_load <= '0;
            item_session <= '0;
        end else if (item_rst_n) begin
            for (int bank = 0; bank < 2; bank++)
                session_load[bank] <= item_valid && item_ready && item_data[32] && fill_bank == 1'(bank);
            if (item_valid && item_ready && item_data[32]) item_session <= item_data[15:0];
        end
    end

    always_ff @(posedge tx_clk or negedge tx_clr_n) begin
        if (!tx_clr_n) begin
            new_matches_item     <= 1'b0;
            pending_matches_item <= 1'b0;
            current_matches_item <= 1'b0;
            arrival_matches_item <= 1'b0;
            arrival_matches_bank <= '0;
            promoted             <= 1'b0;
            arrived              <= 1'b0;
            landed               <= 1'b0;
        end else if (tx_rst_n) begin
            for (int bank = 0; bank < 2; bank++)
                arrival_matches_bank[bank] <= destination_data[111:96]
                                              == (session_load[bank] ? item_session : bank_session[bank]);
            new_matches_item     <= destination_data[111:96] == item_data[15:0];
            pending_matches_item <= pending_session == item_data[15:0];
            current_matches_item <= current_session == item_data[15:0];
            arrival_matches_item <= destination_session == item_data[15:0];
            promoted             <= promote;
            arrived              <= destination_arrived;
            landed               <= destination_valid;
        end
    end

    assign pending_will_match = arrived ? new_matches_item : pending_matches_item;
    assign current_will_match = promoted ? pending_matches_item : current_matches_item;
    assign arrival_will_match = landed ? new_matches_item : arrival_matches_item;

    // An item of session 0 is a status of a card without a session
    logic [1:0] bank_reply;

    always_ff @(posedge tx_clk or negedge tx_clr_n) begin
        if (!tx_clr_n) begin
            bank_session  <= '{default: '0};
            bank_reply    <= '0;
            session_match <= '1;
            pending_match <= '1;
        end else if (tx_rst_n) begin
            for (int bank = 0; bank < 2; bank++) begin
                if (session_load[bank]) begin
                    bank_session[bank]  <= item_session;
                    bank_reply[bank]    <= item_session == 16'd0;
                    session_match[bank] <= promote ? pending_will_match : current_will_match;
                    pending_match[bank] <= destination_arrived ? arrival_will_match : pending_will_match;
                end else begin
                    if (promote) session_match[bank] <= pending_match[bank];
                    if (destination_arrived) pending_match[bank] <= arrival_matches_bank[bank];
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Frame state
    // ------------------------------------------------------------------------

    typedef enum logic [3:0] {
        S_IDLE, S_FETCH, S_PREPARE, S_WAIT_GAP, S_PREAMBLE, S_HEADER, S_PAYLOAD, S_PAD, S_FCS
    } tx_state_t;

    typedef enum logic [1:0] {SOURCE_ARP, SOURCE_RESPONSE, SOURCE_ITEM} tx_source_t;

    tx_state_t   state;
    tx_source_t  source;

    logic        arp_pending;
    logic [7:0]  response_started;
    logic        response_due;
    logic [4:0]  fetch_slot;
    logic [31:0] response_type_word, response_count_word;

    logic [95:0] frame_address;
    logic [47:0] frame_mac;
    logic [31:0] frame_ip;
    logic [15:0] frame_port, payload_bytes, identification;
    logic        register_frame;
    logic [2:0]  prepare_step;
    logic [16:0] sum_a, sum_b;
    logic [18:0] sum_c;
    logic [17:0] sum_d;
    logic [15:0] header_checksum;

    logic [2:0]  byte_count;
    logic [10:0] frame_bytes;
    logic        header_end, short_payload, pad_end;
    logic [3:0]  gap_count;
    logic [8:0]  word_index;
    logic [1:0]  byte_lane;
    logic [31:0] word_shift;
    logic [31:0] next_word;
    logic [31:0] buffer_word;
    logic [31:0] crc;
    logic [7:0]  byte_out, stage_byte;
    logic        stage_enable, stage_data, stage_fcs;
    logic [1:0]  stage_lane;
    logic        bank_ok;

    // Registered lengths for the header bytes. The checksum takes its own
    // sum from payload_bytes, which is set in the cycle before S_PREPARE.
    logic [15:0] total_length, udp_length;

    always_ff @(posedge tx_clk) begin
        total_length <= payload_bytes + 16'd28;
        udp_length   <= payload_bytes + 16'd8;
    end

    assign bank_ok = bank_reply[send_bank] ? reply_known : current_valid && session_match[send_bank];

    // ------------------------------------------------------------------------
    // Card address
    // ------------------------------------------------------------------------

    // The address crossing repeats, so a new value is taken only between
    // frames and every frame is built from one address.
    logic [47:0] card_mac;
    logic [31:0] card_ip;
    logic        address_seen;

    always_ff @(posedge tx_clk or negedge tx_clr_n) begin
        if (!tx_clr_n)                      address_seen <= 1'b0;
        else if (tx_rst_n && address_valid) address_seen <= 1'b1;
    end

    // The load takes no hold term, because address_seen stays low until the
    // hold is released. This keeps the reset stage out of the 80 enables.
    always_ff @(posedge tx_clk or negedge tx_clr_n) begin
        if (!tx_clr_n) begin
            card_mac <= CARD_MAC_RESET;
            card_ip  <= CARD_IP_RESET;
        end else if (address_seen && state == S_IDLE) begin
            {card_mac, card_ip} <= address_data;
        end
    end

    // ------------------------------------------------------------------------
    // Header bytes
    // ------------------------------------------------------------------------

    // The header is read from the frame fields in three registered steps, so
    // the header position runs three bytes ahead of the wire. One-hot
    // registers, a set for each kind of frame, pick the word. The first step
    // picks within each third of the twelve words, the second merges the six
    // picks and the third takes the byte, so no step has more than three
    // levels of logic. The fields hold still from S_PREPARE to the end of
    // the frame.
    logic [383:0]      arp_image, ipv4_image;
    logic [11:0]       arp_word, ipv4_word;
    logic [1:0]        header_lane, header_lane_q, header_lane_qq;
    logic [2:0][31:0]  arp_select, ipv4_select, arp_part, ipv4_part;
    logic [31:0]       header_word;
    logic [7:0]        header_byte;

    assign arp_image  = {frame_mac, card_mac, ETHERTYPE_ARP,
                         16'h0001, ETHERTYPE_IPV4, 8'h06, 8'h04, 16'h0002,
                         card_mac, card_ip, frame_mac, frame_ip, 48'h0};
    assign ipv4_image = {frame_mac, card_mac, ETHERTYPE_IPV4,
                         8'h45, 8'h00, total_length, identification,
                         16'h4000, 8'd64, 8'd17, header_checksum,
                         card_ip, frame_ip,
                         register_frame ? REGISTER_PORT : LOG_PORT,
                         frame_port, udp_length, 16'h0000, 48'h0};

    always_comb begin
        arp_select  = '0;
        ipv4_select = '0;
        for (int word = 0; word < 12; word++) begin
            arp_select[word / 4]  |= {32{arp_word[word]}} & arp_image[32*(11 - word) +: 32];
            ipv4_select[word / 4] |= {32{ipv4_word[word]}} & ipv4_image[32*(11 - word) +: 32];
        end
    end

    always_ff @(posedge tx_clk) begin
        arp_part       <= arp_select;
        ipv4_part      <= ipv4_select;
        header_word    <= arp_part[0] | arp_part[1] | arp_part[2] | ipv4_part[0] | ipv4_part[1] | ipv4_part[2];
        header_lane_q  <= header_lane;
        header_lane_qq <= header_lane_q;
        header_byte    <= header_word[8*(3 - int'(header_lane_qq)) +: 8];
    end

`ifndef SYNTHESIS
    // Each header byte on its way to the wire is the byte of the frame's
    // image at the header position, read straight from the fields.
    logic [383:0] frame_image;

    assign frame_image = source == SOURCE_ARP ? arp_image : ipv4_image;

    always @(posedge tx_clk)
        if (tx_rst_n && state == S_HEADER && header_byte != frame_image[383 - 8*int'(frame_bytes) -: 8])
            $error("trc_mac_tx: header byte %0d is %02x, not the byte of the frame fields", frame_bytes, header_byte);
`endif

    // ------------------------------------------------------------------------
    // Payload words
    // ------------------------------------------------------------------------

    // The item word arrives two cycles after its address. The address is
    // steady for the four cycles of each word, which covers both stages.
    trc_mac_ram item_buffer (
        .clk           (tx_clk),
        .write_enable  (fill_write),
        .write_address ({fill_bank, fill_address}),
        .write_data    (item_data[31:0]),
        .read_address  ({send_bank, 8'(word_index + 1'b1)}),
        .read_data     (buffer_word)
    );

    // Word position flags, registered. They are read only in the last byte
    // of a word, and word_index has then been steady for three cycles.
    logic       response_more, payload_last, word_zero;
    logic [8:0] last_word;

    always_ff @(posedge tx_clk or negedge tx_clr_n) begin
        if (!tx_clr_n) begin
            last_word     <= '0;
            response_more <= 1'b0;
            payload_last  <= 1'b0;
            word_zero     <= 1'b1;
        end else if (tx_rst_n) begin
            last_word     <= 9'(payload_bytes[10:2]) - 1'b1;
            response_more <= word_index >= 9'd1 && word_index < last_word;
            payload_last  <= word_index == last_word;
            word_zero     <= word_index == 9'd0;
        end
    end

    assign next_word = (source == SOURCE_RESPONSE) ? response_data[31:0] : buffer_word;

    // The payload read is known a byte ahead, so it comes from a register
    // and the FIFO sees a short path from its read_ready.
    logic response_step;

    always_ff @(posedge tx_clk or negedge tx_clr_n) begin
        if (!tx_clr_n) response_step <= 1'b0;
        else if (tx_rst_n) response_step <= state == S_PAYLOAD && source == SOURCE_RESPONSE
                                        && byte_lane == 2'd2 && response_more;
    end

    assign response_ready = (state == S_FETCH && response_valid) || response_step;

    // Byte on the wire this cycle
    always_comb begin
        case (state)
            S_PREAMBLE: byte_out = (byte_count == 3'd7) ? 8'hD5 : 8'h55;
            S_HEADER:   byte_out = header_byte;
            S_PAYLOAD:  byte_out = word_shift[31:24];
            default:    byte_out = 8'h00;
        endcase
    end

    // ------------------------------------------------------------------------
    // Frame sequencer
    // ------------------------------------------------------------------------

    // Frame length flags, registered a byte ahead. frame_bytes steps by one
    // in every cycle of S_HEADER, S_PAYLOAD and S_PAD.
    always_ff @(posedge tx_clk or negedge tx_clr_n) begin
        if (!tx_clr_n) begin
            header_end    <= 1'b0;
            short_payload <= 1'b0;
            pad_end       <= 1'b0;
        end else if (tx_rst_n) begin
            header_end    <= state == S_HEADER && frame_bytes == 11'd40;
            short_payload <= frame_bytes < 11'd58;
            pad_end       <= frame_bytes == 11'd58;
        end
    end

    // A response is started only from S_IDLE, which it leaves at once, so the
    // registered compare is always fresh when S_IDLE reads it.
    always_ff @(posedge tx_clk or negedge tx_clr_n) begin
        if (!tx_clr_n) response_due <= 1'b0;
        else if (tx_rst_n) response_due <= response_complete_count != response_started;
    end

    // Response words
    // fetch_slot is one-hot only in S_FETCH and is clear in reset, so its
    // bits alone enable the two words, which are read only in the frame that
    // loads them.
    always_ff @(posedge tx_clk) begin
        if (response_valid && fetch_slot[3]) response_type_word  <= response_data[31:0];
        if (response_valid && fetch_slot[4]) response_count_word <= response_data[31:0];
    end

    logic slot_sent;

    always_ff @(posedge tx_clk or negedge tx_clr_n) begin
        if (!tx_clr_n) begin
            state               <= S_IDLE;
            source              <= SOURCE_ARP;
            arp_pending         <= 1'b0;
            response_started    <= '0;
            fetch_slot          <= '0;
            identification      <= '0;
            prepare_step        <= '0;
            header_lane         <= '0;
            arp_word            <= '0;
            ipv4_word           <= '0;
            byte_count          <= '0;
            frame_bytes         <= '0;
            gap_count           <= '0;
            word_index          <= '0;
            byte_lane           <= '0;
            word_shift          <= '0;
            crc                 <= '1;
            stage_enable        <= 1'b0;
            stage_byte          <= '0;
            stage_data          <= 1'b0;
            stage_fcs           <= 1'b0;
            stage_lane          <= '0;
            free_bank           <= 1'b0;
            send_bank           <= 1'b0;
            tx_enable           <= 1'b0;
            tx_byte             <= '0;
            slot_sent           <= 1'b0;
            response_sent_count <= '0;
        end else if (tx_rst_n) begin
            free_bank <= 1'b0;
            slot_sent <= 1'b0;
            if (free_bank) send_bank <= !send_bank;
            if (gap_count != '0) gap_count <= gap_count - 1'b1;

            if (arp_valid) arp_pending <= 1'b1;

            // Every byte passes one register stage before the wire, so the
            // CRC is taken from a register and the FCS bytes follow the
            // last data byte on time.
            stage_enable <= state == S_PREAMBLE || state == S_HEADER || state == S_PAYLOAD
                            || state == S_PAD || state == S_FCS;
            stage_byte   <= byte_out;
            stage_data   <= state == S_HEADER || state == S_PAYLOAD || state == S_PAD;
            stage_fcs    <= state == S_FCS;
            stage_lane   <= byte_count[1:0];

            tx_enable <= stage_enable;
            tx_byte   <= stage_fcs ? ~crc[8*stage_lane +: 8] : stage_byte;

            if (stage_data) crc <= crc32_byte(crc, stage_byte);

            case (state)
                // Arbitration, ARP first, then register responses, then items
                S_IDLE: begin
                    prepare_step <= '0;

                    if (arp_pending && !arp_valid) begin
                        arp_pending <= 1'b0;
                        source      <= SOURCE_ARP;
                        state       <= S_PREPARE;
                    end else if (response_due) begin
                        response_started <= response_started + 1'b1;
                        source           <= SOURCE_RESPONSE;
                        fetch_slot       <= 5'b00001;
                        state            <= S_FETCH;
                    end else if (bank_full[send_bank] && !free_bank) begin
                        if (bank_ok) begin
                            source <= SOURCE_ITEM;
                            state  <= S_PREPARE;
                        end else if (bank_reply[send_bank] || !(pending_valid && pending_match[send_bank])) begin
                            // No destination for this session, the item is discarded
                            free_bank <= 1'b1;
                        end
                    end
                end

                // Requester MAC, MAC and port, IP, then the two words that
                // open the payload
                S_FETCH: begin
                    if (response_valid) begin
                        fetch_slot <= fetch_slot << 1;
                        if (fetch_slot[4]) state <= S_PREPARE;
                    end
                end

                S_PREPARE: begin
                    prepare_step <= prepare_step + 1'b1;
                    if (prepare_step >= 3'd5) state <= S_WAIT_GAP;
                end

                S_WAIT_GAP: begin
                    byte_count   <= '0;
                    header_lane  <= '0;
                    arp_word     <= {11'h0, source == SOURCE_ARP};
                    ipv4_word    <= {11'h0, source != SOURCE_ARP};
                    crc          <= '1;
                    if (gap_count == '0) state <= S_PREAMBLE;
                end

                S_PREAMBLE: begin
                    byte_count <= byte_count + 1'b1;
                    if (byte_count >= 3'd5) header_lane <= header_lane + 1'b1;
                    if (byte_count == 3'd7) begin
                        byte_count  <= '0;
                        frame_bytes <= '0;
                        state       <= S_HEADER;
                    end
                end

                S_HEADER: begin
                    frame_bytes  <= frame_bytes + 1'b1;
                    header_lane  <= header_lane + 1'b1;
                    if (header_lane == 2'd3) begin
                        arp_word  <= arp_word << 1;
                        ipv4_word <= ipv4_word << 1;
                    end
                    word_index   <= '0;
                    byte_lane    <= '0;
                    if (header_end) begin
                        if (source == SOURCE_ARP) begin
                            state <= S_PAD;
                        end else begin
                            state <= S_PAYLOAD;
                            if (source == SOURCE_RESPONSE)
                                word_shift <= response_type_word;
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
                            word_shift <= response_count_word;
                        else
                            word_shift <= next_word;
                        if (payload_last) state <= short_payload ? S_PAD : S_FCS;
                    end
                end

                S_PAD: begin
                    frame_bytes <= frame_bytes + 1'b1;
                    if (pad_end) state <= S_FCS;
                end

                S_FCS: begin
                    byte_count <= byte_count + 1'b1;
                    if (byte_count[1:0] == 2'd3) begin
                        gap_count <= 4'(GAP_BYTES);
                        state     <= S_IDLE;
                        if (source == SOURCE_ITEM) begin
                            free_bank <= 1'b1;
                            slot_sent <= bank_slot[send_bank];
                        end
                        if (source == SOURCE_RESPONSE) response_sent_count <= response_sent_count + 1'b1;
                        if (source != SOURCE_ARP) identification <= identification + 1'b1;
                    end
                end

                default: state <= S_IDLE;
            endcase
        end
    end

    // A transmit reset leaves the sent count alone, so the core never sees
    // it restart. The reset can clear slot_sent at any moment, so it passes
    // one more flip-flop of the count's own reset, and a pulse cut at a
    // clock edge steps the count whole or not at all.
    logic slot_counted;

    always_ff @(posedge tx_clk or negedge count_clr_n) begin
        if (!count_clr_n) begin
            slot_counted     <= 1'b0;
            slots_sent_count <= '0;
        end else begin
            slot_counted <= slot_sent;
            if (slot_counted) slots_sent_count <= slots_sent_count + 1'b1;
        end
    end

    // ------------------------------------------------------------------------
    // Frame fields and header checksum
    // ------------------------------------------------------------------------

    // Destination select
    // Each 16 bits of the frame address take the reply select of the bank
    // being sent from a kept register of their own, loaded with the next
    // bank and its next reply flag, because the select decoded from
    // send_bank took up to 5 ns of route to the far fields.
    logic [95:0]        arp_address;
    logic               send_bank_next;
    (* keep *) logic [5:0] reply_select;

    assign arp_address    = {arp_data, 16'h0000};
    assign send_bank_next = free_bank ? !send_bank : send_bank;
    assign frame_mac      = frame_address[95:48];
    assign frame_ip       = frame_address[47:16];
    assign frame_port     = frame_address[15:0];

    (* keep *)
    always_ff @(posedge tx_clk or negedge tx_clr_n) begin
        if (!tx_clr_n)     reply_select <= '0;
        else if (tx_rst_n) reply_select <= {6{session_load[send_bank_next] ? item_session == 16'd0
                                                                          : bank_reply[send_bank_next]}};
    end

`ifndef SYNTHESIS
    always @(posedge tx_clk)
        if (reply_select != {6{bank_reply[send_bank]}})
            $error("trc_mac_tx: a reply select copy differs from the reply flag of the bank being sent");
`endif

    // These registers keep their clear but take no hold, so their enables are
    // the state and fetch decode alone and the reset stage stays off them.
    // The state leaves S_IDLE only with tx_rst_n high, and it reloads every
    // field in that cycle, so a load made during the hold never reaches a
    // frame. S_PREPARE is never reached in the hold. This relies on
    // tx_clr_n falling with tx_rst_n, as the sibling stages of trc_mac do.
    // Under a parent-stage clear a hold in S_PREPARE would add into sum_d
    // once every held cycle.
    always_ff @(posedge tx_clk or negedge tx_clr_n) begin
        if (!tx_clr_n) begin
            frame_address  <= '0;
            register_frame <= 1'b0;
            payload_bytes  <= '0;
        end else begin
            case (state)
                // Loaded in every idle cycle, to keep the arbiter off the
                // enables. An ARP reply takes the request that the crossing
                // holds, one cycle after it lands.
                S_IDLE: begin
                    for (int group = 0; group < 6; group++)
                        frame_address[16*group +: 16] <= arp_pending && group > 0 ? arp_address[16*group +: 16]
                                                         : reply_select[group] ? reply_data[16*group +: 16]
                                                         : current_destination[16*group +: 16];
                    register_frame <= 1'b0;
                    payload_bytes  <= arp_pending ? 16'd0
                                      : bank_slot[send_bank] ? 16'd1024 : 16'd40;
                end

                // Requester MAC, MAC and port, IP, then the payload length
                S_FETCH: begin
                    if (response_valid) begin
                        if (fetch_slot[0]) frame_address[95:64] <= response_data[31:0];
                        if (fetch_slot[1]) {frame_address[63:48], frame_address[15:0]} <= response_data[31:0];
                        if (fetch_slot[2]) frame_address[47:16] <= response_data[31:0];
                        if (fetch_slot[4]) begin
                            register_frame <= 1'b1;
                            payload_bytes  <= 16'd8 + {response_data[28:16], 3'b000};
                        end
                    end
                end

                default: ;
            endcase
        end
    end

    // IPv4 header checksum over five cycles
    always_ff @(posedge tx_clk or negedge tx_clr_n) begin
        if (!tx_clr_n) begin
            sum_a           <= '0;
            sum_b           <= '0;
            sum_c           <= '0;
            sum_d           <= '0;
            header_checksum <= '0;
        end else if (state == S_PREPARE) begin
            case (prepare_step)
                3'd0: begin
                    sum_a <= 17'h0C511 + {1'b0, 16'(payload_bytes + 16'd28)};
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
                default: ;
            endcase
        end
    end

endmodule
