.. ===========================================================================
.. full_device_ninth.rst
.. Run record of the LUT mapping and wire-length placements
.. ===========================================================================

==============================
Ninth Full-Device Runs Record
==============================

1. Question
===========

The eighth record left the design placed at 86.5 percent of the logic cells
and unroutable, with router2's overuse falling to about 30,000 wires and
rising again. These runs asked whether synthesis can free LUT sites without
a change of function, whether router1 or other router2 settings route the
placements that exist, and how close a wire-length placement comes. Every
run places the flattened netlist of the RTL of fe9b77a (the RTL at 14dafde)
with ``nextpnr-ecp5 --placer static`` and ``constraints/trc_top.lpf``, and
routes with the router2 settings of ``flow/pnr.sh`` and its clock targets,
unless the table says otherwise.

2. LUT Mapping
==============

``flow/synth.tcl`` mapped LUTs with ``abc9``, the default of
``synth_ecp5``. The table below gives the packed logic cells of the
flattened netlist for each mapping. Only the mapping step differs, so the
flip-flops and block RAMs are the same in every row.

=========================================  ============  ======
Mapping                                    Logic cells   Fill
=========================================  ============  ======
``abc9``, ``-nowidelut`` (14dafde)         72,307        86.5 %
``abc9`` with PFU muxes                    74,279        88.8 %
``abc -lut 4``, default script             70,861        84.7 %
``abc -lut 4``, area script (``if -a``)    72,299        86.4 %
=========================================  ============  ======

``abc -lut 4`` removes 1,446 cells, so ``flow/synth.tcl`` now maps with it.
The smoke case passed on its netlist (``make sim-netlist``, 4,054 words,
every event logged and matched). A copy whose reset stages were tied to one
removed every hold of the reset split and packed to 69,558 cells, which
bounds the saving of design review P13 at 1,303 cells, 1,032 of them in the
lanes. The merge tree gains nothing from it.

3. Placement
============

The netlist of ``abc -lut 4`` was placed on seeds 1 to 4 twice, driven by
timing as ``flow/pnr.sh`` did and by wire length alone (``--no-tmdriv``).
The timing-driven placements took about 13 minutes where they legalized,
seed 4 did not finish legalizing in 25 minutes, and their routings fell to
at least 29,480 overused wires and rose again, as in the eighth record. The
wire-length placements took about 8 minutes each. Their half-perimeter wire
length after refinement was 510,206 to 527,162 against about 714,000, and
their placement estimate of ``core_clk`` was 41.2 to 43.0 MHz against 45.4
to 46.7 MHz, so the timing weight bought almost nothing. The lowest overuse
of each routing is shown below with its iteration.

======  =====================  ======================
Seed    Timing-driven          Wire length
======  =====================  ======================
1       29,480 (9)             3,270 (19)
2       40,709 (6), stopped    4,563 (18)
3       53,490 (5), stopped    2,400 (21)
4       did not legalize       2,065 (23)
======  =====================  ======================

``flow/pnr.sh`` places by wire length again. Every wire-length routing then
rose, to 10,000 to 16,000 overused wires by iteration 40, while the wires in
use grew from 1.49 million to 1.59 million. At the least overuse of seed 4
the overused wires sit in two areas of about 32 by 24 tiles, which hold
leaves 12 to 15, nodes 11 and 12 and lanes 12 to 15, and leaves 0 to 5,
nodes 0 to 3 and lanes 0 to 5. The nets that cross them are spread over the
link beats and bounds, the lane FIFO rows, ring words and heartbeat keys,
and no net group stands out::

    Info:     iter=20 wires=1539959 overused=2143 overuse=2146 archfail=NA
    Info:     iter=25 wires=1548010 overused=2129 overuse=2130 archfail=NA
    Info:     iter=30 wires=1555922 overused=2859 overuse=2872 archfail=NA
    Info:     iter=40 wires=1585844 overused=10291 overuse=10390 archfail=NA

4. Router Settings
==================

The same four wire-length placements were routed with
``router2/currCongWeightMult`` at 1.15 in place of 1.3, so that the present
congestion cost grows more slowly. The least overuse was 2,908, 4,291, 2,227
and 1,835 wires on seeds 1 to 4, at iterations 18 to 26, and the overuse
rose after it as before. The growth of the present cost is therefore not
what stops the routing.

