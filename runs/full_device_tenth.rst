.. ===========================================================================
.. full_device_tenth.rst
.. Run record of the router history cost and more seeds
.. ===========================================================================

==============================
Tenth Full-Device Runs Record
==============================

1. Question
===========

The ninth record left the netlist of 8b09747 (70,861 logic cells, 84.7
percent) placed on seeds 1 to 4 with least overuses of 766 to 3,334 wires,
after which every routing rose again. These runs asked where the overuse
sits, whether other seeds or a slower history cost let router2 converge,
and whether the large reset nets can move onto the global networks. Unless
a row says otherwise, the netlist is the flattened one that ``make synth``
made at 18d878d, whose RTL is that of 8b09747, placed by ``flow/pnr.sh`` of
18d878d and routed by its route step on one thread.

2. Seeds and History Cost
=========================

Seeds 5 to 16 were placed. Their half-perimeter wire length after
refinement and, where they were routed by the flow of 18d878d, their least
overuse are shown in the table below, with the iteration in brackets. The
routings rose after their least value, as before.

======  ===========  ===================
Seed    Wire length  Least overuse
======  ===========  ===================
5       492,773      550 (38)
6       508,016      1,184
7       520,715      1,639
8       509,537      1,032
9       501,851      1,064
10      517,076      1,307
11      517,743      not routed
12      502,116      not routed
13      493,621      1,107 (33)
14      539,933      not routed
15      526,616      not routed
16      504,230      not routed
======  ===========  ===================

In every routing the wires in use grew steadily once the overuse stopped
falling (1,527,357 at the least overuse of seed 5 and 1,545,749 twenty-seven
iterations later), so the history cost was pushing nets into detours that
met other congestion. The same placements were therefore routed with
``router2/histCongWeight`` at 0.5 in place of 1.0, and with two other
changes that limit detours, as shown in the table below.

=========================  ================================  ==================
Placement                  Setting                           Least overuse
=========================  ================================  ==================
seed 5                     ``histCongWeight`` 0.5            176 (67), 631 (48)
seed 5                     ``histCongWeight`` 0.25           321 (63)
seed 5                     0.5 and ``currCongWeightMult`` 1.2  414 (53)
seed 5                     ``bbMargin`` 4                    1,063 (34)
seed 4 (ninth record)      ``histCongWeight`` 0.5            569 (48)
seed 9                     ``histCongWeight`` 0.5            887 (35)
seed 12                    ``histCongWeight`` 0.5            467 (46)
=========================  ================================  ==================

Seed 5 was routed twice with the same settings and placed netlist. The two
runs reached 176 and 631 overused wires at best, so router2's spread between
runs is as large as the effect of the setting. Against the default history
cost the least overuse was still lower on each of the three placements that
were routed both ways, and ``flow/pnr.sh`` now sets ``histCongWeight`` to
0.5. Every routing with it still rose again, seed 5's first run from 176 at
iteration 67 to 4,458 at iteration 109::

    Info:     iter=67 wires=1526923 overused=176 overuse=176 archfail=NA
    Info:     iter=109 wires=1546234 overused=4458 overuse=4517 archfail=NA

3. Where the Overuse Sits
=========================

At the least overuse of seed 4 in the ninth record, 1,532 overused wire
uses were spread as shown below by row of the die. Most lie within four
rows of the block RAM rows 22 and 46, to the left between columns 16 and 31
and to the right between columns 88 and 111.

==============  ==================
Rows            Overused wire uses
==============  ==================
0 to 17         304
18 to 25        612
26 to 38        196
39 to 55        364
56 to 95        56
==============  ==================

Row 22 held 44 block RAMs in that placement: those of lanes 12 to 15 in
columns 4 to 37, the encoder, slot builder, spill manager, statistics, flash
and MAC in columns 40 to 84, and lanes 0 to 2 in columns 89 to 118. Each
lane has four, its FIFO, the two ring halves and the record positions, and
the lane's capture logic and its leaf gather around them. The short wires
are the scarce ones. In that iteration 74 percent of the ``H02`` and ``V02``
wires were in use across the whole die, 52 to 55 percent of the ``H06`` and
``V06``.

4. Reset Nets on Global Networks
================================

The eight group reset nets (``core_rst_group_n`` and ``lane_rst_group_n``)
each clear 4,488 to 4,794 flip-flops through their LSR inputs on general
routing. LSR inputs can be reached from global networks 4 to 8, 14 and 15,
so a ``DCCA`` on each would take their loads off the short wires. In
nextpnr-ecp5 0.11 the global router gives a net that drives logic inputs
only a network from 0 to 7 and a clock net the lowest free one, and it
takes the buffers in the order of its cell table. A test design with eight
clocks and eight buffered resets routed with every clock on networks 0 to 7
and no reset on a global network, and still reported the routing complete.
With buffers instantiated on the clocks as well, four of the eight resets
were left off. The order cannot be set from the netlist, so the reset nets
stay on general routing.

5. Not Run
==========

No routing converged, so this record has no timing figure. Seeds 11, 14, 15
and 16 were placed but not routed, because their wire length was above that
of seeds 5, 12 and 13.
