.. ===========================================================================
.. full_device_twelfth.rst
.. Run record of repeatable routing and the twelfth routings
.. ===========================================================================

================================
Twelfth Full-Device Runs Record
================================

1. Question
===========

The eleventh record left router2 repeating on some runs only: a second
``make pnr`` of fa02bf0 with the same placement checksum reached
``core_clk`` 60.8 in place of 64.7 MHz (design review P5). These runs asked
why the routings differ and which settings make the sign-off routing repeat.

2. Repeatable Routing
=====================

Router2 splits the nets of each iteration into four quadrants of the die and
routes them in four threads, then the nets that cross a split line in two
more pairs of threads, whatever ``--threads`` says. A net whose earlier route
left its quadrant is ripped up by one thread while another reads the
congestion of the same wires, so the result depends on how the threads
interleave. The first iteration of three unpinned routings of the placement
of seed 5 at fa02bf0 already differed::

    iter=1 wires=1362333 overused=101309 overuse=124354    first make pnr
    iter=1 wires=1362156 overused=101140 overuse=124185    second make pnr
    iter=1 wires=1362180 overused=101053 overuse=124146    pinned, both runs

Two routings of the same placed netlist, each pinned with ``taskset`` to one
CPU of its own and run side by side, gave the same 177 iterations and
byte-identical timing reports (1,068,516 timed values, compared by
``scripts/compare_routings.py``). Router2 took 745 s on one CPU, against
445 to 524 s spread over several. ``flow/pnr.sh`` therefore pins the route
step to one CPU of the allowed set, chosen by the seed, and ``make
pnr-repeat`` places and routes the committed seed a second time in a folder
of its own and compares both reports value for value. The figures of the
pinned routings are shown in the table below, beside the unpinned routing of
the eleventh record.

==============  ======  ================  ================
Clock           Target  Pinned, twice     Unpinned (fa02bf0)
==============  ======  ================  ================
``core_clk``    75      62.6              64.7
``lane_a_clk``  100     104.2             96.7
``lane_b_clk``  100     100.0             94.5
``sdram_clk``   100     97.1              95.1
``tx_clk``      125     112.2             118.3
``rx_clk``      125     95.1              101.0
==============  ======  ================  ================

Pinning removes the spread between runs, not the spread between seeds, so
every figure still needs the seeds of ``make pnr-seeds``. A race that falls
at a scheduler switch can still make two pinned runs differ, which is why
``make pnr-repeat`` compares them rather than assuming it.

3. Placement Regions
====================

The regions of ``flow/floorplan.py`` had not been tried at the fill of
fa02bf0. With its defaults the script stops before placement, because the
lane strips grow until their 48 block RAMs fit at the edge fill of 0.92,
which takes 34 columns each and leaves the side A tree strip at 92.5
percent::

    lane_a    91 124      9  93    14827/21216    13353/21216    24/2652      48/56
    tree_a    69  90      9  93    12693/13728    9462/13728     0/1716       0/40

With ``FLOORPLAN_EDGE_FILL=0.96`` the top band rises to 94.6 percent and the
script stops again. A copy of the script outside the repository that fills
the block RAM sites of a strip completely and keeps 0.92 for the logic
derived the regions below, every one between 75 and 88 percent full.

==========  ========  =======  =============  =============
Group       Columns   Rows     COMB           FF
==========  ========  =======  =============  =============
``top``     X2-X124   Y2-Y8    5,583/6,888    5,281/6,888
``lane_a``  X96-X124  Y9-Y93   14,827/18,096  13,353/18,096
``lane_b``  X2-X28    Y9-Y93   14,830/16,848  13,354/16,848
``tree_b``  X29-X55   Y9-Y93   12,675/16,848  9,458/16,848
``core``    X56-X69   Y9-Y93   6,626/8,736    4,926/8,736
``tree_a``  X70-X95   Y9-Y93   12,693/16,224  9,462/16,224
==========  ========  =======  =============  =============

The static placer finished its analytic pass on seeds 5, 1 and 3 within
about two minutes, with the cells still 15 to 16 percent overlapped, and then
stayed in its strict legalization of all 85,081 cells for 49 minutes on each
seed, when the runs were stopped, where a whole placement without regions
takes 7 to 10 minutes. This repeats the test-netlist runs of the floorplan
(TRC Mismatch Logger Floorplan, section 6) at 80.8 percent, so the committed
flow keeps placing without regions.
