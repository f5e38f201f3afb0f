// ============================================================================
// trc_rate_tb.sv
// Full-length rate testbench of trc_top
// ============================================================================

module trc_rate_tb;

    localparam int LANES = 24;

    // Register map
    localparam logic [15:0] REG_ID              = 16'h0000;
    localparam logic [15:0] REG_PRE_LENGTH      = 16'h0010;
    localparam logic [15:0] REG_POST_LENGTH     = 16'h0014;
    localparam logic [15:0] REG_SPILL_RAISE     = 16'h0028;
    localparam logic [15:0] REG_SPILL_RELEASE   = 16'h002C;
    localparam logic [15:0] REG_SLOT_TIMEOUT    = 16'h0030;
    localparam logic [15:0] REG_STATUS_INTERVAL = 16'h0038;
    localparam logic [15:0] REG_GLOBAL_COUNTERS = 16'h0060;
    localparam logic [15:0] REG_LANE_COUNTERS   = 16'h0100;

    localparam logic [7:0] OP_READ  = 8'h01;
    localparam logic [7:0] OP_WRITE = 8'h02;

    localparam int    COUNTER_COUNT = 7;
    localparam string COUNTER_NAME [COUNTER_COUNT] = '{
        "EVENTS_SEEN", "EVENTS_LOGGED", "EVENTS_LOST", "EVENTS_LATE", "EVENTS_TRUNCATED",
        "CRC_ERRORS", "ALIGNMENT_LOSSES"
    };
    localparam logic [7:0] COUNTER_OFFSET [COUNTER_COUNT] = '{
        8'h00, 8'h04, 8'h08, 8'h0C, 8'h10, 8'h14, 8'h20
    };

    localparam int    GLOBAL_COUNT = 10;
    localparam string GLOBAL_NAME [GLOBAL_COUNT] = '{
        "EVENTS_LOGGED_TOTAL", "EVENTS_LOST_TOTAL", "SLOTS_WRITTEN", "SLOTS_SENT", "SLOTS_RESENT",
        "SLOTS_LOST", "CREDITS_IGNORED", "FRAMES_DROPPED", "FCS_ERRORS", "RING_FILL"
    };

    import "DPI-C" function int      trc_rate_open(input string path, input int delay);
    import "DPI-C" function void     trc_rate_set_xoff(input int level);
    import "DPI-C" function int      trc_rate_finished();
    import "DPI-C" function longint  trc_rate_lane_figure(input int lane, input int figure);

    // ========================================================================
    // Run settings
    // ========================================================================
    string stimulus_path;
    string out_dir;
    int    timeout_ms        = 2000;
    int    quiet_us          = 300;
    int    halt_words        = 54;
    int    credit_period_us  = 20;
    int    drain_rate_kbs    = 0;
    int    spill_raise       = 61440;
    int    spill_release     = 49152;
    int    progress_us       = 1000;
    bit    settings_ready    = 1'b0;
    int    error_count       = 0;

    task automatic fail(input string text);
        error_count++;
        $display("ERROR %t tb: %s", $realtime, text);
    endtask

    // A drain rate of 0 gives the host line rate. Any other rate paces the
    // credit limit instead, as a host that takes that many kB/s of payload.
    initial begin
        if (!$value$plusargs("stimulus=%s", stimulus_path)) $fatal(1, "tb: +stimulus=PATH is required");
        if (!$value$plusargs("out=%s", out_dir)) $fatal(1, "tb: +out=DIR is required");
        void'($value$plusargs("timeout_ms=%d", timeout_ms));
        void'($value$plusargs("quiet_us=%d", quiet_us));
        void'($value$plusargs("halt_words=%d", halt_words));
        void'($value$plusargs("credit_period_us=%d", credit_period_us));
        void'($value$plusargs("drain_rate_kbs=%d", drain_rate_kbs));
        void'($value$plusargs("spill_raise=%d", spill_raise));
        void'($value$plusargs("spill_release=%d", spill_release));
        void'($value$plusargs("progress_us=%d", progress_us));
        $timeformat(-9, 0, "", 0);
        if (trc_rate_open(stimulus_path, halt_words) != 0) $fatal(1, "TB RESULT: FAIL no stimulus");
        $display("tb: stimulus %s, halt after %0d XOFF words", stimulus_path, halt_words);
        settings_ready = 1'b1;
    end

    // ========================================================================
    // Clocks
    // ========================================================================
    // The crystal half period is written 20 ppm long, as in the top-level
    // testbench, but a delay is rounded to the 1 ps precision, so the
    // crystal runs at exactly 25 MHz.
    logic clk_25m    = 1'b0;
    logic link_a_clk = 1'b0;
    logic link_b_clk = 1'b0;

    initial forever #(20.0004) clk_25m = !clk_25m;

    // Link clocks
    // Side B rises 2.4 ns after side A. Each clock falls with the other's
    // rising edge, 0.1 ns off its mid-cycle, so the two take four time steps
    // a period instead of eight. Only rising edges and the ECLKSYNCB stop
    // gate see a link clock in this build, and no core_clk edge falls within
    // 0.1 ns of a link edge, so the lanes are clocked as with a 50% duty.
    initial begin
        #3.2;
        forever begin
            link_a_clk = 1'b1;
            link_b_clk = 1'b0;
            #2.4;
            link_a_clk = 1'b0;
            link_b_clk = 1'b1;
            #2.6;
        end
    end

    // ========================================================================
    // Device under test
    // ========================================================================
    logic [3:0]  xoff_p;
    logic        sdram_clk_pin, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
    logic [1:0]  sdram_ba;
    logic [12:0] sdram_a;
    wire  [31:0] sdram_dq;
    logic [3:0]  sdram_dqm;
    logic        rgmii_txc, rgmii_tx_ctl;
    logic [3:0]  rgmii_txd;
    logic        rgmii_rxc, rgmii_rx_ctl;
    logic [3:0]  rgmii_rxd;
    logic        mdc, phy_reset_n;
    wire         program_n;
    logic [5:0]  led;
    logic        flash_cs_n, flash_mosi, flash_miso;

    trc_top dut (
        .clk_25m       (clk_25m),
        .link_a_clk_p  (link_a_clk),
        .link_b_clk_p  (link_b_clk),
        .lane_p        (24'h0),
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

    pullup (program_n);

    // PHY reset shortened
    // The 10 ms PHY reset is held by a force for 20 us after the core
    // reset, as in the top-level testbench.
    initial begin
        force dut.phy_reset_active = 1'b1;
        wait (dut.core_rst_n === 1'b1);
        #20us;
        force dut.phy_reset_active = 1'b0;
    end

    // ========================================================================
    // Emulator halt
    // ========================================================================
    // Any XOFF output halts every board, as in the top-level testbench
    always @(xoff_p) trc_rate_set_xoff(int'(|xoff_p));

    // ========================================================================
    // Ethernet host
    // ========================================================================
    trc_rgmii_host #(
        .LOG_FILE ("host_datagrams.hex"),
        .WINDOW   (4096)
    ) host (
        .rgmii_rxc    (rgmii_rxc),
        .rgmii_rxd    (rgmii_rxd),
        .rgmii_rx_ctl (rgmii_rx_ctl),
        .rgmii_txc    (rgmii_txc),
        .rgmii_txd    (rgmii_txd),
        .rgmii_tx_ctl (rgmii_tx_ctl)
    );

    // A paced host must not answer status datagrams with a full window
    initial begin
        host.resend_on_gap = 1'b1;
        wait (settings_ready);
        host.auto_credit = drain_rate_kbs == 0;
    end

    // Register requests, one outstanding, retried after 100 us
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

    // Host credits
    // At line rate every credit grants the host window past the last slot
    // received. A paced host grants up to the slots its rate has earned.
    bit     credits_running = 1'b0;
    longint paced_limit     = 0;

    initial begin
        realtime started;
        wait (credits_running);
        started = $realtime;
        forever begin
            #(credit_period_us * 1us);
            if (!credits_running) continue;
            if (drain_rate_kbs == 0) begin
                host.send_credit();
            end else begin
                paced_limit = longint'((($realtime - started) / 1us) * drain_rate_kbs / 1008000.0);
                host.credits_sent++;
                host.send_log_port(8'h11, host.session, host.next_sequence, 32'(paced_limit), 32'h0);
            end
        end
    end

    // ========================================================================
    // SDRAM and flash
    // ========================================================================
    logic [31:0] model_dq;
    logic        model_dq_oe;
    int          sdram_errors, sdram_refreshes;

    // The board delays clock, command and data alike by 3.5 ns on the way
    // out, which leaves the device's view unchanged. The model therefore
    // takes the pins directly, and the whole round trip is charged to the
    // return path.
    trc_sdram_model #(.VERBOSE(1'b0)) sdram_device (
        .clk              (sdram_clk_pin),
        .cke              (sdram_cke),
        .cs_n             (sdram_cs_n),
        .ras_n            (sdram_ras_n),
        .cas_n            (sdram_cas_n),
        .we_n             (sdram_we_n),
        .ba               (sdram_ba),
        .a                (sdram_a),
        .dq_in            (sdram_dq),
        .controller_dq_oe (dut.sdram.sdram_dq_oe),
        .dqm              (sdram_dqm),
        .dq_out           (model_dq),
        .dq_oe            (model_dq_oe),
        .error_count      (sdram_errors),
        .refresh_count    (sdram_refreshes)
    );

    // Return path
    // Read data leave the model with its clock, 6.25 ns after an sdram_clk
    // rising edge, and the board's round trip of 3.5 ns out and 5.5 ns back
    // brings them to the capture flops 4.75 ns before the edge that takes
    // them. Any round trip between 8.75 and 13.75 ns gives the same captured
    // words, so they are passed on at the falling edge of sdram_clk, which
    // costs no time step of its own.
    logic [31:0] returned_dq;
    logic        returned_oe;

    always @(negedge dut.sdram_clk) begin
        returned_dq <= model_dq;
        returned_oe <= model_dq_oe;
    end

    assign sdram_dq = returned_oe ? returned_dq : 32'hzzzz_zzzz;

    trc_spi_flash flash_device (
        .sck  (dut.regs.flash.flash_clock.mclk_pin),
        .cs_n (flash_cs_n),
        .mosi (flash_mosi),
        .miso (flash_miso)
    );

    // ========================================================================
    // Observation
    // ========================================================================
    // Ring fill is counted in 1 KiB slots on sdram_clk, XOFF in link clock
    // edges of either side.
    int     peak_fill    = 0;
    longint xoff_cycles [4] = '{0, 0, 0, 0};
    int     xoff_raised  = 0;
    bit     spill_xoff_seen = 1'b0;

    always @(posedge dut.sdram_clk)
        if (int'(dut.spill.manager.fill) > peak_fill) peak_fill = int'(dut.spill.manager.fill);

    always @(posedge link_a_clk or posedge link_b_clk)
        for (int index = 0; index < 4; index++) if (xoff_p[index] === 1'b1) xoff_cycles[index]++;

    always @(posedge (|xoff_p)) begin
        xoff_raised++;
        $display("tb: XOFF raised %t, ring fill %0d slots, spill XOFF %0d", $realtime,
                 dut.spill.manager.fill, dut.spill_xoff);
    end

    always @(posedge dut.spill_xoff) spill_xoff_seen = 1'b1;

    // Progress and simulator speed, with core_clk cycles as the unit
    longint core_cycles = 0;

    always @(posedge dut.core_clk) core_cycles++;

    initial begin
        longint words;
        wait (settings_ready);
        forever begin
            #(progress_us * 1us);
            words = 0;
            for (int lane = 0; lane < LANES; lane++) words += trc_rate_lane_figure(lane, 1);
            $display("PROGRESS %0d us core_cycles %0d stream_words %0d log_datagrams %0d fill %0d xoff %0d",
                     longint'($realtime / 1us), core_cycles, words, host.log_datagrams,
                     dut.spill.manager.fill, |xoff_p);
            $fflush();
        end
    end

    // ========================================================================
    // Card set-up
    // ========================================================================
    task automatic configure();
        logic [63:0] operations [$];
        logic [31:0] values [$];

        wait (dut.rx_rst_n === 1'b1 && dut.tx_rst_n === 1'b1);
        #2us;
        host.send_arp_request();
        wait (host.arp_replies > 0);

        operations.push_back({OP_READ, 8'h00, REG_ID, 32'h0});
        operations.push_back({OP_WRITE, 8'h00, REG_SLOT_TIMEOUT, 32'd50});
        operations.push_back({OP_WRITE, 8'h00, REG_STATUS_INTERVAL, 32'd20});
        operations.push_back({OP_WRITE, 8'h00, REG_PRE_LENGTH, 32'd256});
        operations.push_back({OP_WRITE, 8'h00, REG_POST_LENGTH, 32'd64});
        operations.push_back({OP_WRITE, 8'h00, REG_SPILL_RAISE, 32'(spill_raise)});
        operations.push_back({OP_WRITE, 8'h00, REG_SPILL_RELEASE, 32'(spill_release)});
        register_access(operations, values);
        if (values.size() != 0 && values[0] != 32'h5452_4331)
            fail($sformatf("ID reads 0x%08x", values[0]));
        $display("tb: card configured %t, SPILL_RAISE %0d, SPILL_RELEASE %0d", $realtime,
                 spill_raise, spill_release);
    endtask

    initial begin
        wait (settings_ready);
        configure();
        host.open_session(16'h0001);
        credits_running = 1'b1;
    end

    // ========================================================================
    // End of run
    // ========================================================================
    task automatic read_counters();
        int          file;
        logic [63:0] operations [$];
        logic [31:0] values [$];
        logic [31:0] counters [LANES][COUNTER_COUNT];

        for (int lane = 0; lane < LANES; lane += 4) begin
            operations.delete();
            for (int offset = 0; offset < 4; offset++)
                for (int counter = 0; counter < COUNTER_COUNT; counter++)
                    operations.push_back({OP_READ, 8'h00,
                                          REG_LANE_COUNTERS + 16'((lane + offset) * 64) + 16'(COUNTER_OFFSET[counter]),
                                          32'h0});
            register_access(operations, values);
            for (int offset = 0; offset < 4; offset++)
                for (int counter = 0; counter < COUNTER_COUNT; counter++)
                    counters[lane + offset][counter] = values.size() > offset * COUNTER_COUNT + counter
                                                     ? values[offset * COUNTER_COUNT + counter] : 32'hFFFF_FFFF;
        end

        file = $fopen({out_dir, "/counters.json"}, "w");
        $fdisplay(file, "{");
        for (int lane = 0; lane < LANES; lane++) begin
            $fwrite(file, " \"%0d\": {", lane);
            for (int counter = 0; counter < COUNTER_COUNT; counter++)
                $fwrite(file, "\"%s\": %0d, ", COUNTER_NAME[counter], counters[lane][counter]);
            $fwrite(file, "\"WORDS_SENT\": %0d, \"STREAM_WORDS\": %0d, \"HALTS\": %0d, \"HALT_LATENCY\": %0d, ",
                    trc_rate_lane_figure(lane, 0), trc_rate_lane_figure(lane, 1), trc_rate_lane_figure(lane, 2),
                    trc_rate_lane_figure(lane, 3));
            $fwrite(file, "\"HALTED_WORDS\": %0d", trc_rate_lane_figure(lane, 4));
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
    endtask

    initial begin
        int      last_count;
        realtime last_change;

        wait (settings_ready);
        #1us;
        while (!trc_rate_finished()) #10us;
        $display("tb: stimulus sent %t", $realtime);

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

        $display("tb: log datagrams %0d, status datagrams %0d, credits sent %0d",
                 host.log_datagrams, host.status_datagrams, host.credits_sent);
        $display("tb: XOFF cycles %0d %0d %0d %0d, raised %0d times, spill XOFF %0d",
                 xoff_cycles[0], xoff_cycles[1], xoff_cycles[2], xoff_cycles[3], xoff_raised, spill_xoff_seen);
        $display("tb: peak ring fill %0d slots", peak_fill);
        $display("tb: core cycles %0d", core_cycles);
        $display("tb: SDRAM refreshes %0d, timing violations %0d", sdram_refreshes, sdram_errors);
        if (sdram_errors != 0) fail($sformatf("%0d SDRAM timing violations", sdram_errors));
        if (host.fcs_failures != 0 || host.header_failures != 0)
            fail($sformatf("host saw %0d FCS and %0d header failures", host.fcs_failures, host.header_failures));
        if (error_count != 0) $fatal(1, "TB RESULT: FAIL %0d errors", error_count);
        $display("TB RESULT: PASS %t", $realtime);
        $finish;
    end

    initial begin
        wait (settings_ready);
        #(timeout_ms * 1ms);
        $fatal(1, "TB RESULT: FAIL time-out after %0d ms", timeout_ms);
    end

endmodule
