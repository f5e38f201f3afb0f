.. ===========================================================================
.. clocks_resets.rst
.. Clock and reset plan of trc_top
.. ===========================================================================

========================================
TRC Mismatch Logger Clock and Reset Plan
========================================

1. Clocks
=========

Two PLLs run from the 25 MHz crystal, and each lane side takes its clock from
the chassis link clock through an edge clock and a divider. The PHY receive
clock enters on a PCLK ball. No clock is made in fabric logic. The clocks are
shown in the table below, all generated in ``trc_clocks``.

=====================  =========  ==================================  ==============  ==========================================
Clock                  Frequency  Source                              Network         Loads
=====================  =========  ==================================  ==============  ==========================================
``core_clk``           75 MHz     PLL 1 CLKOP                         global          leaves, tree, encoder, registers, monitors
``tx_clk``             125 MHz    PLL 1 CLKOS                         global          MAC transmit
``tx_clk_90``          125 MHz    PLL 1 CLKOS2, 90 degrees            global          TXC output register only
``sdram_clk``          100 MHz    PLL 2 CLKOP                         global          spill manager, SDRAM controller
``sdram_clk_shifted``  100 MHz    PLL 2 CLKOS, 225 degrees            global          SDRAM clock output register only
``lane_a_eclk``        200 MHz    link clock A, ECLKSYNCB of bank 3   edge, bank 3    IDDRX2F of lanes 0 to 11
``lane_a_clk``         100 MHz    CLKDIVF of bank 3, divide by 2      global          lanes 0 to 11, XOFF 0 and 1
``lane_b_eclk``        200 MHz    link clock B, ECLKSYNCB of bank 6   edge, bank 6    IDDRX2F of lanes 12 to 23
``lane_b_clk``         100 MHz    CLKDIVF of bank 6, divide by 2      global          lanes 12 to 23, XOFF 2 and 3
``rx_clk``             125 MHz    ``rgmii_rxc`` on PCLKT1_0           global          MAC receive
=====================  =========  ==================================  ==============  ==========================================

The lane clocks of the two sides have unrelated phase. Every crossing between
domains uses the methods of the specification (TRC Mismatch Logger
Specification, section 16).

2. PLL Settings
===============

Both PLLs use CLKI_DIV 1, so the phase detector runs at 25 MHz, and both feed
back from CLKOP. The VCO frequency is the input frequency times CLKFB_DIV times
CLKOP_DIV, and each output runs at the VCO frequency divided by its own
divider. Both VCOs lie inside the 400 to 800 MHz range of the device.

PLL 1 needs 75 MHz and 125 MHz, whose least common multiple below 800 MHz is
375 MHz. That is under the VCO range, so the VCO runs at twice that. PLL 2 runs
its VCO at 600 MHz, six times the SDRAM clock. The settings are shown in the
table below.

=====  ======  =========  ===  ======  ======  =========  =======
PLL    Output  VCO        DIV  CPHASE  FPHASE  Frequency  Phase
=====  ======  =========  ===  ======  ======  =========  =======
1      CLKOP   750 MHz    10   9       0       75 MHz     0
1      CLKOS   750 MHz    6    5       0       125 MHz    0
1      CLKOS2  750 MHz    6    6       4       125 MHz    90 deg
2      CLKOP   600 MHz    6    5       0       100 MHz    0
2      CLKOS   600 MHz    6    8       6       100 MHz    225 deg
=====  ======  =========  ===  ======  ======  =========  =======

CLKFB_DIV is 3 for PLL 1 (25 x 3 x 10 = 750) and 4 for PLL 2 (25 x 4 x 6 =
600). CPHASE counts whole VCO cycles with DIV - 1 as zero phase, and FPHASE
counts eighths of a VCO cycle. A 90 degree shift of the 8 ns transmit clock is
2 ns, which is 1.5 cycles of the 1.333 ns VCO, so CLKOS2 has CPHASE 5 + 1 and
FPHASE 4. A 225 degree shift of the SDRAM clock is 6.25 ns, which is 3.75
cycles of the 1.667 ns VCO, so CLKOS has CPHASE 5 + 3 and FPHASE 6. The
behavioural model (``sim/primitives/EHXPLLL.sv``) uses the same convention.

