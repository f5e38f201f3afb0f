.. ===========================================================================
.. floorplan.rst
.. Placement regions of trc_top and their derivation
.. ===========================================================================

================================
TRC Mismatch Logger Floorplan
================================

1. Design
=========

The floorplan keeps every unit next to the pins and the units that it talks
to. Each side's twelve lanes fill a strip on their own edge, side A (lanes 0
to 11, bank 3) on the right and side B (lanes 12 to 23, bank 6) on the left.
Each side's leaves and eleven merge nodes fill a second strip on the inner
side of its lanes. The root node, the encoder, the slot builder and the spill
manager sit in the centre of the die under the top band, between the two
tree strips. The SDRAM controller, the SDRAM pin logic, the MAC and the
register bus fill the top band, beside the SDRAM and RGMII pins of banks 0
and 1.

The regions are made by ``flow/floorplan.py``, which nextpnr runs before
placement. Cells are assigned to a group by their hierarchical name in the
synthesized netlist, as listed in the table below. Every other cell, for
example the clock logic, the XOFF drivers, the side settings and any cell
named after a net at the top level, is placed freely.

==========  ===================================================  ===========================================
Group       Cells                                                Region
==========  ===================================================  ===========================================
``top``     ``sdram_controller``, ``sdram``, ``mac``, ``regs``   full width, from the top row down
``lane_a``  ``lanes[0]`` to ``lanes[11]``                        right edge, from under the top band down
``lane_b``  ``lanes[12]`` to ``lanes[23]``                       left edge, from under the top band down
``tree_a``  ``merge.leaves[0]`` to ``[11]``, ``merge.nodes[0]``  inner side of ``lane_a``, same rows
            to ``[10]``
``tree_b``  ``merge.leaves[12]`` to ``[23]``,                    inner side of ``lane_b``, same rows
            ``merge.nodes[11]`` to ``[21]``
``core``    ``merge.nodes[22]`` and the rest of ``merge``,       between the tree strips, from under the top
            ``encoder``, ``slot_builder``, ``spill``             band down
==========  ===================================================  ===========================================

Only logic cells (``TRELLIS_COMB``, ``TRELLIS_FF``, ``TRELLIS_RAMW``) and
block RAMs (``DP16KD``) are constrained. I/O cells, I/O registers, PLLs and
clock cells keep the sites that their pins and the packer give them.

2. Device Grid
==============

Coordinates are nextpnr tile coordinates of the LFE5U-85F. X runs from 0 at
the left edge (banks 6 and 7) to 126 at the right edge (banks 2 and 3), and
Y from 0 at the top edge (banks 0 and 1) to 95 at the bottom edge. The
features that the floorplan depends on are listed in the table below. The
script reads them from the device database on every run and uses no
constant for them.

==========================  =============================================
Feature                     Tiles
==========================  =============================================
Logic tiles                 X2 to X124, Y2 to Y93, 8 COMB and 8 FF each
Rows without logic          Y10, Y22, Y34, Y46, Y58, Y70, Y82
Block RAM rows              Y22, Y46, Y70, Y82, 52 sites each
Lane pins                   Y47 to Y92, at X0 (side B) and X126 (side A)
SDRAM and RGMII pins        Y0, X6 to X121
==========================  =============================================

3. Region Sizes
===============

Regions are sized from the packed cell counts of their groups. The design
fills about 88 percent of the logic cells, so not every region can keep a
quarter of its sites free, and the spare sites go to the tree strips and the
core, where the long compare paths are. The regions are grown in the order
below.

1. The top band grows downwards from the first logic row, one row at a
   time, until no logic cell type of its group fills more than the edge fill
   (``FLOORPLAN_EDGE_FILL``, 0.92). It holds no block RAM row, so the block
   RAMs of the ``top`` group are placed freely and go to the first block
   RAM row under the band.
2. Each lane strip grows inwards from its edge, one column at a time, over
   the rows under the top band, until it holds its group at the edge fill,
   block RAMs included.
3. The columns left between the lane strips are shared by the side B tree
   strip, the core and the side A tree strip, in that order from the left,
   in proportion to their logic cells, so that the three fill about alike.

