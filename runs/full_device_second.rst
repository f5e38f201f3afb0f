.. ===========================================================================
.. full_device_second.rst
.. Run record of the whole design on the full device
.. ===========================================================================

====================================
Second Full-Device Runs Record
====================================

1. Question
===========

The first runs (First Full-Device Runs Record) showed that the whole design
needed 112 percent of the logic cells. These runs had to show whether the
design fits once every unit is made smaller, and whether it then places and
routes.

2. Unit Sizes
=============

Every unit that was over its estimate was made smaller without a change at
its ports. The packed logic cells per instance before and after are shown in
the table below, from out-of-context packing of each unit.

==================  =====  ==========  =========  =====================================
Unit                Count  Before      After      Check of sameness
==================  =====  ==========  =========  =====================================
Lane                24     1,431       1,244      lane testbench, 45 runs (555f4f3)
Merge leaf          24     926         746        induction proof and merge testbench
Merge node          23     1,050       773        induction proof and merge testbench
Register bus        1      4,838       3,399      register testbench (5990123)
MAC                 1      3,111       2,765      MAC testbench (f13ef9d)
==================  =====  ==========  =========  =====================================

The leaf and node are proved equal to commit 8330cb4 at every port by
``make merge-equivalence`` (5790dbd), with the node's highest-key rule of the
merge pipeline model applied to the reference. The lane, register bus and
MAC figures are from ``nextpnr-ecp5 --pack-only --out-of-context``.

3. Run C, whole design
======================

Run C used commit f13ef9d. ``flow/synth.tcl`` gave 55,746 LUT4, 8,139
CCU2C, 313 ``TRELLIS_DPR16X4``, 56,163 flip-flops, 85 DP16KD and 7 PDPW16KD.
Packing gave::

    Info:          TRELLIS_IO:     113/    365    30%
    Info:                DCCA:       8/     56    14%
    Info:              DP16KD:      92/    208    44%
    Info:             EHXPLLL:       2/      4    50%
    Info:             IOLOGIC:      24/    224    10%
    Info:            SIOLOGIC:      67/    141    47%
    Info:             CLKDIVF:       2/      4    50%
    Info:           ECLKSYNCB:       2/     10    20%
    Info:          TRELLIS_FF:   56044/  83640    67%
    Info:        TRELLIS_COMB:   77206/  83640    92%

The design fits. It was placed with the settings of ``flow/pnr.sh`` on seed 1
(``--placer static``), run by hand as a placement of its own
(``--no-route --write``) so that the placement could be routed more than
once. Placement took 29 minutes. The clock estimates after placement are
shown in the table below beside those of run A, which had no merge tree.

==============  ==========  ================  ================
Clock           Constraint  Run A, placement  Run C, placement
==============  ==========  ================  ================
``core_clk``    75 MHz      59.4 MHz          37.2 MHz
``lane_a_clk``  100 MHz     88.4 MHz          55.6 MHz
``lane_b_clk``  100 MHz     75.2 MHz          85.3 MHz
``sdram_clk``   100 MHz     88.9 MHz          91.6 MHz
``tx_clk``      125 MHz     94.3 MHz          76.9 MHz
``rx_clk``      125 MHz     93.2 MHz          65.1 MHz
==============  ==========  ================  ================

The mean cell positions read from the placed netlist are shown in the
table below, with X from 0 at the left edge to 126
at the right and Y from 0 at the top to 95 at the bottom. The merge tree
fills the upper middle of the die as one block. The lanes of side A sit at
their pins on the right edge, but the lanes of side B lie along the bottom
towards the centre instead of on the left edge, where the encoder and the
slot builder sit.

================  ======  ======  ======
Cells             Count   Mean X  Mean Y
================  ======  ======  ======
lanes 0 to 11     24,658  108     60
lanes 12 to 23    24,844  45      80
merge leaves      27,769  67      43
merge nodes       29,118  57      29
encoder           3,730   9       67
slot builder      1,219   6       43
MAC               6,038   67      10
================  ======  ======  ======

The counts include flip-flops and LUT RAM cells.

4. Routing of Run C
===================

