.. ===========================================================================
.. full_device_eighth.rst
.. Run record of the lane restart placements
.. ===========================================================================

===============================
Eighth Full-Device Runs Record
===============================

1. Question
===========

The seventh record ended with two findings. A lane's area legalizes only
with one substantial set of lane clock flip-flops, which the pointers and
lane counters prevented while a lane reset kept them, and the one placement
that legalized (p7) did not route at 86.6 percent of the LUTs. These
runs had to bring the RTL to one lane clock set in every lane, check that
it legalizes, and find whether the routing fails on the clock targets or on
the fill. Placements are ``nextpnr-ecp5 --placer static`` with
``constraints/trc_top.lpf``, by ``make pnr`` and ``make pnr-seeds`` unless a
run is marked as started by hand. A run counts as stuck when its final
strict legalization has not ended 25 minutes after it began.

2. Routing of p7
================

The placement of p7 was routed twice more by hand with the router2 settings
of ``flow/pnr.sh`` and no clock targets, as run D was, once on one thread
and once on six. Both gave the same overuse in every iteration and did not
converge, so the clock targets were not the cause. p7 was then placed again
with ``--no-tmdriv``, by wire length alone as run D was, which took 9
minutes, and routed the same way. Its overuse fell further and then rose,
and the run was stopped at iteration 32::

    p7, timing-driven placement:  iter=10 overused=35195   iter=15 overused=44048
    p7, wire-length placement:    iter=10 overused=11702   iter=15 overused=9583
                                  iter=20 overused=12086   iter=32 overused=40049

At 86.6 percent of the LUTs (89.6 percent of the logic cells) neither
placement routes with these settings. Run D routed at 87 percent only with a flattened netlist that
shared logic between lanes and had no reset tree, register chains or
regions.

3. Lane Restart
===============

A lane reset now clears every lane clock flip-flop of the lane, its
pointers and lane counts included, and the lane FIFO is drained and flushed
on both sides (TRC Mismatch Logger Specification, section 15). The link
clock unit raises the hold, the lane stops taking entries, the core side
freezes its copies 32 core cycles later and the lane is cleared a cycle
after that. The leaf drains what the frozen copies show, the core side
flushes and sends the drop done that lets the lane write again, and the
register slice marks the polls after the reset so that the statistics
engine counts from zero. Commit bed2a17 made the change, 68caacd cut its
cost and b6eea23 took the crossing sources of each lane off a reset net of
their own. The figures below are from ``make synth pack control-sets``, and
the sets are those of lane 7 and its leaf as clock, LSR net and flip-flops.

=========  ============  =========  =====  ========================================
Commit     Logic cells   LUT4       Sets   Lane 7 and leaf 7
=========  ============  =========  =====  ========================================
e9321fa    72,260        56,904     142    lane: group 567, pointer 173, CRC set
                                           16, none 8, core clear 3; core: group
                                           579, none 264, crossing 39, crossing
                                           group 3
bed2a17    75,242        59,856     90     lane: group 767; core: group 614,
                                           none 264, crossing 39, crossing group 3
68caacd    72,915        57,539     90     lane: group 748; core: group 570,
                                           none 264, crossing 39, crossing group 3
b6eea23    72,719        57,351     66     lane: group 748; core: group 570,
                                           none 297, crossing group 9
fe9b77a    72,629        57,263     66     lane: group 748; core: group 570,
                                           none 303, crossing group 3
p7         74,978        --         --     lane: side 807; core: side 607,
                                           none 303, crossing side 3
=========  ============  =========  =====  ========================================

The placements of bed2a17, 68caacd and e8ce749 (seeds 1 to 4 each) were
stuck in their final strict legalization and were stopped after 24, 20 and
38 minutes. The diagnostic copies of the table below were placed by hand on
seed 2 from the flattened netlist, with core clock flip-flops of each lane
moved to the group's core clear, so their resets are wrong.

===========  ========  ================================================  ====================
Copy         Netlist   Moved in each lane                                Result
===========  ========  ================================================  ====================
x15          68caacd   the 42 on ``lane_reset_seen`` and the crossing    placed in 24 minutes
                       clear