Before any cell is constrained, the script checks that every region lies
inside the logic tiles of the die, that no two regions overlap, and that no
logic cell type of a group fills more than the fill limit
(``FLOORPLAN_FILL_LIMIT``, 0.92) of its region's sites. It stops with an
error otherwise, so no placement starts on a floorplan that cannot be built.
It also stops when a required group (``lane_a``, ``lane_b``, ``core``,
``top``) has no logic cell, which means that the cell names are not those of
``trc_top``. The table of regions and fills is written to ``floorplan.txt``
in the run folder before the check, so a stopped run still shows it.
``make test-flow`` runs the derivation and the check on a uniform test die,
with a fitting design, an oversized tree strip, a region outside the die and
two overlapping regions.

Cells that the packer joins into one cluster (a carry chain, a LUT with the
flip-flop on its DI input, a wide multiplexer, or a distributed RAM with its
write port) must share a region, or neither placer can legalize them. The
script joins cells linked by these dedicated ports and gives each cluster
the group of most of its named cells.

4. Regions of the Test Netlist
==============================

The regions derived for the test netlist of section 6 are shown in the table
below, as ``flow/floorplan.py`` wrote them. Each count is cells of the group
against sites in the region. The netlist has no merge tree, so it has no
tree strips, and the 6 block RAMs of the ``top`` group are free.

==========  ========  =======  =============  =============  =========  =====
Group       Columns   Rows     COMB           FF             RAMW       EBR
==========  ========  =======  =============  =============  =========  =====
``top``     X2-X124   Y2-Y13   7,962/10,824   7,686/10,824   110/1,353  6/0
``lane_a``  X83-X124  Y14-Y93  18,478/24,864  16,510/24,864  120/3,108  36/68
``lane_b``  X2-X37    Y14-Y93  15,680/21,312  15,930/21,312  120/2,664  36/64
``core``    X38-X82   Y14-Y38  5,996/8,280    4,548/8,280    69/1,035   13/19
==========  ========  =======  =============  =============  =========  =====

Of the packed cells, 750 COMB and 420 FF belong to no group, and 435 cells
follow their cluster into the group of its other cells. The regions take
65,280 of the 83,640 COMB sites, which leaves 18,360 sites in the centre
under the core region. At the fill target of 0.75 these hold about 13,700
logic cells, so the real merge tree fits the derivation only if both tree
strips and the root together pack to no more than about 13,700 logic cells
and 13,700 flip-flops. A larger tree raises the fill of every region, or the
script stops.

5. Placement Flow
=================

``flow/pnr.sh`` takes the floorplan script as an optional fifth argument and
passes it to nextpnr with ``--pre-place``. ``make pnr
FLOW_FLOORPLAN=flow/floorplan.py`` runs the full flow with it, and the
default of ``FLOW_FLOORPLAN`` is empty. The script reads the settings below
from the environment, for experiments only, because the place stamp of
``mk/flow.mk`` does not cover them.

========================  ========================================  =========================================
Variable                  Default                                   Effect
========================  ========================================  =========================================
``FLOORPLAN_EDGE_FILL``   0.92                                      fill of the top band and lane strips
``FLOORPLAN_FILL_LIMIT``  0.92                                      highest fill of any region
``FLOORPLAN_GROUPS``      ``top,lane_a,lane_b,tree_a,tree_b,core``  groups whose cells are constrained
``FLOORPLAN_ANCHORS``     0                                         1 fixes lane and core block RAMs in place
========================  ========================================  =========================================

Every region is still derived when a group is left out, so the sizes do not
change. With anchors on, each lane's block RAMs are fixed at the free sites
of its strip nearest its own pin row, found from the lane's IOLOGIC cell,
and the core block RAMs at the sites nearest the top centre of the core
region.

``flow/pnr.sh`` writes ``placed.json`` before routing, so
``flow/placement_picture.py`` can draw the placement while the router is
still running.

Both placers of nextpnr-ecp5 0.11 ignore regions in their analytic passes
and honour them only when they legalize, by searching outwards from the
analytic location of each cell until a free site inside its region is found.
A cell that the analytic pass puts far from its region costs a search that
grows with the square of the distance, and every cell that it displaces
starts its own search. That is why the floorplanned runs of section 6 are
slow. The static placer is kept, because it legalizes once and HeAP
legalizes in every pass.

6. Runs on the Test Netlist
===========================