The crystal enters on ULC_GPLL1T_IN, the dedicated input of the upper left
PLL. The second PLL takes the crystal over the global network.

Every SDRAM command, address, mask and data pin leaves a register in the
IOLOGIC of its own PIO, clocked by ``sdram_clk``. Each DQ pin also has its
output enable and its input capture register there (``trc_sdram_io``). The
SDRAM clock pin is driven by an ODDRX1F on ``sdram_clk_shifted``, so it leaves
the same IOLOGIC path as the registered pins. With a 225 degree shift the
SDRAM samples commands and write data 6.25 ns after they leave. Read data is
captured CAS latency plus one cycle after the command leaves its pin register,
and the controller's read strobe is delayed by the two pin register stages to
meet it. The phase is set from the SDRAM read budget (TRC Mismatch Logger
External Interface Timing, section 3.3), where 180 degrees leaves no hold
margin.

3. Edge Clocks
==============

Each link clock enters as LVDS25 on the PCLKT ball of the C/D pair at row 47
(PCLKT3_0 on ball H25 and PCLKT6_0 on ball H2). This ball feeds the ECLKSYNCB
of its bank over dedicated routing. The edge clock reaches only the IDDRX2F
cells of the bank, and the CLKDIVF output drives a global clock for the lane
logic.

When a link clock appears, ``trc_link_clock`` stops the edge clock, pulses the
CLKDIVF reset and restarts the edge clock, 4 core cycles per step. The divider
therefore leaves reset while the edge clock is stopped, and every IDDRX2F of
the bank starts from the same divider phase. The lane clock pauses for about
12 core cycles (160 ns) during the sequence, which is well inside the 1 us
limit of the clock monitor. The lane domain reset is released only after the
sequence.

4. Clock Monitors
=================

A clock monitor watches the lane clock of each side and the PHY receive clock
from ``core_clk``. A 4-bit counter without reset in the monitored domain makes
a toggle every 8 cycles, which a two-flop synchronizer brings into
``core_clk``. The monitor reports the clock absent after 75 core cycles (1 us)
without an edge, and present again after 4 edges. The counter has no reset
because the monitored domain is held in reset while its clock is absent, and a
reset counter would never show the clock return.

A stop of the monitored clock, from its last edge to its first edge after the
stop, makes one interval between toggle edges as long as the stop plus 7
clock periods, whatever the counter held, because the toggle moves on every
eighth edge and a returning clock is seen only at its next toggle edge. Each
toggle edge is seen on the first core edge after it, and two seen edges 76
core cycles apart or more report the loss. An interval shorter than 75 core
cycles (1,000 ns) is therefore never reported and one longer than 76 core
cycles (1,013.3 ns) always is, to within the synchronizer's resolution
window. The limits of the two monitors are shown in the table below.

==========  ======================  ===============================  ===============================
Monitor     Monitored clock         Never reported, stop below       Always reported, stop above
==========  ======================  ===============================  ===============================
link A, B   lane clock, 10 ns       1,000 - 7 x 10 = 930 ns          1,013.3 - 7 x 10 = 943 ns
RXC         ``rx_clk``, 8 ns        1,000 - 7 x 8 = 944 ns           1,013.3 - 7 x 8 = 957 ns
==========  ======================  ===============================  ===============================

The lane clock is the link clock divided by two, so a stop of the link clock
gives a lane clock stop 5 ns longer, and the limits of the link clock itself
are 925 ns and 938 ns. A clock that stops for good is reported 78 to 79 core
cycles (1,040 to 1,053 ns) after its last toggle edge, which comes up to 7
periods before its last edge. The report comes 970 to 1,053 ns after the
last lane clock edge, which leaves the leaf at least 0.94 us of the
specification's 2 us to drop the lane.