The placement was routed with router2 on six threads and a congestion map
per iteration (``--router2-heatmap``). The overused wires fell for six
iterations and then stayed level, so the run was stopped after the eighth::

    Info:     iter=1 wires=1461838 overused=119377 overuse=142530 archfail=NA
    Info:     iter=4 wires=1548665 overused=45993 overuse=47480 archfail=NA
    Info:     iter=7 wires=1592746 overused=33418 overuse=34004 archfail=NA
    Info:     iter=8 wires=1605160 overused=33487 overuse=34124 archfail=NA

The overuse of the eighth iteration by unit is shown in the table below. The
reset nets, which are routed in the fabric because the eight global networks
that drive fabric all carry clocks, take 2 percent of it.

===============  ========  =======
Unit             Overuse   Share
===============  ========  =======
lanes            21,777    31.5 %
merge nodes      15,999    23.1 %
merge leaves     12,593    18.2 %
MAC              3,938     5.7 %
encoder          2,953     4.3 %
register bus     2,208     3.2 %
other            9,661     14.0 %
===============  ========  =======

By position, the overuse lies in the upper three quarters of the die, over
the merge tree and beside it, and the bottom rows where the lanes sit are
almost clear. The congestion is therefore that of a dense and mixed
placement, not of one resource.

5. Other Placements of Run C
============================

Two more placements of the same netlist on seed 1 were made to see whether
a placement that keeps the lanes at their pins routes better. In the first,
a pre-place script kept outside the repository fixed each lane's three
block RAMs at the free sites nearest its pin row on its own edge (72 block
RAMs), and the static placer did the rest in 33 minutes. In the second, the
default HeAP placer ran without constraints and took 91 minutes. The clock
estimates after placement are shown in the table below.

==============  ==========  ======  ===============  ======
Clock           Constraint  Static  Static, anchors  HeAP
==============  ==========  ======  ===============  ======
``core_clk``    75 MHz      37.2    47.3             60.9
``lane_a_clk``  100 MHz     55.6    76.1             68.6
``lane_b_clk``  100 MHz     85.3    66.6             72.5
``sdram_clk``   100 MHz     91.6    72.6             95.5
``tx_clk``      125 MHz     76.9    70.3             94.3
``rx_clk``      125 MHz     65.1    70.7             101.0
==============  ==========  ======  ===============  ======

With anchors, router2 on six threads stopped improving at 48,258 overused
wires after six iterations, worse than without them, so it was stopped
after the seventh. The HeAP placement, routed the same way on eight
threads, reached its lowest overuse at the eighth iteration and then rose,
so it was stopped after the tenth::

    Info:     iter=1 wires=1443378 overused=115485 overuse=138386 archfail=NA
    Info:     iter=4 wires=1522901 overused=42581 overuse=44131 archfail=NA
    Info:     iter=8 wires=1572809 overused=31203 overuse=31837 archfail=NA
    Info:     iter=10 wires=1593518 overused=33158 overuse=33866 archfail=NA

In its last congestion map the merge nodes take 28.7 percent of the
overuse, the lanes 25.8 percent and the leaves 21.2 percent, so the merge
tree alone takes half of it.

The HeAP placement is drawn in ``full_device_second_placed.png`` by
``flow/placement_picture.py``, with the colours of the first record (lanes
orange, merge tree blue). It puts side A's lanes on the right edge and side B's on the left, the merge
tree in the middle of the die and the encoder, spill manager, MAC and
register bus along the top, which is the arrangement that the floorplan
aims at.

6. Floorplan
============

Placement regions per unit group were tried on a 58 percent test netlist
without the merge tree (TRC Mismatch Logger Floorplan, section 6). No
floorplanned placement finished, because nextpnr 0.11 enforces regions only
when it legalizes. The same netlist placed without regions also stopped
converging in router2, at 21,627 overused wires after seven iterations.

7. Next
=======

The design now fits, but it routes neither at 58 percent nor at 92 percent
with the placements that nextpnr makes unguided. Three changes follow from
the figures above. First, the merge tree links carry a 67-bit beat, a 53-bit
bound and a 59-bit join token beside each other, and all 47 of them meet in
one block, so their width is the first cut. Second, the lanes must sit at
their own edges, which needs placement guidance that the placer honours in
its global pass, for example fixing each lane's block RAMs and I/O logic
near its pins so that its logic follows them. Third, the utilization must
come down well below 90 percent. No routed figure, hold figure or critical
path exists yet for the whole design.
