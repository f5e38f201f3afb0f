.. ===========================================================================
.. full_device_sixth.rst
.. Run record of the reset clears and release enables
.. ===========================================================================

==============================
Sixth Full-Device Runs Record
==============================

1. Question
===========

No placement of the design with the reset tree had finished, because its
flip-flop control sets claim whole logic tiles and the greedy legalizers of
nextpnr-ecp5 0.11 find no legal site for the last cells (Fifth Full-Device
Runs Record). These runs had to find how few control sets the design must
have to place, and to bring the design there without giving up the release
of each unit on its own final stage. Each placement is one
``nextpnr-ecp5 --no-route`` with ``constraints/trc_top.lpf``, started by
hand on the netlist of ``make synth``.

2. Reset Inverters
==================

The Lattice mapping of yosys accepts only active-high resets, so it put an
inverter LUT in front of every active-low reset, and each copy made a new
LSR net. ``flow/trellis_ff_low_reset.v`` maps these flip-flops with the
slice's LSR inversion instead, and synchronous resets of fewer than 16
flip-flops go to the LUT logic (1d5772d). ``make control-sets`` now fails
when a flip-flop takes its LSR from a LUT of one input, and the netlist of
1dd7ff4 fails it with 44,202. The netlist smoke case passes on the new
netlist, and so does the four-state run (``make sim-four-state``, e8c9c4f,
3,001 s of Icarus build and 624 s of run).

3. Runs
=======

The netlists and their placements are listed in the table below. Runs x3,
x5, x6 and x7 are diagnostic only. Their LSR nets were moved in the netlist
as the table says, which does not reset the design correctly.

====  ===============================  =====  =====  ======  ==============================================
Run   Netlist                          Sets   Small  LUT4    Placement
====  ===============================  =====  =====  ======  ==============================================
x1    1dd7ff4 with inverters absorbed  318    125    56,605  HeAP: no legal site for a LUT of lane 17
      and all sync resets in LUTs                            after 6 minutes. Static, seed 2: still
                                                             legalizing when stopped after 38 minutes
x2    1d5772d (sync resets of 16 and   346    125    56,039  static, seed 1: still legalizing at the
      more kept on the LSR)                                  2-hour limit. Seed 2: stopped after 41
                                                             minutes
x3    x2 with one LSR net per clock    6      1      56,039  static, seed 2: placed in 15 minutes,
                                                             507 s of annealing
x4    0549f75, reset clear and         142    24     57,448  static, seeds 1 and 2, and HeAP, seed 2:
      release split                                          still legalizing at the 2-hour limit
x5    x4 with each lane's own LSR      82     24     57,448  static, seed 2: still legalizing at the
      nets moved to one net per                              90-minute limit
      clock and group of six lanes
x6    x4 with one LSR net per clock    6      1      57,448  static, seed 2: placed in about 17 minutes
x7    x4 with one LSR net per clock,   44     1      57,448  static, seed 2: placed in about 19 minutes
      inversion and region (side A,
      side B, the rest)
x8    0549f75 with side clears, not    94     24     57,618  static, seeds 1 and 2: still legalizing
      committed                                              when stopped after 27 minutes
====  ===============================  =====  =====  ======  ==============================================

Runs x3 and x6 show that the fill is not what stops the legalizer, and
that the control sets are. Run x6 packs to 72,834 logic cells, 87.1
percent, with the release enables of the split. The placement estimate of
x3, for scale only::

    Info: Max frequency for clock   '$glbnet$core_clk': 42.24 MHz (FAIL at 75.00 MHz)
    Info: Max frequency for clock '$glbnet$lane_a_clk': 66.78 MHz (FAIL at 100.00 MHz)
    Info: Max frequency for clock '$glbnet$lane_b_clk': 89.48 MHz (FAIL at 100.00 MHz)
    Info: Max frequency for clock  '$glbnet$sdram_clk': 81.35 MHz (FAIL at 100.00 MHz)
    Info: Max frequency for clock     '$glbnet$tx_clk': 101.08 MHz (FAIL at 125.00 MHz)
    Info: Max frequency for clock     '$glbnet$rx_clk': 98.95 MHz (FAIL at 125.00 MHz)

Run x3 was then routed with the router settings of ``flow/pnr.sh`` and the
clock targets as SDC, on one thread. Router2 did not converge, and the run
was stopped after 20 iterations::

    Info:     iter=1 wires=1440702 overused=116448 overuse=141937 archfail=NA
    Info:     iter=10 wires=1562796 overused=27491 overuse=27948 archfail=NA
    Info:     iter=20 wires=1642645 overused=48747 overuse=50094 archfail=NA