A link clock stop that the monitor does not report resets nothing, and the
lanes of the side run on. The first clock edge after the stop samples the bits in flight in
each lane's DELAYF, so a lane whose delay spans a sampling edge loses one bit
and takes another twice. Such a lane sees one or two corrupted words, which
are handled as line errors (TRC Mismatch Logger Specification, section 4.3).
An error word is counted and left out of the ring, so a window across the
stop misses a word, and a corrupted word that still decodes is written as a
probe word. A corrupted record start costs the whole record, and its five
data words are written to the ring as probe words (TRC Mismatch Logger
Specification, section 4.3).

5. Resets
=========

Each domain has its own active-low reset, asserted asynchronously and released
by a three-stage synchronizer in its own clock. The configuration clears every
synchronizer, which gives the power-on reset. The sources of each reset are
shown in the table below. ``CONTROL`` is the register of the specification
(section 12), and the core reset is a source of every other reset.

==================  ======================================================  ======================================
Reset               Sources                                                 Released
==================  ======================================================  ======================================
``core_rst_n``      PLL 1 lock, configuration                               3 ``core_clk`` cycles after lock
``lane_a_rst_n``    core reset, link clock A absent or restarting,          3 ``lane_a_clk`` cycles after the
                    ``CONTROL`` bit 0                                       start sequence of section 3
``lane_b_rst_n``    core reset, link clock B absent or restarting,          as lane A
                    ``CONTROL`` bit 1
``sdram_rst_n``     core reset, PLL 2 lock, ``CONTROL`` bit 2               3 ``sdram_clk`` cycles
``tx_rst_n``        core reset (which holds PLL 1 lock), ``CONTROL`` bit 3  3 ``tx_clk`` cycles
``rx_rst_n``        core reset, PHY RXC absent, PHY reset asserted          3 ``rx_clk`` cycles
==================  ======================================================  ======================================

The register bits, clock presence and PHY reset are combined in a
``core_clk`` register before they reach a synchronizer, so the asynchronous
reset input never sees a glitch from the combination. A lane reset starts
with that register, the hold ``lane_hold_n``, which the register unit, XOFF
and the lanes see at once. The clear ``lane_clear_n`` of the lane reset
synchronizer falls ``LANE_STOP_CYCLES`` + 1 core cycles later, one cycle
after the freeze ``lane_freeze_n`` at which the lanes' core sides hold their
copies of the lane pointers and counts (TRC Mismatch Logger Specification,
section 15). All three are registers of ``trc_link_clock``, so the order
holds by construction. Each lane takes the freeze from a kept copy of its
own with the input of the freeze, so that the copy can be placed beside the
lane's core side. The copies of a side are cleared by a sibling of the link
clock unit's final stage (``freeze_reset_stage``), which serves them alone
and is placed with them, and take no hold. The sibling equals the final
stage at every edge and keeps a copy low until the edge after its release,
as the clear and hold keep the freeze, so each copy equals the freeze at
every edge. ``trc_link_clock`` stops the simulation when a copy differs from
the freeze or the sibling from the final stage. PLL 2 lock enters the
SDRAM reset directly, so a lock loss resets that domain at once.

The PHY reset output ``phy_reset_n`` is held low for 750,000 core cycles
(10 ms) after the core reset ends. The receive domain stays in reset until the
PHY reset ends and the monitor sees RXC.

A request on the ``RELOAD`` register drives ``program_n`` low for 75 core cycles
(1 us), and the pin is released otherwise.

5.1 Reset tree
--------------

