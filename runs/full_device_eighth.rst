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
that legalized (p7) did not route at 86.6 percent of the logic cells. These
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

At 86.6 percent of the logic cells neither placement routes with these
settings. Run D routed at 87 percent only with a flattened netlist that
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
===========  ========  ================================================  ====================

So a set of only nine core clock flip-flops in each lane, on a net shared by
six lanes, was enough to stop the legalization, where p7 had three. In
fe9b77a the lane's drop and settings handshakes reset their sources on the
core clock and leave them without an LSR net, so each lane has the sets of
p7.

The flattened netlist, written for the control set count with
``opt_clean``, has 1,055 flip-flops and 322 logic cells fewer than the
netlist with kept hierarchy that ``flow/pnr.sh`` places (58,077 and 72,453
against 59,132 and 72,775 at e8ce749), because inside a kept module
synthesis keeps logic whose outputs the top leaves unused.

4. Placement and Routing of b6eea23
===================================

To be completed from the runs.

5. Not Run
==========

To be completed from the runs.