x16          e8ce749   the 9 on the crossing clear                       placed in 17 minutes
x17          e8ce749   the 33 settings flip-flops without reset          stuck
x18          e8ce749   none                                              stuck
x19          fe9b77a   none                                              placed in 21 minutes
===========  ========  ================================================  ====================

So a set of only nine core clock flip-flops in each lane, on a net shared by
six lanes, was enough to stop the legalization, where p7 had three. In
fe9b77a the lane's drop and settings handshakes reset their sources on the
core clock and leave them without an LSR net, so each lane has the sets of
p7. Its flattened netlist (x19) placed with correct resets, while its four
placements with kept hierarchy by ``make pnr`` and ``make pnr-seeds`` were
still in their final strict legalization after 17 minutes and were stopped.
Since 14dafde the flow places the flattened netlist.

The flattened netlist, written for the control set count with
``opt_clean``, has 1,055 flip-flops and 322 logic cells fewer than the
netlist with kept hierarchy that ``flow/pnr.sh`` places (58,077 and 72,453
against 59,132 and 72,775 at e8ce749), because inside a kept module
synthesis keeps logic whose outputs the top leaves unused.

4. Placement and Routing of fe9b77a
===================================

``make pnr`` and ``make pnr-seeds`` at 14dafde placed the flattened netlist
of fe9b77a (72,307 logic cells and 58,077 flip-flops in the packer, 86.5
percent). Seeds 1, 2 and 4 placed in 16, 21 and 12 minutes, and seed 3 was still
in its final strict legalization after 28 minutes and was stopped. The
placement estimates are shown in the table below, in MHz.

======  ==========  ===========  ===========  ===========  ========  ========
Seed    core_clk    lane_a_clk   lane_b_clk   sdram_clk    tx_clk    rx_clk
======  ==========  ===========  ===========  ===========  ========  ========
Target  75          100          100          100          125       125
1       44.2        69.9         69.4         81.5         76.0      61.7
2       49.0        69.0         84.1         72.9         71.4      67.0
4       45.4        74.9         76.6         65.7         71.0      65.4
======  ==========  ===========  ===========  ===========  ========  ========

The placement of seed 2 is ``full_device_eighth_seed2_placed.png`` (lanes
orange, merge tree blue). Each placed seed was routed by ``flow/pnr.sh``
with its router2 settings and the clock targets as SDC. None converged.
The overused wires of seed 2 fell to a least value and then rose::

    Info:     iter=1 wires=1476980 overused=120901 overuse=147741
    Info:     iter=5 wires=1555593 overused=41303 overuse=42470
    Info:     iter=10 wires=1603568 overused=29358 overuse=29975
    Info:     iter=14 wires=1639006 overused=34762 overuse=35477
    Info:     iter=18 wires=1671872 overused=45894 overuse=47034

Seed 4 fell to 31,610 at iteration 10 and rose to 49,725 at iteration 18.
Seed 1 routed more slowly and stood at 51,289 after 7 iterations. All three
were stopped after 34 to 43 minutes of routing.

The congestion map of seed 4 at its eighth iteration holds most of the
overuse in the right half of the die, where the lanes of side B meet the
merge tree. A copy of the seed 2 placement routed by hand (x19) with the
same settings but no heat map gave 121,049 overused wires at the first
iteration against 120,901, and a least value of 29,937 at iteration 9, so
two runs of one placement did not give the same routing.

So the design with correct resets now places, with one lane clock set in
every lane, but at 86.5 percent of the logic cells (83.0 percent of the
LUTs) it does not route with nextpnr-ecp5 0.11 and these settings, as p7
did not at 89.6 percent. The fill must come down before routing can converge, which needs the merge
tree or the lanes to take less logic (README open item 2).

5. Not Run
==========

No routing finished, so no clock has a routed figure, hold included, and
the routed crossing check, the I/O budget check and the flash image of the
whole design did not run. Seed 3 did not place. The regions of
``flow/floorplan.py`` were not used. The copies x15 to x18 and the routings
of p7 are diagnostics whose scripts are not kept, and their resets are
wrong. Runs counted as stuck were stopped and did not fail, so a longer run
could still have legalized.
