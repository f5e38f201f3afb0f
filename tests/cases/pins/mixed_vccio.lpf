# ============================================================================
# mixed_vccio.lpf
# Broken copy of trc_top.lpf for check_pins.py
# ============================================================================

# expect: mixed-vccio
# Fault: led[0] at 2.5 V in the 3.3 V bank 4.

# ----------------------------------------------------------------------------
# Crystal and derived clocks
# ----------------------------------------------------------------------------
LOCATE COMP "clk_25m"                SITE "A2";

IOBUF PORT  "clk_25m"                IO_TYPE=LVCMOS33;

FREQUENCY PORT "clk_25m"                 25 MHz;
FREQUENCY NET  "core_clk"                75 MHz;
FREQUENCY NET  "tx_clk"                 125 MHz;
FREQUENCY NET  "tx_clk_90"              125 MHz;
FREQUENCY NET  "sdram_clk"              100 MHz;
FREQUENCY NET  "sdram_clk_shifted"      100 MHz;

# ----------------------------------------------------------------------------
# Lane side A, bank 3
# ----------------------------------------------------------------------------
# Link clock A must stay on PCLKT3_0, which feeds the bank 3 ECLKSYNCB directly.
# The LVDS25 standard is written IO_TYPE=LVDS. nextpnr takes LVDS25 without an
# error but then sets an unknown input type, so check_pins.py rejects it.
LOCATE COMP "link_a_clk_p"           SITE "H25";

IOBUF PORT  "link_a_clk_p"           IO_TYPE=LVDS;

FREQUENCY PORT "link_a_clk_p"           200 MHz;
FREQUENCY NET  "lane_a_eclk"            200 MHz;
FREQUENCY NET  "lane_a_clk"             100 MHz;

LOCATE COMP "lane_p[0]"              SITE "H24";
LOCATE COMP "lane_p[1]"              SITE "K25";
LOCATE COMP "lane_p[2]"              SITE "L25";
LOCATE COMP "lane_p[3]"              SITE "N26";
LOCATE COMP "lane_p[4]"              SITE "P23";
LOCATE COMP "lane_p[5]"              SITE "R23";
LOCATE COMP "lane_p[6]"              SITE "V23";
LOCATE COMP "lane_p[7]"              SITE "W23";
LOCATE COMP "lane_p[8]"              SITE "T24";
LOCATE COMP "lane_p[9]"              SITE "P25";
LOCATE COMP "lane_p[10]"             SITE "V26";
LOCATE COMP "lane_p[11]"             SITE "V24";

IOBUF PORT  "lane_p[0]"              IO_TYPE=LVDS;
IOBUF PORT  "lane_p[1]"              IO_TYPE=LVDS;
IOBUF PORT  "lane_p[2]"              IO_TYPE=LVDS;
IOBUF PORT  "lane_p[3]"              IO_TYPE=LVDS;
IOBUF PORT  "lane_p[4]"              IO_TYPE=LVDS;
IOBUF PORT  "lane_p[5]"              IO_TYPE=LVDS;
IOBUF PORT  "lane_p[6]"              IO_TYPE=LVDS;
IOBUF PORT  "lane_p[7]"              IO_TYPE=LVDS;
IOBUF PORT  "lane_p[8]"              IO_TYPE=LVDS;
IOBUF PORT  "lane_p[9]"              IO_TYPE=LVDS;
IOBUF PORT  "lane_p[10]"             IO_TYPE=LVDS;
IOBUF PORT  "lane_p[11]"             IO_TYPE=LVDS;

# ----------------------------------------------------------------------------
# Lane side B, bank 6
# ----------------------------------------------------------------------------
LOCATE COMP "link_b_clk_p"           SITE "H2";

IOBUF PORT  "link_b_clk_p"           IO_TYPE=LVDS;

FREQUENCY PORT "link_b_clk_p"           200 MHz;
FREQUENCY NET  "lane_b_eclk"            200 MHz;
FREQUENCY NET  "lane_b_clk"             100 MHz;

