// ============================================================================
// trc_top_tb.sv
// Self-checking top-level testbench of trc_top
// ============================================================================

module trc_top_tb;

    import trc_chain_pkg::*;

    localparam int LANES = 24;

    // Register map
    localparam logic [15:0] REG_ID              = 16'h0000;
    localparam logic [15:0] REG_CONTROL         = 16'h0008;
    localparam logic [15:0] REG_CARD_MAC_LOW    = 16'h0048;
    localparam logic [15:0] REG_PRE_LENGTH      = 16'h0010;
    localparam logic [15:0] REG_POST_LENGTH     = 16'h0014;
    localparam logic [15:0] REG_SLOT_TIMEOUT    = 16'h0030;
    localparam logic [15:0] REG_STATUS_INTERVAL = 16'h0038;
    localparam logic [15:0] REG_GLOBAL_COUNTERS = 16'h0060;
    localparam logic [15:0] REG_SLOTS_WRITTEN   = 16'h0068;
    localparam logic [15:0] REG_SLOTS_RESENT    = 16'h0070;
    localparam logic [15:0] REG_LANE_COUNTERS   = 16'h0100;
    localparam logic [15:0] REG_FLASH_CONTROL   = 16'h0800;
    localparam logic [15:0] REG_FLASH_ADDRESS   = 16'h0804;
    localparam logic [15:0] REG_FLASH_STATUS    = 16'h0808;
    localparam logic [15:0] REG_FLASH_PAGE      = 16'h0900;
    localparam logic [15:0] REG_RELOAD          = 16'h0FFC;

    localparam logic [7:0] OP_READ  = 8'h01;
    localparam logic [7:0] OP_WRITE = 8'h02;

    localparam int    COUNTER_COUNT = 9;
    localparam string COUNTER_NAME [COUNTER_COUNT] = '{
        "EVENTS_SEEN", "EVENTS_LOGGED", "EVENTS_LOST", "EVENTS_LATE", "EVENTS_TRUNCATED",
        "CRC_ERRORS", "ALIGNMENT_LOSSES", "DROPS", "EVENTS_DISCARDED"
    };
    localparam logic [7:0] COUNTER_OFFSET [COUNTER_COUNT] = '{
        8'h00, 8'h04, 8'h08, 8'h0C, 8'h10, 8'h14, 8'h20, 8'h24, 8'h34
    };

    localparam int    GLOBAL_COUNT = 10;
    localparam string GLOBAL_NAME [GLOBAL_COUNT] = '{
        "EVENTS_LOGGED_TOTAL", "EVENTS_LOST_TOTAL", "SLOTS_WRITTEN", "SLOTS_SENT", "SLOTS_RESENT",
        "SLOTS_LOST", "CREDITS_IGNORED", "FRAMES_DROPPED", "FCS_ERRORS", "RING_FILL"
    };

    // ========================================================================
    // Run settings
    // ========================================================================
    string case_dir;
    string lane_dir;
    string out_dir;
    int    timeout_us         = 4000;
    int    quiet_us           = 150;
    int    slot_timeout_us    = 50;
    int    status_interval_us = 20;
    int    credit_period_us   = 100;
    int    pre_length         = 256;
    int    post_length        = 64;
    int    start_session      = 1;
    int    halt_words         = -1;
    bit    settings_ready     = 1'b0;
    int    error_count        = 0;

    // Fault table, one entry per line of faults.txt
    string fault_kind   [$];
    int    fault_lane   [$];
    int    fault_word   [$];
    int    fault_length [$];
    int    fault_first  [$];
    int    fault_second [$];
    int    flash_pending = 0;

    task automatic fail(input string text);
        error_count++;
        $display("ERROR %t tb: %s", $realtime, text);
    endtask

    initial begin
        int    file;
        string kind;
        int    lane, word, length, first, second;

        if (!$value$plusargs("case=%s", case_dir)) $fatal(1, "tb: +case=DIR is required");
        if (!$value$plusargs("out=%s", out_dir)) $fatal(1, "tb: +out=DIR is required");
        if (!$value$plusargs("lanes=%s", lane_dir)) lane_dir = case_dir;
        void'($value$plusargs("timeout_us=%d", timeout_us));
        void'($value$plusargs("quiet_us=%d", quiet_us));
        void'($value$plusargs("slot_timeout_us=%d", slot_timeout_us));
        void'($value$plusargs("status_interval_us=%d", status_interval_us));
        void'($value$plusargs("credit_period_us=%d", credit_period_us));
        void'($value$plusargs("pre=%d", pre_length));
        void'($value$plusargs("post=%d", post_length));
        void'($value$plusargs("start_session=%d", start_session));
        void'($value$plusargs("halt_words=%d", halt_words));

        file = $fopen({out_dir, "/faults.txt"}, "r");
        if (file == 0) $fatal(1, "tb: cannot open %s/faults.txt", out_dir);
        while ($fscanf(file, "%s %d %d %d %d %d\n", kind, lane, word, length, first, second) == 6) begin
            fault_kind.push_back(kind);
            fault_lane.push_back(lane);
            fault_word.push_back(word);
            fault_length.push_back(length);
            fault_first.push_back(first);
            fault_second.push_back(second);
            if (kind == "flash_update") flash_pending++;
        end
        $fclose(file);
        $timeformat(-9, 0, "", 0);
        $display("tb: case %s, %0d faults", case_dir, fault_kind.size());
        settings_ready = 1'b1;
    end

    // ========================================================================
    // Clocks
    // ========================================================================
    // The crystal runs 20 ppm slow, so the core drifts against the link
    // clocks, which are locked to their lanes.
    logic    clk_25m         = 1'b0;
    bit      crystal_running = 1'b1;
    realtime crystal_half    = 20.0004;

    initial forever begin
        #(crystal_half);
        clk_25m = crystal_running ? !clk_25m : 1'b0;
    end

    logic link_a_clk = 1'b0, link_b_clk = 1'b0;
    bit   link_running [2] = '{1'b1, 1'b1};

    initial begin
        #0.7;
        forever begin
            #2.5;
            link_a_clk = link_running[0] ? !link_a_clk : 1'b0;
        end
    end

    initial begin
        #3.1;
        forever begin
            #2.5;
            link_b_clk = link_running[1] ? !link_b_clk : 1'b0;
        end
    end

    // ========================================================================
    // Device under test
    // ========================================================================
    logic [23:0] lane_serial;
    logic [3:0]  xoff_p;
    logic        sdram_clk_pin, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
    logic [1:0]  sdram_ba;
    logic [12:0] sdram_a;
    wire  [31:0] sdram_dq;
    logic [3:0]  sdram_dqm;
    logic        rgmii_txc, rgmii_tx_ctl;
    logic [3:0]  rgmii_txd;
    logic        host_rxc, rgmii_rxc, rgmii_rx_ctl;
    logic [3:0]  rgmii_rxd;
    logic        mdc, phy_reset_n;
    wire         program_n;
    logic [5:0]  led;
    logic        flash_cs_n, flash_mosi, flash_miso;

    trc_top dut (
        .clk_25m       (clk_25m),
        .link_a_clk_p  (link_a_clk),
        .link_b_clk_p  (link_b_clk),
        .lane_p        (lane_serial),
        .xoff_p        (xoff_p),
        .sdram_clk_pin (sdram_clk_pin),
        .sdram_cke     (sdram_cke),
        .sdram_cs_n    (sdram_cs_n),
        .sdram_ras_n   (sdram_ras_n),
        .sdram_cas_n   (sdram_cas_n),
        .sdram_we_n    (sdram_we_n),
        .sdram_ba      (sdram_ba),
        .sdram_a       (sdram_a),
        .sdram_dq      (sdram_dq),
        .sdram_dqm     (sdram_dqm),
        .rgmii_txc     (rgmii_txc),
        .rgmii_tx_ctl  (rgmii_tx_ctl),
        .rgmii_txd     (rgmii_txd),
        .rgmii_rxc     (rgmii_rxc),
        .rgmii_rx_ctl  (rgmii_rx_ctl),
        .rgmii_rxd     (rgmii_rxd),
        .mdc           (mdc),
        .mdio          (1'b1),
        .phy_reset_n   (phy_reset_n),
        .program_n     (program_n),
        .led           (led),
        .flash_cs_n    (flash_cs_n),
        .flash_mosi    (flash_mosi),
        .flash_miso    (flash_miso)
    );

    // PROGRAMN has a pull-up on the board
    pullup (program_n);

    // Domain resets seen by the testbench
`ifdef NETLIST
    // The netlist keeps the names of the top-level nets but not those of
    // the lane resets, so the lane sources start with the core reset. That
    // takes under 1 us off the 3,000-word preamble.
    wire core_rst_n   = dut.core_rst_n;
    wire rx_rst_n     = dut.rx_rst_n;
    wire tx_rst_n     = dut.tx_rst_n;
    wire sdram_rst_n  = dut.sdram_rst_n;
    wire lane_a_rst_n = dut.core_rst_n;
    wire lane_b_rst_n = dut.core_rst_n;
    wire rx_clk       = dut.rx_clk;
    wire tx_clk       = dut.tx_clk;
    wire sdram_clk    = dut.sdram_clk;

    // PHY reset shortened
    // The 10 ms PHY reset is cut to 20 us as in the RTL runs, by a force on
    // the output of its flip-flop, whose name the netlist keeps.
    initial begin
        wait (core_rst_n === 1'b1);
        #20us;
        force dut.phy_reset_active = 1'b0;
    end
`else
    wire core_rst_n   = dut.core_rst_n;
    wire rx_rst_n     = dut.rx_rst_n;
    wire tx_rst_n     = dut.tx_rst_n;
    wire sdram_rst_n  = dut.sdram_rst_n;
    wire lane_a_rst_n = dut.lane_a_rst_n;
    wire lane_b_rst_n = dut.lane_b_rst_n;
    wire rx_clk       = dut.rx_clk;
    wire tx_clk       = dut.tx_clk;
    wire sdram_clk    = dut.sdram_clk;

    // PHY reset shortened
    // The 10 ms PHY reset of trc_board is held by a force for 20 us after the
    // core reset, because simulating 10 ms of idle card costs minutes per case.
    initial begin
        force dut.phy_reset_active = 1'b1;
        wait (core_rst_n === 1'b1);
        #20us;
        force dut.phy_reset_active = 1'b0;
    end
`endif

    // ========================================================================
    // Lane sources
    // ========================================================================
    logic emulator_halt = 1'b0;
    logic halt_input;
    int   stream_index [LANES];
    bit   lane_done    [LANES];
    bit   side_started [2] = '{1'b0, 1'b0};

    // Any XOFF halts every board of the emulator
    assign halt_input = emulator_halt || (|xoff_p);

    for (genvar lane = 0; lane < LANES; lane++) begin : lanes
        localparam int SIDE = lane / SIDE_LANES;

        trc_lane_source source (
            .xoff   (halt_input),
            .serial (lane_serial[lane])
        );

        // Index of the stream word on the wire
        assign stream_index[lane] = source.stream_sent - 1;

        initial begin
            int words;
            wait (settings_ready);
            words = source.load_file($sformatf("%s/lane_%02d.hex", lane_dir, lane));
            source.phase_ps     = (lane * 1019 + 311) % 2500;
            source.wander_ps    = 150 + 7 * lane;
            source.wander_words = 1500 + 173 * lane;
            if (halt_words >= 0) source.halt_delay = halt_words;
            wait (side_started[SIDE]);
            source.start();

            // Injections count transmitted words, which run ahead of the
            // stream index by the idle words of any halt.
            foreach (fault_kind[index]) begin
                int target;
                bit stop;
                stop = fault_kind[index] == "clock_stop" && fault_first[index] == SIDE;
                if (fault_lane[index] != lane && !stop) continue;
                while (source.stream_sent - 1 < fault_word[index] - 3) #50ns;
                target = fault_word[index] + source.sent_words - source.stream_sent + 1;
                if (fault_kind[index] == "bit_error")
                    source.inject_flip(target, fault_first[index]);
                else if (fault_kind[index] == "alignment_loss")
                    source.inject_invalid(target, 4 * fault_length[index]);

                // The line is held low from the stop word until the clock
                // returns, and the stream runs on underneath.
                else if (stop) begin
                    source.inject_stop(target);
                    wait (link_running[SIDE] == 1'b0);
                    wait (link_running[SIDE] == 1'b1);
                    source.stop_from = -1;
                end
            end
        end

        initial begin
            wait (side_started[SIDE]);
            #1us;
            while (source.stream.size() != 0) #1us;
            lane_done[lane] = 1'b1;
        end
    end

    // Sources start when their side leaves reset, which leaves the whole
    // preamble for eye training.
    initial begin
        wait (lane_a_rst_n === 1'b1);
        side_started[0] = 1'b1;
        $display("RESET lane_a first release %t", $realtime);
    end

    initial begin
        wait (lane_b_rst_n === 1'b1);
        side_started[1] = 1'b1;
        $display("RESET lane_b first release %t", $realtime);
    end

    // Word n of every lane leaves in the same word slot, and a lane whose
    // file has ended stops counting, so the longest stream gives the time.
    function automatic int stream_word();
        int word = stream_index[0];
        for (int lane = 1; lane < LANES; lane++) if (stream_index[lane] > word) word = stream_index[lane];
        return word;
    endfunction

    task automatic wait_word(input int word);
        while (stream_word() < word) #10ns;
    endtask

    // ========================================================================
    // Ethernet host
    // ========================================================================
    bit rxc_running = 1'b1;

    assign rgmii_rxc = host_rxc && rxc_running;

    trc_rgmii_host #(
        .LOG_FILE ("host_datagrams.hex"),
        .WINDOW   (8)
    ) host (
        .rgmii_rxc    (host_rxc),
        .rgmii_rxd    (rgmii_rxd),
        .rgmii_rx_ctl (rgmii_rx_ctl),
        .rgmii_txc    (rgmii_txc),
        .rgmii_txd    (rgmii_txd),
        .rgmii_tx_ctl (rgmii_tx_ctl)
    );

    // The host asks for a resend when a slot is missing
    initial host.resend_on_gap = 1'b1;

    // A frame in progress when the transmit path is reset reaches the host
    // cut short, as on the wire.
    always @(tx_rst_n) host.cut_allowed = (tx_rst_n !== 1'b1);

    // Register requests
    // One request is outstanding at a time. A request without a response in
    // 100 us is sent again, which is safe because no register has a read
    // side effect.
    bit          register_busy = 1'b0;
    logic [15:0] next_tag      = 16'h0001;

    task automatic register_access(input logic [63:0] operations [$], output logic [31:0] values [$]);
        byte unsigned response [$];
        logic [15:0]  tag;
        bit           done = 1'b0;

        while (register_busy) #100ns;
        register_busy = 1'b1;
        values.delete();

        for (int attempt = 0; attempt < 3 && !done; attempt++) begin
            realtime deadline;
            tag = next_tag;
            next_tag++;
            host.send_register_request(tag, operations);
            deadline = $realtime + 100us;
            while (!done && $realtime < deadline) begin
                if (host.responses.size() == 0) begin
                    #200ns;
                    continue;
                end
                response = host.responses.pop_front();
                if (response.size() < 8 + 8 * operations.size() || response[0] != 8'h03
                        || {response[2], response[3]} != tag)
                    continue;
                foreach (operations[index]) begin
                    int base = 8 + 8 * index;
                    if (response[base + 1] != 8'h00)
                        fail($sformatf("register 0x%04x: status %0d", operations[index][47:32], response[base + 1]));
                    values.push_back({response[base + 4], response[base + 5], response[base + 6], response[base + 7]});
                end
                done = 1'b1;
            end
        end
        if (!done) fail($sformatf("no register response after three tries, tag %0d", tag));
        register_busy = 1'b0;
    endtask

    task automatic register_write(input logic [15:0] address, input logic [31:0] value);
        logic [63:0] operations [$];
        logic [31:0] values [$];
        operations.push_back({OP_WRITE, 8'h00, address, value});
        register_access(operations, values);
    endtask

    // Periodic host credit
    // The credits start with the first log datagram, so the credits that a
    // case drops are sent while slots wait, not before any traffic.
    bit credits_running = 1'b0;
    bit credits_held    = 1'b0;

    initial begin
        wait (credits_running);
        wait (host.log_datagrams > 0);
        forever begin
            #(credit_period_us * 1us);
            if (credits_running && !credits_held && host.session != 16'h0) host.send_credit();
        end
    end

    // Datagram arrival times, for the latency figures
    int datagram_times;

    initial begin
        int seen = 0;
        wait (settings_ready);
        datagram_times = $fopen({out_dir, "/datagram_times.txt"}, "w");
        forever begin
            #100ns;
            while (seen < host.log_datagrams + host.status_datagrams) begin
                $fdisplay(datagram_times, "%0d %0d", seen, longint'($realtime));
                seen++;
            end
        end
    end

    // ========================================================================
    // SDRAM and flash
    // ========================================================================
    logic [31:0] model_dq;
    logic        model_dq_oe;
    int          sdram_errors, sdram_refreshes;
    logic        controller_dq_oe;

`ifdef NETLIST
    assign controller_dq_oe = !dut.\sdram.dq_registers[0].float_pin ;
`else
    assign controller_dq_oe = dut.sdram.sdram_dq_oe;
`endif

    // Pins as seen at the device
    // Pins reach the device 3.5 ns after the pad registers, and read data
    // returns 5.5 ns after the device's clock edge, access and board time
    // together, the typical corner of the interface timing budget.
    localparam real SDRAM_PIN_NS  = 3.5;
    localparam real SDRAM_DATA_NS = 5.5;

    logic        device_clk, device_cke, device_cs_n, device_ras_n, device_cas_n, device_we_n;
    logic        device_dq_oe;
    logic [1:0]  device_ba;
    logic [12:0] device_a;
    logic [3:0]  device_dqm;
    logic [31:0] device_dq;

    assign #(SDRAM_PIN_NS) device_clk = sdram_clk_pin;
    assign #(SDRAM_PIN_NS) {device_cke, device_cs_n, device_ras_n, device_cas_n, device_we_n,
                            device_ba, device_a, device_dqm} =
                           {sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n,
                            sdram_ba, sdram_a, sdram_dqm};
    assign #(SDRAM_PIN_NS) device_dq    = sdram_dq;
    assign #(SDRAM_PIN_NS) device_dq_oe = controller_dq_oe;

    trc_sdram_model #(.VERBOSE(1'b1)) sdram_device (
        .clk              (device_clk),
        .cke              (device_cke),
        .cs_n             (device_cs_n),
        .ras_n            (device_ras_n),
        .cas_n            (device_cas_n),
        .we_n             (device_we_n),
        .ba               (device_ba),
        .a                (device_a),
        .dq_in            (device_dq),
        .controller_dq_oe (device_dq_oe),
        .dqm              (device_dqm),
        .dq_out           (model_dq),
        .dq_oe            (model_dq_oe),
        .error_count      (sdram_errors),
        .refresh_count    (sdram_refreshes)
    );

    logic [31:0] returned_dq;
    logic        returned_oe;

    assign #(SDRAM_DATA_NS) returned_dq = model_dq;
    assign #(SDRAM_DATA_NS) returned_oe = model_dq_oe;
    assign sdram_dq = returned_oe ? returned_dq : 32'hzzzz_zzzz;

    logic flash_sck;