No synchronizer drives a whole domain. Each one drives a tree of registered
stages (``trc_reset_stage``), and every unit that takes a reset holds the
final stage of each of its domains inside its own hierarchy. A stage is
cleared asynchronously by its parent and released one clock edge after it.
Its flip-flop is kept in synthesis, because the final stages of different
units are identical and would otherwise be merged back into one long net.

A flip-flop behind a final stage takes two signals. The stage's parent, a
pass stage shared by a group of units, is its asynchronous clear, and the
final stage itself is its clock enable, so it keeps its cleared value until
its own unit is released. Each pass stage is therefore the LSR net of one
control set for all the units below it, where a clear from every final stage
gave one set per unit and 346 sets in all, which nextpnr-ecp5 could not
legalize (``runs/full_device_sixth.rst``). The clear and the release give
the same value at every clock edge as a clear from the final stage, because
the final stage falls only when its parent falls, and ``trc_reset_stage``
stops the simulation when it falls otherwise. The parent's release reaches
the flip-flop one edge before the final stage can enable it, so the clear's
release has two clock periods by construction, although nextpnr times it
in one.

The transmitter of the MAC is the exception. Its clear
(``mac.tx_core_stage``) is a sibling of its final stage
(``mac.transmit_stage``), with the same parent and input, so both are equal
at every edge. Its frame fields, card address and header checksum sums take
that clear and no hold, which keeps the final stage off their enables
(Transmit Field Enables Run Record). They are safe only while the clear
falls with the hold. The item port's ready and the fill registers behind it
take their hold from a further sibling (``mac.item_port_stage``), which has
few loads and is placed beside them (MAC Timing Restore Run Record).

A reset that is a combination, a register or a synchronizer output, and the
reset of the far side of a crossing, keep their own asynchronous clear, as
before. The lane's crossing synchronizers take a clear shared by the group.
``registers.lane_reset_seen`` is cleared by ``crossing_clr_group_n``, which
falls with the core pass stage, the side's hold and the lane pass stage of
the group, and samples the same terms of the lane. The sources of the lane's
drop and settings handshakes take the same clear and the synchronizer's
output as their release, and the settings handshake's held data has no
reset, so the core clock has no set of its own for the crossing in a lane.
Pass stages in ``trc_top`` split each domain by region and by group of six
lanes, so that no reset net spans more than about a quarter of the die, and
each lane clears its lane-clock flip-flops from a stage of its own. The
receive domain has two copies of its top stage: one clears the MAC's
flip-flops and the other is the input and pairing parent of the MAC's
stages. The stages of each domain are shown in the table below.

=============  ======================  ===============================================  =================  ======
Domain         Synchronizer            Pass stages                                      Final stages       Cycles
=============  ======================  ===============================================  =================  ======
``core_clk``   ``clocks.core_reset``   ``core_regions[0..3]`` (side A, side B, centre,  every core unit    3
                                       top band), then ``core_groups[0..3]``,
                                       ``core_centre_stage`` and ``core_top_stage``
lane side      ``side_*.lane_reset``   ``lane_stages[0..23]`` for the lanes,            lanes, side        2
                                       ``lane_groups[0..3]`` for the crossing clears    settings, XOFF
                                       and XOFF
``sdram_clk``  ``clocks.sdram_reset``  ``sdram_centre_stage``, ``sdram_top_stage``      spill, SDRAM, MAC  2
``tx_clk``     ``clocks.tx_reset``     ``tx_centre_stage``, ``tx_top_stage``            spill, MAC         2
``rx_clk``     ``clocks.rx_reset``     ``rx_top_stage``, ``rx_stages_top_stage``        MAC                2
=============  ======================  ===============================================  =================  ======

The cycle count is the number of flip-flops from the synchronizer output to
the final stage, and it is the same on every path of one domain. All units
of a domain therefore leave reset on the same clock edge, which comes that
many cycles after the synchronizer releases. The pass stage that feeds each
unit is shown in the table below.

