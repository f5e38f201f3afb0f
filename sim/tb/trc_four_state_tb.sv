// ============================================================================
// trc_four_state_tb.sv
// Unknown-value check of trc_top control outputs under traffic
// ============================================================================

module trc_four_state_tb;

    // ========================================================================
    // Clocks
    // ========================================================================
    reg clk_25m = 1'b0, link_a_clk = 1'b0, link_b_clk = 1'b0;

    always #20.0004 clk_25m = !clk_25m;

    initial begin
        #0.7;
        forever #2.5 link_a_clk = !link_a_clk;
    end

    initial begin
        #3.1;
        forever #2.5 link_b_clk = !link_b_clk;
    end

    // ========================================================================
    // Device under test
    // ========================================================================
    wire [23:0] lane_p;
    wire [3:0]  xoff_p;
    wire        sdram_clk_pin, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
    wire [1:0]  sdram_ba;
    wire [12:0] sdram_a;
    wire [31:0] sdram_dq;
    wire [3:0]  sdram_dqm;
    wire        rgmii_txc, rgmii_tx_ctl;
    wire [3:0]  rgmii_txd;
    wire        rgmii_rxc, rgmii_rx_ctl;
    wire [3:0]  rgmii_rxd;
    wire        mdc, phy_reset_n, flash_cs_n, flash_mosi;
    wire [5:0]  led;
    wire        program_n;

    // PROGRAMN has a pull-up on the board, so a released pin reads high
    pullup (program_n);

    trc_top dut (
        .clk_25m       (clk_25m),
        .link_a_clk_p  (link_a_clk),
        .link_b_clk_p  (link_b_clk),
        .lane_p        (lane_p),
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
        .flash_miso    (1'b0)
    );

    // ========================================================================
    // Internal nets
    // ========================================================================
    wire core_rst_n  = dut.core_rst_n;
    wire sdram_rst_n = dut.sdram_rst_n;
    wire tx_rst_n    = dut.tx_rst_n;
    wire rx_rst_n    = dut.rx_rst_n;
    wire core_clk    = dut.core_clk;
    wire sdram_clk   = dut.sdram_clk;
    wire tx_clk      = dut.tx_clk;
    wire lane_a_clk  = dut.lane_a_clk;
    wire lane_b_clk  = dut.lane_b_clk;

`ifdef NETLIST
    // Every DQ pad has its own output-enable register
    wire [31:0] dq_float = {
        dut.\sdram.dq_registers[31].float_pin , dut.\sdram.dq_registers[30].float_pin ,
        dut.\sdram.dq_registers[29].float_pin , dut.\sdram.dq_registers[28].float_pin ,
        dut.\sdram.dq_registers[27].float_pin , dut.\sdram.dq_registers[26].float_pin ,
        dut.\sdram.dq_registers[25].float_pin , dut.\sdram.dq_registers[24].float_pin ,
        dut.\sdram.dq_registers[23].float_pin , dut.\sdram.dq_registers[22].float_pin ,
        dut.\sdram.dq_registers[21].float_pin , dut.\sdram.dq_registers[20].float_pin ,
        dut.\sdram.dq_registers[19].float_pin , dut.\sdram.dq_registers[18].float_pin ,
        dut.\sdram.dq_registers[17].float_pin , dut.\sdram.dq_registers[16].float_pin ,
        dut.\sdram.dq_registers[15].float_pin , dut.\sdram.dq_registers[14].float_pin ,
        dut.\sdram.dq_registers[13].float_pin , dut.\sdram.dq_registers[12].float_pin ,
        dut.\sdram.dq_registers[11].float_pin , dut.\sdram.dq_registers[10].float_pin ,
        dut.\sdram.dq_registers[9].float_pin ,  dut.\sdram.dq_registers[8].float_pin ,
        dut.\sdram.dq_registers[7].float_pin ,  dut.\sdram.dq_registers[6].float_pin ,
        dut.\sdram.dq_registers[5].float_pin ,  dut.\sdram.dq_registers[4].float_pin ,
        dut.\sdram.dq_registers[3].float_pin ,  dut.\sdram.dq_registers[2].float_pin ,
        dut.\sdram.dq_registers[1].float_pin ,  dut.\sdram.dq_registers[0].float_pin };
    wire flash_sck = dut.\regs.flash.flash_clock .mclk_pin ;

    // PHY reset shortened
    // The 10 ms PHY reset is cut to 20 us by a force on the output of its
    // flip-flop. The netlist writer moves that output onto the named net,
    // because a force on an alias of it would not reach the logic.
    initial begin
        wait (core_rst_n === 1'b1);
        #20000;
        force dut.phy_reset_active = 1'b0;
    end

    // Planted fault, taken only when asked for
    // +plant_unknown_us=N holds the PHY reset flip-flop unknown for 100 ns
    // from N us, after the cut, so the run must fail on phy_reset_n.
    initial begin : plant
        integer plant_us;
        if ($value$plusargs("plant_unknown_us=%d", plant_us)) begin
            #(plant_us * 1000.0);
            $display("four-state: PHY reset flip-flop planted unknown at %0.3f us", $realtime / 1000.0);
            force dut.phy_reset_active = 1'bx;
            #100;
            force dut.phy_reset_active = 1'b0;
        end
    end
`else
    wire [31:0] dq_float  = {32{!dut.sdram.sdram_dq_oe}};
    wire        flash_sck = dut.regs.flash.flash_clock.mclk_pin;

    initial begin
        force dut.phy_reset_active = 1'b1;
        wait (core_rst_n === 1'b1);
        #20000;
        force dut.phy_reset_active = 1'b0;
    end
`endif

    // ========================================================================
    // Lanes
    // ========================================================================
    // The lanes start with the core reset release, as in the netlist runs of
    // trc_top_tb, because the lane resets have no name in the netlist.
    reg lanes_started = 1'b0;

    genvar lane;
    generate
        for (lane = 0; lane < 24; lane = lane + 1) begin : lanes
            trc_four_state_lane #(.LANE(lane)) source (
                .start  (lanes_started),
                .serial (lane_p[lane])
            );
        end
    endgenerate

    // ========================================================================
    // SDRAM
    // ========================================================================
    // Pins reach the device 3.5 ns after the pad registers, and read data
    // returns 5.5 ns after the device clock edge, as in trc_top_tb.
    wire        device_clk, device_cke, device_cs_n, device_ras_n, device_cas_n, device_we_n;
    wire [1:0]  device_ba;
    wire [12:0] device_a;
    wire [3:0]  device_dqm;
    wire [31:0] device_dq;
    wire [31:0] model_dq, returned_dq;
    wire        model_oe, returned_oe;

    assign #3.5 device_clk = sdram_clk_pin;
    assign #3.5 {device_cke, device_cs_n, device_ras_n, device_cas_n, device_we_n, device_ba, device_a, device_dqm} =
                {sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_ba, sdram_a, sdram_dqm};
    assign #3.5 device_dq = sdram_dq;

    trc_four_state_sdram sdram_device (
        .clk    (device_clk),
        .cke    (device_cke),
        .cs_n   (device_cs_n),
        .ras_n  (device_ras_n),
        .cas_n  (device_cas_n),
        .we_n   (device_we_n),
        .ba     (device_ba),
        .a      (device_a),
        .dqm    (device_dqm),
        .dq_in  (device_dq),
        .dq_out (model_dq),
        .dq_oe  (model_oe)
    );

    assign #5.5 returned_dq = model_dq;
    assign #5.5 returned_oe = model_oe;
    assign sdram_dq = returned_oe ? returned_dq : 32'hzzzz_zzzz;

    // ========================================================================
    // Ethernet host
    // ========================================================================
    wire host_start = rx_rst_n === 1'b1 && tx_rst_n === 1'b1;

    trc_four_state_host host (
        .start        (host_start),
        .rgmii_rxc    (rgmii_rxc),
        .rgmii_rxd    (rgmii_rxd),
        .rgmii_rx_ctl (rgmii_rx_ctl),
        .rgmii_txc    (rgmii_txc),
        .rgmii_txd    (rgmii_txd),
        .rgmii_tx_ctl (rgmii_tx_ctl)
    );

    // ========================================================================
    // Control outputs
    // ========================================================================
    // Each group is sampled once a cycle of the clock that launches it, half
    // a cycle after the launching edge. RGMII TX_CTL is sampled at both TXC
    // edges, where the PHY takes it, and the two pin clocks at both edges of
    // their source clock. Bank and address count only in command cycles.
    localparam integer GROUPS = 12;

    function [8*32-1:0] group_name(input integer group);
        case (group)
            0:       group_name = "xoff_p[1:0]";
            1:       group_name = "xoff_p[3:2]";
            2:       group_name = "SDRAM CKE CS RAS CAS WE DQM";
            3:       group_name = "SDRAM BA A of a command";
            4:       group_name = "SDRAM DQ output enables";
            5:       group_name = "sdram_clk_pin";
            6:       group_name = "rgmii_tx_ctl";
            7:       group_name = "rgmii_txc";
            8:       group_name = "flash_cs_n and SCK";
            9:       group_name = "program_n";
            10:      group_name = "phy_reset_n and mdc";
            default: group_name = "led";
        endcase
    endfunction

    function [8*32-1:0] clock_name(input integer group);
        case (group)
            0:       clock_name = "lane_a_clk";
            1:       clock_name = "lane_b_clk";
            2, 3, 4: clock_name = "sdram_clk";
            5:       clock_name = "sdram_clk, both edges";
            6:       clock_name = "rgmii_txc, both edges";
            7:       clock_name = "tx_clk, both edges";
            default: clock_name = "core_clk";
        endcase
    endfunction

    wire sdram_command = sdram_cs_n === 1'b0 && {sdram_ras_n, sdram_cas_n, sdram_we_n} !== 3'b111;

    wire [GROUPS-1:0] unknown;

    assign unknown[0]  = ^xoff_p[1:0] === 1'bx;
    assign unknown[1]  = ^xoff_p[3:2] === 1'bx;
    assign unknown[2]  = ^{sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_dqm} === 1'bx;
    assign unknown[3]  = sdram_command && ^{sdram_ba, sdram_a} === 1'bx;
    assign unknown[4]  = ^dq_float === 1'bx;
    assign unknown[5]  = ^sdram_clk_pin === 1'bx;
    assign unknown[6]  = ^rgmii_tx_ctl === 1'bx;
    assign unknown[7]  = ^rgmii_txc === 1'bx;
    assign unknown[8]  = ^{flash_cs_n, flash_sck} === 1'bx;
    assign unknown[9]  = ^program_n === 1'bx;
    assign unknown[10] = ^{phy_reset_n, mdc} === 1'bx;
    assign unknown[11] = ^led === 1'bx;

    // ========================================================================
    // Sampling
    // ========================================================================
    reg     checking = 1'b0;
    integer samples       [0:GROUPS-1];
    integer unknown_count [0:GROUPS-1];
    real    first_unknown [0:GROUPS-1];
    integer glitches = 0;
    integer group;

    initial begin
        for (group = 0; group < GROUPS; group = group + 1) begin
            samples[group]       = 0;
            unknown_count[group] = 0;
            first_unknown[group] = -1.0;
        end
    end

    task automatic sample(input integer index, input counted);
        if (checking && counted) begin
            samples[index] = samples[index] + 1;
            if (unknown[index]) begin
                if (unknown_count[index] == 0) first_unknown[index] = $realtime;
                unknown_count[index] = unknown_count[index] + 1;
                if (unknown_count[index] <= 3)
                    $display("ERROR %0.3f ns: %0s unknown, xoff %b cke %b cs %b ras %b cas %b we %b dqm %b ba %b a %b clk %b txc %b tx_ctl %b flash %b%b programn %b phy_reset %b mdc %b led %b",
                             $realtime, group_name(index), xoff_p, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n,
                             sdram_we_n, sdram_dqm, sdram_ba, sdram_a, sdram_clk_pin, rgmii_txc, rgmii_tx_ctl,
                             flash_cs_n, flash_sck, program_n, phy_reset_n, mdc, led);
            end
        end
    endtask

    always @(negedge lane_a_clk) sample(0, 1'b1);
    always @(negedge lane_b_clk) sample(1, 1'b1);

    always @(negedge sdram_clk) begin
        sample(2, 1'b1);
        sample(3, sdram_command);
        sample(4, 1'b1);
    end

    always @(sdram_clk) sample(5, 1'b1);
    always @(rgmii_txc) sample(6, 1'b1);
    always @(tx_clk)    sample(7, 1'b1);

    always @(negedge core_clk) begin
        sample(8, 1'b1);
        sample(9, 1'b1);
        sample(10, 1'b1);
        sample(11, 1'b1);
    end

    // Every change to an unknown value also counts, between samples too.
    // Bank and address are left out, because they may float between
    // commands.
    always @(unknown) if (checking && (unknown & ~12'h008) != 0) glitches = glitches + 1;

    // ========================================================================
    // Run
    // ========================================================================
    integer busy_words  = 0;
    integer events      = 0;
    integer quiet_us    = 60;
    integer deadline_us = 1500;
    integer total       = 0;
    integer bad         = 0;
    integer last_count;
    real    released_ns = 0.0;
    real    last_change;
    reg     failed      = 1'b0;

    task report;
        begin
            checking = 1'b0;
            $display("four-state: traffic %0d log datagrams, %0d status datagrams, %0d register responses, %0d credits, events logged %0d of %0d, lost %0d",
                     host.log_datagrams, host.status_datagrams, host.responses, host.credits_sent,
                     host.events_logged, events, host.events_lost);
            $display("four-state: %0d frames with unknown bytes, %0d bad frames, %0d SDRAM rows folded",
                     host.unknown_frames, host.bad_frames, sdram_device.folded);
            $display("four-state: samples from %0.3f us to %0.3f us", released_ns / 1000.0, $realtime / 1000.0);
            for (group = 0; group < GROUPS; group = group + 1) begin
                total = total + samples[group];
                bad   = bad + unknown_count[group];
                if (unknown_count[group] == 0)
                    $display("  %0s, %0d samples on %0s, none unknown", group_name(group), samples[group],
                             clock_name(group));
                else
                    $display("  %0s, %0d samples on %0s, %0d unknown from %0.3f ns", group_name(group),
                             samples[group], clock_name(group), unknown_count[group], first_unknown[group]);
                if (samples[group] == 0) failed = 1'b1;
            end
            $display("four-state: %0d samples, %0d unknown, %0d changes to an unknown value", total, bad, glitches);
            if (host.log_datagrams == 0 || host.events_logged == 0) begin
                $display("ERROR no event reached the log, so the outputs were not seen under traffic");
                failed = 1'b1;
            end
            if (bad != 0 || glitches != 0) failed = 1'b1;
            if (failed) $display("TB RESULT: FAIL");
            else        $display("TB RESULT: PASS");
            $fflush;
            $finish;
        end
    endtask

    // The cut must reach the PHY reset pin, or the receive reset never ends
    // and the host model never starts.
    initial begin
        wait (core_rst_n === 1'b1);
        #21000;
        if (phy_reset_n !== 1'b1) begin
            $display("ERROR phy_reset_n is %b 1 us after the PHY reset was cut", phy_reset_n);
            failed = 1'b1;
            report;
        end
    end

    initial begin
        if ($value$plusargs("deadline_us=%d", deadline_us)) ;
        #(deadline_us * 1000.0);
        $display("ERROR run passed its deadline of %0d us", deadline_us);
        failed = 1'b1;
        report;
    end

`ifdef NETLIST
    // Waveform window to trace an unknown value, taken only when asked for.
    // +dump_pins keeps it to the testbench nets and the host model.
    initial begin : waveform
        integer from_us;
        integer length_us;
        length_us = 2;
        if ($value$plusargs("dump_from_us=%d", from_us)) begin
            if ($value$plusargs("dump_us=%d", length_us)) ;
            #(from_us * 1000.0);
            $dumpfile("four_state.vcd");
            if ($test$plusargs("dump_pins")) begin
                $dumpvars(1, trc_four_state_tb);
                $dumpvars(1, host);
            end else begin
                $dumpvars(0, dut);
            end
            #(length_us * 1000.0);
            $dumpoff;
        end
    end
`endif

    // Progress, with the running totals in case the run is cut short
    initial begin : progress
        integer sum;
        integer unknown_sum;
        integer index;
        forever begin
            #50000;
            sum         = 0;
            unknown_sum = 0;
            for (index = 0; index < GROUPS; index = index + 1) begin
                sum         = sum + samples[index];
                unknown_sum = unknown_sum + unknown_count[index];
            end
            $display("four-state: %0.0f us, lane 0 at word %0d, %0d log datagrams, %0d samples, %0d unknown",
                     $realtime / 1000.0, lanes[0].source.sent, host.log_datagrams, sum, unknown_sum);
            $fflush;
        end
    end

    initial begin
        if (!$value$plusargs("busy_words=%d", busy_words)) $fatal(1, "+busy_words=N is required");
        if (!$value$plusargs("events=%d", events)) $fatal(1, "+events=N is required");
        if ($value$plusargs("quiet_us=%d", quiet_us)) ;

        // Resets
        wait (core_rst_n === 1'b1);
        lanes_started = 1'b1;
        wait (core_rst_n === 1'b1 && sdram_rst_n === 1'b1 && tx_rst_n === 1'b1);
        released_ns = $realtime;
        checking    = 1'b1;
        $display("four-state: core, SDRAM and transmit resets released at %0.3f us", released_ns / 1000.0);

        // Traffic
        // The lanes send their last record word busy_words after the core
        // reset release, and the log is drained once the host has seen no
        // log datagram for quiet_us.
        wait (host.configuration_done === 1'b1);
        if (host.configured !== 1'b1) failed = 1'b1;
        else $display("four-state: card configured, ID 0x%08x, at %0.3f us", host.card_id, $realtime / 1000.0);
        while (lanes[0].source.sent < busy_words) #1000;
        $display("four-state: lanes sent their streams at %0.3f us, %0d log datagrams so far", $realtime / 1000.0,
                 host.log_datagrams);
        last_count  = -1;
        last_change = $realtime;
        while ($realtime - last_change < quiet_us * 1000.0) begin
            if (host.log_datagrams != last_count) begin
                last_count  = host.log_datagrams;
                last_change = $realtime;
            end
            #1000;
        end
        if (host.configured === 1'b1) begin
            host.counters_wanted = 1'b1;
            wait (host.counters_read === 1'b1);
        end
        report;
    end

endmodule
