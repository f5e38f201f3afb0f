# ============================================================================
# trc_mac_ooc.sdc
# Out-of-context clock targets of the MAC
# ============================================================================

# Each target is a third above the clock, which the full device takes back

# ----------------------------------------------------------------------------
# RGMII transmit and receive, 125 MHz
# ----------------------------------------------------------------------------

create_clock -name tx_clk    -period 6.0  [get_nets tx_clk]
create_clock -name rx_clk    -period 6.0  [get_nets rx_clk]

# ----------------------------------------------------------------------------
# Register bus side, 75 MHz
# ----------------------------------------------------------------------------

create_clock -name core_clk  -period 10.0 [get_nets core_clk]

# ----------------------------------------------------------------------------
# Credit handshake, 100 MHz
# ----------------------------------------------------------------------------

create_clock -name sdram_clk -period 7.5  [get_nets sdram_clk]