The wire-length placement leaves ``timing_driven`` cleared in the netlist
settings, so router2 ran without timing as well. Seed 4 routed again with
the setting raised, the other settings of ``flow/pnr.sh`` unchanged, fell to
836 overused wires at iteration 36 and then rose, to 9,050 at iteration 68.
Three quarters of them lay in the area of leaves 12 to 15. Since then
``flow/pnr.sh`` raises the setting for the route step::

    Info:     iter=28 wires=1529016 overused=947 overuse=947 archfail=NA
    Info:     iter=36 wires=1533634 overused=836 overuse=837 archfail=NA
    Info:     iter=52 wires=1544026 overused=1620 overuse=1627 archfail=NA The placements of fe9b77a with ``abc9`` (seeds 2
and 4 of the eighth record) were also routed with router1. On seed 2 it had
272,864 of 345,595 arcs left after 221,000 iterations and 14 minutes, and on
seed 4 it ripped up 991 of every 1,000 arcs it routed, so both were stopped.

5. Block RAM Moves
==================

Moving the storage of the statistics engine and of the encoder's small
FIFOs from 121 TRELLIS_DPR16X4 into 17 more block RAMs brought the design
to 70,062 logic cells and 133 EBR. Its four wire-length placements, routed
by the committed flow at 851b9c4, did worse than the netlist without the
change, as the table below shows (least overused wires, with the iteration
in brackets).

======  ======================  =======================
Seed    70,861 cells, 116 EBR   70,062 cells, 133 EBR
======  ======================  =======================
1       1,897 (28)              4,638 (18)
2       3,334 (23)              15,171 (14)
3       1,464 (33)              12,695 (15)
4       766 (36)                16,255 (12)
======  ======================  =======================

At the least overuse of seed 2 the nets of the MAC, spill manager, encoder,
register unit and slot builder held 11,172 of 31,120 overused wire uses,
where they held few before. The core units sit in the band beside the
SDRAM and RGMII pins, and their new block RAMs pull more of them into it.
The change was taken out again (8b09747).

6. Committed Flow
=================

``make pnr pnr-seeds`` at 8b09747 placed the netlist of section 2 by wire
length and routed it driven by timing. The placements were the same as those
of section 3, and the left column of the table in section 5 gives their
routings. Each rose after its least value, to 2,404 to 7,038 overused wires
when the runs were stopped after 35 to 57 iterations. The placement of seed
2 is ``full_device_ninth_seed2_placed.png`` (lanes orange, merge tree blue).

Seed 4 had been routed before with the same placed netlist, byte for byte,
and the same settings on one thread. The two runs differed from the first
iteration on, as shown below, so ``ROUTE_THREADS=1`` does not make router2
repeat. The likely cause is that router2 routes the nets that lie inside a
quadrant or half of the die in threads of its own, whatever the thread
count::

    first run:   iter=1 wires=1417660 overused=108685   iter=36 overused=836
    second run:  iter=1 wires=1417832 overused=108773   iter=36 overused=766

7. Regions
==========

``make pnr FLOW_FLOORPLAN=flow/floorplan.py`` at c18af4c, whose netlist keeps
one more net name and packs to the same 70,861 cells, stopped before
placement, because the tree strips and the core column between the
lane strips could not hold their cells at the fill limit of 0.92. The
region report is quoted below. At this fill the regions of the floorplan
do not fit, as in the fourth record::

    Group    Columns    Rows       COMB           FF             RAMW         EBR
    lane_a    91 124      9  93    15236/21216    13449/21216    24/2652      48/56
    lane_b     2  33      9  93    15247/19968    13449/19968    24/2496      48/56
    tree_b    34  56      9  93    13903/14352    10055/14352    0/1794       0/40
    core      57  67      9  93    6693/6864      4809/6864      69/858       13/16
    tree_a    68  90      9  93    13881/14352    10055/14352    0/1794       0/40

8. Not Run
==========

No routing converged, so no clock has a routed figure, hold included. The
timing-driven placements were not routed to their end, the copy without
reset holds is a measurement whose resets are wrong, and the lane copy
without datapath resets (102 cells fewer) was not placed.
