.. ===========================================================================
.. full_device_first.rst
.. Run record of the first full-device runs
.. ===========================================================================

===============================
First Full-Device Runs Record
===============================

1. Question
===========

The first runs on the full LFE5U-85F had to show whether the design fits,
how long placement and routing take, and how much of the out-of-context
margin each clock keeps once the real I/O and the whole die are used.

2. Run A, design without the merge tree
=======================================

Run A used commit ea209a6 with a placeholder ``trc_merge`` of 1,257 LUT4
that passes nothing, kept outside the repository. It was synthesized by
``make pnr`` (``flow/synth.tcl``, 546 s) and placed with ``--placer static``
on seed 1. The packed design is shown below::

    Info:           TRELLIS_FF:   47590/  83640    56%
    Info:         TRELLIS_COMB:   59013/  83640    70%
    Info:               DP16KD:      91/    208    43%

Placement took 512 s. The clock estimates after placement, before routing,
are shown in the table below.

==============  ==========  ===============
Clock           Constraint  After placement
==============  ==========  ===============
``core_clk``    75 MHz      59.4 MHz
``lane_a_clk``  100 MHz     88.4 MHz
``lane_b_clk``  100 MHz     75.2 MHz
``sdram_clk``   100 MHz     88.9 MHz
``tx_clk``      125 MHz     94.3 MHz
``rx_clk``      125 MHz     93.2 MHz
==============  ==========  ===============

Every clock misses. The units reached 110 to 173 MHz alone out of context, so
the full die took back far more than the expected third. No critical path
was reported, because routing did not finish.

The placement of run A is shown in ``full_device_first_placed.png``, made by
``flow/placement_picture.py`` from a ``--no-route --write`` run of the same
netlist and seed. Each tile takes the colour of the unit with most cells in
it: lanes orange, placeholder merge blue, encoder dark green, slot builder
light green, spill manager violet, SDRAM pins pink, MAC red, register bus
grey. The lanes, 75,603 of 107,334 placed cells, cover almost the whole die,
including its centre, while the encoder, spill manager, MAC and register bus
are squeezed into the top rows beside the SDRAM and RGMII pins. The lane
logic is therefore far from the left and right edges where its pins are, and
the core units are far from the leaves, which explains the timing above.

The default router1 still had 236,519 of 275,163 arcs to route after
1,306 s, so it was stopped. A second run with ``--router router2 --threads
8`` reduced the overused wires from 74,379 to 24,504 in eight iterations of
about five minutes each on a loaded machine, and was stopped there without
converging::

    Info:     iter=1 wires=1142314 overused=74379 overuse=95769 archfail=NA
    Info:     iter=8 wires=1233144 overused=24504 overuse=26335 archfail=NA ``flow/pnr.sh`` now uses router2.

3. Run B, whole design
======================

Run B used commit 606eb88 with the merge tree RTL in the state it had before
its first commit. Synthesis gave 68,202 LUT4, 9,823 CCU2C, 419 DPR16X4 and
68,230 flip-flops. Packing gave::

    Info:           TRELLIS_FF:   68111/  83640    81%
    Info:         TRELLIS_COMB:   94138/  83640   112%

The design does not fit. The merge tree takes about 46,800 logic cells
(94,138 less run A's 59,013 without its placeholder of about 1,300 and less
the 10,400 cells that the lane change of commit 8e39d80 saved), against the
requirement's estimate of 47 x 450 LUTs. The lanes take 24 x 1,431. The static placer was stopped, because it can not legalize
a design over 100 percent.

4. Next
=======

The merge tree has to shrink by at least half before the design fits with
room to route. The link stages carry a 64-bit beat, a 53-bit bound and a
53-bit join value with a full skid copy of each, which is where most of the
cells go. Routing congestion of run A at 70 percent shows that the target
must be well under 80 percent. Timing on the full die needs a floorplan that
keeps each side's lanes, their leaves and their subtree together, and the
lane and core paths pipelined for the distance to the die centre.
