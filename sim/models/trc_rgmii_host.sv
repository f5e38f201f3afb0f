// ============================================================================
// trc_rgmii_host.sv
// Testbench Ethernet host on the RGMII pins
// ============================================================================

module trc_rgmii_host #(
    parameter logic [47:0] HOST_MAC  = 48'h02_00_00_00_00_10,
    parameter logic [31:0] HOST_IP   = 32'hC0A8_010A,
    parameter logic [15:0] HOST_PORT = 16'd40000,
    parameter logic [31:0] CARD_IP   = 32'hC0A8_0132,
    parameter string       LOG_FILE  = "host_datagrams.hex",
    parameter int          WINDOW    = 64
) (
    // Host to card, the host plays the PHY and adds the receive delay
    output logic       rgmii_rxc,
    output logic [3:0] rgmii_rxd,
    output logic       rgmii_rx_ctl,

    // Card to host
    input  logic       rgmii_txc,
    input  logic [3:0] rgmii_txd,
    input  logic       rgmii_tx_ctl
);

    typedef byte unsigned bytes_t[$];

    // ------------------------------------------------------------------------
    // State seen by the testbench
    // ------------------------------------------------------------------------

    logic [47:0] card_mac        = 48'h0;
    int          arp_replies     = 0;
    int          fcs_failures    = 0;
    int          header_failures = 0;
    int          log_datagrams   = 0;
    int          status_datagrams = 0;
    int          foreign_statuses = 0;
    logic [15:0] last_status_session = 16'h0;
    int          credits_sent    = 0;
    int          credits_dropped = 0;
    int          drop_credit_number = -1;
    bit          drop_credit_set [int];
    bit          auto_credit     = 1'b1;
    bit          resend_on_gap   = 1'b0;
    bit          cut_allowed     = 1'b0;
    int          frames_cut      = 0;
    longint      resend_asked    = -1;
    int          log_repeats     = 0;
    int unsigned repeat_sequence = 0;
    realtime     repeat_started  = 0;
    realtime     frame_started   = 0;
    realtime     sent_end        = 0;
    logic [15:0] session         = 16'h0;
    int unsigned next_sequence   = 0;
    int unsigned credited_next   = 0;
    bytes_t      responses[$];
    string       frame_kinds[$];

    int log_handle;

    initial begin
        log_handle = $fopen(LOG_FILE, "w");
        if (log_handle == 0) $fatal(1, "cannot open %s", LOG_FILE);
    end

    // ------------------------------------------------------------------------
    // Helpers
    // ------------------------------------------------------------------------

    function automatic logic [31:0] crc32(bytes_t data);
        logic [31:0] crc = 32'hFFFF_FFFF;
        foreach (data[index]) begin
            for (int bit_index = 0; bit_index < 8; bit_index++)
                crc = (crc[0] ^ data[index][bit_index]) ? ((crc >> 1) ^ 32'hEDB88320) : (crc >> 1);
        end
        return ~crc;
    endfunction

    function automatic logic [15:0] ip_checksum(bytes_t header);
        logic [31:0] sum = 0;
        for (int index = 0; index + 1 < header.size(); index += 2)
            sum += {16'h0, header[index], header[index+1]};
        sum = (sum & 32'hFFFF) + (sum >> 16);
        sum = (sum & 32'hFFFF) + (sum >> 16);
        return ~sum[15:0];
    endfunction

    function automatic void put16(ref bytes_t data, input logic [15:0] value);
        data.push_back(value[15:8]);
        data.push_back(value[7:0]);
    endfunction

    function automatic void put32(ref bytes_t data, input logic [31:0] value);
        put16(data, value[31:16]);
        put16(data, value[15:0]);
    endfunction

    function automatic void put48(ref bytes_t data, input logic [47:0] value);
        put16(data, value[47:32]);
        put32(data, value[31:0]);
    endfunction

    // ------------------------------------------------------------------------
    // Transmit to the card
    // ------------------------------------------------------------------------

    // RXC runs at 125 MHz. Data changes 2 ns before each edge of RXC, which
    // stands for the delay the PHY adds.
    initial begin
        rgmii_rxc    = 1'b0;
        rgmii_rxd    = 4'h0;
        rgmii_rx_ctl = 1'b0;
        forever #4ns rgmii_rxc = !rgmii_rxc;
    end

    logic line_busy = 1'b0;

    task automatic send_raw(bytes_t frame, bit bad_fcs = 1'b0, bit receive_error = 1'b0);
        bytes_t wire_bytes;
        logic [31:0] fcs;
        while (line_busy) @(posedge rgmii_rxc);
        line_busy = 1'b1;
        fcs = crc32(frame);
        if (bad_fcs) fcs = fcs ^ 32'h1;
        for (int index = 0; index < 7; index++) wire_bytes.push_back(8'h55);
        wire_bytes.push_back(8'hD5);
        foreach (frame[index]) wire_bytes.push_back(frame[index]);
        for (int index = 0; index < 4; index++) wire_bytes.push_back(fcs[8*index +: 8]);
        @(posedge rgmii_rxc);
        #6ns;
        foreach (wire_bytes[index]) begin
            rgmii_rxd    = wire_bytes[index][3:0];
            rgmii_rx_ctl = 1'b1;
            #4ns;
            rgmii_rxd    = wire_bytes[index][7:4];
            rgmii_rx_ctl = !(receive_error && index == 20);
            #4ns;
        end
        rgmii_rx_ctl = 1'b0;
        rgmii_rxd    = 4'h0;
        sent_end     = $realtime;
        repeat (12) @(posedge rgmii_rxc);
        line_busy = 1'b0;
    endtask

    task automatic send_udp(logic [15:0] card_port, bytes_t payload,
                            logic [47:0] destination_mac = 48'h0, bit bad_fcs = 1'b0,
                            bit bad_checksum = 1'b0);
        bytes_t frame, ip_header;
        logic [15:0] checksum;
        put48(frame, (destination_mac == 48'h0) ? card_mac : destination_mac);
        put48(frame, HOST_MAC);
        put16(frame, 16'h0800);
        ip_header.push_back(8'h45);
        ip_header.push_back(8'h00);
        put16(ip_header, 16'(28 + payload.size()));
        put16(ip_header, 16'h1234);
        put16(ip_header, 16'h4000);
        ip_header.push_back(8'd64);
        ip_header.push_back(8'd17);
        put16(ip_header, 16'h0000);
        put32(ip_header, HOST_IP);
        put32(ip_header, CARD_IP);
        checksum = ip_checksum(ip_header);
        if (bad_checksum) checksum = checksum ^ 16'h0100;
        ip_header[10] = checksum[15:8];
        ip_header[11] = checksum[7:0];
        foreach (ip_header[index]) frame.push_back(ip_header[index]);
        put16(frame, HOST_PORT);
        put16(frame, card_port);
        put16(frame, 16'(8 + payload.size()));
        put16(frame, 16'h0000);
        foreach (payload[index]) frame.push_back(payload[index]);
        while (frame.size() < 60) frame.push_back(8'h00);
        send_raw(frame, bad_fcs);
    endtask

    task automatic send_arp_request();
        bytes_t frame;
        put48(frame, 48'hFFFF_FFFF_FFFF);
        put48(frame, HOST_MAC);
        put16(frame, 16'h0806);
        put16(frame, 16'h0001);
        put16(frame, 16'h0800);
        frame.push_back(8'd6);
        frame.push_back(8'd4);
        put16(frame, 16'h0001);
        put48(frame, HOST_MAC);
        put32(frame, HOST_IP);
        put48(frame, 48'h0);
        put32(frame, CARD_IP);
        while (frame.size() < 60) frame.push_back(8'h00);
        send_raw(frame);
    endtask

    task automatic send_log_port(logic [7:0] kind, logic [15:0] datagram_session,
                                 logic [31:0] next, logic [31:0] limit, logic [31:0] flags);
        bytes_t payload;
        payload.push_back(kind);
        payload.push_back(8'h01);
        put16(payload, datagram_session);
        put32(payload, next);
        put32(payload, limit);
        put32(payload, flags);
        send_udp(16'd21077, payload);
    endtask

    task automatic open_session(logic [15:0] new_session);
        session       = new_session;
        next_sequence = 0;
        credited_next = 0;
        send_log_port(8'h12, new_session, 32'h0, 32'(WINDOW), 32'h0);
    endtask

    task automatic send_credit(bit resend = 1'b0);
        credits_sent++;
        if (credits_sent == drop_credit_number || drop_credit_set.exists(credits_sent)) begin
            credits_dropped++;
            return;
        end
        credited_next = next_sequence;
        send_log_port(8'h11, session, next_sequence, next_sequence + WINDOW, {31'h0, resend});
    endtask

    // A credit that repeats the last acknowledged point with the resend
    // flag, so that the card sends every slot received since once more
    task automatic send_repeat_credit();
        send_log_port(8'h11, session, credited_next, credited_next + WINDOW, 32'h1);
    endtask

    // Each operation is {op, address, data}
    task automatic send_register_request(logic [15:0] tag, logic [63:0] operations[$]);
        bytes_t payload;
        payload.push_back(8'h13);
        payload.push_back(8'h01);
        put16(payload, tag);
        put16(payload, 16'(operations.size()));
        put16(payload, 16'h0);
        foreach (operations[index]) begin
            payload.push_back(operations[index][63:56]);
            payload.push_back(8'h00);
            put16(payload, operations[index][47:32]);
            put32(payload, operations[index][31:0]);
        end
        send_udp(16'd21076, payload);
    endtask

    // ------------------------------------------------------------------------
    // Receive from the card
    // ------------------------------------------------------------------------

    bytes_t received;
    logic [3:0] low_nibble;
    logic       low_enable;

    always @(posedge rgmii_txc) begin
        low_nibble = rgmii_txd;
        low_enable = rgmii_tx_ctl;
    end

    always @(negedge rgmii_txc) begin
        if (low_enable) begin
            if (received.size() == 0) frame_started = $realtime;
            received.push_back({rgmii_txd, low_nibble});
        end else if (received.size() != 0) begin
            take_frame(received);
            received.delete();
        end
    end

    function automatic void take_bad_frame(string reason, int length);
        if (cut_allowed) begin
            frames_cut++;
            $display("host: frame of %0d bytes cut by a transmit reset, %s", length, reason);
        end else begin
            $display("ERROR host: %s", reason);
            fcs_failures++;
        end
    endfunction

    task automatic take_frame(bytes_t wire_bytes);
        bytes_t frame, payload, ip_header;
        logic [31:0] fcs;
        int start, ip_length, udp_length;
        logic [15:0] source_port;
        string line;

        start = 0;
        while (start < wire_bytes.size() && wire_bytes[start] == 8'h55) start++;
        // A frame cut by a transmit reset is dropped like any bad frame, and
        // is counted apart while the testbench expects one.
        if (start != 7 || start >= wire_bytes.size() || wire_bytes[start] != 8'hD5) begin
            take_bad_frame("bad preamble", wire_bytes.size());
            return;
        end
        for (int index = start + 1; index < wire_bytes.size() - 4; index++) frame.push_back(wire_bytes[index]);
        for (int index = 0; index < 4; index++) fcs[8*index +: 8] = wire_bytes[wire_bytes.size() - 4 + index];
        if (fcs != crc32(frame) || frame.size() < 60) begin
            take_bad_frame("FCS or length wrong", wire_bytes.size());
            return;
        end

        if ({frame[12], frame[13]} == 16'h0806) begin
            if ({frame[20], frame[21]} != 16'h0002 || {frame[38], frame[39], frame[40], frame[41]} != HOST_IP
                || {frame[28], frame[29], frame[30], frame[31]} != CARD_IP
                || {frame[0], frame[1], frame[2], frame[3], frame[4], frame[5]} != HOST_MAC) begin
                $display("ERROR ", "host: ARP reply fields wrong");
                header_failures++;
            end
            card_mac = {frame[22], frame[23], frame[24], frame[25], frame[26], frame[27]};
            arp_replies++;
            frame_kinds.push_back("arp");
            return;
        end

        for (int index = 14; index < 34; index++) ip_header.push_back(frame[index]);
        ip_length  = {frame[16], frame[17]};
        udp_length = {frame[38], frame[39]};
        if ({frame[12], frame[13]} != 16'h0800 || frame[14] != 8'h45 || ip_checksum(ip_header) != 16'h0
            || {frame[20], frame[21]} != 16'h4000 || frame[22] != 8'd64 || frame[23] != 8'd17
            || ip_length != udp_length + 20 || {frame[40], frame[41]} != 16'h0
            || {frame[30], frame[31], frame[32], frame[33]} != HOST_IP
            || {frame[36], frame[37]} != HOST_PORT
            || {frame[0], frame[1], frame[2], frame[3], frame[4], frame[5]} != HOST_MAC) begin
            $display("ERROR host: IPv4 or UDP header wrong %0d %0d %h %h %h", ip_length, udp_length,
                     {frame[30], frame[31], frame[32], frame[33]}, {frame[36], frame[37]}, ip_checksum(ip_header));
            header_failures++;
            return;
        end
        for (int index = 42; index < 34 + udp_length; index++) payload.push_back(frame[index]);
        source_port = {frame[34], frame[35]};

        if (source_port == 16'd21076) begin
            responses.push_back(payload);
            frame_kinds.push_back("response");
        end else if (source_port == 16'd21077) begin
            line = "";
            foreach (payload[index]) line = {line, $sformatf("%02x", payload[index])};
            $fdisplay(log_handle, "%s", line);
            $fflush(log_handle);
            if (payload[0] == 8'h01) begin
                log_datagrams++;
                frame_kinds.push_back("log");

                // A slot below the next one expected was sent before
                if ({payload[2], payload[3]} == session
                    && {payload[4], payload[5], payload[6], payload[7]} < next_sequence) begin
                    log_repeats++;
                    repeat_sequence = {payload[4], payload[5], payload[6], payload[7]};
                    repeat_started  = frame_started;
                end
                if ({payload[2], payload[3]} == session
                    && {payload[4], payload[5], payload[6], payload[7]} == next_sequence)
                    next_sequence++;

                // A slot past a missing one asks once for a resend from the
                // missing slot, as a host does rather than wait for the
                // card's resend timeout.
                else if (resend_on_gap && {payload[2], payload[3]} == session
                         && {payload[4], payload[5], payload[6], payload[7]} > next_sequence
                         && resend_asked != longint'(next_sequence)) begin
                    resend_asked = next_sequence;
                    fork send_credit(1'b1); join_none
                end
            end else begin
                // A status of another session tells the host that the card
                // restarted, and is answered by a session open, not a credit
                take_status(payload);
                status_datagrams++;
                frame_kinds.push_back("status");
                last_status_session = {payload[2], payload[3]};
                if (last_status_session != session) foreign_statuses++;
                else if (auto_credit) fork send_credit(); join_none
            end
        end else begin
            $display("ERROR ", "host: unexpected source port %0d", source_port);
            header_failures++;
        end
    endtask

    // ------------------------------------------------------------------------
    // Frame destinations
    // ------------------------------------------------------------------------

    // Every whole frame from the card is read a second time for its
    // addresses, so that a datagram sent anywhere but to this host is named
    // and counted. The first log datagram after resume_armed is set keeps
    // its session, sequence and arrival time, and clears the flag.
    int          misdirected      = 0;
    string       misdirected_text = "";
    int          watched_logs     = 0;
    bit          resume_armed     = 1'b0;
    logic [15:0] resume_session   = 16'h0;
    int unsigned resume_sequence  = 0;
    realtime     resume_at        = 0;
    bytes_t      watched;

    function automatic string mac_text(logic [47:0] value);
        return $sformatf("%02x:%02x:%02x:%02x:%02x:%02x", value[47:40], value[39:32], value[31:24],
                         value[23:16], value[15:8], value[7:0]);
    endfunction

    function automatic void note_destination(bytes_t wire_bytes);
        bytes_t      frame;
        logic [31:0] fcs;
        logic [47:0] destination_mac;
        logic [31:0] destination_ip;
        logic [15:0] source_port, destination_port, udp_length;

        if (wire_bytes.size() < 8 + 64 || wire_bytes[7] != 8'hD5) return;
        for (int index = 8; index < wire_bytes.size() - 4; index++) frame.push_back(wire_bytes[index]);
        for (int index = 0; index < 4; index++) fcs[8*index +: 8] = wire_bytes[wire_bytes.size() - 4 + index];
        if (fcs != crc32(frame)) return;

        destination_mac = {frame[0], frame[1], frame[2], frame[3], frame[4], frame[5]};
        if ({frame[12], frame[13]} == 16'h0806) begin
            if (destination_mac != HOST_MAC) begin
                misdirected++;
                misdirected_text = $sformatf("ARP reply to MAC %s", mac_text(destination_mac));
                $display("host: %s", misdirected_text);
            end
            return;
        end

        destination_ip   = {frame[30], frame[31], frame[32], frame[33]};
        source_port      = {frame[34], frame[35]};
        destination_port = {frame[36], frame[37]};
        udp_length       = {frame[38], frame[39]};
        if (destination_mac != HOST_MAC || destination_ip != HOST_IP || destination_port != HOST_PORT) begin
            misdirected++;
            misdirected_text = $sformatf("%0d-byte datagram from port %0d to MAC %s, IP %0d.%0d.%0d.%0d, port %0d",
                                         udp_length - 16'd8, source_port, mac_text(destination_mac),
                                         destination_ip[31:24], destination_ip[23:16], destination_ip[15:8],
                                         destination_ip[7:0], destination_port);
            $display("host: %s", misdirected_text);
        end else if (source_port == 16'd21077 && frame[42] == 8'h01) begin
            watched_logs++;
            if (resume_armed) begin
                resume_session  = {frame[44], frame[45]};
                resume_sequence = {frame[46], frame[47], frame[48], frame[49]};
                resume_at       = $realtime;
                resume_armed    = 1'b0;
            end
        end
    endfunction

    always @(negedge rgmii_txc) begin
        if (low_enable) begin
            watched.push_back({rgmii_txd, low_nibble});
        end else if (watched.size() != 0) begin
            note_destination(watched);
            watched.delete();
        end
    end

    // ------------------------------------------------------------------------
    // Frames the card must not take, and status fields
    // ------------------------------------------------------------------------

    logic [31:0] status_logged  = 32'h0;
    logic [31:0] status_lost    = 32'h0;
    logic [31:0] status_ignored = 32'h0;

    // Totals of the latest status datagram of any session
    function automatic void take_status(bytes_t payload);
        if (payload.size() < 40) return;
        status_logged  = {payload[28], payload[29], payload[30], payload[31]};
        status_lost    = {payload[32], payload[33], payload[34], payload[35]};
        status_ignored = {payload[36], payload[37], payload[38], payload[39]};
    endfunction

    function automatic bytes_t read_id_request(logic [15:0] tag);
        bytes_t payload;
        payload.push_back(8'h13);
        payload.push_back(8'h01);
        put16(payload, tag);
        put16(payload, 16'd1);
        put16(payload, 16'h0);
        payload.push_back(8'h01);
        payload.push_back(8'h00);
        put16(payload, 16'h0000);
        put32(payload, 32'h0);
        return payload;
    endfunction

    // A register request whose FCS is wrong
    task automatic send_bad_fcs_request(logic [15:0] tag);
        send_udp(16'd21076, read_id_request(tag), 48'h0, 1'b1);
    endtask

    // A register request with a good FCS and checksum for another IPv4
    // address, sent to the card's MAC
    task automatic send_other_ip_request(logic [15:0] tag, logic [31:0] destination_ip);
        bytes_t frame, ip_header, payload;
        logic [15:0] checksum;
        payload = read_id_request(tag);
        put48(frame, card_mac);
        put48(frame, HOST_MAC);
        put16(frame, 16'h0800);
        ip_header.push_back(8'h45);
        ip_header.push_back(8'h00);
        put16(ip_header, 16'(28 + payload.size()));
        put16(ip_header, 16'h1235);
        put16(ip_header, 16'h4000);
        ip_header.push_back(8'd64);
        ip_header.push_back(8'd17);
        put16(ip_header, 16'h0000);
        put32(ip_header, HOST_IP);
        put32(ip_header, destination_ip);
        checksum = ip_checksum(ip_header);
        ip_header[10] = checksum[15:8];
        ip_header[11] = checksum[7:0];
        foreach (ip_header[index]) frame.push_back(ip_header[index]);
        put16(frame, HOST_PORT);
        put16(frame, 16'd21076);
        put16(frame, 16'(8 + payload.size()));
        put16(frame, 16'h0000);
        foreach (payload[index]) frame.push_back(payload[index]);
        while (frame.size() < 60) frame.push_back(8'h00);
        send_raw(frame);
    endtask

    // A credit of a session that the host has not opened
    task automatic send_other_session_credit(logic [15:0] other_session);
        send_log_port(8'h11, other_session, next_sequence, next_sequence + WINDOW, 32'h0);
    endtask

endmodule