The pictures of the placements are ``full_device_sixth_x3_placed.png``,
``full_device_sixth_x6_placed.png`` and ``full_device_sixth_x7_placed.png``. The
estimate of x6, on the logic of 0549f75::

    Info: Max frequency for clock   '$glbnet$core_clk': 46.44 MHz (FAIL at 75.00 MHz)
    Info: Max frequency for clock '$glbnet$lane_a_clk': 70.30 MHz (FAIL at 100.00 MHz)
    Info: Max frequency for clock '$glbnet$lane_b_clk': 63.04 MHz (FAIL at 100.00 MHz)
    Info: Max frequency for clock  '$glbnet$sdram_clk': 96.96 MHz (FAIL at 100.00 MHz)
    Info: Max frequency for clock     '$glbnet$tx_clk': 104.84 MHz (FAIL at 125.00 MHz)
    Info: Max frequency for clock     '$glbnet$rx_clk': 84.67 MHz (FAIL at 125.00 MHz)

4. Clear and Release
====================

Every flip-flop behind a final stage now takes the stage's parent, the pass
stage of its group or region, as its asynchronous clear, and the final stage
as its clock enable (TRC Mismatch Logger Clock and Reset Plan, section 5.1).
Every reset that is a combination, a register or a synchronizer output keeps
its own clear. The lane's pointer synchronizer and lane reset seen
synchronizer take clears shared by the six lanes of a group, and the drop
handshake is reset from the second, in place of a synchronizer of its own.
The split was reviewed on a proposal that took every clear from the domain's
synchronizer. The review's nine findings and their covers are items P9 to
P17 of the TRC Design Review Findings, and the clears from the pass stages
and the shared crossing clears follow from P11 and P12.

The netlists before and after the split compare as shown below (``make synth
control-sets``, the packed cells from nextpnr's packer).

==============================  =============  =============
Figure                          1d5772d        split
==============================  =============  =============
Tile control sets               346            142
Sets of four flip-flops or      125            24
fewer
LUT4                            56,039         57,448
Packed logic cells              71,395         72,834
Largest clear net               1,463          5,029
==============================  =============  =============

The split costs 1,409 LUT4, where the release is ANDed into an existing
enable. The units compare as shown below (``make unit-table``, LUT4 per
instance).

===========================  =========  =========
Unit                         1d5772d    0549f75
===========================  =========  =========
Lane, each                   1,106.7    1,147.1
Leaf, each                   522.5      525.0
Node, each                   392.0      394.0
Encoder                      1,444      1,601
Spill manager                1,467      1,519
MAC                          2,048      2,105
Register bus and statistics  1,564      1,589
Clock and top logic          397        417
Total                        56,039     57,448
===========================  =========  =========

The lanes take 970 of the 1,409. The largest clear net is the core pass stage of lanes 0 to 5, which clears the
core side of six lanes, their leaves and nodes. ``make check-resets`` reads
the netlist with kept hierarchy and sees only the flip-flops of ``trc_top``,
so it does not see these nets (P14).

``make test`` passes on 0549f75, and so do the eleven review cases and
the nine reset cases (``make -j6 sim-review``, 20 of 20, 648 s of wall
time), whose first-cycle port checks aim at each port's own final stage. No
``trc_reset_stage`` reported a stage that fell without its clear. The
four-state run passes on the netlist of 0549f75 (``make sim-four-state``,
3,698 s of Icarus build), with no unknown control output in 4,000 samples
after the resets.

5. Next Step
============

Run x7 keeps the 24 synchronous-reset sets of the lane parsers and moves
every asynchronous clear to one net per clock and region, and it places,
while run x5, with one clear net per clock and group of six lanes, does
not. In x5 each lane's area holds four asynchronous sets (lane group, core
group, pointer and lane reset seen), and in x7 two.

Run x8 tried the first half of that in the RTL. The lanes, leaves, nodes
and side units of each side took the side's core region stage and lane
synchronizer as their clears, and the pointer and lane reset seen
flip-flops of a side took the outputs of two side synchronizers, one in
each far clock. ``make test`` and the 20 review and reset cases passed, and
the netlist had 94 sets, 24 of them small, for 170 more LUT4, but each
lane's area still held four asynchronous sets and the placement did not
legalize, so the change was not committed. Run x7 puts the pointer and
lane reset seen flip-flops on the region nets too, which would not clear
them on a lane reset, so it cannot be copied into the RTL as it stands. The
way left is fewer flip-flops with a reset at all: data registers that a
valid bit qualifies need none (Fifth Full-Device Runs Record, section 4),
which also takes back the LUTs of the release enables. In run x7 the clear nets of a side hold 9,901
flip-flops in the core domain and 9,084 in the lane domain, so their routed
timing must be shown (design review P11).

6. Not Run
==========

No placement of the real netlist finished, so nothing of it was routed,
and no clock has a routed figure. The routing of run x3 was stopped, so
the router settings have not been tried on a netlist at this fill. The
clear nets have no timing figure, and ``make check-resets`` was not
changed to read the flattened netlist. The release enables were not
compared with removing the reset from datapath registers.