The test netlist is ``trc_top`` with a placeholder ``trc_merge`` that has the
ports of ``rtl/merge/trc_merge.sv``, folds every input into one 128-bit
register and passes no event. It is kept outside the repository. Synthesis
by ``flow/synth.tcl`` took 541 s and gave 38,398 LUT4, 2,887 CCU2C, 419
``TRELLIS_DPR16X4``, 45,213 flip-flops and 91 DP16KD. The packed design is
shown below::

    Info:           TRELLIS_FF:   45094/  83640    53%
    Info:         TRELLIS_COMB:   48866/  83640    58%
    Info:         TRELLIS_RAMW:     419/  10455     4%
    Info:               DP16KD:      91/    208    43%

This is 58 percent and not the 70 percent of the first full-device runs,
because the lane change that saved about 10,400 cells came after them. Every
run used seed 1 and, apart from the placer and its options, the settings of
``flow/pnr.sh``. They ran on a shared machine with a load of 8 to 23, so the times are wall-clock times and only roughly
comparable. The runs are listed in the table below.

=========================================  =============================================  =======
Run                                        Placement                                      Result
=========================================  =============================================  =======
static, no regions                         928 s                                          placed
HeAP, no regions                           1,070 s (HeAP 467 s, annealing 571 s)          placed
HeAP, all regions                          first pass 1,165 s, second over 15 min         stopped
static, all regions                        analytic pass 457 s, legalization over 42 min  stopped
static, all regions, anchors               analytic pass diverging after 1,263 steps      stopped
HeAP, all regions, anchors                 passes of 1,857 s, 244 s and 1,562 s           stopped
HeAP, all regions, anchors, alpha 0.5      passes of 1,924 s and 1,922 s                  stopped
static, ``core`` and ``top`` regions only  analytic pass 348 s, legalization over 52 min  stopped
=========================================  =============================================  =======

In the static run with anchors the overlap of the analytic pass swung
between 17 and 38 percent after 1,263 steps, where the run without regions
reached 7.5 percent in 564 steps and legalized. Every run marked stopped was
stopped by hand, and none of them reached routing.

The clock estimates after placement of the two runs without regions are
shown in the table below. Neither placer meets any clock, and the change of
placer alone does not help ``core_clk``.

==============  ==========  ===================  =================
Clock           Constraint  Static, no regions   HeAP, no regions
==============  ==========  ===================  =================
``core_clk``    75 MHz      56.6 MHz             58.9 MHz
``lane_a_clk``  100 MHz     85.7 MHz             90.0 MHz
``lane_b_clk``  100 MHz     89.3 MHz             80.8 MHz
``sdram_clk``   100 MHz     93.8 MHz             87.8 MHz
``tx_clk``      125 MHz     98.9 MHz             122.0 MHz
``rx_clk``      125 MHz     95.1 MHz             95.7 MHz
==============  ==========  ===================  =================

The static run without regions was routed by router2 with four threads. The
overused wires fell to a minimum at the seventh iteration and then rose
again, and the run was stopped after eleven iterations (65 min)::

    Info:     iter=1 wires=1035521 overused=69102 overuse=88604 archfail=NA
    Info:     iter=4 wires=1089365 overused=26431 overuse=28621 archfail=NA
    Info:     iter=7 wires=1111190 overused=21627 overuse=23091 archfail=NA
    Info:     iter=11 wires=1131657 overused=23557 overuse=24812 archfail=NA

7. Open Points
==============

No floorplanned placement has finished, so the regions are not yet shown to
help timing or routing, and no floorplanned run has been routed. On the
whole design with kept hierarchy (73,979 logic cells), regions at an edge
fill of 0.85 were stopped by the region check, because the centre strips
would have held the tree at 94 to 99 percent, and regions at 0.92 left 19.9
percent of the cells overlapping after the analytic passes and stopped in
legalization (Fourth Full-Device Runs Record, section 4). The flattened
netlist with LUTs mapped by abc (70,861 logic cells) is stopped by the
region check too, with the tree strips and the core column at 97 percent
(Ninth Full-Device Runs Record, section 7). The
placement time must come down before the floorplan can be the default. The
candidates are a placer that keeps cells in their regions during its
analytic passes, and looser regions that start where the analytic placement
puts each unit, shrunk over several runs.