=============================  ===================  =================================================
Unit                           Domains              Pass stage
=============================  ===================  =================================================
``lanes[n].receiver``          lane, core           ``lane_stages[n]``, ``core_groups[n / 6]``
``merge.leaves[n].leaf``       core                 ``core_groups[n / 6]``
``merge.nodes[n]``             core                 ``core_groups`` of the lanes below the node, the
                                                    side's top node with the second group of its side
``merge.nodes[22]`` (root)     core                 ``core_centre_stage``
``merge``                      core                 ``core_centre_stage``
``settings[s]``                core, lane           ``core_groups[2s]``, ``lane_groups[2s]``
``xoff_sides[s]``              core, lane           ``core_groups[2s + 1]``, ``lane_groups[2s + 1]``
``encoder``, ``slot_builder``  core                 ``core_centre_stage``
``spill``, ``spill.manager``   core, sdram, tx      ``core_centre_stage``, ``sdram_centre_stage``,
                                                    ``tx_centre_stage``
``sdram_controller``           sdram                ``sdram_top_stage``
``sdram`` (pin registers)      sdram                ``sdram_top_stage``
``mac``                        core, sdram, tx, rx  ``core_top_stage`` and the other top stages
``regs``, ``board``            core                 ``core_top_stage``
``clocks.side_a``, ``side_b``  core                 the core synchronizer
=============================  ===================  =================================================

The registers of ``trc_clocks`` itself, which hold the reset sources and the
monitors, run on the synchronizer outputs, because they start the domains
that the tree resets. The link clock units take one final stage from the
core synchronizer, so their start sequence waits one cycle more.

The counts that reach the register bus from the receive, transmit and SDRAM
domains, with the sources of their Gray crossings, are cleared by a reset
synchronizer of the core final stage in their own clock
(``mac.rx_count_reset``, ``mac.tx_count_reset``, ``spill.count_reset`` and
``spill.manager.count_reset``). A reset of their own domain therefore never
clears them (TRC Mismatch Logger Specification, section 13). After a core
reset the logic of the domain can leave reset a cycle or two before its
counts. No count can step that early, because a frame, a slot or a credit
takes far longer to arrive.

The crossing cells of ``trc_mac`` take their clear and hold from registered
stages. Each far final stage enters each near domain through a two-stage
reset synchronizer (``*_reset_at_*``), which it clears. Each pairing of a near
domain with a far one has a clear stage and a hold stage for every crossing
cell on the near side. All stages of a pairing are cleared by the AND of the
near domain's parent stage and that synchronizer, and load the parent. Both
inputs of the AND are flip-flops, so the clear cannot glitch low, and it is
released on a near edge. The stages are siblings of the near final stage and
release on its edge. The clear stage is the only asynchronous clear of the
pairing, and each cell is enabled by its own hold stage, which is placed
beside it, so no hold or enable of a crossing starts at a LUT far from its
loads (``runs/mac_crossing_stages.rst``). Where one cell is the only user, a
single stage is both, except at the source of the credit crossing, whose
hold stage drives the enables of its held data and is kept apart from the
clear stage so that it is placed beside them. ``trc_mac`` stops the simulation when a hold stage
differs from the clear stage of its pairing. The stages are shown in the
table below.

===========  ===================  ============================================================
Near, far    Clear stage          Hold stages
===========  ===================  ============================================================
rx, core     ``rx_core_stage``    ``address_to_rx_destination_stage``, ``receive_core_stage``,
                                  ``request_fifo_write_stage``
rx, tx       ``rx_tx_stage``      ``reply_to_tx_source_stage``, ``arp_to_tx_source_stage``,
                                  ``destination_to_tx_source_stage``
rx, sdram    ``rx_sdram_stage``   ``credit_to_sdram_source_stage``
core, rx     ``core_rx_stage``    ``address_to_rx_source_stage``, ``request_fifo_read_stage``
core, tx     ``core_tx_stage``    ``address_to_tx_source_stage``, ``response_fifo_write_stage``,
                                  ``complete_to_tx_source_stage``
