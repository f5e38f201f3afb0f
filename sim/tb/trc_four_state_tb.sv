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
    wire        mdc, phy_reset_n, flash_cs_n, flash_mosi;
    wire [5:0]  led;
    wire        program_n;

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
        .rgmii_rx_ctl  (1'b0),
        .rgmii_rxd     (4'h0),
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
    // Check
    // ========================================================================
    // PLL 1 locks after 8 us and every domain but the receive path has left
    // reset by 15 us, so sampling starts at 20 us. The receive path waits for
    // the 10 ms PHY reset and drives no control output.
    integer start_us = 20;
    integer stop_us  = 60;
    integer bad      = 0;
    integer samples  = 0;

    initial begin
        if (!$value$plusargs("start_us=%d", start_us)) start_us = 20;
        if (!$value$plusargs("stop_us=%d", stop_us)) stop_us = 60;
        #(start_us * 1000.0);
        while ($realtime < stop_us * 1000.0) begin
            #10;
            samples = samples + 1;
            if ((^{xoff_p, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n,
                   rgmii_tx_ctl, phy_reset_n, program_n}) === 1'bx) begin
                if (bad < 10)
                    $display("ERROR %0t ns: xoff %b cke %b cs %b ras %b cas %b we %b tx_ctl %b phy_reset %b programn %b",
                             $realtime, xoff_p, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n,
                             rgmii_tx_ctl, phy_reset_n, program_n);
                bad = bad + 1;
            end
        end
        $display("four-state: %0d samples from %0d us to %0d us, %0d with an unknown control output",
                 samples, start_us, stop_us, bad);
        if (bad == 0) $display("TB RESULT: PASS");
        else          $display("TB RESULT: FAIL");
        $finish;
    end

endmodule
