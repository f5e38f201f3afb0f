# ============================================================================
# synth.tcl
# Whole-design synthesis for the LFE5U-85F
# ============================================================================

yosys -import

set build $::env(FLOW_BUILD)
set top   $::env(FLOW_TOP)

set list_file [open $::env(FLOW_FILE_LIST)]
set sources   [split [string trim [read $list_file]] "\n"]
close $list_file

# ----------------------------------------------------------------------------
# Read
# ----------------------------------------------------------------------------
# The primitive declarations come from the installed yosys, because slang needs
# their parameter lists and does not see the blackboxes that synth_ecp5 loads.
# TRC_RAM_PRIMITIVES selects block RAMs instantiated with their output
# register, which simulation replaces by the equivalent inferred code.
set primitives [file join [exec yosys-config --datdir] ecp5 cells_bb.v]

read_slang -D TRC_RAM_PRIMITIVES $primitives {*}$sources --top $top --keep-hierarchy
hierarchy -top $top

# ----------------------------------------------------------------------------
# Kept hierarchy
# ----------------------------------------------------------------------------
# Every instance arrives as a module of its own. Each lane, leaf, node and
# single unit keeps its hierarchy, so that synthesis shares no cell between
# two lanes and the floorplan can assign every cell by its instance name.
# Everything below these modules is flattened into them.
set kept {
    trc_lane$* trc_leaf$* trc_merge_node$*
    trc_encoder$* trc_slot_builder$* trc_spill_manager$* trc_sdram_controller$*
    trc_mac$* trc_regs$* trc_stats$* trc_flash$*
}
setattr -mod -set keep_hierarchy 1 {*}$kept

# ----------------------------------------------------------------------------
# Domain resets
# ----------------------------------------------------------------------------
# The netlist testbenches follow the domain resets by these names, and
# force phy_reset_active to cut the 10 ms PHY reset. A net that only reaches
# its loads through an inverter is otherwise absorbed by abc9, which moves
# the flip-flop output to a new net and leaves the name undriven.
set domain_resets [lmap name {core_rst_n sdram_rst_n tx_rst_n rx_rst_n phy_reset_active} {string cat $top/w:$name}]
select -assert-count 5 {*}$domain_resets
setattr -set keep 1 {*}$domain_resets

# ----------------------------------------------------------------------------
# Synthesize
# ----------------------------------------------------------------------------
# The flip-flop step of synth_ecp5 is replaced, for two reasons that both
# concern the control sets of the logic tiles (nextpnr-ecp5 lets the eight
# flip-flops of a tile share one clock and one LSR net):
# - Active-low resets are kept, and flow/trellis_ff_low_reset.v maps them
#   with the slice's LSR inversion. The stock step puts an inverter LUT in
#   front of each, and every copy of it is a set of its own.
# - A synchronous reset or set of fewer than SYNC_RESET_MIN flip-flops is
#   left to the LUT logic, so that it does not claim whole tiles for a few
#   flip-flops. Larger ones stay on the LSR input.
# The rest of the step is that of synth_ecp5 (help synth_lattice, map_ffs).
set SYNC_RESET_MIN 16
synth_ecp5 -iopad -nowidelut -top $top -run :map_ffs
opt_clean
dfflegalize -cell {$_DFF_?_} 01 -cell {$_DFF_???_} r -cell {$_DFFE_??_} 01 -cell {$_DFFE_????_} r \
    -cell {$_SDFF_???_} r -cell {$_SDFFE_????_} r -cell {$_DLATCH_?_} x -minsrst $SYNC_RESET_MIN
opt_merge
techmap -map flow/trellis_ff_low_reset.v
techmap -D NO_LUT -map +/lattice/cells_map_trellis.v
opt_expr -undriven -mux_undef
simplemap
lattice_gsr
attrmvcp -copy -attr syn_useioff
opt_clean

# LUTs are mapped by abc with its default LUT script in place of abc9,
# because LUT sites are the scarce resource. The RTL of fe9b77a packs to
# 70,861 logic cells this way, 72,307 with abc9 and 74,279 with abc9 and PFU
# muxes (runs/full_device_ninth.rst).
check -latchonly -assert
abc -lut 4
clean
synth_ecp5 -iopad -nowidelut -top $top -run map_cells: -json $build/$top.json

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
tee -q -o $build/$top.stat.txt stat -top $top