`ifdef NETLIST
    assign flash_sck = dut.\regs.flash.flash_clock .mclk_pin;
`else
    assign flash_sck = dut.regs.flash.flash_clock.mclk_pin;
`endif

    trc_spi_flash flash_device (
        .sck  (flash_sck),
        .cs_n (flash_cs_n),
        .mosi (flash_mosi),
        .miso (flash_miso)
    );

    // Lengths as the lane sides hold them
`ifndef NETLIST
    for (genvar side = 0; side < 2; side++) begin : lengths
        always @(dut.lanes[12 * side].receiver.registers.pre_held or dut.lanes[12 * side].receiver.registers.post_length)
            if (settings_ready && side_started[side])
                $display("tb: side %s lengths pre %0d post %0d at word %0d %t", side == 0 ? "A" : "B",
                         dut.lanes[12 * side].receiver.registers.pre_held,
                         dut.lanes[12 * side].receiver.registers.post_length, stream_word(), $realtime);
    end
`endif

    // ========================================================================
    // XOFF and reset observation
    // ========================================================================
    longint xoff_cycles [4] = '{0, 0, 0, 0};

    always @(posedge link_a_clk or posedge link_b_clk)
        for (int index = 0; index < 4; index++) if (xoff_p[index] === 1'b1) xoff_cycles[index]++;

    task automatic note_release(input string domain);
        $display("RESET %s released %t", domain, $realtime);
    endtask

    // Lane reset release in mid-run
    // A lane domain leaves reset only after its link clock unit has
    // restarted the edge clock, after a core reset too.
`ifndef NETLIST
    for (genvar side = 0; side < 2; side++) begin : lane_release
        wire side_rst_n = side == 0 ? lane_a_rst_n : lane_b_rst_n;
        wire side_ready = side == 0 ? dut.clocks.side_a.ready : dut.clocks.side_b.ready;

        initial begin
            wait (settings_ready);
            #50us;
            forever begin
                @(posedge side_rst_n);
                if (side_ready !== 1'b1)
                    fail($sformatf("lane %s reset released before its edge clock restart", side == 0 ? "A" : "B"));
            end
        end
    end
`endif

    // Lane FIFO after a flush
    // From the flush of a lane reset to the drop done that follows, the core
    // side offers no row, because the lane writes none.
`ifndef NETLIST
    for (genvar lane = 0; lane < LANES; lane++) begin : flushed_rows
        bit flushed = 1'b0;

        always @(posedge dut.core_clk) begin
            if (dut.lanes[lane].receiver.flush)             flushed <= 1'b1;
            else if (dut.lanes[lane].receiver.drop_pending) flushed <= 1'b0;
            if (flushed && dut.fifo_valid[lane] === 1'b1) begin
                fail($sformatf("lane %0d offered a FIFO row after its flush and before its drop done", lane));
                flushed <= 1'b0;
            end
        end
    end
`endif

    // Lane restart timing
    // A freeze in the flush cycle or the three after it meets a row copy that
    // does not yet follow the cleared lane (design review P19). A flush after
    // the lane has aligned again ends a drain longer than the retraining
    // (P22). Both are counted for the cases that aim at them.
    int flush_freezes = 0;
    int long_drains   = 0;
    int drain_words [LANES];

`ifndef NETLIST
    for (genvar lane = 0; lane < LANES; lane++) begin : restarts
        int      since_flush = 99;
        bit      draining    = 1'b0;
        bit      realigned   = 1'b0;
        realtime frozen_at   = 0;
        realtime aligned_at  = 0;

        always_comb
            drain_words[lane] = dut.merge.leaves[lane].leaf.sending && dut.merge.leaves[lane].leaf.beat_index == 2'd3
                              ? int'(dut.merge.leaves[lane].leaf.words_left) : 1023;

        always @(posedge dut.lanes[lane].receiver.aligned)
            if (draining) begin
                realigned  = 1'b1;
                aligned_at = $realtime;
            end

        always @(posedge dut.core_clk) begin
            int offset;
            offset = dut.lanes[lane].receiver.flush ? 0 : (since_flush < 99 ? since_flush + 1 : 99);
            since_flush = offset;
            if (dut.lanes[lane].receiver.hold_start === 1'b1) begin
                if (offset <= 3) flush_freezes++;
                if (offset < 99)
                    $display("tb: lane %0d frozen %0d core cycles after its flush %t", lane, offset, $realtime);
                else if (draining)
                    $display("tb: lane %0d frozen again while draining %t", lane, $realtime);
                if (!draining) frozen_at = $realtime;
                draining  = 1'b1;
                realigned = 1'b0;
            end
            if (dut.lanes[lane].receiver.flush === 1'b1 && draining) begin
                draining = 1'b0;
                if (realigned) begin
                    long_drains++;
                    $display("tb: lane %0d flushed %0d us after its freeze and %0d us after it aligned again %t",
                             lane, longint'(($realtime - frozen_at) / 1us), longint'(($realtime - aligned_at) / 1us),
                             $realtime);
                end else begin
                    $display("tb: lane %0d flushed %0d ns after its freeze %t", lane,
                             longint'(($realtime - frozen_at) / 1ns), $realtime);
                end
            end
        end
    end
`endif

    // XOFF of a side in reset
    // A sample is taken once the link clock has been present and the core
    // out of reset for 100 ns, which covers the reset stages and the
    // core_clk synchronizer of the XOFF driver.
`ifndef NETLIST
    for (genvar side = 0; side < 2; side++) begin : xoff_hold
        wire side_rst_n = side == 0 ? lane_a_rst_n : lane_b_rst_n;

        initial begin
            wait (settings_ready);
            #50us;
            forever begin
                int samples, missed, steady;
                @(negedge side_rst_n);
                samples = 0;
                missed  = 0;
                steady  = 0;
                while (side_rst_n !== 1'b1) begin
                    steady = dut.link_present[side] && core_rst_n ? steady + 1 : 0;
                    if (steady > 10) begin
                        samples++;
                        if (xoff_p[2*side +: 2] !== 2'b11) missed++;
                    end
                    #10ns;
                end
                $display("tb: XOFF side %s held in %0d of %0d samples of its reset %t",
                         side == 0 ? "A" : "B", samples - missed, samples, $realtime);
                if (missed != 0)
                    fail($sformatf("XOFF %0d and %0d released in %0d samples while side %s was in reset",
                                   2 * side, 2 * side + 1, missed, side == 0 ? "A" : "B"));
            end
        end
    end
`endif

    // ========================================================================
    // Faults other than lane injections
    // ========================================================================
    logic [15:0] session_number = 16'h0001;

    // The response to a write that resets the transmit or receive path can be
    // lost, so the set is sent without waiting and the clear is retried.
    task automatic control_reset(input string domain, input int bit_index, input int word, input int length);
        logic [63:0] operations [$];
        wait_word(word);
        while (register_busy) #100ns;
        $display("RESET %s asserted by CONTROL %t", domain, $realtime);
        operations.push_back({OP_WRITE, 8'h00, REG_CONTROL, 32'(1) << bit_index});
        host.send_register_request(16'hFFFF, operations);
        // Held for its length in time, because a lane reset asserts XOFF and
        // the halted stream would never reach the end word
        #(length * 100ns);
        register_write(REG_CONTROL, 32'h0);
    endtask

    // Set and clear in one request, which gives the shortest hold
    task automatic lane_reset_pulse(input int side);
        logic [63:0] operations [$];
        while (register_busy) #100ns;
        $display("RESET lane_%s pulse by CONTROL %t", side == 0 ? "a" : "b", $realtime);
        operations.push_back({OP_WRITE, 8'h00, REG_CONTROL, 32'(1) << side});
        operations.push_back({OP_WRITE, 8'h00, REG_CONTROL, 32'h0});
        host.send_register_request(16'hFFFE, operations);
    endtask

    task automatic restart_session();
        session_number++;
        host.open_session(session_number);
        $display("tb: session %0d opened %t", session_number, $realtime);
    endtask

    int foreign_before = 0;

    // SDRAM reset triggers: a slot cut at beat 40 of its transfer, events
    // held in the encoder, an acknowledging credit 100 ns before the reset
    localparam string SDRAM_TRIGGER_NAME [4] = '{"a register write", "a slot in transfer",
                                                 "events in the encoder", "a credit"};
    int sdram_trigger   = 0;
    bit sdram_triggered = 1'b0;

    // Spill restart
    // SLOTS_LOST of an SDRAM reset follows from the slots the spill path took
    // from the slot builder and the credits it took from the MAC, both seen
    // at its ports. A credit taken less than 1 us before the restart may not
    // have reached core_clk, so the run also reports the value before it.
`ifndef NETLIST
    int          spill_accepted = 0;
    bit          spill_in_slot = 1'b0;
    longint      spill_acked = 0, spill_acked_before = 0, spill_base = 0;
    realtime     spill_acked_at = 0;
    logic [15:0] spill_session = 16'h0;

    int spill_beat = 0;
    int spill_held = 0;

    // The slot port must move only on core_clk edges, also when the SDRAM
    // domain reset asserts. The forced CONTROL register is exempt.
    realtime core_edge_at = 0;
    realtime control_forced_at = -1;

    always @(posedge dut.core_clk) core_edge_at = $realtime;

    always @(dut.slot_ready)
        if (core_rst_n === 1'b1 && $realtime != core_edge_at && $realtime != control_forced_at)
            fail($sformatf("slot_ready changed %0d ps after a core_clk edge", longint'(($realtime - core_edge_at) / 1ps)));

    // Join request of the lane that a lane reset waits for
    int join_lane  = -1;
    bit join_asked = 1'b0;

    always @(posedge dut.core_clk)
        if (join_lane >= 0 && dut.merge.join_request[join_lane]) join_asked = 1'b1;

    // The leaf's state at the hold and the freeze of that reset. A fork in
    // run_fault would give its arguments static storage, so the report is
    // made here.
    always @(negedge dut.lane_hold_n[0])
        if (join_asked)
            $display("tb: lane %0d at the hold, join request %0d, dropped %0d %t", join_lane,
                     dut.merge.join_request[join_lane], dut.lane_dropped[join_lane], $realtime);

    always @(negedge dut.lane_freeze_n[0])
        if (join_asked)
            $display("tb: lane %0d at the freeze, join request %0d, dropped %0d %t", join_lane,
                     dut.merge.join_request[join_lane], dut.lane_dropped[join_lane], $realtime);

    always @(posedge dut.core_clk) begin
        if (sdram_trigger == 2 && !sdram_triggered && dut.encoder.descriptor_used >= 2) sdram_triggered = 1'b1;
        if (sdram_rst_n === 1'b1) spill_held = int'(dut.encoder.descriptor_used);
        if (dut.spill_restart) begin
            $display("RESET sdram spill restart accepted %0d cut %0d acknowledged %0d before %0d age %0d ns held %0d",
                     spill_accepted, spill_in_slot, spill_acked, spill_acked_before,
                     longint'(($realtime - spill_acked_at) / 1ns), spill_held);
            spill_accepted = 0;
            spill_in_slot  = 1'b0;
            spill_beat     = 0;
            spill_acked    = 0;
            spill_base     = 0;
            spill_session  = 16'h0;
        end else if (dut.slot_valid && dut.slot_ready) begin
            spill_in_slot = !dut.slot_last;
            spill_beat    = dut.slot_last ? 0 : spill_beat + 1;
            if (dut.slot_last) spill_accepted++;
            if (sdram_trigger == 1 && spill_beat == 40) sdram_triggered = 1'b1;
        end
    end

    // No credit is taken while the SDRAM domain is in reset, so the ring
    // pointers restart from zero at the restart pulse
    always @(posedge sdram_clk) begin
        if (dut.credit_valid && dut.spill.credit_ready) begin
            if (dut.credit_data[88:81] == 8'h12 && dut.credit_data[80:65] != 16'h0
                && dut.credit_data[80:65] != spill_session) begin
                spill_session = dut.credit_data[80:65];
                spill_base    = spill_acked;
            end else if (dut.credit_data[88:81] == 8'h11 && dut.credit_data[80:65] == spill_session
                         && spill_base + longint'(dut.credit_data[64:33]) != spill_acked) begin
                spill_acked_before = spill_acked;
                spill_acked        = spill_base + longint'(dut.credit_data[64:33]);
                spill_acked_at     = $realtime;
                if (sdram_trigger == 3 && !sdram_triggered) fork #100ns sdram_triggered = 1'b1; join_none
            end
        end
    end
`endif

    // Slot requests at the SDRAM controller
    // SLOTS_WRITTEN counts every write request since the core reset, and
    // SLOTS_RESENT every read of a slot other than the oldest one not read
    // since the last SDRAM reset, both across SDRAM resets.
    int slot_writes   = 0;
    int slot_resends  = 0;
    int oldest_unread = 0;
    bit slot_read [int];

`ifndef NETLIST
    always @(posedge sdram_clk) begin
        if (core_rst_n !== 1'b1) begin
            slot_writes  = 0;
            slot_resends = 0;
        end
        if (sdram_rst_n !== 1'b1) begin
            oldest_unread = 0;
            slot_read.delete();
        end else if (dut.request_valid && dut.request_ready) begin
            if (dut.request_write) begin
                slot_writes++;
            end else begin
                if (int'(dut.request_slot) != oldest_unread) slot_resends++;
                slot_read[int'(dut.request_slot)] = 1'b1;
                while (slot_read.exists(oldest_unread)) oldest_unread = (oldest_unread + 1) % 65536;
            end
        end
    end
`endif

    // A counter read returns the value of its last poll, which is less than
    // 3 us old, so it holds every request from 10 us before the read on.
    task automatic check_slot_counts(input int word);
        logic [63:0] operations [$];
        logic [31:0] values [$];
        int          written_low, resent_low;

        written_low = slot_writes;
        resent_low  = slot_resends;
        #10us;
        operations.push_back({OP_READ, 8'h00, REG_SLOTS_WRITTEN, 32'h0});
        operations.push_back({OP_READ, 8'h00, REG_SLOTS_RESENT, 32'h0});
        register_access(operations, values);
        if (values.size() != 2) begin
            fail($sformatf("slot counters at word %0d not read", word));
            return;
        end
        $display("tb: slot counters at word %0d SLOTS_WRITTEN %0d for %0d to %0d requests, SLOTS_RESENT %0d for %0d to %0d %t",
                 word, values[0], written_low, slot_writes, values[1], resent_low, slot_resends, $realtime);
        if (values[0] < written_low || values[0] > slot_writes)
            fail($sformatf("SLOTS_WRITTEN %0d at word %0d, the controller took %0d to %0d write requests", values[0],
                           word, written_low, slot_writes));
        if (values[1] < resent_low || values[1] > slot_resends)
            fail($sformatf("SLOTS_RESENT %0d at word %0d, the controller took %0d to %0d reads of slots read before",
                           values[1], word, resent_low, slot_resends));
    endtask

    // ========================================================================
    // Counts across domain resets
    // ========================================================================
    localparam int GLOBAL_LOGGED  = 0;
    localparam int GLOBAL_LOST    = 1;
    localparam int GLOBAL_SENT    = 3;
    localparam int GLOBAL_IGNORED = 6;
    localparam int GLOBAL_DROPPED = 7;
    localparam int GLOBAL_FCS     = 8;
    localparam int GLOBAL_FILL    = 9;

    localparam logic [31:0] OTHER_IP = 32'hC0A8_0133;

    typedef logic [31:0] global_values_t [GLOBAL_COUNT];
    typedef int          global_steps_t  [GLOBAL_COUNT];

    int counts_pending  = 0;
    int receive_resets  = 0;
    int transmit_resets = 0;
    int sdram_resets    = 0;

    always @(negedge rx_rst_n)    if (core_rst_n === 1'b1) receive_resets++;
    always @(negedge tx_rst_n)    if (core_rst_n === 1'b1) transmit_resets++;
    always @(negedge sdram_rst_n) if (core_rst_n === 1'b1) sdram_resets++;

    task automatic read_globals(output global_values_t values);
        logic [63:0] operations [$];
        logic [31:0] read [$];
        for (int counter = 0; counter < GLOBAL_COUNT; counter++)
            operations.push_back({OP_READ, 8'h00, REG_GLOBAL_COUNTERS + 16'(4 * counter), 32'h0});
        register_access(operations, read);
        for (int counter = 0; counter < GLOBAL_COUNT; counter++)
            values[counter] = counter < read.size() ? read[counter] : 32'hFFFF_FFFF;
    endtask

    // Every count but the ring fill must have moved by exactly its step
    task automatic compare_globals(input string step, input global_values_t earlier, input global_values_t later,
                                   input global_steps_t steps);
        string line = "";
        for (int counter = 0; counter < GLOBAL_COUNT; counter++) begin
            if (counter == GLOBAL_FILL) continue;
            line = {line, $sformatf(" %s %0d", GLOBAL_NAME[counter], later[counter])};
            if (later[counter] != earlier[counter] + 32'(steps[counter]))
                fail($sformatf("%s read %0d before and %0d after %s, expected %0d", GLOBAL_NAME[counter],
                               earlier[counter], later[counter], step, earlier[counter] + 32'(steps[counter])));
        end
        $display("tb: counts after %s:%s %t", step, line, $realtime);
    endtask

    // The log is quiet once no datagram has come for 20 us, and a credit
    // then acknowledges every slot, so that the card has nothing to send or
    // resend while the counts are read.
    task automatic settle_log();
        int last;
        do begin
            last = host.log_datagrams;
            #20us;
        end while (host.log_datagrams != last);
        host.send_credit();
        #5us;
    endtask

    // No slot waits, so no log datagram may leave during a check
    task automatic check_log_quiet(input string step, input int datagrams);
        if (host.log_datagrams != datagrams)
            fail($sformatf("%0d log datagrams sent during %s with every slot acknowledged",
                           host.log_datagrams - datagrams, step));
    endtask

    // A counter read returns the value of a poll at most 200 core cycles
    // old, so each read waits 5 us after the step it checks.
    task automatic receive_counts(input int word, input int first_stop_us, input int second_stop_us);
        global_values_t earlier, later;
        global_steps_t  steps;
        int             stops [2] = '{first_stop_us, second_stop_us};
        int             datagrams;

        wait_word(word);
        credits_held     = 1'b1;
        host.auto_credit = 1'b0;
        settle_log();
        datagrams = host.log_datagrams;
        read_globals(earlier);

        // Bad frames before the first receive reset
        for (int frame = 0; frame < 3; frame++) host.send_bad_fcs_request(16'hFFF0);
        for (int frame = 0; frame < 2; frame++) host.send_other_ip_request(16'hFFF1, OTHER_IP);
        #5us;
        read_globals(later);
        steps = '{default: 0};
        steps[GLOBAL_FCS]     = 3;
        steps[GLOBAL_DROPPED] = 2;
        compare_globals("three bad FCS frames and two frames for another IP", earlier, later, steps);

        // Each receive reset, then one more bad frame of each kind
        foreach (stops[stop]) begin
            int resets;
            string name;
            name    = $sformatf("receive reset %0d", stop + 1);
            earlier = later;
            resets  = receive_resets;
            while (host.line_busy) #100ns;
            rxc_running = 1'b0;
            $display("tb: RXC stopped for %0d us %t", stops[stop], $realtime);
            #(stops[stop] * 1us);
            rxc_running = 1'b1;
            for (int step = 0; step < 1000 && rx_rst_n !== 1'b1; step++) #100ns;
            if (receive_resets == resets) fail($sformatf("the RXC stop of %s left the receive domain running", name));
            else if (rx_rst_n !== 1'b1) fail($sformatf("the receive domain still in reset 100 us after RXC returned, %s", name));
            #5us;
            read_globals(later);
            compare_globals(name, earlier, later, '{default: 0});

            earlier = later;
            host.send_bad_fcs_request(16'hFFF0);
            host.send_other_ip_request(16'hFFF1, OTHER_IP);
            #5us;
            read_globals(later);
            steps = '{default: 0};
            steps[GLOBAL_FCS]     = 1;
            steps[GLOBAL_DROPPED] = 1;
            compare_globals($sformatf("one bad FCS frame and one for another IP after %s", name), earlier, later,
                            steps);
        end
        check_log_quiet("the receive resets", datagrams);

        host.auto_credit = 1'b1;
        credits_held     = 1'b0;
    endtask

    // CONTROL bit 3 set and cleared in one request, or in two requests a
    // given time apart. Neither waits for its response, which the reset can
    // drop, and the release of the domain shows that both were carried out.
    task automatic sent_counts(input int word, input int apart_us);
        logic [63:0]    operations [$];
        global_values_t earlier, later;
        int             resets;
        int             datagrams;
        string          name;

        wait_word(word);
        settle_log();
        datagrams = host.log_datagrams;
        read_globals(earlier);

        name   = apart_us == 0 ? "a transmit reset in one request"
                               : $sformatf("a transmit reset from writes %0d us apart", apart_us);
        resets = transmit_resets;
        while (register_busy) #100ns;
        operations.push_back({OP_WRITE, 8'h00, REG_CONTROL, 32'h8});
        if (apart_us == 0) operations.push_back({OP_WRITE, 8'h00, REG_CONTROL, 32'h0});
        host.send_register_request(16'hFFF2, operations);
        $display("tb: %s sent, SLOTS_SENT %0d before %t", name, earlier[GLOBAL_SENT], $realtime);
        if (apart_us != 0) begin
            #(apart_us * 1us);
            operations.delete();
            operations.push_back({OP_WRITE, 8'h00, REG_CONTROL, 32'h0});
            host.send_register_request(16'hFFF3, operations);
        end
        for (int step = 0; step < 1000 && (transmit_resets == resets || tx_rst_n !== 1'b1); step++) #100ns;
        if (transmit_resets == resets) fail($sformatf("%s left the transmit domain running", name));
        else if (tx_rst_n !== 1'b1) fail($sformatf("%s still holds the transmit domain after 100 us", name));
        #5us;
        read_globals(later);
        compare_globals(name, earlier, later, '{default: 0});
        check_log_quiet(name, datagrams);
    endtask

    // An SDRAM reset closes the session, so each old-session credit after
    // it is ignored and answered by a status datagram, as is the credit of
    // another session at the end.
    task automatic ignored_credits(input int word, input int resets);
        global_values_t earlier, later;
        global_steps_t  steps;
        int             statuses;
        int             ignored;
        int             datagrams;

        wait_word(word);
        credits_held     = 1'b1;
        host.auto_credit = 1'b0;
        settle_log();
        datagrams = host.log_datagrams;
        read_globals(earlier);
        ignored = int'(earlier[GLOBAL_IGNORED]);

        for (int reset = 0; reset <= resets; reset++) begin
            string name;
            int    domain_resets;
            if (reset < resets) begin
                name          = $sformatf("SDRAM reset %0d and a credit of the old session", reset + 1);
                domain_resets = sdram_resets;
                register_write(REG_CONTROL, 32'h4);
                #2us;
                register_write(REG_CONTROL, 32'h0);
                for (int step = 0; step < 1000 && sdram_rst_n !== 1'b1; step++) #100ns;
                if (sdram_resets == domain_resets) fail($sformatf("CONTROL bit 2 gave no SDRAM reset before %s", name));
                else if (sdram_rst_n !== 1'b1) fail($sformatf("the SDRAM domain still in reset 100 us after CONTROL was cleared, %s", name));
                #5us;
                statuses = host.status_datagrams;
                host.send_credit();
            end else begin
                name     = "a credit of another session";
                statuses = host.status_datagrams;
                host.send_other_session_credit(host.session ^ 16'h5A00);
            end
            ignored++;

            for (int step = 0; step < 200 && host.status_datagrams == statuses; step++) #100ns;
            if (host.status_datagrams == statuses) begin
                fail($sformatf("no status datagram answered %s", name));
            end else begin
                $display("tb: status datagram after %s gives %0d credits ignored, %0d events logged, %0d lost %t", name,
                         host.status_ignored, host.status_logged, host.status_lost, $realtime);
                if (host.status_ignored != 32'(ignored))
                    fail($sformatf("status datagram after %s gives %0d credits ignored, expected %0d", name,
                                   host.status_ignored, ignored));
            end

            #5us;
            read_globals(later);
            steps = '{default: 0};
            steps[GLOBAL_IGNORED] = 1;
            compare_globals(name, earlier, later, steps);
            if (host.status_logged != later[GLOBAL_LOGGED] || host.status_lost != later[GLOBAL_LOST])
                fail($sformatf("status datagram after %s gives %0d events logged and %0d lost, the counters %0d and %0d",
                               name, host.status_logged, host.status_lost, later[GLOBAL_LOGGED], later[GLOBAL_LOST]));
            earlier = later;
        end
        check_log_quiet("the SDRAM resets", datagrams);

        restart_session();
        host.auto_credit = 1'b1;
        credits_held     = 1'b0;
    endtask

    // ========================================================================
    // Lane requests during a side reset
    // ========================================================================
    // Each lane operation is timed inside the register unit, from the cycle
    // its operation word is taken to the first cycle its answer is offered.
    // A lane of a side in reset is answered at once, any other after one
    // pass of its chain.
    localparam int LANE_ANSWER_CYCLES  = 4 + PASS_DOWN + SIDE_LANES + PASS_UP + 1;
    localparam int RESET_ANSWER_CYCLES = 3;

    int lane_latency [$];

`ifndef NETLIST
    int lane_cycle = -1;

    // Planted fault for the bound check: the register unit never sees a
    // side in reset, so every lane request takes the chain
    initial if ($test$plusargs("plant_side_ready")) force dut.regs.side_ready = 2'b11;

    always @(posedge dut.core_clk) begin
        if (dut.regs.state == dut.regs.OPERATION && dut.regs.request_valid && dut.regs.request_ready
            && dut.regs.lane_operation)
            lane_cycle = 0;
        else if (lane_cycle >= 0)
            lane_cycle++;
        if (dut.regs.state == dut.regs.ANSWER_OPERATION && lane_cycle >= 0) begin
            lane_latency.push_back(lane_cycle);
            lane_cycle = -1;
        end
    end
`endif

    task automatic lane_registers();
        localparam logic [15:0] LANE_STATE = 16'h0030;
        logic [63:0]  operations [$];
        byte unsigned response [$];
        logic [7:0]   statuses [3];
        logic [31:0]  values [3];
        logic [15:0]  tag;
        logic [7:0]   wanted [3] = '{8'd3, 8'd3, 8'd0};
        int           limits [3] = '{RESET_ANSWER_CYCLES, RESET_ANSWER_CYCLES, LANE_ANSWER_CYCLES};
        realtime      deadline;
        bit           answered = 1'b0;

        while (register_busy) #100ns;
        register_busy = 1'b1;
`ifndef NETLIST
        if (dut.side_ready !== 2'b01) fail($sformatf("lane registers probed with side ready %b, not 01", dut.side_ready));
`endif
        operations.push_back({OP_WRITE, 8'h00, REG_LANE_COUNTERS + 16'(14 * 64), 32'h5});
        operations.push_back({OP_READ, 8'h00, REG_LANE_COUNTERS + 16'(20 * 64) + LANE_STATE, 32'h0});
        operations.push_back({OP_READ, 8'h00, REG_LANE_COUNTERS + 16'(3 * 64) + LANE_STATE, 32'h0});
        lane_latency.delete();
        tag = next_tag;
        next_tag++;
        host.send_register_request(tag, operations);
        $display("tb: lane registers requested at word %0d %t", stream_word(), $realtime);

        // One attempt only, because a retry would hide a held request
        deadline = $realtime + 100us;
        while (!answered && $realtime < deadline) begin
            if (host.responses.size() == 0) begin
                #200ns;
                continue;
            end
            response = host.responses.pop_front();
            if (response.size() < 32 || response[0] != 8'h03 || {response[2], response[3]} != tag) continue;
            for (int index = 0; index < 3; index++) begin
                statuses[index] = response[9 + 8 * index];
                values[index]   = {response[12 + 8 * index], response[13 + 8 * index],
                                   response[14 + 8 * index], response[15 + 8 * index]};
            end
            answered = 1'b1;
        end
        register_busy = 1'b0;

        if (!answered) begin
            fail("lane registers: no response within 100 us");
        end else begin
            for (int index = 0; index < 3; index++)
                if (statuses[index] != wanted[index])
                    fail($sformatf("lane registers: operation %0d status %0d, expected %0d", index, statuses[index],
                                   wanted[index]));
            if (values[2][0] !== 1'b1) fail($sformatf("lane registers: lane 3 LANE_STATE 0x%02x, not aligned", values[2]));
            if (values[2][31:12] !== 20'd0) fail($sformatf("lane registers: lane 3 LANE_STATE 0x%08x above bit 11", values[2]));
`ifndef NETLIST
            if (values[2][11:5] !== dut.lanes[3].receiver.alignment.delay_tap)
                fail($sformatf("lane registers: lane 3 tap %0d in LANE_STATE, %0d in use", values[2][11:5],
                               dut.lanes[3].receiver.alignment.delay_tap));
            if (lane_latency.size() != 3) fail($sformatf("lane registers: %0d answers timed", lane_latency.size()));
            else
                for (int index = 0; index < 3; index++)
                    if (lane_latency[index] > limits[index])
                        fail($sformatf("lane registers: operation %0d answered after %0d cycles, bound %0d", index,
                                       lane_latency[index], limits[index]));
`endif
            $display("tb: lane 3 LANE_STATE 0x%03x, tap %0d", values[2][11:0], values[2][11:5]);
            $display("tb: lane registers answered statuses %0d %0d %0d after %0d %0d %0d core cycles, bounds %0d %0d %0d %t",
                     statuses[0], statuses[1], statuses[2], lane_latency.size() > 0 ? lane_latency[0] : -1,
                     lane_latency.size() > 1 ? lane_latency[1] : -1, lane_latency.size() > 2 ? lane_latency[2] : -1,
                     limits[0], limits[1], limits[2], $realtime);
        end
    endtask

    // ========================================================================
    // Receive resets against the log stream and the register bus
    // ========================================================================
    // Edges of RXC as the card receives it. The RXC monitor divides RXC by
    // 16 in a counter without reset, so this count gives the phase of the
    // toggle that the monitor samples.
    int rxc_edges = 0;

    always @(posedge rgmii_rxc) rxc_edges++;

    // RXC stop after a frame
    // RXC stops 16 ns after RX_CTL falls at the end of the frame. It returns
    // after the stop time with a whole low phase, as a PHY's clock does, so
    // the return falls on the host's 8 ns grid.
    bit      cut_armed       = 1'b0;
    longint  cut_stop_ps     = 0;
    realtime cut_stopped_at  = 0;
    realtime cut_returned_at = 0;
    realtime rx_reset_at     = 0;
    int      cut_divider     = -1;

    always @(negedge rx_rst_n) rx_reset_at = $realtime;

    initial forever begin
        wait (cut_armed);
        @(negedge rgmii_rx_ctl);
        #16ns;
        rxc_running    = 1'b0;
        cut_stopped_at = $realtime;
`ifndef NETLIST
        cut_divider = int'(dut.clocks.rx_monitor.divider);
`endif
        #(cut_stop_ps * 1ps);
        if (host_rxc) @(negedge host_rxc);
        rxc_running     = 1'b1;
        cut_returned_at = $realtime;
        cut_armed       = 1'b0;
    end

    always @(host.misdirected)
        if (host.misdirected != 0)
            $display("tb: the card sent a frame elsewhere than the host, a %s %t", host.misdirected_text, $realtime);

    // Datagrams taken by the register unit
    // Reported as evidence only. A datagram whose word count does not match
    // its operation count is shown when the next one starts.
`ifndef NETLIST
    int taken_words = 0;
    int taken_count = 0;

    always @(posedge dut.core_clk)
        if (dut.request_valid_rx && dut.request_ready_rx) begin
            if (dut.request_data_rx[32]) begin
                if (taken_words != 0 && taken_words != 5 + 2 * taken_count)
                    $display("tb: the register unit took a datagram of %0d words with an operation count of %0d %t",
                             taken_words, taken_count, $realtime);
                taken_words = 0;
            end
            if (taken_words == 4) taken_count = int'(dut.request_data_rx[31:16]);
            taken_words++;
        end
`endif

    // Receive reset, then transmit reset
    // The session open's sender must outlive the receive reset, so the log
    // stream resumes after the transmit reset. Slots wait then, so a
    // datagram is due within one status interval, the credit that answers
    // it and a slot, far inside 100 us of the write that clears CONTROL.
    localparam int RESUME_US = 100;

    task automatic rx_then_tx(input int word, input int length, input int tx_word, input int tx_length);
        logic [63:0] operations [$];
        int          logs;
        int          statuses;
        int unsigned host_next;
        realtime     cleared_at;

        wait_word(word);
        if (host.watched_logs == 0) fail("no log datagram arrived before the receive reset");
        rxc_running = 1'b0;
        $display("RESET rx asserted by stopping RXC for %0d words after %0d log datagrams %t", length,
                 host.watched_logs, $realtime);
        #(length * 100ns);
        rxc_running = 1'b1;
        logs = host.watched_logs;

        // CONTROL bit 3 as in control_reset, with the clear timed here
        wait_word(tx_word);
        while (register_busy) #100ns;
        $display("tb: %0d log datagrams between RXC's return and the transmit reset %t", host.watched_logs - logs,
                 $realtime);
        if (host.watched_logs == logs)
            fail("no log datagram arrived between the receive reset and the transmit reset");
        $display("RESET tx asserted by CONTROL %t", $realtime);
        operations.push_back({OP_WRITE, 8'h00, REG_CONTROL, 32'h8});
        host.send_register_request(16'hFFFF, operations);
        #(tx_length * 100ns);

        statuses          = host.status_datagrams;
        host_next         = host.next_sequence;
        host.resume_armed = 1'b1;
        cleared_at        = $realtime;
        register_write(REG_CONTROL, 32'h0);
`ifndef NETLIST
        $display("tb: spill ring after the transmit reset: written %0d, sent %0d, acknowledged %0d %t",
                 dut.spill.manager.written, dut.spill.manager.sent, dut.spill.manager.acked, $realtime);
`endif
        while (host.resume_armed && $realtime - cleared_at < RESUME_US * 1us) #100ns;
        if (host.resume_armed || host.resume_at - cleared_at > RESUME_US * 1us) begin
            fail($sformatf("no log datagram within %0d us of the transmit reset while slots wait, %0d status datagrams since, the host holds slots 0 to %0d of session %0d",
                           RESUME_US, host.status_datagrams - statuses, host_next - 1, host.session));
            host.resume_armed = 1'b0;
        end else begin
            $display("tb: log datagrams resumed %0d ns after CONTROL was cleared, at slot %0d of session %0d, the host holding slots 0 to %0d %t",
                     longint'((host.resume_at - cleared_at) / 1ns), host.resume_sequence, host.resume_session,
                     host_next - 1, $realtime);
            if (host.resume_session != host.session || host.resume_sequence > host_next)
                fail($sformatf("log datagrams resumed at slot %0d of session %0d, past the host's next slot %0d of session %0d",
                               host.resume_sequence, host.resume_session, host_next, host.session));
        end
    endtask

    // Request cut by a receive reset
    // The receive reset ends less than 1 us after RXC returns, so the read
    // sent 2 us after the return is received whole. Its request and response
    // frames take under 1 us each, so it is due within 10 us of the return.
    // It is sent again every 15 us, which shows when a card that failed
    // takes requests again.
    localparam int CUT_RETRY_US  = 15;
    localparam int CUT_ANSWER_US = 10;
    localparam int CUT_WAIT_US   = 1000;

    // A one-operation request is 72 bytes on the wire, preamble and FCS
    // included, so the last RXC edge before the stop is the 74th of the frame.
    localparam int CUT_FRAME_EDGES = 74;

    // The receive path writes the request's seven FIFO words on the 8th to
    // the 14th RXC edge after the return, 60 to 108 ns, and the last word
    // crosses to core_clk about 40 ns later. A reset in that span cuts the
    // datagram on one side of the crossing or the other.
    localparam int CUT_FIRST_NS = 60;
    localparam int CUT_LAST_NS  = 150;

    // Every register that a stray write could change, FLASH_ADDRESS apart
    function automatic void watched_registers(output logic [15:0] addresses [$]);
        addresses.delete();
        addresses.push_back(REG_CONTROL);
        for (logic [15:0] address = REG_PRE_LENGTH; address <= REG_CARD_MAC_LOW; address += 16'd4)
            if (address != 16'h003C) addresses.push_back(address);
        addresses.push_back(REG_FLASH_CONTROL);
        addresses.push_back(REG_FLASH_STATUS);
        for (int word = 0; word < 64; word++) addresses.push_back(REG_FLASH_PAGE + 16'(4 * word));
    endfunction

    task automatic read_registers(input logic [15:0] addresses [$], output logic [31:0] values [$]);
        logic [63:0] operations [$];
        logic [31:0] part [$];
        values.delete();
        for (int first = 0; first < addresses.size(); first += 32) begin
            operations.delete();
            for (int index = first; index < first + 32 && index < addresses.size(); index++)
                operations.push_back({OP_READ, 8'h00, addresses[index], 32'h0});
            register_access(operations, part);
            foreach (part[index]) values.push_back(part[index]);
        end
    endtask

    task automatic rx_cut_request(input int step, input longint stop_ps, input logic [31:0] old_address,
                                  input logic [31:0] new_address, output bit passed, output bit cut,
                                  output logic [31:0] address_read);
        logic [63:0]  operations [$];
        byte unsigned response [$];
        logic [15:0]  write_tag, read_tag;
        int           write_status;
        int           misdirected;
        int           attempts;
        realtime      returned, sent_at, answered_at;
        logic [31:0]  card_id;
        bit           answered;

        passed       = 1'b1;
        cut          = 1'b0;
        address_read = 32'hFFFF_FFFF;
        misdirected  = host.misdirected;
        while (register_busy) #100ns;
        register_busy = 1'b1;

        // The frame starts on the edge that puts the monitor's toggle on the
        // last RXC edge before the stop
        while (rxc_edges % 8 != (16 - CUT_FRAME_EDGES % 8 - 1) % 8) begin
            @(posedge rgmii_rxc);
            #1ps;
        end
        write_tag = next_tag;
        next_tag++;
        operations.push_back({OP_WRITE, 8'h00, REG_FLASH_ADDRESS, new_address});
        cut_stop_ps = stop_ps;
        cut_armed   = 1'b1;
        host.send_register_request(write_tag, operations);
        while (cut_armed) #10ns;
        returned = cut_returned_at;
        #2us;
        cut = rx_reset_at > returned + CUT_FIRST_NS * 1ns && rx_reset_at < returned + CUT_LAST_NS * 1ns;
        $display("tb: step %0d RXC stopped after the FLASH_ADDRESS write for %0d ns, monitor divider %0d, receive reset %s %t",
                 step, longint'((returned - cut_stopped_at) / 1ns), cut_divider,
                 rx_reset_at < cut_stopped_at ? "not asserted"
                 : $sformatf("asserted %0d ns after RXC returned", longint'((rx_reset_at - returned) / 1ns)),
                 $realtime);

        // ID and FLASH_ADDRESS, retried until answered
        operations.delete();
        operations.push_back({OP_READ, 8'h00, REG_ID, 32'h0});
        operations.push_back({OP_READ, 8'h00, REG_FLASH_ADDRESS, 32'h0});
        write_status = -1;
        answered     = 1'b0;
        attempts     = 0;
        while (!answered && $realtime - returned < CUT_WAIT_US * 1us) begin
            read_tag = next_tag;
            next_tag++;
            host.send_register_request(read_tag, operations);
            attempts++;
            sent_at = $realtime;
            while (!answered && $realtime - sent_at < CUT_RETRY_US * 1us) begin
                if (host.responses.size() == 0) begin
                    #200ns;
                    continue;
                end
                response = host.responses.pop_front();
                if (response.size() >= 16 && response[0] == 8'h03 && {response[2], response[3]} == write_tag) begin
                    write_status = response[9];
                end else if (response.size() >= 24 && response[0] == 8'h03
                             && {response[2], response[3]} >= read_tag - 16'(attempts - 1)
                             && {response[2], response[3]} <= read_tag) begin
                    card_id      = {response[12], response[13], response[14], response[15]};
                    address_read = {response[20], response[21], response[22], response[23]};
                    answered     = 1'b1;
                    answered_at  = $realtime;
                end else begin
                    $display("tb: step %0d response of %0d bytes with tag %0d ignored", step, response.size(),
                             response.size() >= 4 ? {response[2], response[3]} : 16'h0);
                end
            end
        end
        register_busy = 1'b0;

        if (!answered) begin
            fail($sformatf("step %0d: ID and FLASH_ADDRESS not read within %0d us of RXC's return, %0d attempts unanswered",
                           step, CUT_WAIT_US, attempts));
            passed = 1'b0;
        end else begin
            $display("tb: step %0d read answered %0d ns after RXC returned, attempt %0d, FLASH_ADDRESS 0x%06x (old 0x%06x, written 0x%06x), write response status %0d",
                     step, longint'((answered_at - returned) / 1ns), attempts, address_read, old_address,
                     new_address, write_status);
            if (answered_at - returned > CUT_ANSWER_US * 1us) begin
                fail($sformatf("step %0d: ID and FLASH_ADDRESS read %0d us after RXC returned, bound %0d us",
                               step, longint'((answered_at - returned) / 1us), CUT_ANSWER_US));
                passed = 1'b0;
            end
            if (card_id != 32'h5452_4331) begin
                fail($sformatf("step %0d: ID reads 0x%08x after the cut request", step, card_id));
                passed = 1'b0;
            end
            if (address_read != old_address && address_read != new_address) begin
                fail($sformatf("step %0d: FLASH_ADDRESS reads 0x%08x, neither the old 0x%06x nor the written 0x%06x",
                               step, address_read, old_address, new_address));
                passed = 1'b0;
            end
            if (write_status == 0 && address_read != new_address) begin
                fail($sformatf("step %0d: the write was answered but FLASH_ADDRESS reads 0x%08x", step, address_read));
                passed = 1'b0;
            end
        end
        if (host.misdirected != misdirected) begin
            fail($sformatf("step %0d: %0d frames went elsewhere than the host, the last a %s", step,
                           host.misdirected - misdirected, host.misdirected_text));
            passed = 1'b0;
        end
    endtask

    task automatic rx_cut_sweep(input int word, input int steps, input int stop_ps, input int step_ps);
        logic [15:0] addresses [$];
        logic [31:0] baseline [$];
        logic [31:0] values [$];
        logic [31:0] old_address, new_address, address_read;
        int          pulses;
        int          cuts;
        bit          passed, cut;

        wait_word(word);
        watched_registers(addresses);
        read_registers(addresses, baseline);
        pulses      = reload_pulses;
        old_address = 32'h0;
        cuts        = 0;
        $display("tb: request cut sweep of %0d steps from %0d ps in steps of %0d ps %t", steps, stop_ps, step_ps,
                 $realtime);

        for (int step = 0; step < steps; step++) begin
            new_address = 32'h00C0_0000 | 32'((step + 1) * 32'h0101);
            rx_cut_request(step, longint'(stop_ps) + longint'(step) * longint'(step_ps), old_address, new_address,
                           passed, cut, address_read);
            if (cut) cuts++;
            if (!passed) break;
            old_address = address_read;

            // No other register written
            read_registers(addresses, values);
            foreach (addresses[index])
                if (index < values.size() && index < baseline.size() && values[index] != baseline[index])
                    fail($sformatf("step %0d: register 0x%04x reads 0x%08x, 0x%08x before the sweep", step,
                                   addresses[index], values[index], baseline[index]));
            if (values.size() != baseline.size()) fail($sformatf("step %0d: registers not read back", step));
            if (reload_pulses != pulses) fail($sformatf("step %0d: PROGRAMN pulsed", step));
        end

        $display("tb: request cut sweep done, %0d steps reset the receive path %0d to %0d ns after RXC returned %t",
                 cuts, CUT_FIRST_NS, CUT_LAST_NS, $realtime);
        if (cuts == 0)
            fail($sformatf("no step reset the receive path %0d to %0d ns after RXC returned, so no request copy was cut",
                           CUT_FIRST_NS, CUT_LAST_NS));
    endtask

    // ========================================================================
    // Flash update
    // ========================================================================
    // The update runs while the log stream runs. Its three pages straddle the
    // first two sectors, which hold older data beforehand.
    localparam int          FLASH_PAGES      = 3;
    localparam int unsigned FLASH_IMAGE_BASE = 32'h00_FF00;
    localparam int unsigned FLASH_GOLDEN     = 32'h70_0000;
    localparam int unsigned FLASH_JUMP_TABLE = 32'hFF_FF00;
    localparam logic [31:0] RELOAD_KEY       = 32'h5245_4C44;

    logic [7:0] flash_image [FLASH_PAGES * 256];
    int         reload_pulses = 0;
    realtime    reload_fall   = 0;
    realtime    reload_rise   = 0;

    always @(negedge program_n) begin
        reload_pulses++;
        reload_fall = $realtime;
    end

    always @(posedge program_n) reload_rise = $realtime;

    function automatic logic [7:0] old_byte(int unsigned location);
        return 8'(location * 7 + 32'h3C);
    endfunction

    // Byte 4n of a page is bits 31:24 of buffer word n
    function automatic logic [31:0] image_word(int page, int word);
        int base = 256 * page + 4 * word;
        return {flash_image[base], flash_image[base + 1], flash_image[base + 2], flash_image[base + 3]};
    endfunction

    task automatic flash_wait(output logic [31:0] status);
        logic [63:0] operations [$];
        logic [31:0] values [$];
        operations.push_back({OP_READ, 8'h00, REG_FLASH_STATUS, 32'h0});
        for (int poll = 0; poll < 100; poll++) begin
            register_access(operations, values);
            status = values.size() == 1 ? values[0] : 32'hFFFF_FFFF;
            if (status[0] == 1'b0) return;
            #10us;
        end
        fail("flash still busy after 100 polls");
    endtask

    task automatic flash_start(input logic [1:0] operation, input int unsigned location,
                               output logic [31:0] status);
        logic [63:0] operations [$];
        logic [31:0] values [$];
        operations.push_back({OP_WRITE, 8'h00, REG_FLASH_ADDRESS, location});
        operations.push_back({OP_WRITE, 8'h00, REG_FLASH_CONTROL, 32'(operation)});
        register_access(operations, values);
        flash_wait(status);
    endtask

    // A request that the golden region must refuse at once
    task automatic flash_refused(input logic [1:0] operation, input int unsigned location);
        logic [63:0] operations [$];
        logic [31:0] values [$];
        operations.push_back({OP_WRITE, 8'h00, REG_FLASH_ADDRESS, location});
        operations.push_back({OP_WRITE, 8'h00, REG_FLASH_CONTROL, 32'(operation)});
        operations.push_back({OP_READ, 8'h00, REG_FLASH_STATUS, 32'h0});
        register_access(operations, values);
        if (values.size() != 3 || values[2] != 32'h4)
            fail($sformatf("flash operation %0d at 0x%06x: status 0x%0x, region fault expected", operation,
                           location, values.size() == 3 ? values[2] : 32'hFFFF_FFFF));
    endtask

    task automatic flash_read_page(input int unsigned location, output logic [31:0] words [$]);
        logic [63:0] operations [$];
        logic [31:0] values [$];
        logic [31:0] status;
        flash_start(2'd1, location, status);
        if (status != 32'h0) fail($sformatf("flash read at 0x%06x: status 0x%0x", location, status));
        words.delete();
        for (int half = 0; half < 2; half++) begin
            operations.delete();
            for (int word = 32 * half; word < 32 * half + 32; word++)
                operations.push_back({OP_READ, 8'h00, REG_FLASH_PAGE + 16'(4 * word), 32'h0});
            register_access(operations, values);
            foreach (values[index]) words.push_back(values[index]);
        end
    endtask

    task automatic flash_update();
        logic [63:0] operations [$];
        logic [31:0] values [$];
        logic [31:0] words [$];
        logic [31:0] status;
        int          erases, programs, pulses, mismatches;
        logic [15:0] tag;
        realtime     answered;

        $readmemh({case_dir, "/flash_image.hex"}, flash_image);
        $display("tb: flash update starts %t", $realtime);

        // Older data in the update sectors, golden image and jump table
        for (int unsigned location = 32'h00_FD00; location < 32'h01_0300; location++)
            flash_device.memory[location] = old_byte(location);
        for (int unsigned location = FLASH_GOLDEN; location < FLASH_GOLDEN + 32'h200; location++)
            flash_device.memory[location] = old_byte(location);
        for (int unsigned location = FLASH_JUMP_TABLE; location < FLASH_JUMP_TABLE + 32'h100; location++)
            flash_device.memory[location] = old_byte(location);

        // Erase, with a write while busy
        flash_start(2'd2, 32'h00_0000, status);
        if (status != 32'h0) fail($sformatf("flash erase of sector 0: status 0x%0x", status));

        operations.push_back({OP_WRITE, 8'h00, REG_FLASH_ADDRESS, 32'h01_0000});
        operations.push_back({OP_WRITE, 8'h00, REG_FLASH_CONTROL, 32'h2});
        operations.push_back({OP_WRITE, 8'h00, REG_FLASH_ADDRESS, 32'h5A_5A00});
        operations.push_back({OP_READ, 8'h00, REG_FLASH_ADDRESS, 32'h0});
        operations.push_back({OP_READ, 8'h00, REG_FLASH_CONTROL, 32'h0});
        operations.push_back({OP_READ, 8'h00, REG_FLASH_STATUS, 32'h0});
        register_access(operations, values);
        if (values.size() != 6 || values[3] != 32'h01_0000 || values[4] != 32'h2 || values[5] != 32'h3)
            fail("flash write while busy: address, control or status wrong");
        flash_wait(status);
        if (status != 32'h2) fail($sformatf("flash erase of sector 1: status 0x%0x, error bit expected", status));
        erases = flash_device.erases;
        if (erases != 2) fail($sformatf("flash model saw %0d erases, 2 expected", erases));

        // Program through the page buffer
        for (int page = 0; page < FLASH_PAGES; page++) begin
            for (int half = 0; half < 2; half++) begin
                operations.delete();
                for (int word = 32 * half; word < 32 * half + 32; word++)
                    operations.push_back({OP_WRITE, 8'h00, REG_FLASH_PAGE + 16'(4 * word), image_word(page, word)});
                register_access(operations, values);
            end
            flash_start(2'd3, FLASH_IMAGE_BASE + 256 * page, status);
            if (status != 32'h0) fail($sformatf("flash program of page %0d: status 0x%0x", page, status));
        end
        programs = flash_device.programs;
        if (programs != FLASH_PAGES) fail($sformatf("flash model saw %0d programs, %0d expected", programs, FLASH_PAGES));

        // Read back and compare
        mismatches = 0;
        for (int page = 0; page < FLASH_PAGES; page++) begin
            flash_read_page(FLASH_IMAGE_BASE + 256 * page, words);
            for (int word = 0; word < 64; word++)
                if (word >= words.size() || words[word] != image_word(page, word)) mismatches++;
        end
        if (mismatches != 0) fail($sformatf("flash read-back: %0d of %0d words differ", mismatches, 64 * FLASH_PAGES));

        // Golden region and jump table refused, but readable
        flash_refused(2'd2, FLASH_GOLDEN);
        flash_refused(2'd3, FLASH_GOLDEN + 32'hF_FF00);
        flash_refused(2'd2, FLASH_JUMP_TABLE);
        flash_read_page(FLASH_GOLDEN, words);
        for (int word = 0; word < 64; word++) begin
            logic [31:0] expected;
            expected = {old_byte(FLASH_GOLDEN + 4 * word), old_byte(FLASH_GOLDEN + 4 * word + 1),
                        old_byte(FLASH_GOLDEN + 4 * word + 2), old_byte(FLASH_GOLDEN + 4 * word + 3)};
            if (word >= words.size() || words[word] != expected) mismatches++;
        end
        if (mismatches != 0) fail($sformatf("flash golden read: %0d words differ", mismatches));
        if (flash_device.erases != erases || flash_device.programs != programs)
            fail("flash model erased or programmed after a refused request");

        // Flash contents, byte by byte
        for (int unsigned location = 32'h00_0000; location < 32'h02_0000; location++) begin
            logic [7:0] expected;
            expected = 8'hFF;
            if (location >= FLASH_IMAGE_BASE && location < FLASH_IMAGE_BASE + 256 * FLASH_PAGES)
                expected = flash_image[location - FLASH_IMAGE_BASE];
            if (flash_device.read_byte(location) != expected) mismatches++;
        end
        for (int unsigned location = FLASH_GOLDEN; location < FLASH_GOLDEN + 32'h200; location++)
            if (flash_device.read_byte(location) != old_byte(location)) mismatches++;
        for (int unsigned location = FLASH_JUMP_TABLE; location < FLASH_JUMP_TABLE + 32'h100; location++)
            if (flash_device.read_byte(location) != old_byte(location)) mismatches++;
        if (mismatches != 0) fail($sformatf("flash model: %0d bytes differ from the expected contents", mismatches));
        $display("tb: flash erases %0d, programs %0d, pages read back %0d, model violations %0d", erases, programs,
                 FLASH_PAGES, flash_device.violations);

        // A wrong key is ignored
        pulses = reload_pulses;
        register_write(REG_RELOAD, 32'h0BAD_0000);
        #5us;
        if (reload_pulses != pulses) fail("PROGRAMN pulsed on a wrong RELOAD key");

        // RELOAD, sent by hand to time its response at the host
        while (register_busy) #100ns;
        register_busy = 1'b1;
        tag = next_tag;
        next_tag++;
        operations.delete();
        operations.push_back({OP_WRITE, 8'h00, REG_RELOAD, RELOAD_KEY});
        host.send_register_request(tag, operations);
        answered = 0;
        for (int step = 0; step < 50000 && answered == 0; step++) begin
            #2ns;
            foreach (host.responses[index])
                if (host.responses[index].size() >= 16 && {host.responses[index][2], host.responses[index][3]} == tag)
                    answered = $realtime;
        end
        if (answered == 0) fail("no response to the RELOAD write");
        if (reload_pulses != pulses && reload_fall + 2ns < answered)
            fail($sformatf("PROGRAMN fell at %t, before the RELOAD response arrived", reload_fall));
        for (int step = 0; step < 2000 && !(reload_pulses != pulses && reload_rise > reload_fall); step++) #10ns;
        register_busy = 1'b0;
        $display("tb: RELOAD response at the host %t, PROGRAMN low from %t to %t", answered, reload_fall, reload_rise);
        if (reload_pulses != pulses + 1)
            fail($sformatf("%0d PROGRAMN pulses after RELOAD, 1 expected", reload_pulses - pulses));
        else if (reload_rise - reload_fall < 0.98us || reload_rise - reload_fall > 1.02us)
            fail($sformatf("PROGRAMN low for %0d ns, 1 us expected", longint'((reload_rise - reload_fall) / 1ns)));
        $display("tb: flash update done %t", $realtime);
    endtask

    // ========================================================================
    // Threshold writes
    // ========================================================================
    localparam logic [15:0] REG_RING_THRESHOLD  = 16'h0020;
    localparam logic [15:0] REG_QUEUE_THRESHOLD = 16'h0024;
    localparam logic [31:0] RING_RESET          = 32'd96;
    localparam logic [31:0] QUEUE_RESET         = 32'd13;

    // A record that can leave the lane leaves within about 25 us, so an XOFF
    // held four times as long is taken as held for good.
    localparam int XOFF_HOLD_US = 100;

    bit source_halted [LANES];

    for (genvar lane = 0; lane < LANES; lane++) begin : halted_sources
        assign source_halted[lane] = lanes[lane].source.halted;
    end

    task automatic threshold_access(input logic [15:0] address, input logic [31:0] value,
                                    output logic [31:0] prior, output logic [31:0] stored);
        logic [63:0] operations [$];
        logic [31:0] values [$];
        operations.push_back({OP_READ, 8'h00, address, 32'h0});
        operations.push_back({OP_WRITE, 8'h00, address, value});
        operations.push_back({OP_READ, 8'h00, address, 32'h0});
        register_access(operations, values);
        prior  = values.size() == 3 ? values[0] : 32'hFFFF_FFFF;
        stored = values.size() == 3 ? values[2] : 32'hFFFF_FFFF;
    endtask

    // The register is written, one record arrives on the lane side, and the
    // register is written back to its reset value after length words. An
    // XOFF held past the bound is reported, and both thresholds are then
    // written back, so that the stream runs on to the next stage.
    task automatic threshold_stage(input string name, input logic [15:0] address, input logic [31:0] reset_value,
                                   input logic [31:0] value, input int word, input int length);
        logic [31:0] prior, stored, unused;
        realtime     rise [4] = '{-1, -1, -1, -1};
        int          rise_word [4];
        realtime     longest = 0;
        realtime     deadline;
        bit          restored = 1'b0;
        bit          stuck    = 1'b0;
        bit          stopped  = 1'b0;

        wait_word(word);
        threshold_access(address, value, prior, stored);
        $display("tb: %s read %0d, written %0d at word %0d, reads %0d %t", name, prior, value, word, stored,
                 $realtime);
        if (prior != reset_value)
            fail($sformatf("%s reads %0d before the write of %0d, reset value %0d", name, prior, value,
                           reset_value));

        // A value above the reset value may be stored clamped
        if (value <= reset_value ? stored != value : stored < reset_value || stored > value)
            fail($sformatf("%s reads %0d after a write of %0d", name, stored, value));

        deadline = $realtime + length * 100ns + XOFF_HOLD_US * 1us;
        while (!restored || xoff_p !== 4'b0000) begin
            for (int index = 0; index < 4; index++) begin
                if (xoff_p[index] === 1'b1 && rise[index] < 0) begin
                    rise[index]      = $realtime;
                    rise_word[index] = stream_word();
                end else if (xoff_p[index] !== 1'b1 && rise[index] >= 0) begin
                    $display("tb: XOFF %0d asserted at word %0d for %0d ns under %s %0d %t", index, rise_word[index],
                             longint'(($realtime - rise[index]) / 1ns), name, value, $realtime);
                    if ($realtime - rise[index] > longest) longest = $realtime - rise[index];
                    rise[index] = -1;
                end
            end

            // Held for good
            if (!stuck && xoff_p !== 4'b0000) begin
                int halted = 0;
                foreach (source_halted[lane]) if (source_halted[lane]) halted++;
                for (int index = 0; index < 4; index++)
                    if (rise[index] >= 0 && $realtime - rise[index] > XOFF_HOLD_US * 1us) begin
                        fail($sformatf("XOFF %0d asserted at %0d ns (word %0d) with %s %0d (reads %0d) and still asserted %0d us later, %0d of %0d lane sources halted at word %0d",
                                       index, longint'(rise[index] / 1ns), rise_word[index], name, value, stored,
                                       XOFF_HOLD_US, halted, LANES, stream_word()));
                        stuck = 1'b1;
                    end
                if (stuck) begin
                    threshold_access(REG_QUEUE_THRESHOLD, QUEUE_RESET, unused, unused);
                    threshold_access(REG_RING_THRESHOLD, RING_RESET, unused, unused);
                    $display("tb: both thresholds written back to their reset values at word %0d %t", stream_word(),
                             $realtime);
                end
            end

            // The stream must reach the stage end even where no XOFF is seen
            if (!stuck && !stopped && !restored && $realtime > deadline) begin
                fail($sformatf("stream at word %0d under %s %0d, %0d us after the write, stage end at word %0d",
                               stream_word(), name, stored, length / 10 + XOFF_HOLD_US, word + length));
                stopped = 1'b1;
            end

            if (!restored && stream_word() >= word + length) begin
                threshold_access(address, reset_value, prior, stored);
                $display("tb: %s written back to %0d at word %0d, reads %0d %t", name, reset_value, stream_word(),
                         stored, $realtime);
                if (stored != reset_value) fail($sformatf("%s reads %0d after it was written back to %0d", name,
                                                          stored, reset_value));
                restored = 1'b1;
            end
            #100ns;
        end
        $display("tb: %s %0d held XOFF for at most %0d ns %t", name, value, longint'(longest / 1ns), $realtime);
    endtask

    // ========================================================================
    // Resend timeout
    // ========================================================================
    localparam logic [15:0] REG_RESEND_TIMEOUT = 16'h0034;
    localparam logic [31:0] RESEND_RESET       = 32'd20;

    // The resend datagram leaves within this time of the card's decision
    localparam int RESEND_LATENCY_US = 50;

    // Credits are held from the word on. Once two slots have arrived past
    // the last credit, one credit acknowledges all but the last of them, and
    // the resend of that slot must start between the timeout and 1 ms more
    // after the credit reached the card.
    task automatic resend_wait(input int word, input int timeout_ms);
        logic [63:0] operations [$];
        logic [31:0] values [$];
        int unsigned acknowledged;
        int          repeats;
        realtime     credited_at, deadline, waited;

        operations.push_back({OP_WRITE, 8'h00, REG_RESEND_TIMEOUT, 32'(timeout_ms)});
        register_access(operations, values);

        wait_word(word);
        credits_held       = 1'b1;
        host.auto_credit   = 1'b0;
        host.resend_on_gap = 1'b0;
        deadline = $realtime + 1ms;
        while (host.next_sequence < host.credited_next + 2 && $realtime < deadline) #100ns;
        if (host.next_sequence < host.credited_next + 2) begin
            fail($sformatf("%0d slots past the last credit at word %0d, two are needed for the resend wait",
                           host.next_sequence - host.credited_next, stream_word()));
        end else begin
            acknowledged = host.next_sequence - 1;
            repeats      = host.log_repeats;
            host.send_log_port(8'h11, host.session, acknowledged, acknowledged + 8, 32'h0);
            credited_at        = host.sent_end;
            host.credited_next = acknowledged;
            $display("tb: credit to slot %0d of %0d received, RESEND_TIMEOUT %0d ms, at word %0d %t", acknowledged,
                     host.next_sequence, timeout_ms, stream_word(), credited_at);

            deadline = credited_at + (timeout_ms + 1) * 1ms + RESEND_LATENCY_US * 1us;
            while (host.log_repeats == repeats && $realtime < deadline) #1us;
            if (host.log_repeats == repeats) begin
                fail($sformatf("no resend within %0d ms and %0d us of the credit", timeout_ms + 1,
                               RESEND_LATENCY_US));
            end else begin
                waited = host.repeat_started - credited_at;
                $display("tb: resend of slot %0d began %0d ns after the credit, window %0d to %0d ns %t",
                         host.repeat_sequence, longint'(waited / 1ns), timeout_ms * 1000000,
                         (timeout_ms + 1) * 1000000 + RESEND_LATENCY_US * 1000, host.repeat_started);
                if (host.repeat_sequence != acknowledged)
                    fail($sformatf("resend began at slot %0d, the credit acknowledged up to %0d",
                                   host.repeat_sequence, acknowledged));
                if (waited < timeout_ms * 1ms)
                    fail($sformatf("resend %0d ns after the credit, below RESEND_TIMEOUT %0d ms",
                                   longint'(waited / 1ns), timeout_ms));
            end
        end

        operations.delete();
        operations.push_back({OP_WRITE, 8'h00, REG_RESEND_TIMEOUT, RESEND_RESET});
        register_access(operations, values);
        host.resend_on_gap = 1'b1;
        host.auto_credit   = 1'b1;
        credits_held       = 1'b0;
    endtask

    // A task variable that a wait expression reads gets static storage in
    // the Verilator build, shared by every forked fault, so no wait below
    // reads one.
    task automatic run_fault(input int index);
        string kind   = fault_kind[index];
        int    word   = fault_word[index];
        int    length = fault_length[index];
        int    first  = fault_first[index];
        int    second = fault_second[index];

        if (kind == "halt") begin
            wait_word(word);
            emulator_halt = 1'b1;
            $display("tb: halt asserted %t", $realtime);
            #(length * 100ns);
            emulator_halt = 1'b0;
            $display("tb: halt released %t", $realtime);

        end else if (kind == "queue_threshold") begin
            threshold_stage("QUEUE_THRESHOLD", REG_QUEUE_THRESHOLD, QUEUE_RESET, 32'(first), word, length);

        end else if (kind == "ring_threshold") begin
            threshold_stage("RING_THRESHOLD", REG_RING_THRESHOLD, RING_RESET, 32'(first), word, length);

        end else if (kind == "clock_stop") begin
            // The lanes send no code from the stop word on. The clock runs
            // three words longer, so the receiver writes every word sent
            // before the stop, as the case expects.
            wait_word(word + 3);
            link_running[first] = 1'b0;
            $display("tb: link clock %s stopped %t", first == 0 ? "A" : "B", $realtime);
            #((length - 3) * 100ns);
            link_running[first] = 1'b1;

        end else if (kind == "length_write") begin
            logic [63:0] operations [$];
            logic [31:0] values [$];
            // A request takes about 1 us from the host to the lane side
            wait_word(word - 10);
            $display("tb: length write pre %0d post %0d sent at word %0d %t", first,
                     second, stream_word(), $realtime);
            operations.push_back({OP_WRITE, 8'h00, REG_PRE_LENGTH, 32'(first)});
            operations.push_back({OP_WRITE, 8'h00, REG_POST_LENGTH, 32'(second)});
            register_access(operations, values);
            $display("tb: length write answered at word %0d %t", stream_word(), $realtime);

        end else if (kind == "credit_drop") begin
            // Credit n of the case is the host's (n + 1)-th
            host.drop_credit_set[first + 1] = 1'b1;
            while (host.credits_sent < first + 1) #100ns;
            $display("tb: credit %0d dropped %t", first, $realtime);

        end else if (kind == "lane_registers") begin
            wait_word(word);
            lane_registers();

        end else if (kind == "reset_lane_a") begin
            control_reset("lane_a", 0, word, length);

        end else if (kind == "reset_lane_b") begin
            control_reset("lane_b", 1, word, length);

        end else if (kind == "lane_reset_pulses") begin
            wait_word(word);
            lane_reset_pulse(first);
`ifndef NETLIST
            // The second pulse leaves as the first lane of the side thaws its
            // counts, so that its freeze falls before that lane's next poll
            if (first == 0) wait (dut.lanes[0].receiver.registers.restart_sweep === 1'b1);
            else            wait (dut.lanes[12].receiver.registers.restart_sweep === 1'b1);
`else
            #3us;
`endif
            $display("tb: lane counts of side %s thawed %t", first == 0 ? "A" : "B", $realtime);
            lane_reset_pulse(first);

        end else if (kind == "lane_reset_join") begin
`ifndef NETLIST
            // CONTROL bit 0 is forced a given number of core cycles after
            // the lane asks for its join grant, which no register write can
            // aim at
            wait_word(word);
            join_lane = first;
            wait (join_asked);
            repeat (second) @(negedge dut.core_clk);
            control_forced_at = $realtime;
            force dut.regs.control = 4'b0001;
            $display("RESET lane_a asserted by forcing CONTROL bit 0, %0d cycles after the join request of lane %0d %t",
                     second, first, $realtime);
            #(length * 100ns);
            release dut.regs.control;
            register_write(REG_CONTROL, 32'h0);
`else
            fail("the join request cannot be seen in the netlist");
`endif

        end else if (kind == "lane_reset_flush") begin
`ifndef NETLIST
            // The first reset is as short as the hold allows. The second is
            // forced second core cycles after the last window beat of the
            // last event that lane first drains, so that its freeze comes
            // just after the lane's flush, which no register write can aim
            // at.
            int windows;
            wait_word(word);
            @(negedge dut.core_clk);
            control_forced_at = $realtime;
            force dut.regs.control = 4'b0001;
            $display("RESET lane_a asserted by forcing CONTROL bit 0 %t", $realtime);
            while (dut.lane_hold_n[0] !== 1'b0) @(negedge dut.core_clk);
            force dut.regs.control = 4'b0000;
            while (dut.lane_hold_n[0] !== 1'b1) @(negedge dut.core_clk);
            while (drain_words[first] > 2) @(negedge dut.core_clk);
            repeat (second) @(negedge dut.core_clk);

            windows = flush_freezes;
            control_forced_at = $realtime;
            force dut.regs.control = 4'b0001;
            $display("RESET lane_a asserted again by forcing CONTROL bit 0, %0d cycles after the last beat of lane %0d %t",
                     second, first, $realtime);
            while (dut.lane_hold_n[0] !== 1'b0) @(negedge dut.core_clk);
            force dut.regs.control = 4'b0000;
            #(length * 100ns);
            release dut.regs.control;
            register_write(REG_CONTROL, 32'h0);
            if (flush_freezes == windows)
                fail($sformatf("the second lane reset froze no lane within three cycles of its flush"));
`else
            fail("the lane drain cannot be seen in the netlist");
`endif

        end else if (kind == "resend_request") begin
            // Credits are held until a slot arrives that no credit has
            // acknowledged, and the last credit is then sent again with the
            // resend flag, which reads that slot a second time
            int resends;
            wait_word(word);
            credits_held     = 1'b1;
            host.auto_credit = 1'b0;
            for (int step = 0; step < 5000 && host.next_sequence == host.credited_next; step++) #100ns;
            if (host.next_sequence == host.credited_next) begin
                fail("no slot arrived to ask for again");
            end else begin
                resends = slot_resends;
                host.send_repeat_credit();
                $display("tb: credit from slot %0d repeated with the resend flag, %0d slots received since %t",
                         host.credited_next, host.next_sequence - host.credited_next, $realtime);
`ifndef NETLIST
                for (int step = 0; step < 1000 && slot_resends == resends; step++) #100ns;
                if (slot_resends == resends) fail("no slot was read again after the repeated credit");
`endif
            end
            host.auto_credit = 1'b1;
            credits_held     = 1'b0;

        end else if (kind == "resend_wait") begin
            counts_pending++;
            resend_wait(word, first);
            counts_pending--;

        end else if (kind == "slot_counts") begin
            wait_word(word);
            check_slot_counts(word);

        end else if (kind == "receive_counts") begin
            counts_pending++;
            receive_counts(word, first, second);
            counts_pending--;

        end else if (kind == "sent_counts") begin
            counts_pending++;
            sent_counts(word, first);
            counts_pending--;

        end else if (kind == "ignored_credits") begin
            counts_pending++;
            ignored_credits(word, first);
            counts_pending--;

        end else if (kind == "reset_sdram") begin
            if (first == 0) begin
                control_reset("sdram", 2, word, length);
            end else begin
`ifndef NETLIST
                // CONTROL bit 2 is forced at the moment that the case aims
                // at, since a register write lands a few microseconds late.
                // The register is written back to zero after the release.
                wait_word(word);
                sdram_trigger = first;
                wait (sdram_triggered);
                @(negedge dut.core_clk);
                control_forced_at = $realtime;
                force dut.regs.control = 4'b0100;
                $display("RESET sdram asserted by forcing CONTROL bit 2 on %s %t", SDRAM_TRIGGER_NAME[first],
                         $realtime);
                #(length * 100ns);
                release dut.regs.control;
                register_write(REG_CONTROL, 32'h0);
`endif
            end
            wait (sdram_rst_n === 1'b1);
            restart_session();

        end else if (kind == "reset_tx") begin
            control_reset("tx", 3, word, length);

        end else if (kind == "reset_rx") begin
            wait_word(word);
            rxc_running = 1'b0;
            $display("RESET rx asserted by stopping RXC %t", $realtime);
            #(length * 100ns);
            rxc_running = 1'b1;
            // A credit whose preamble is on the pins in the first cycle after
            // the release of the MAC's own receive reset stage
`ifndef NETLIST
            wait (dut.clocks.rx_hold_n === 1'b1);
            fork host.send_credit(); join_none
            wait (dut.mac.rx_rst_n === 1'b1);
`else
            fork host.send_credit(); join_none
            wait (rx_rst_n === 1'b1);
`endif
            @(posedge rx_clk);
            $display("FIRST-CYCLE %t rx pins offered=%0d accepted=1", $realtime, rgmii_rx_ctl);

        end else if (kind == "rx_stop_tx_reset") begin
            rx_then_tx(word, length, first, second);

        end else if (kind == "rx_stop_request") begin
            rx_cut_sweep(word, length, first, second);

        end else if (kind == "flash_update") begin
            wait_word(word);
            flash_update();
            flash_pending--;

        end else if (kind == "session_restart" || kind == "reset_core") begin
            wait_word(word);
            // PLL 1 takes about 8 us to lock again, which comes off the stop.
            // A stop of 1 us is still far longer than the 160 ns that drop
            // the lock.
            crystal_running = 1'b0;
            $display("RESET core asserted by stopping the crystal %t", $realtime);
            #((length > 110 ? length * 100 - 10000 : 1000) * 1ns);
            crystal_running = 1'b1;
            wait (core_rst_n === 1'b1);
            configure();
            // The host still holds the old session, and its credit must be
            // answered with a status datagram before it opens a new one.
            foreign_before = host.foreign_statuses;
            host.send_credit();
            #20us;
            if (host.foreign_statuses == foreign_before)
                fail("credit of the old session after the card restart not answered by a status datagram");
            else
                $display("tb: old-session credit answered by %0d status datagrams of session %0d %t",
                         host.foreign_statuses - foreign_before, host.last_status_session, $realtime);
            restart_session();
        end
    endtask

    // Every domain release in mid-run is reported for the first-cycle checks
    for (genvar domain = 0; domain < 6; domain++) begin : releases
        initial begin
            string name;
            name = domain == 0 ? "core" : domain == 1 ? "lane_a" : domain == 2 ? "lane_b"
                 : domain == 3 ? "sdram" : domain == 4 ? "tx" : "rx";
            wait (settings_ready);
            #50us;
            forever begin
                case (domain)
                    0: begin @(negedge core_rst_n);   @(posedge core_rst_n);   end
                    1: begin @(negedge lane_a_rst_n); @(posedge lane_a_rst_n); end
                    2: begin @(negedge lane_b_rst_n); @(posedge lane_b_rst_n); end
                    3: begin @(negedge sdram_rst_n);  @(posedge sdram_rst_n);  end
                    4: begin @(negedge tx_rst_n);     @(posedge tx_rst_n);     end
                    default: begin @(negedge rx_rst_n); @(posedge rx_rst_n); end
                endcase
                note_release(name);
            end
        end
    end

    // ========================================================================
    // Card set-up
    // ========================================================================
    task automatic configure();
        logic [63:0] operations [$];
        logic [31:0] values [$];

        wait (rx_rst_n === 1'b1 && tx_rst_n === 1'b1);
        #2us;
        host.send_arp_request();
        wait (host.arp_replies > 0);

        operations.push_back({OP_READ, 8'h00, REG_ID, 32'h0});
        operations.push_back({OP_WRITE, 8'h00, REG_SLOT_TIMEOUT, 32'(slot_timeout_us)});
        operations.push_back({OP_WRITE, 8'h00, REG_STATUS_INTERVAL, 32'(status_interval_us)});
        operations.push_back({OP_WRITE, 8'h00, REG_PRE_LENGTH, 32'(pre_length)});
        operations.push_back({OP_WRITE, 8'h00, REG_POST_LENGTH, 32'(post_length)});
        register_access(operations, values);
        if (values.size() != 0 && values[0] != 32'h5452_4331)
            fail($sformatf("ID reads 0x%08x", values[0]));
    endtask

    // ========================================================================
    // Main sequence
    // ========================================================================
    initial begin
        wait (settings_ready);
        configure();
        if (start_session != 0) host.open_session(session_number);
        credits_running = 1'b1;
        foreach (fault_kind[index]) begin
            automatic int number = index;
            fork run_fault(number); join_none
        end
    end

    // ========================================================================
    // End of run
    // ========================================================================
    task automatic read_counters();
        int          file;
        logic [63:0] operations [$];
        logic [31:0] values [$];
        logic [31:0] counters [LANES][COUNTER_COUNT];

        // Three lanes a request, which stays within 32 operations
        for (int lane = 0; lane < LANES; lane += 3) begin
            operations.delete();
            for (int offset = 0; offset < 3; offset++)
                for (int counter = 0; counter < COUNTER_COUNT; counter++)
                    operations.push_back({OP_READ, 8'h00,
                                          REG_LANE_COUNTERS + 16'((lane + offset) * 64) + 16'(COUNTER_OFFSET[counter]),
                                          32'h0});
            register_access(operations, values);
            for (int offset = 0; offset < 3; offset++)
                for (int counter = 0; counter < COUNTER_COUNT; counter++)
                    counters[lane + offset][counter] = values.size() > offset * COUNTER_COUNT + counter
                                                     ? values[offset * COUNTER_COUNT + counter] : 32'hFFFF_FFFF;
        end

        file = $fopen({out_dir, "/counters.json"}, "w");
        $fdisplay(file, "{");
        for (int lane = 0; lane < LANES; lane++) begin
            $fwrite(file, " \"%0d\": {", lane);
            for (int counter = 0; counter < COUNTER_COUNT; counter++)
                $fwrite(file, "\"%s\": %0d%s", COUNTER_NAME[counter], counters[lane][counter],
                        counter == COUNTER_COUNT - 1 ? "" : ", ");
            $fdisplay(file, "}%s", lane == LANES - 1 ? "" : ",");
        end
        $fdisplay(file, "}");
        $fclose(file);

        operations.delete();
        for (int counter = 0; counter < GLOBAL_COUNT; counter++)
            operations.push_back({OP_READ, 8'h00, REG_GLOBAL_COUNTERS + 16'(4 * counter), 32'h0});
        register_access(operations, values);
        $write("tb: global counters");
        for (int counter = 0; counter < GLOBAL_COUNT && counter < values.size(); counter++)
            $write(" %s %0d", GLOBAL_NAME[counter], values[counter]);
        $display("");

`ifndef NETLIST
        $display("tb: slot requests written %0d, resent %0d", slot_writes, slot_resends);
        if (values.size() != GLOBAL_COUNT)
            fail("global counters not read");
        else if (values[2] != slot_writes || values[4] != slot_resends)
            fail($sformatf("SLOTS_WRITTEN %0d and SLOTS_RESENT %0d, the controller took %0d writes and %0d resends",
                           values[2], values[4], slot_writes, slot_resends));
`endif

        file = $fopen({out_dir, "/seen.json"}, "w");
        $fwrite(file, "{");
        for (int lane = 0; lane < LANES; lane++)
            $fwrite(file, "\"%0d\": %0d%s", lane, counters[lane][0], lane == LANES - 1 ? "" : ", ");
        $fdisplay(file, "}");
        $fclose(file);
    endtask

    initial begin
        int last_count;
        realtime last_change;

        wait (settings_ready);
        begin
            for (int lane = 0; lane < LANES; lane++) wait (lane_done[lane]);
            wait (flash_pending == 0);
            wait (counts_pending == 0);
            $display("tb: every lane source has sent its stream %t", $realtime);

            last_count  = -1;
            last_change = $realtime;
            while ($realtime - last_change < quiet_us * 1us) begin
                if (host.log_datagrams != last_count) begin
                    last_count  = host.log_datagrams;
                    last_change = $realtime;
                end
                #1us;
            end

            credits_running = 1'b0;
            read_counters();

            $display("tb: log datagrams %0d, status datagrams %0d, credits sent %0d, dropped %0d",
                     host.log_datagrams, host.status_datagrams, host.credits_sent, host.credits_dropped);
            $display("tb: XOFF cycles %0d %0d %0d %0d", xoff_cycles[0], xoff_cycles[1], xoff_cycles[2],
                     xoff_cycles[3]);
            $display("tb: SDRAM refreshes %0d, timing violations %0d", sdram_refreshes, sdram_errors);
            $display("tb: frames cut by a transmit reset %0d", host.frames_cut);
            $display("tb: lane freezes within three cycles of a flush %0d, drains past a retraining %0d",
                     flush_freezes, long_drains);
            if (sdram_errors != 0) fail($sformatf("%0d SDRAM timing violations", sdram_errors));
            if (host.fcs_failures != 0 || host.header_failures != 0)
                fail($sformatf("host saw %0d FCS and %0d header failures", host.fcs_failures, host.header_failures));
            if (flash_device.violations != 0) fail("flash command during a program or erase");
            if (error_count != 0) $fatal(1, "TB RESULT: FAIL %0d errors", error_count);
            $display("TB RESULT: PASS %t", $realtime);
            $finish;
        end
    end

    initial begin
        wait (settings_ready);
        #(timeout_us * 1us);
        $fatal(1, "TB RESULT: FAIL time-out after %0d us", timeout_us);
    end

endmodule
