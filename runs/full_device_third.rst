.. ===========================================================================
.. full_device_third.rst
.. Run record of the routing experiments on the full device
.. ===========================================================================

=============================
Third Full-Device Runs Record
=============================

1. Question
===========

Run C (Second Full-Device Runs Record) fitted the whole design at 92 percent
of the logic cells, but router2 stopped improving at 31,203 to 48,258
overused wires on every placement. These runs had to find out what keeps
router2 from converging, and whether the placement, the router settings or
the size of the design can change that.

2. Router Settings
==================

The HeAP and static placements of run C (commit f13ef9d) were routed again
with router2 settings that address a stalled negotiation. None converged, as
the table below shows. Each figure is the lowest count of overused wires over
the iterations, with the iteration in brackets. The settings were injected
into the ``settings`` section of the placed netlist, because nextpnr-ecp5 0.11
takes router2 settings only from there.

====================================  ===========================  ===================
Placement and setting                 Lowest overused wires        Trend after
====================================  ===========================  ===================
HeAP, defaults                        31,203 (8)                   rising
HeAP, ``router2/bbMargin`` 8          30,011 (8)                   rising
HeAP, ``--router2-alt-weights``       43,715 (5)                   stopped at 5
HeAP, router1                         301,601 arcs left after 7 min  rip-up rising
static wire length, defaults          12,539 (13)                  rising
static wire length, ``histCongWeight`` 3    24,916 (7)             falling slowly
static wire length, ``estimateWeight`` 1.0  11,013 (16)            rising
static wire length, ``currCongWeightMult`` 1.3  10,554 (15)       level
static wire length, ``currCongWeightMult`` 1.5  10,911 (15)       level
====================================  ===========================  ===================

A larger search box (``bbMargin``) made no difference, which shows that the
nets are not held in by their boxes. A slower growth of the present
congestion cost stopped the late rise but not the stall. The router settings
are therefore not the cause.

3. Placement
============

Placing run C with ``--placer static --no-tmdriv``, so that wire length alone
drives the placement, cut the half-perimeter wire length from 648,419
(static, timing driven) and 611,006 (HeAP, timing driven) to 523,482, and the
lowest overuse from 31,203 to 12,539. HeAP without timing took 76 minutes and
reached 644,763, worse than the static placer. ``flow/pnr.sh`` now places by
wire length alone. Timing is far from met in either case, so the placer's
timing weight gains nothing yet.

A 58 percent netlist without the merge tree (commit ea209a6 with a stub in
place of the tree), placed by HeAP with timing, reached 3,967 overused wires
after 16 iterations and then rose again. Its overuse sits where the lanes and
the register bus meet near the middle of the die, so a lower fill alone does
not make the design route either.

The congestion maps of the wire-length placement show where the overuse
sits. Most of it lies in the top band of the die, between rows 10 and 35,
where the encoder, slot builder, spill manager, MAC and register bus sit near
the SDRAM and RGMII pins, and where the placer also put the lanes, leaves and
first nodes of lanes 0 to 2 and 12 to 15. The lanes' own capture logic takes
the largest share. Its worst nets are the 36-bit write data of the lane FIFO
block RAM. The four block RAM rows of the device are at rows 22, 46, 70 and
82, and the placer filled row 22 with 40 of its 52 block RAMs, against 21, 11
and 20 in the others.

4. Smaller Merge Tree
=====================

Four changes made the merge tree smaller. Each changes the tree's ports or
protocol, so each was checked by the merge models, the merge testbench and
the equivalence check against 8330cb4 with the same rule given to the
reference (TRC Merge Protocol Models, sections 4 and 5). Their effect is
shown in the table below. The logic cells are the LUT4 plus twice the CCU2C
of the leaves and nodes in the whole-design netlist, and the overuse is the
lowest of a router2 run on a static wire-length placement of seed 1.

=============================================  ===========  ==========  ===============
Netlist (commit)                               Tree cells   Whole fill  Lowest overuse
=============================================  ===========  ==========  ===============
run C (f13ef9d)                                34,279       92 %        12,539 (13)
leaf link of one register (e7afdbb)            33,319       90 %        8,873 (12)
join token as 16 nibbles (9908664)             33,024       90 %        7,002 (13)
late head first, F as late bound (86355e3)     30,174       87 %        4,687 (15)
=============================================  ===========  ==========  ===============

The whole fill of the first three rows is estimated from the LUT4 and CCU2C
counts. Run D, the last row, packs to 72,756 of 83,640 logic cells and
53,486 flip-flops. Every run reached its lowest overuse after 12 to 15
iterations and then rose, so none routed. The overuse fell by a quarter to a
third for each 2 percent of the device removed.

Two block RAM placements were also tried. Fixing each lane's three block
RAMs to spread sites of the lower three rows (side A in the right half, side
B in the left) raised the wire length of the 9908664 netlist from 482,327
to 536,290 and the overuse at the twelfth iteration from 7,329 to 8,548.
Keeping the 72 lane block RAMs out of row 22 by a placement region on those
cells alone gave the 86355e3 netlist a wire length of 487,575 and a lowest
overuse of 4,924 at the fourteenth iteration, against 474,280 and 4,687
without it. Neither helped, so the block RAM placement is left to the placer,
and the two pre-place scripts were not kept.

5. Run D
========

Run D used commit 86355e3, placed by ``--placer static --no-tmdriv`` on seed
1 in 27 minutes to a wire length of 474,280. The clock estimates after
placement were ``core_clk`` 33.5 MHz, lane clocks 67.7 and 70.2 MHz,
``sdram_clk`` 73.7 MHz, ``tx_clk`` 101.0 MHz and ``rx_clk`` 76.1 MHz. Router2
on six threads gave::

    Info:     iter=1 wires=1367424 overused=104010 overuse=124157 archfail=NA
    Info:     iter=10 wires=1473254 overused=6226 overuse=6268 archfail=NA
    Info:     iter=15 wires=1489361 overused=4687 overuse=4717 archfail=NA
    Info:     iter=20 wires=1503197 overused=5896 overuse=5944 archfail=NA

At the fifteenth iteration the lanes took 39.8 percent of the overuse (their
capture logic alone 10.6 percent), the leaves 15.9, the nodes 12.8, the MAC
9.1, the spill manager 4.0 and the register bus 3.7 percent. The overuse lies
in three patches of the top band, left, middle and right of the die, where
block RAM row 22 meets the units at the SDRAM and RGMII pins. The placement
is drawn in ``full_device_third_placed.png`` (lanes orange, merge tree blue).

No routed figure, hold figure or critical path exists yet.

6. Next
=======

The design must shrink by about 5 percent more, or the top band must be
relieved, before router2 converges. The candidates are the lane capture and
parser logic, which now take the largest share of the overuse, the number of
block RAMs and units that crowd row 22, and the 24-way star of lane counts
into the register bus. The merge tree is the largest unit still (30,174
cells against the estimate of 23 x 450), and its node and leaf logic is now
close to what their protocol needs. Timing is far from met after placement
in every run, so placement regions or pipelining across the die will be
needed once the design routes.
