// ============================================================================
// trc_four_state_tb.sv
// Unknown-value check of trc_top control outputs
// ============================================================================

module trc_four_state_tb;

    // ========================================================================
    // Clocks and pins
    // ========================================================================
    reg clk_25m = 1'b0, link_a_clk = 1'b0, link_b_clk = 1'b0, rgmii_rxc = 1'b0;

    always #20.0004 clk_25m    = !clk_25m;
    always #2.5     link_a_clk = !link_a_clk;
    always #4       rgmii_rxc  = !rgmii_rxc;

    initial begin
        #1.3;
        forever #2.5 link_b_clk = !link_b_clk;
    end

    // Lanes repeat K28.5 at both disparities, so the receivers see commas
    // but never a heartbeat and stay in training.
    localparam [19:0] COMMAS = 20'b0011111010_1100000101;

    reg [23:0] lane_p = 24'h0;
    integer    lane_bit = 0;

    initial begin
        #0.9;
        forever begin
            #2.5;
            lane_p   = {24{COMMAS[19 - lane_bit]}};
            lane_bit = (lane_bit + 1) % 20;
        end
    end

    wire [3:0]  xoff_p;
    wire        sdram_clk_pin, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
    wire [1:0]  sdram_ba;
    wire [12:0] sdram_a;
    wire [31:0] sdram_dq;
    wire [3:0]  sdram_dqm;
    wire        rgmii_txc, rgmii_tx_ctl;
    wire [3:0]  rgmii_txd;
    wire        mdc, mdio, phy_reset_n, flash_cs_n, flash_mosi;
    wire [5:0]  led;
    wire        program_n;

    // PROGRAMN and MDIO have pull-ups on the board, so a released pin reads
    // high and only an unknown drive reads as x.
    pullup (program_n);
    pullup (mdio);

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
        .rgmii_rx_ctl  (1'b0),
        .rgmii_rxd     (4'h0),
        .mdc           (mdc),
        .mdio          (mdio),
        .phy_reset_n   (phy_reset_n),
        .program_n     (program_n),
        .led           (led),
        .flash_cs_n    (flash_cs_n),
        .flash_mosi    (flash_mosi),
        .flash_miso    (1'b0)
    );

    // ========================================================================
    // Control outputs
    // ========================================================================
    localparam integer OUTPUTS = 16;

    function automatic [8*13-1:0] output_name(input integer index);
        case (index)
            0:       output_name = "xoff_p";
            1:       output_name = "sdram_cke";
            2:       output_name = "sdram_cs_n";
            3:       output_name = "sdram_ras_n";
            4:       output_name = "sdram_cas_n";
            5:       output_name = "sdram_we_n";
            6:       output_name = "sdram_dqm";
            7:       output_name = "sdram_clk_pin";
            8:       output_name = "rgmii_txc";
            9:       output_name = "rgmii_tx_ctl";
            10:      output_name = "mdc";
            11:      output_name = "mdio";
            12:      output_name = "phy_reset_n";
            13:      output_name = "program_n";
            14:      output_name = "led";
            default: output_name = "flash_cs_n";
        endcase
    endfunction

    // One bit per output, set while any of its bits is x or z
    wire [OUTPUTS-1:0] unknown;

    assign unknown[0]  = ^xoff_p === 1'bx;
    assign unknown[1]  = ^sdram_cke === 1'bx;
    assign unknown[2]  = ^sdram_cs_n === 1'bx;
    assign unknown[3]  = ^sdram_ras_n === 1'bx;
    assign unknown[4]  = ^sdram_cas_n === 1'bx;
    assign unknown[5]  = ^sdram_we_n === 1'bx;
    assign unknown[6]  = ^sdram_dqm === 1'bx;
    assign unknown[7]  = ^sdram_clk_pin === 1'bx;
    assign unknown[8]  = ^rgmii_txc === 1'bx;
    assign unknown[9]  = ^rgmii_tx_ctl === 1'bx;
    assign unknown[10] = ^mdc === 1'bx;
    assign unknown[11] = ^mdio === 1'bx;
    assign unknown[12] = ^phy_reset_n === 1'bx;
    assign unknown[13] = ^program_n === 1'bx;
    assign unknown[14] = ^led === 1'bx;
    assign unknown[15] = ^flash_cs_n === 1'bx;

    // ========================================================================
    // Check
    // ========================================================================
    // Sampling starts settle_us after the core, SDRAM and transmit resets
    // have all been released and lasts window_us. The lane resets have no
    // name in the netlist and are released about 0.5 us after the core
    // reset. The receive path waits for the 10 ms PHY reset and drives no
    // control output.
    integer settle_us   = 5;
    integer window_us   = 40;
    integer deadline_us = 60;
    integer samples     = 0;
    integer bad         = 0;
    integer index;
    real    released_ns = 0.0;
    real    first_unknown [0:OUTPUTS-1];
    real    window_first  [0:OUTPUTS-1];
    integer unknown_count [0:OUTPUTS-1];

    reg     checking    = 1'b0;
    integer glitches    = 0;

    initial begin
        for (index = 0; index < OUTPUTS; index = index + 1) begin
            first_unknown[index] = -1.0;
            window_first[index]  = -1.0;
            unknown_count[index] = 0;
        end
    end

    // Unknown values before the window are reported but do not fail. Every
    // output reads x for an instant at time zero, so the record starts 1 ns
    // later. In the window, every change to an unknown value counts, also
    // between samples.
    initial begin : power_up
        integer slot;
        #1;
        for (slot = 0; slot < OUTPUTS; slot = slot + 1)
            if (unknown[slot]) first_unknown[slot] = $realtime;
    end

    always @(unknown) begin : events
        integer slot;
        if (checking && unknown != 0) glitches = glitches + 1;
        for (slot = 0; slot < OUTPUTS; slot = slot + 1) begin
            if (unknown[slot] && first_unknown[slot] < 0.0 && $realtime >= 1.0) first_unknown[slot] = $realtime;
            if (unknown[slot] && checking && window_first[slot] < 0.0) window_first[slot] = $realtime;
        end
    end

    initial begin
        if (!$value$plusargs("settle_us=%d", settle_us)) settle_us = 5;
        if (!$value$plusargs("window_us=%d", window_us)) window_us = 40;

        // Resets
        fork
            wait (dut.core_rst_n === 1'b1 && dut.sdram_rst_n === 1'b1 && dut.tx_rst_n === 1'b1);
            #(deadline_us * 1000.0);
        join_any
        disable fork;
        if (!(dut.core_rst_n === 1'b1 && dut.sdram_rst_n === 1'b1 && dut.tx_rst_n === 1'b1)) begin
            $display("ERROR resets core %b sdram %b tx %b still asserted at %0d us",
                     dut.core_rst_n, dut.sdram_rst_n, dut.tx_rst_n, deadline_us);
            $display("TB RESULT: FAIL");
            $finish;
        end
        released_ns = $realtime;
        for (index = 0; index < OUTPUTS; index = index + 1)
            if (first_unknown[index] >= 0.0)
                $display("four-state: %0s unknown from %0.1f ns, before the window", output_name(index),
                         first_unknown[index]);

        // Window
        #(settle_us * 1000.0);
        checking = 1'b1;
        for (index = 0; index < OUTPUTS; index = index + 1)
            if (unknown[index]) window_first[index] = $realtime;
        while ($realtime < released_ns + (settle_us + window_us) * 1000.0) begin
            #10;
            samples = samples + 1;
            for (index = 0; index < OUTPUTS; index = index + 1)
                if (unknown[index]) unknown_count[index] = unknown_count[index] + 1;
            if (unknown != 0) begin
                if (bad < 10)
                    $display("ERROR %0t ns: xoff %b cke %b cs %b ras %b cas %b we %b dqm %b clk %b txc %b tx_ctl %b mdc %b mdio %b phy_reset %b programn %b led %b flash_cs %b",
                             $realtime, xoff_p, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n,
                             sdram_dqm, sdram_clk_pin, rgmii_txc, rgmii_tx_ctl, mdc, mdio, phy_reset_n,
                             program_n, led, flash_cs_n);
                bad = bad + 1;
            end
        end

        // Result
        checking = 1'b0;
        $display("four-state: resets released at %0.1f us, %0d samples from %0.1f us to %0.1f us",
                 released_ns / 1000.0, samples, released_ns / 1000.0 + settle_us,
                 released_ns / 1000.0 + settle_us + window_us);
        for (index = 0; index < OUTPUTS; index = index + 1)
            if (window_first[index] >= 0.0)
                $display("  %0s: %0d unknown samples, first unknown at %0.1f ns", output_name(index),
                         unknown_count[index], window_first[index]);
        $display("four-state: %0d samples and %0d changes with an unknown control output", bad, glitches);
        if (samples > 0 && bad == 0 && glitches == 0) $display("TB RESULT: PASS");
        else                         $display("TB RESULT: FAIL");
        $finish;
    end

endmodule