LOCATE COMP "lane_p[12]"             SITE "H3";
LOCATE COMP "lane_p[13]"             SITE "K2";
LOCATE COMP "lane_p[14]"             SITE "L2";
LOCATE COMP "lane_p[15]"             SITE "N1";
LOCATE COMP "lane_p[16]"             SITE "P4";
LOCATE COMP "lane_p[17]"             SITE "R4";
LOCATE COMP "lane_p[18]"             SITE "V4";
LOCATE COMP "lane_p[19]"             SITE "W4";
LOCATE COMP "lane_p[20]"             SITE "T3";
LOCATE COMP "lane_p[21]"             SITE "P2";
LOCATE COMP "lane_p[22]"             SITE "V1";
LOCATE COMP "lane_p[23]"             SITE "V3";

IOBUF PORT  "lane_p[12]"             IO_TYPE=LVDS;
IOBUF PORT  "lane_p[13]"             IO_TYPE=LVDS;
IOBUF PORT  "lane_p[14]"             IO_TYPE=LVDS;
IOBUF PORT  "lane_p[15]"             IO_TYPE=LVDS;
IOBUF PORT  "lane_p[16]"             IO_TYPE=LVDS;
IOBUF PORT  "lane_p[17]"             IO_TYPE=LVDS;
IOBUF PORT  "lane_p[18]"             IO_TYPE=LVDS;
IOBUF PORT  "lane_p[19]"             IO_TYPE=LVDS;
IOBUF PORT  "lane_p[20]"             IO_TYPE=LVDS;
IOBUF PORT  "lane_p[21]"             IO_TYPE=LVDS;
IOBUF PORT  "lane_p[22]"             IO_TYPE=LVDS;
IOBUF PORT  "lane_p[23]"             IO_TYPE=LVDS;

# ----------------------------------------------------------------------------
# XOFF outputs, true LVDS pairs in banks 2 and 7
# ----------------------------------------------------------------------------
LOCATE COMP "xoff_p[0]"              SITE "D23";
LOCATE COMP "xoff_p[1]"              SITE "F25";

IOBUF PORT  "xoff_p[0]"              IO_TYPE=LVDS;
IOBUF PORT  "xoff_p[1]"              IO_TYPE=LVDS;

LOCATE COMP "xoff_p[2]"              SITE "D4";
LOCATE COMP "xoff_p[3]"              SITE "F2";

IOBUF PORT  "xoff_p[2]"              IO_TYPE=LVDS;
IOBUF PORT  "xoff_p[3]"              IO_TYPE=LVDS;

# ----------------------------------------------------------------------------
# SDRAM, banks 0 and 1
# ----------------------------------------------------------------------------
LOCATE COMP "sdram_a[12]"            SITE "E13";
LOCATE COMP "sdram_ba[0]"            SITE "E14";
LOCATE COMP "sdram_ba[1]"            SITE "A16";
LOCATE COMP "sdram_cs_n"             SITE "A17";
LOCATE COMP "sdram_ras_n"            SITE "B17";
LOCATE COMP "sdram_cas_n"            SITE "C17";
LOCATE COMP "sdram_we_n"             SITE "D17";
LOCATE COMP "sdram_cke"              SITE "E17";
LOCATE COMP "sdram_clk_pin"          SITE "C18";

IOBUF PORT  "sdram_a[12]"            IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT  "sdram_ba[0]"            IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT  "sdram_ba[1]"            IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT  "sdram_cs_n"             IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT  "sdram_ras_n"            IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT  "sdram_cas_n"            IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT  "sdram_we_n"             IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT  "sdram_cke"              IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT  "sdram_clk_pin"          IO_TYPE=LVCMOS33 SLEWRATE=FAST;

