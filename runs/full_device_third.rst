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

==============================================  =======================  ======================
Placement and setting                           Lowest overused wires    Trend after
==============================================  =======================  ======================
HeAP, defaults                                  31,203 (8)               rising
HeAP, ``router2/bbMargin`` 8                    30,011 (8)               rising
HeAP, ``--router2-alt-weights``                 43,715 (5)               stopped at 5
HeAP, router1                                   about 300,000 arcs left  rip-up rising, stopped
                                                after 8 minutes
static wire length, defaults                    12,539 (13)              rising
static wire length, ``histCongWeight`` 3        24,916 (7)               rising
static wire length, ``estimateWeight`` 1.0      11,013 (16)              rising
static wire length, ``currCongWeightMult`` 1.3  10,554 (15)              level
static wire length, ``currCongWeightMult`` 1.5  10,911 (15)              rising slowly
==============================================  =======================  ======================

At run C's fill a larger search box (``bbMargin``) made no difference, so
the nets were not held in by their boxes. A slower growth of the present
congestion cost stopped the late rise but not the stall. At this fill the
router settings were not the cause.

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
iterations and then rose, so none of these routed. The overuse fell by a
quarter to a third for each 2 percent of the device removed.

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

Run D used commit 86355e3. It packs to 72,756 of 83,640 logic cells (87
percent), 53,486 flip-flops and 92 of 208 block RAMs. Seven placements by
wire length alone were made, one per seed, in about half an hour each, and
routed with router2 on four to seven threads. The lowest overuse of each is
shown in the table below, with the iteration in brackets. With the default
settings every run rose again after its lowest point, so three settings that
slow the rise were tried on seed 2, the shortest placement, and then
combined.

====  ==========  ==================================  ========================
Seed  Wire        Router2 settings                    Lowest overused wires
      length
====  ==========  ==================================  ========================
1     474,280     defaults                            4,687 (15)
2     455,488     defaults                            1,583 (24)
3     459,798     defaults                            3,141 (19)
5     467,792     ``currCongWeightMult`` 1.3          2,453 (22)
6     471,831     ``currCongWeightMult`` 1.3          2,903 (24)
7     461,771     ``currCongWeightMult`` 1.3          1,845 (28)
2     455,488     ``currCongWeightMult`` 1.3          990 (39)
2     455,488     ``estimateWeight`` 1.0              1,037 (32)
2     455,488     both                                183 (59)
4     457,989     both                                1,896 (25)
2     455,488     both, ``bbMargin`` 8                0 (119), routed
====  ==========  ==================================  ========================

The run that routed used ``currCongWeightMult`` 1.3, ``estimateWeight`` 1.0
and ``bbMargin`` 8 on both axes. Router2 took 343 s and 119 iterations, and
router1's legality check passed::

    Info:     iter=60 wires=1464000 overused=20 overuse=20 archfail=NA
    Info:     iter=119 wires=1464787 overused=0 overuse=0 archfail=0
    Info: Router2 time 343.34s
    Info: Running router1 to check that route is legal...
    Info: Routing complete.

The routed design was written as a text configuration, and ``ecppack
--compress`` packed it into a 1.66 MB bitstream (not kept). The route step
read a placed netlist, whose clocks sit on the global networks where the
LPF's FREQUENCY lines no longer reach, so nextpnr timed it against its
default 12 MHz and did not drive the routing by timing. The achieved clocks
of this first routing, judged against the LPF by ``flow/summary.py``, are
shown below. Every clock misses.

==================  ==========  ==========
Clock               Target      Achieved
==================  ==========  ==========
``core_clk``        75 MHz      38.1 MHz
``lane_a_clk``      100 MHz     65.8 MHz
``lane_b_clk``      100 MHz     66.1 MHz
``sdram_clk``       100 MHz     71.1 MHz
``tx_clk``          125 MHz     113.3 MHz
``rx_clk``          125 MHz     68.9 MHz
==================  ==========  ==========

The log has no hold section, which nextpnr prints only for violating paths,
so no hold violation was found. The worst path of each clock is shown below.
Routing takes 83 to 94 percent of each.

==============  ======================================  ==========================  =========  =========
Clock           From                                    To                          Logic, ns  Route, ns
==============  ======================================  ==========================  =========  =========
``core_clk``    status synchronizer of lane 20          register bus read data      1.46       24.32
``lane_a_clk``  capture of lane 5                       FIFO block RAM of lane 7    1.66       12.89
``lane_b_clk``  capture of lane 23                      FIFO block RAM of lane 16   1.79       12.68
``rx_clk``      ``rx_clk`` reset synchronizer           destination handshake       0.83       13.21
``sdram_clk``   spill manager read choice               input FIFO block RAM        1.87       11.43
``tx_clk``      UDP length                              header word                 0.83       7.53
==============  ======================================  ==========================  =========  =========

The lane paths run from one lane's capture logic into another lane's FIFO,
which shows that synthesis shared logic between the lanes of a side, so
that one lane's cells drive nets across the die. The placement is drawn in
``full_device_third_placed.png`` (lanes orange, merge tree blue).

The committed ``flow/pnr.sh`` (2f0cce5) run on the same netlist and seed
placed it again to the same wire length, 455,488, and routed it in 114
iterations (467 s). Its clocks, judged by ``flow/summary.py``, were
``core_clk`` 35.8, ``lane_a_clk`` 61.7, ``lane_b_clk`` 61.1, ``sdram_clk``
75.6, ``tx_clk`` 100.9 and ``rx_clk`` 76.7 MHz, with no hold violation, and
``ecppack`` packed its bitstream. A repeat of the first routing run on seven
threads routed again, in 143
iterations and 508 s, with clocks within 4 MHz of the first (``core_clk``
37.3 MHz, ``tx_clk`` 121.3 MHz), so router2 on several threads does not give
the same result twice. Given the clock targets by an SDC file, router2 on
the same placement came within 68 overused wires, on six and on seven
threads, and then rose again both times. The committed flow therefore
routes without clock targets and judges the clocks against the LPF
afterwards. With the same settings seeds 1, 3 and 4 came within 1,994, 697
and 433 overused wires without clock targets, and 1,897, 704 and 571 with
them, and then rose, so seed 2 is now the committed seed and the other seeds
have no routed result.

6. Next
=======

The design now routes at 87 percent, on one seed and only with router2 not
driven by timing. Every clock misses by far, and the worst paths are long
routes across the die, not deep logic. The next steps follow from the
paths above. Synthesis must be kept from sharing logic between lanes, the
register bus must read lane status and counters through registered stages
near the lanes, and the reset trees need a stage per region. The merge tree
is the largest unit (30,174 cells against the estimate of 23 x 450), and
alone and out of context, at 36 percent of the device, it did not finish
routing with router1 within an hour (``make merge-timing``, 86355e3), so its
wiring is dense in itself. A floorplan that keeps each side's lanes, leaves
and subtree together, and fewer 53-bit compares per node, would give the
placer room for timing-driven placement and routing.
