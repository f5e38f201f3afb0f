# ============================================================================
# write_netlist.tcl
# Simulation Verilog of the synthesized netlist
# ============================================================================

yosys -import

read_json $::env(NETLIST_JSON)

# Synthesis keeps the hierarchy of every unit. The simulation netlist is
# flattened, so that the testbench finds the nets by their flat names.
hierarchy -top trc_top
setattr -mod -unset keep_hierarchy
flatten

# ----------------------------------------------------------------------------
# Named nets
# ----------------------------------------------------------------------------
# The testbenches follow the domain resets by name. Each name, or a one-bit
# alias of it, must still sit on the last flip-flop of its synchronizer,
# because an undriven name reads as a reset that never ends and the run only
# times out.
foreach name {core_rst_n sdram_rst_n tx_rst_n rx_rst_n} {
    select -assert-count 1 w:$name %a s:1 %i %ci1:+\[Q\] t:TRELLIS_FF %i
}

# ----------------------------------------------------------------------------
# Forced nets
# ----------------------------------------------------------------------------
# The testbenches cut the PHY reset with a force on phy_reset_active. After
# flattening, the name is often an alias assigned from the net that the
# flip-flop drives, and in Icarus a force on such an alias never reaches the
# logic, so the receive reset would last the full 10 ms. The flip-flop
# output is therefore moved onto the named net, and the old net is assigned
# from it.
yosys cd trc_top
foreach name {phy_reset_active} {
    select -assert-count 1 w:$name %a s:1 %i %ci1:+\[Q\] t:TRELLIS_FF %i
    set flop [string trim [tee -q -s result.string select -list w:$name %a s:1 %i %ci1:+\[Q\] t:TRELLIS_FF %i]]
    set flop [string range $flop [expr {[string first / $flop] + 1}] end]
    set dump_file [file join [file dirname $::env(NETLIST_VERILOG)] forced_flop.il]
    tee -q -o $dump_file dump w:$name %a s:1 %i %ci1:+\[Q\] t:TRELLIS_FF %i
    set channel [open $dump_file]
    set text [read $channel]
    close $channel
    if {![regexp {\n\s*connect \\Q ([^\n]+)} $text -> driven]} {
        error "no Q connection found on the flip-flop of $name"
    }
    if {$driven ne "\\$name"} {
        connect -nomap -unset $name
        connect -nomap -port $flop Q $name
        connect -nomap -set [string map {" \[" "\["} $driven] $name
    }
    select -assert-count 1 w:$name %ci1:+\[Q\] t:TRELLIS_FF %i
}
yosys cd

# ----------------------------------------------------------------------------
# Power-up values
# ----------------------------------------------------------------------------
# Configuration loads every TRELLIS_FF with its REGSET value, whatever its
# GSR parameter, which only connects the user GSR primitive. The cell model
# starts each flip-flop at REGSET, which is therefore exact, and a flip-flop
# without reset starts known in the device and in the four-state run. A user
# GSR would also reset the flip-flops in mid-run, and a PRLD flip-flop would
# start at its M input, so neither is allowed.
select -assert-none t:GSR t:SGSR
select -assert-none t:TRELLIS_FF r:LSRMODE=PRLD %i

# ----------------------------------------------------------------------------
# Block RAM parameters
# ----------------------------------------------------------------------------
# The RAM models ignore the initial contents that configuration loads, so a
# block with contents other than zero stops the script. The parameters are
# then removed, because the PDPW16KD model does not declare them.
foreach high {0 1 2 3} {
    foreach low {0 1 2 3 4 5 6 7 8 9 A B C D E F} {
        set name INITVAL_$high$low
        select -assert-none t:DP16KD t:PDPW16KD %u r:$name %i r:$name=320'h0 %d
        setparam -unset $name t:DP16KD t:PDPW16KD
    }
}

# The PDPW16KD model takes its clocks as they are and leaves chip selects
# out, so the parameters it does not declare must hold these values.
select -assert-none t:PDPW16KD r:CLKWMUX=INV %i
select -assert-none t:PDPW16KD r:CLKRMUX=INV %i
select -assert-none t:PDPW16KD r:CSDECODE_W=0b000 %d
select -assert-none t:PDPW16KD r:CSDECODE_R=0b000 %d
setparam -unset CLKWMUX -unset CLKRMUX -unset CSDECODE_W -unset CSDECODE_R \
    -unset ASYNC_RESET_RELEASE -unset INIT_DATA t:PDPW16KD

# ----------------------------------------------------------------------------
# Pads
# ----------------------------------------------------------------------------
# The TRELLIS_IO model takes an open T as low, but it does so in an always
# @(*) block that never runs when T has no driver, so Icarus sees x on every
# output pad. T of the input and output pads, which none of them connects,
# is tied low instead.
select -assert-none t:TRELLIS_IO r:DIR=BIDIR %d {%x1:+[T]} w:* %i
foreach pad [tee -q -s result.string select -list t:TRELLIS_IO r:DIR=BIDIR %d] {
    connect -nomap -port [string range $pad [expr {[string first / $pad] + 1}] end] T 1'b0
}

# ----------------------------------------------------------------------------
# Write
# ----------------------------------------------------------------------------
write_verilog -noattr $::env(NETLIST_VERILOG)

# Verilator copy, with the pads as plain assignments
techmap -map [file join [file dirname [info script]] trellis_io_map.v] t:TRELLIS_IO
opt_clean
write_verilog -noattr $::env(NETLIST_VERILATOR)