tx, rx       ``tx_rx_stage``      ``reply_to_tx_destination_stage``,
                                  ``arp_to_tx_destination_stage``,
                                  ``destination_to_tx_destination_stage``
tx, core     ``tx_core_stage``    ``address_to_tx_destination_stage``,
                                  ``response_fifo_read_stage``,
                                  ``complete_to_tx_destination_stage``, ``transmit_stage``,
                                  ``item_port_stage``
sdram, rx    ``sdram_rx_stage``   the clear stage
===========  ===================  ============================================================

The receive path takes its own final stage (``receive_stage``), a sibling of
``rx_reset_stage``. Its request copy and card address belong to the write
side of the request crossing and are cleared by ``rx_core_stage``, so a core
reset ends a copy with the clear.

The data registers of the MAC that are read only behind a valid take neither
a clear nor a hold. Each is loaded by a flag or a request that is itself a
register cleared and held by the stages of its own side, so the flag is low
whenever the hold is low, including the cycle between the release of the
parent and that of the final stage. Every register is loaded again before
its valid rises, so no reader sees the value that a clear would have given.
This takes the wide buses off the clear nets and the hold stages out of
their enables (``runs/mac_enable_paths.rst``). The registers are shown in
the table below, 1,723 flip-flops in all.

================================================  =====  ==========================  =============================
Register                                          Bits   Loaded on                   Read behind
================================================  =====  ==========================  =============================
``held`` of the six MAC handshakes                537    every cycle without a       the destination's load
                                                         request, source up
``destination_data`` of the six MAC handshakes    537    the request's first cycle   ``destination_valid``, or
                                                         at the destination          ``address_seen`` in transmit
``receive.arp_data``                              80     ``arp_take``                ``arp_valid``
``receive.credit_data``                           89     ``credit_take``             ``credit_valid``
``receive.destination_data``                      112    ``session_take``            ``destination_valid``
``receive.reply_data``                            96     ``is_credit``               ``reply_valid``
``kept_destination``                              112    ``destination_valid``       ``destination_owed``, set only
                                                                                     after ``destination_kept``
``reply_waiting``                                 96     ``reply_valid``             ``reply_owed``
``response_type_word``, ``response_count_word``   64     ``fetch_slot`` bits 3, 4    the response frame that
                                                         with ``response_valid``     loads them
================================================  =====  ==========================  =============================

The six MAC handshakes are built without ``DATA_CLEAR`` (TRC Mismatch Logger
Clock Crossing List, section 1). Their ``held`` is the one register of the
table whose enable takes the hold stage, so that it stands still through a
reset of its source. ``transmit.pending_destination`` and
``current_destination`` keep their clear but load on ``destination_arrived``
and ``promote`` without the hold term. The registers added are cleared and
held like their neighbours: the nine field shift flags ``receive.shifting``,
the early takes ``arp_take``, ``session_take`` and ``credit_take`` (which
replace ``is_arp``), and ``transmit.fill_open``, which is cleared to 1.
``promote`` is now a register and replaces ``promote_due``. ``trc_mac_rx``
stops the simulation when an early take differs from the take that the
waiting flags of its own cycle give, and ``trc_mac_tx`` when ``fill_open``
differs from the inverse of ``bank_full[fill_bank]``.

The clear nets of the MAC in the flattened netlist are shown in the table
below, before and after this change, which left the control sets at 68.

=========================  ==================  ======  =====
Net                        Stage               Before  After
=========================  ==================  ======  =====
``mac.rx_clr_n``           ``rx_top_stage``    905     331
``mac.rx_core_clr_n``      ``rx_core_stage``   232     152
``mac.rx_tx_clr_n``        ``rx_tx_stage``     297     9
``mac.rx_sdram_rst_n``     ``rx_sdram_stage``  92      3
``mac.core_rx_clr_n``      ``core_rx_stage``   145     65
``mac.core_tx_clr_n``      ``core_tx_stage``   149     69
``mac.tx_rx_clr_n``        ``tx_rx_stage``     300     12
``mac.tx_core_clr_n``      ``tx_core_stage``   1,061   918
``mac.sdram_rx_rst_n``     ``sdram_rx_stage``  93      4
=========================  ==================  ======  =====

