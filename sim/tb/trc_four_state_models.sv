// ============================================================================
// trc_four_state_models.sv
// Lane, host and SDRAM models that Icarus can read
// ============================================================================

// ============================================================================
// Lane transmitter
// ============================================================================
// Plays one file of lane_codes.py, 40 line bits a word, first bit in bit 39.
// The last word is idle and neutral, so it repeats once the file ends.
module trc_four_state_lane #(
    parameter integer LANE  = 0,
    parameter integer WORDS = 8192
) (
    input      start,
    output reg serial
);

    reg [39:0] words [0:WORDS-1];
    integer    count = 0;
    integer    sent  = 0;
    string     folder;

    initial begin : load
        serial = 1'b0;
        if (!$value$plusargs("lanes=%s", folder)) $fatal(1, "lane %0d: +lanes=DIR is required", LANE);
        if (!$value$plusargs("lane_words=%d", count)) $fatal(1, "lane %0d: +lane_words=N is required", LANE);
        if (count < 1 || count > WORDS) $fatal(1, "lane %0d: %0d words, at most %0d", LANE, count, WORDS);
        $readmemh($sformatf("%s/lane_%02d.hex", folder, LANE), words, 0, count - 1);
    end

    // Bits sit on a 2.5 ns grid with a phase of its own for every lane
    initial begin : send
        real    phase_ns;
        real    wait_ns;
        integer position;
        reg [39:0] word;

        phase_ns = ((LANE * 1019 + 311) % 2500) / 1000.0;
        wait (start === 1'b1);
        wait_ns = phase_ns - $realtime;
        while (wait_ns < 0.0) wait_ns = wait_ns + 2.5;
        #(wait_ns);
        forever begin
            word = words[sent < count ? sent : count - 1];
            for (position = 39; position >= 0; position = position - 1) begin
                serial = word[position];
                #2.5;
            end
            sent = sent + 1;
        end
    end

endmodule

// ============================================================================
// SDRAM
// ============================================================================
// Burst length 8 and the CAS latency of the mode register, no timing checks.
// Contents start unknown, as in a real part after power-up. The array folds
// rows 128 and up onto the low rows, which a short run never reaches, and
// counts every access that does.
module trc_four_state_sdram (
    input             clk,
    input             cke,
    input             cs_n,
    input             ras_n,
    input             cas_n,
    input             we_n,
    input      [1:0]  ba,
    input      [12:0] a,
    input      [3:0]  dqm,
    input      [31:0] dq_in,
    output reg [31:0] dq_out,
    output reg        dq_oe
);

    localparam integer SCHEDULE = 16;

    reg [31:0] memory [0:(1 << 18) - 1];
    reg [12:0] open_row [0:3];
    reg [17:0] read_address [0:SCHEDULE-1];
    reg        read_due [0:SCHEDULE-1];
    reg [17:0] write_address;
    integer    write_left = 0;
    integer    latency = 2;
    integer    now = 0;
    integer    folded = 0;
    integer    index;

    initial begin
        dq_out = 32'h0;
        dq_oe  = 1'b0;
        for (index = 0; index < SCHEDULE; index = index + 1) read_due[index] = 1'b0;
        for (index = 0; index < 4; index = index + 1) open_row[index] = 13'h0;
    end

    function [17:0] location(input [1:0] bank, input [12:0] row, input [8:0] column);
        location = {bank, row[6:0], column};
    endfunction

    task store(input [17:0] address);
        integer lane;
        begin
            for (lane = 0; lane < 4; lane = lane + 1)
                if (dqm[lane] === 1'b0) memory[address][8*lane +: 8] = dq_in[8*lane +: 8];
        end
    endtask

    always @(posedge clk) begin : edge_work
        integer slot;

        now = now + 1;

        // Data beats of a write burst
        if (write_left > 0) begin
            write_address = {write_address[17:3], write_address[2:0] + 3'd1};
            store(write_address);
            write_left = write_left - 1;
        end

        if (cke === 1'b1 && cs_n === 1'b0) begin
            case ({ras_n, cas_n, we_n})
                3'b011: begin
                    open_row[ba] = a;
                    if (a[12:7] != 6'h0) folded = folded + 1;
                end
                3'b101: begin
                    for (slot = 0; slot < 8; slot = slot + 1) begin
                        read_due[(now + latency - 1 + slot) % SCHEDULE] = 1'b1;
                        read_address[(now + latency - 1 + slot) % SCHEDULE] =
                            location(ba, open_row[ba], {a[8:3], a[2:0] + slot[2:0]});
                    end
                end
                3'b100: begin
                    for (slot = 0; slot < SCHEDULE; slot = slot + 1) read_due[slot] = 1'b0;
                    write_address = location(ba, open_row[ba], a[8:0]);
                    store(write_address);
                    write_left = 7;
                end
                3'b000: latency = {29'h0, a[6:4]};
                default: ;
            endcase
        end

        // The word that the controller samples at the next edge
        slot = now % SCHEDULE;
        dq_oe  <= read_due[slot];
        dq_out <= read_due[slot] ? memory[read_address[slot]] : 32'h0;
        read_due[slot] = 1'b0;
    end

endmodule

// ============================================================================
// Ethernet host
// ============================================================================
// Configures the card, opens session 1 and credits the log stream. Credits
// answer every status datagram, go out every credit_us once the log has
// started, and ask for a resend when a slot is missing. Every frame goes out
// from one process, so two senders never meet on RX.
module trc_four_state_host #(
    parameter [47:0] HOST_MAC  = 48'h02_00_00_00_00_10,
    parameter [31:0] HOST_IP   = 32'hC0A8_010A,
    parameter [15:0] HOST_PORT = 16'd40000,
    parameter [47:0] CARD_MAC  = 48'h02_0A_54_52_43_00,
    parameter [31:0] CARD_IP   = 32'hC0A8_0132,
    parameter integer WINDOW   = 8
) (
    input            start,
    output reg       rgmii_rxc,
    output reg [3:0] rgmii_rxd,
    output reg       rgmii_rx_ctl,
    input            rgmii_txc,
    input      [3:0] rgmii_txd,
    input            rgmii_tx_ctl
);

    localparam [15:0] REGISTER_PORT = 16'd21076;
    localparam [15:0] LOG_PORT      = 16'd21077;

    // Settings and requests of the testbench
    integer      slot_timeout_us    = 20;
    integer      status_interval_us = 20;
    integer      credit_us          = 50;
    reg          counters_wanted    = 1'b0;
    reg          configured         = 1'b0;
    reg          configuration_done = 1'b0;

    // Results
    integer      log_datagrams     = 0;
    integer      status_datagrams  = 0;
    integer      responses         = 0;
    integer      credits_sent      = 0;
    integer      bad_frames        = 0;
    integer      unknown_frames    = 0;
    reg   [31:0] card_id           = 32'h0;
    reg   [31:0] events_logged     = 32'h0;
    reg   [31:0] events_lost       = 32'h0;
    reg   [15:0] session           = 16'h0;
    reg   [31:0] next_sequence     = 32'h0;
    reg          credit_wanted     = 1'b0;
    reg          resend_wanted     = 1'b0;
    reg          counters_read     = 1'b0;

    initial begin
        rgmii_rxc    = 1'b0;
        rgmii_rxd    = 4'h0;
        rgmii_rx_ctl = 1'b0;
        forever #4 rgmii_rxc = !rgmii_rxc;
    end

    // ------------------------------------------------------------------------
    // Frame building
    // ------------------------------------------------------------------------
    reg [7:0] frame [0:255];
    integer   length;

    function [31:0] next_crc(input [31:0] crc, input [7:0] data);
        integer bit_index;
        begin
            next_crc = crc;
            for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1)
                next_crc = (next_crc[0] ^ data[bit_index]) ? ((next_crc >> 1) ^ 32'hEDB8_8320) : (next_crc >> 1);
        end
    endfunction

    task put8(input [7:0] value);
        begin
            frame[length] = value;
            length = length + 1;
        end
    endtask

    task put16(input [15:0] value);
        begin
            put8(value[15:8]);
            put8(value[7:0]);
        end
    endtask

    task put32(input [31:0] value);
        begin
            put16(value[31:16]);
            put16(value[15:0]);
        end
    endtask

    task put48(input [47:0] value);
        begin
            put16(value[47:32]);
            put32(value[31:0]);
        end
    endtask

    // Headers for a payload of the given size, which the caller then appends
    task udp_header(input [15:0] card_port, input integer payload);
        reg [31:0] sum;
        integer    index;
        begin
            length = 0;
            put48(CARD_MAC);
            put48(HOST_MAC);
            put16(16'h0800);
            put8(8'h45);
            put8(8'h00);
            put16(payload[15:0] + 16'd28);
            put16(16'h1234);
            put16(16'h4000);
            put8(8'd64);
            put8(8'd17);
            put16(16'h0000);
            put32(HOST_IP);
            put32(CARD_IP);
            sum = 32'h0;
            for (index = 14; index < 34; index = index + 2) sum = sum + {16'h0, frame[index], frame[index + 1]};
            sum = (sum & 32'hFFFF) + (sum >> 16);
            sum = (sum & 32'hFFFF) + (sum >> 16);
            frame[24] = ~sum[15:8];
            frame[25] = ~sum[7:0];
            put16(HOST_PORT);
            put16(card_port);
            put16(payload[15:0] + 16'd8);
            put16(16'h0000);
        end
    endtask

    // RX data changes 2 ns before each RXC edge, the delay a PHY adds
    task send_frame;
        reg [31:0] crc;
        integer    index;
        begin
            while (length < 60) put8(8'h00);
            crc = 32'hFFFF_FFFF;
            for (index = 0; index < length; index = index + 1) crc = next_crc(crc, frame[index]);
            crc = ~crc;
            put8(crc[7:0]);
            put8(crc[15:8]);
            put8(crc[23:16]);
            put8(crc[31:24]);

            @(posedge rgmii_rxc);
            #6;
            for (index = -8; index < length; index = index + 1) begin
                rgmii_rx_ctl = 1'b1;
                rgmii_rxd    = index < -1 ? 4'h5 : index == -1 ? 4'h5 : frame[index][3:0];
                #4;
                rgmii_rxd    = index < -1 ? 4'h5 : index == -1 ? 4'hD : frame[index][7:4];
                #4;
            end
            rgmii_rx_ctl = 1'b0;
            rgmii_rxd    = 4'h0;
            repeat (12) @(posedge rgmii_rxc);
        end
    endtask

    task send_log_port(input [7:0] kind, input [31:0] next, input [31:0] limit, input [31:0] flags);
        begin
            udp_header(LOG_PORT, 16);
            put8(kind);
            put8(8'h01);
            put16(session);
            put32(next);
            put32(limit);
            put32(flags);
            send_frame;
        end
    endtask

    task send_credit(input resend);
        begin
            credits_sent = credits_sent + 1;
            send_log_port(8'h11, next_sequence, next_sequence + WINDOW, {31'h0, resend});
        end
    endtask

    // ------------------------------------------------------------------------
    // Register requests
    // ------------------------------------------------------------------------
    reg [63:0] operations [0:7];
    integer    operation_count;
    reg [15:0] tag = 16'h0;
    reg [31:0] values [0:7];
    reg [15:0] answered_tag = 16'h0;

    task add_operation(input [7:0] code, input [15:0] address, input [31:0] data);
        begin
            operations[operation_count] = {code, 8'h00, address, data};
            operation_count = operation_count + 1;
        end
    endtask

    task request(output done);
        integer attempt;
        integer index;
        integer waited;
        begin
            done = 1'b0;
            for (attempt = 0; attempt < 3 && !done; attempt = attempt + 1) begin
                tag = tag + 1;
                udp_header(REGISTER_PORT, 8 + 8 * operation_count);
                put8(8'h13);
                put8(8'h01);
                put16(tag);
                put16(operation_count[15:0]);
                put16(16'h0);
                for (index = 0; index < operation_count; index = index + 1) begin
                    put32(operations[index][63:32]);
                    put32(operations[index][31:0]);
                end
                send_frame;
                for (waited = 0; waited < 200 && answered_tag != tag; waited = waited + 1) #500;
                done = answered_tag == tag;
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------
    initial begin : sequence_run
        reg     done;
        real    last_credit;

        if ($value$plusargs("slot_timeout_us=%d", slot_timeout_us)) ;
        if ($value$plusargs("status_interval_us=%d", status_interval_us)) ;
        if ($value$plusargs("credit_us=%d", credit_us)) ;
        wait (start === 1'b1);
        #2000;

        operation_count = 0;
        add_operation(8'h01, 16'h0000, 32'h0);
        add_operation(8'h02, 16'h0030, slot_timeout_us);
        add_operation(8'h02, 16'h0038, status_interval_us);
        request(done);
        card_id = values[0];
        if (!done) $display("ERROR host: no response to the configuration request");
        configured         = done;
        configuration_done = 1'b1;

        session = 16'h0001;
        next_sequence = 32'h0;
        send_log_port(8'h12, 32'h0, WINDOW, 32'h0);

        last_credit = $realtime;
        forever begin
            if (counters_wanted && !counters_read) begin
                operation_count = 0;
                add_operation(8'h01, 16'h0060, 32'h0);
                add_operation(8'h01, 16'h0064, 32'h0);
                request(done);
                events_logged = values[0];
                events_lost   = values[1];
                counters_read = 1'b1;
                if (!done) $display("ERROR host: no response to the counter request");
            end else if (resend_wanted) begin
                resend_wanted = 1'b0;
                credit_wanted = 1'b0;
                send_credit(1'b1);
                last_credit = $realtime;
            end else if (credit_wanted || (log_datagrams > 0 && $realtime - last_credit >= credit_us * 1000.0)) begin
                credit_wanted = 1'b0;
                send_credit(1'b0);
                last_credit = $realtime;
            end else begin
                #200;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Frames from the card
    // ------------------------------------------------------------------------
    reg [7:0] received [0:2047];
    integer   received_count = 0;
    reg [3:0] low_nibble;
    reg       low_enable = 1'b0;

    always @(posedge rgmii_txc) begin
        low_nibble = rgmii_txd;
        low_enable = rgmii_tx_ctl;
    end

    always @(negedge rgmii_txc) begin
        if (low_enable === 1'b1) begin
            if (received_count < 2048) received[received_count] = {rgmii_txd, low_nibble};
            received_count = received_count + 1;
        end else if (received_count != 0) begin
            take_frame;
            received_count = 0;
        end
    end

    task take_frame;
        reg [31:0] crc;
        reg [15:0] source_port;
        reg [31:0] sequence_number;
        integer    index;
        integer    last;
        integer    operation;
        begin
            last = received_count - 4;
            crc  = 32'hFFFF_FFFF;
            for (index = 8; index < last; index = index + 1) crc = next_crc(crc, received[index]);
            crc = ~crc;
            if (^crc === 1'bx) begin
                unknown_frames = unknown_frames + 1;
            end else if (received_count > 2048 || received_count < 72
                         || {received[0], received[1], received[2], received[3], received[4], received[5],
                             received[6], received[7]} !== 64'h5555_5555_5555_55D5
                         || {received[last + 3], received[last + 2], received[last + 1], received[last]} !== crc) begin
                bad_frames = bad_frames + 1;
                $display("ERROR host: frame of %0d bytes with a wrong preamble, length or FCS %t", received_count,
                         $realtime);
            end else if ({received[20], received[21]} === 16'h0800) begin
                source_port = {received[42], received[43]};
                if (source_port === REGISTER_PORT && received[50] === 8'h03) begin
                    responses = responses + 1;
                    for (operation = 0; operation < 8; operation = operation + 1)
                        if (58 + 8 * operation + 8 <= last)
                            values[operation] = {received[62 + 8 * operation], received[63 + 8 * operation],
                                                 received[64 + 8 * operation], received[65 + 8 * operation]};
                    answered_tag = {received[52], received[53]};
                end else if (source_port === LOG_PORT && received[50] === 8'h01) begin
                    log_datagrams = log_datagrams + 1;
                    sequence_number = {received[54], received[55], received[56], received[57]};
                    if ({received[52], received[53]} === session && sequence_number === next_sequence)
                        next_sequence = next_sequence + 1;
                    else if ({received[52], received[53]} === session && sequence_number > next_sequence)
                        resend_wanted = 1'b1;
                end else if (source_port === LOG_PORT && received[50] === 8'h02) begin
                    status_datagrams = status_datagrams + 1;
                    if ({received[52], received[53]} === session) credit_wanted = 1'b1;
                end
            end
        end
    endtask

endmodule
