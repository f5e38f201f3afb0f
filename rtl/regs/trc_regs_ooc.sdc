# ============================================================================
# trc_regs_ooc.sdc
# Out-of-context clock targets of the register unit
# ============================================================================

# Each target is a third above the clock, which the full device takes back

# ----------------------------------------------------------------------------
# Register bus, counters and flash, 75 MHz
# ----------------------------------------------------------------------------

create_clock -name core_clk  -period 10.0 [get_nets core_clk]

