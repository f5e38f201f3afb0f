// ============================================================================
// trc_clocks.sv
// PLLs, link clock dividers and domain resets
// ============================================================================

module trc_clocks (
    input  logic       clk_25m,
    input  logic       link_a_clk,
    input  logic       link_b_clk,
    input  logic       rx_clk,

    input  logic [3:0] reset_request,
    input  logic       phy_reset_active,

    output logic       core_clk,
    output logic       tx_clk,
    output logic       tx_clk_90,
    output logic       sdram_clk,
    output logic       sdram_clk_shifted,
    output logic       lane_a_clk,
    output logic       lane_a_eclk,
    output logic       lane_b_clk,
    output logic       lane_b_eclk,

    output logic       core_rst_n,
    output logic       tx_rst_n,
    output logic       rx_rst_n,
    output logic       sdram_rst_n,
    output logic       lane_a_rst_n,
    output logic       lane_b_rst_n,
    output logic [1:0] lane_hold_n,
    output logic [23:0] lane_freeze_n,

    output logic       core_pll_locked,
    output logic       sdram_pll_locked,
    output logic [1:0] link_present,
    output logic       rx_clock_present
);

    // ------------------------------------------------------------------------
    // PLL 1: core and transmit clocks
    // ------------------------------------------------------------------------
    // VCO 750 MHz = 25 MHz x CLKFB_DIV 3 x CLKOP_DIV 10, with CLKOP as feedback.
    // CPHASE counts VCO cycles with DIV - 1 as zero phase, FPHASE eighths of one.
    // CLKOS2 is 1.5 VCO cycles (2 ns, 90 degrees) behind CLKOS for TXC.
    logic core_lock_raw;

    (* FREQUENCY_PIN_CLKI = "25" *)
    (* FREQUENCY_PIN_CLKOP = "75" *)
    (* FREQUENCY_PIN_CLKOS = "125" *)
    (* FREQUENCY_PIN_CLKOS2 = "125" *)
    (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *)
    (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
    EHXPLLL #(
        .CLKI_DIV         (1),
        .CLKFB_DIV        (3),
        .FEEDBK_PATH      ("CLKOP"),
        .CLKOP_ENABLE     ("ENABLED"),
        .CLKOP_DIV        (10),
        .CLKOP_CPHASE     (9),
        .CLKOP_FPHASE     (0),
        .CLKOS_ENABLE     ("ENABLED"),
        .CLKOS_DIV        (6),
        .CLKOS_CPHASE     (5),
        .CLKOS_FPHASE     (0),
        .CLKOS2_ENABLE    ("ENABLED"),
        .CLKOS2_DIV       (6),
        .CLKOS2_CPHASE    (6),
        .CLKOS2_FPHASE    (4),
        .CLKOS3_ENABLE    ("DISABLED"),
        .PLLRST_ENA       ("DISABLED"),
        .INTFB_WAKE       ("DISABLED"),
        .STDBY_ENABLE     ("DISABLED"),
        .DPHASE_SOURCE    ("DISABLED"),
        .OUTDIVIDER_MUXA  ("DIVA"),
        .OUTDIVIDER_MUXB  ("DIVB"),
        .OUTDIVIDER_MUXC  ("DIVC"),
        .OUTDIVIDER_MUXD  ("DIVD")
    ) core_pll (
        .CLKI         (clk_25m),
        .CLKFB        (core_clk),
        .PHASESEL1    (1'b0),
        .PHASESEL0    (1'b0),
        .PHASEDIR     (1'b1),
        .PHASESTEP    (1'b1),
        .PHASELOADREG (1'b1),
        .STDBY        (1'b0),
        .PLLWAKESYNC  (1'b0),
        .RST          (1'b0),
        .ENCLKOP      (1'b0),
        .ENCLKOS      (1'b0),
        .ENCLKOS2     (1'b0),
        .ENCLKOS3     (1'b0),
        .CLKOP        (core_clk),
        .CLKOS        (tx_clk),
        .CLKOS2       (tx_clk_90),
        .CLKOS3       (),
        .LOCK         (core_lock_raw),
        .INTLOCK      (),
        .REFCLK       (),
        .CLKINTFB     ()
    );

    // ------------------------------------------------------------------------
    // PLL 2: SDRAM clocks
    // ------------------------------------------------------------------------
    // VCO 600 MHz = 25 MHz x CLKFB_DIV 4 x CLKOP_DIV 6. CLKOS is 3.75 VCO
    // cycles (6.25 ns, 225 degrees) late and clocks only the SDRAM clock pin.
    // 180 degrees leaves no hold margin on the read capture.
    logic sdram_lock_raw;

    (* FREQUENCY_PIN_CLKI = "25" *)
    (* FREQUENCY_PIN_CLKOP = "100" *)
    (* FREQUENCY_PIN_CLKOS = "100" *)
    (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *)
    (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
    EHXPLLL #(
        .CLKI_DIV         (1),
        .CLKFB_DIV        (4),
        .FEEDBK_PATH      ("CLKOP"),
        .CLKOP_ENABLE     ("ENABLED"),
        .CLKOP_DIV        (6),
        .CLKOP_CPHASE     (5),
        .CLKOP_FPHASE     (0),
        .CLKOS_ENABLE     ("ENABLED"),
        .CLKOS_DIV        (6),
        .CLKOS_CPHASE     (8),
        .CLKOS_FPHASE     (6),
        .CLKOS2_ENABLE    ("DISABLED"),
        .CLKOS3_ENABLE    ("DISABLED"),
        .PLLRST_ENA       ("DISABLED"),
        .INTFB_WAKE       ("DISABLED"),
        .STDBY_ENABLE     ("DISABLED"),
        .DPHASE_SOURCE    ("DISABLED"),
        .OUTDIVIDER_MUXA  ("DIVA"),
        .OUTDIVIDER_MUXB  ("DIVB"),
        .OUTDIVIDER_MUXC  ("DIVC"),
        .OUTDIVIDER_MUXD  ("DIVD")
    ) sdram_pll (
        .CLKI         (clk_25m),
        .CLKFB        (sdram_clk),
        .PHASESEL1    (1'b0),
        .PHASESEL0    (1'b0),
        .PHASEDIR     (1'b1),
        .PHASESTEP    (1'b1),
        .PHASELOADREG (1'b1),
        .STDBY        (1'b0),
        .PLLWAKESYNC  (1'b0),
        .RST          (1'b0),
        .ENCLKOP      (1'b0),
        .ENCLKOS      (1'b0),
        .ENCLKOS2     (1'b0),
        .ENCLKOS3     (1'b0),
        .CLKOP        (sdram_clk),
        .CLKOS        (sdram_clk_shifted),
        .CLKOS2       (),
        .CLKOS3       (),
        .LOCK         (sdram_lock_raw),
        .INTLOCK      (),
        .REFCLK       (),
        .CLKINTFB     ()
    );

    // ------------------------------------------------------------------------
    // Core reset
    // ------------------------------------------------------------------------
    // Configuration clears the synchronizer chain, which gives the power-on
    // reset until PLL 1 has locked and core_clk has run three cycles.
    trc_reset_sync core_reset (
        .clk         (core_clk),
        .clr_n       (core_lock_raw),
        .async_rst_n (core_lock_raw),
        .rst_n       (core_rst_n)
    );

    logic core_clr_n;
    assign core_clr_n = core_rst_n;

    // Lock status
    trc_sync #(.WIDTH(2)) lock_status (
        .clk      (core_clk),
        .clr_n    (core_clr_n),
        .rst_n    (core_rst_n),
        .async_in ({sdram_lock_raw, core_lock_raw}),
        .sync_out ({sdram_pll_locked, core_pll_locked})
    );

    // ------------------------------------------------------------------------
    // Lane sides
    // ------------------------------------------------------------------------
    trc_link_clock side_a (
        .link_clk           (link_a_clk),
        .core_clk           (core_clk),
        .core_clr_n         (core_rst_n),
        .core_rst_in_n      (core_rst_n),
        .lane_reset_request (reset_request[0]),
        .lane_eclk          (lane_a_eclk),
        .lane_clk           (lane_a_clk),
        .lane_rst_n         (lane_a_rst_n),
        .lane_hold_n        (lane_hold_n[0]),
        .lane_freeze_n      (lane_freeze_n[11:0]),
        .present            (link_present[0]),
        .ready              ()
    );

    trc_link_clock side_b (
        .link_clk           (link_b_clk),
        .core_clk           (core_clk),
        .core_clr_n         (core_rst_n),
        .core_rst_in_n      (core_rst_n),
        .lane_reset_request (reset_request[1]),
        .lane_eclk          (lane_b_eclk),
        .lane_clk           (lane_b_clk),
        .lane_rst_n         (lane_b_rst_n),
        .lane_hold_n        (lane_hold_n[1]),
        .lane_freeze_n      (lane_freeze_n[23:12]),
        .present            (link_present[1]),
        .ready              ()
    );

    // ------------------------------------------------------------------------
    // SDRAM, transmit and receive resets
    // ------------------------------------------------------------------------
    trc_clock_monitor rx_monitor (
        .monitored_clk (rx_clk),
        .clk           (core_clk),
        .clr_n         (core_clr_n),
        .rst_n         (core_rst_n),
        .present       (rx_clock_present)
    );

    logic sdram_hold_n, tx_hold_n, rx_hold_n;

    always_ff @(posedge core_clk or negedge core_clr_n) begin
        if (!core_clr_n) begin
            sdram_hold_n <= 1'b0;
            tx_hold_n    <= 1'b0;
            rx_hold_n    <= 1'b0;
        end else if (core_rst_n) begin
            sdram_hold_n <= !reset_request[2];
            tx_hold_n    <= !reset_request[3];
            rx_hold_n    <= rx_clock_present && !phy_reset_active;
        end
    end

    // PLL 2 lock enters directly so that a lock loss resets at once.
    trc_reset_sync sdram_reset (
        .clk         (sdram_clk),
        .clr_n       (sdram_hold_n && sdram_lock_raw),
        .async_rst_n (sdram_hold_n && sdram_lock_raw),
        .rst_n       (sdram_rst_n)
    );

    trc_reset_sync tx_reset (
        .clk         (tx_clk),
        .clr_n       (tx_hold_n),
        .async_rst_n (tx_hold_n),
        .rst_n       (tx_rst_n)
    );

    trc_reset_sync rx_reset (
        .clk         (rx_clk),
        .clr_n       (rx_hold_n),
        .async_rst_n (rx_hold_n),
        .rst_n       (rx_rst_n)
    );

endmodule