LOCATE COMP "sdram_dq[0]"            SITE "B4";
LOCATE COMP "sdram_dq[1]"            SITE "A4";
LOCATE COMP "sdram_dq[2]"            SITE "D5";
LOCATE COMP "sdram_dq[3]"            SITE "C5";
LOCATE COMP "sdram_dq[4]"            SITE "E6";
LOCATE COMP "sdram_dq[5]"            SITE "D6";
LOCATE COMP "sdram_dq[6]"            SITE "C6";
LOCATE COMP "sdram_dq[7]"            SITE "B6";
LOCATE COMP "sdram_dq[8]"            SITE "A5";
LOCATE COMP "sdram_dq[9]"            SITE "A6";
LOCATE COMP "sdram_dq[10]"           SITE "A8";
LOCATE COMP "sdram_dq[11]"           SITE "A9";
LOCATE COMP "sdram_dq[12]"           SITE "B8";
LOCATE COMP "sdram_dq[13]"           SITE "C8";
LOCATE COMP "sdram_dq[14]"           SITE "E8";
LOCATE COMP "sdram_dq[15]"           SITE "D8";
LOCATE COMP "sdram_dq[16]"           SITE "D19";
LOCATE COMP "sdram_dq[17]"           SITE "C19";
LOCATE COMP "sdram_dq[18]"           SITE "B19";
LOCATE COMP "sdram_dq[19]"           SITE "A18";
LOCATE COMP "sdram_dq[20]"           SITE "A19";
LOCATE COMP "sdram_dq[21]"           SITE "A21";
LOCATE COMP "sdram_dq[22]"           SITE "A22";
LOCATE COMP "sdram_dq[23]"           SITE "B21";
LOCATE COMP "sdram_dq[24]"           SITE "C21";
LOCATE COMP "sdram_dq[25]"           SITE "D21";
LOCATE COMP "sdram_dq[26]"           SITE "E21";
LOCATE COMP "sdram_dq[27]"           SITE "C22";
LOCATE COMP "sdram_dq[28]"           SITE "D22";
LOCATE COMP "sdram_dq[29]"           SITE "A23";
LOCATE COMP "sdram_dq[30]"           SITE "B23";
LOCATE COMP "sdram_dq[31]"           SITE "A24";
LOCATE COMP "sdram_dqm[0]"           SITE "D9";
LOCATE COMP "sdram_dqm[1]"           SITE "C9";
LOCATE COMP "sdram_dqm[2]"           SITE "D18";
LOCATE COMP "sdram_dqm[3]"           SITE "E19";

IOBUF PORT  "sdram_dq[0]"            IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT  "sdram_dq[1]"            IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT  "sdram_dq[2]"            IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT  "sdram_dq[3]"            IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT  "sdram_dq[4]"            IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT  "sdram_dq[5]"            IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT  "sdram_dq[6]"            IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT  "sdram_dq[7]"            IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT  "sdram_dq[8]"            IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT  "sdram_dq[9]"            IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT  "sdram_dq[10]"           IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT  "sdram_dq[11]"           IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT  "sdram_dq[12]"           IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT  "sdram_dq[13]"           IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT  "sdram_dq[14]"           IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT  "sdram_dq[15]"           IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT  "sdram_dq[16]"           IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT  "sdram_dq[17]"           IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT  "sdram_dq[18]"           IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT  "sdram_dq[19]"           IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT  "sdram_dq[20]"           IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT  "sdram_dq[21]"           IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT  "sdram_dq[22]"           IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT  "sdram_dq[23]"           IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT  "sdram_dq[24]"           IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT  "sdram_dq[25]"           IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT  "sdram_dq[26]"           IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT  "sdram_dq[27]"           IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT  "sdram_dq[28]"           IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT  "sdram_dq[29]"           IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT  "sdram_dq[30]"           IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT  "sdram_dq[31]"           IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT  "sdram_dqm[0]"           IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT  "sdram_dqm[1]"           IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT  "sdram_dqm[2]"           IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT  "sdram_dqm[3]"           IO_TYPE=LVCMOS33 SLEWRATE=FAST;

LOCATE COMP "sdram_a[0]"             SITE "E10";
LOCATE COMP "sdram_a[1]"             SITE "D10";
LOCATE COMP "sdram_a[2]"             SITE "C10";
LOCATE COMP "sdram_a[3]"             SITE "B10";
LOCATE COMP "sdram_a[4]"             SITE "A10";
LOCATE COMP "sdram_a[5]"             SITE "A11";
LOCATE COMP "sdram_a[6]"             SITE "C11";
LOCATE COMP "sdram_a[7]"             SITE "B11";
LOCATE COMP "sdram_a[8]"             SITE "E11";
LOCATE COMP "sdram_a[9]"             SITE "D11";
LOCATE COMP "sdram_a[10]"            SITE "A12";
LOCATE COMP "sdram_a[11]"            SITE "A13";

IOBUF PORT  "sdram_a[0]"             IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT  "sdram_a[1]"             IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT  "sdram_a[2]"             IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT  "sdram_a[3]"             IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT  "sdram_a[4]"             IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT  "sdram_a[5]"             IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT  "sdram_a[6]"             IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT  "sdram_a[7]"             IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT  "sdram_a[8]"             IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT  "sdram_a[9]"             IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT  "sdram_a[10]"            IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT  "sdram_a[11]"            IO_TYPE=LVCMOS33 SLEWRATE=FAST;