A port's own reset closes and opens it as before. A far reset closes it as
the far final stage falls, through asynchronous clears only, and a far
release opens it on the third near edge after the far final stage is
released (two synchronizer edges and the stage). Both sides of a crossing are
therefore flushed together, whatever the length of the far reset, and a side
that resets alone is never followed by a transfer from the other side. The
one residual window is the skew between the two clear networks, a few
nanoseconds of routing. A handshake built without ``DATA_CLEAR`` holds its
source register while its source is in reset, so even in that window its
destination can load only the word that the source accepted (TRC Mismatch
Logger Clock Crossing List, section 1). The pairing clears and the far-reset
synchronizers raise the control sets of the flattened netlist from 68 to 85,
and the logic tiles that hold flip-flops from 7,442 to 7,455.

The register bus drops every response while ``CONTROL`` bit 3 is set and
lets the next one wait for the response FIFO, so the FIFO's write side must
close before the bit can be cleared and a new response offered. With the bit
set from core cycle c, ``tx_hold_n`` falls at edge c + 1, and the transmit
reset reaches the write side of the FIFO through asynchronous clears within
that cycle. The first response word after the shortest pulse of four cycles
is offered in c + 5, three cycles later.

``make check-resets`` counts the asynchronous clears on every reset net of
the synthesized netlist and fails when one net clears more than 4,096
flip-flops. It reads the netlist with kept hierarchy, so it sees only the
flip-flops of ``trc_top`` itself. On the flattened netlist the largest clear
net is the core pass stage of lanes 0 to 5, with 5,029 clears, and the lane
pass stages clear 3,402 to 3,409 each. A synchronizer that drove its domain
directly cleared 18,216 in the core domain and 6,030 on each lane side
(``runs/reset_tree.rst``).

No stage may be a synchronous reset, because the flip-flops behind it are
cleared only by its parent. ``make check-stage-resets`` reads the flattened
netlist and fails when a stage reaches the LSR of a flip-flop in synchronous
mode, or when a flip-flop of the stage's own unit and clock loads a constant
while the stage is low and follows its other inputs while it is high. A
register of the stage itself, a synchronizer that samples it and a port
ready read in another unit are not counted as resets.

A unit port takes its ready from the final stage of its own unit, either
directly or through registers that this stage clears, so no port accepts a
transfer while the logic behind it is in reset. A crossing inside a unit
combines the unit's own resets, in ``trc_mac`` through the crossing stages
above, and any synchronizer that it holds is released with or after them. The
far side of every crossing is therefore released by the final stage that
clears the logic it feeds.

6. XOFF Outputs
===============

Each side drives its two XOFF outputs from registers in ``core_clk``
(``trc_xoff``). An output is asserted when its enable bit is set and one of
its six lanes requests XOFF, the spill ring is above its mark, or the side's
lane domain is in reset while its link clock is present. The six lane
requests are combined in a lane clock register, and the group requests, the
side's reset and the spill level reach ``core_clk`` through two-flop
synchronizers. A side without its link clock does not assert XOFF on account
of its reset, so that it never halts the emulator on behalf of the other side
for as long as its clock is away. During a core reset every output is
deasserted.

7. Timing
=========

The clock and reset logic was placed and routed with every pin of ``trc_top``
in the probe design ``flow/probe/trc_frame.sv``, by ``make pnr pnr-seeds
FLOW_TOP=trc_frame``. The results of the committed seed are recorded in
``runs/link_clock_probe.rst``.