# ----------------------------------------------------------------------------
# RGMII, bank 1
# ----------------------------------------------------------------------------
# RXC enters on PCLKT1_0 for a direct path to the global clock network.
LOCATE COMP "rgmii_rxc"              SITE "D13";

IOBUF PORT  "rgmii_rxc"              IO_TYPE=LVCMOS33;

FREQUENCY PORT "rgmii_rxc"              125 MHz;

LOCATE COMP "rgmii_rx_ctl"           SITE "D14";
LOCATE COMP "rgmii_rxd[0]"           SITE "C13";
LOCATE COMP "rgmii_rxd[1]"           SITE "C14";
LOCATE COMP "rgmii_rxd[2]"           SITE "B13";
LOCATE COMP "rgmii_rxd[3]"           SITE "B14";

IOBUF PORT  "rgmii_rx_ctl"           IO_TYPE=LVCMOS33;
IOBUF PORT  "rgmii_rxd[0]"           IO_TYPE=LVCMOS33;
IOBUF PORT  "rgmii_rxd[1]"           IO_TYPE=LVCMOS33;
IOBUF PORT  "rgmii_rxd[2]"           IO_TYPE=LVCMOS33;
IOBUF PORT  "rgmii_rxd[3]"           IO_TYPE=LVCMOS33;

LOCATE COMP "rgmii_txc"              SITE "A14";
LOCATE COMP "rgmii_tx_ctl"           SITE "A15";
LOCATE COMP "rgmii_txd[0]"           SITE "D16";
LOCATE COMP "rgmii_txd[1]"           SITE "E16";
LOCATE COMP "rgmii_txd[2]"           SITE "B16";
LOCATE COMP "rgmii_txd[3]"           SITE "C16";

IOBUF PORT  "rgmii_txc"              IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT  "rgmii_tx_ctl"           IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT  "rgmii_txd[0]"           IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT  "rgmii_txd[1]"           IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT  "rgmii_txd[2]"           IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT  "rgmii_txd[3]"           IO_TYPE=LVCMOS33 SLEWRATE=FAST;

# ----------------------------------------------------------------------------
# PHY management, reload and LEDs, bank 4
# ----------------------------------------------------------------------------
LOCATE COMP "mdc"                    SITE "AA22";
LOCATE COMP "phy_reset_n"            SITE "AB24";

IOBUF PORT  "mdc"                    IO_TYPE=LVCMOS33;
IOBUF PORT  "phy_reset_n"            IO_TYPE=LVCMOS33;

LOCATE COMP "mdio"                   SITE "AA23";
LOCATE COMP "program_n"              SITE "AA24";

IOBUF PORT  "mdio"                   IO_TYPE=LVCMOS33 PULLMODE=UP;
IOBUF PORT  "program_n"              IO_TYPE=LVCMOS33 PULLMODE=UP;

LOCATE COMP "led[0]"                 SITE "AB25";
LOCATE COMP "led[1]"                 SITE "AA25";
LOCATE COMP "led[2]"                 SITE "AE25";
LOCATE COMP "led[3]"                 SITE "AD25";
LOCATE COMP "led[4]"                 SITE "AF25";
LOCATE COMP "led[5]"                 SITE "AE26";

IOBUF PORT  "led[0]"                 IO_TYPE=LVCMOS25;
IOBUF PORT  "led[1]"                 IO_TYPE=LVCMOS33;
IOBUF PORT  "led[2]"                 IO_TYPE=LVCMOS33;
IOBUF PORT  "led[3]"                 IO_TYPE=LVCMOS33;
IOBUF PORT  "led[4]"                 IO_TYPE=LVCMOS33;
IOBUF PORT  "led[5]"                 IO_TYPE=LVCMOS33;

# ----------------------------------------------------------------------------
# Configuration flash, bank 8
# ----------------------------------------------------------------------------
# The flash clock has no pin here. It leaves through USRMCLK on the CCLK ball.
LOCATE COMP "flash_cs_n"             SITE "AA2";
LOCATE COMP "flash_mosi"             SITE "AE2";

IOBUF PORT  "flash_cs_n"             IO_TYPE=LVCMOS33;
IOBUF PORT  "flash_mosi"             IO_TYPE=LVCMOS33;

LOCATE COMP "flash_miso"             SITE "AD2";

IOBUF PORT  "flash_miso"             IO_TYPE=LVCMOS33 PULLMODE=UP;
