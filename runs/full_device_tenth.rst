.. ===========================================================================
.. full_device_tenth.rst
.. Run record of the first routings of the smaller design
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

5. Smaller Lanes, Leaves and Nodes
==================================

Four area changes removed 4,329 logic cells without a change of function
or of any unit's ports (Lane Area Run Record, Merge Area Run Record). The
lane keeps a count of its heartbeats for the room rule and picks its
symbols at two word positions, the leaf loads its heartbeat key on one
enable, and the node takes its highest key from the forward select. The
design now packs to 66,532 of 83,640 logic cells (79.5 percent), 56,166
flip-flops and 116 block RAMs. A lane decode table in block RAM would have
removed 1,464 cells more, but its 24 block RAMs made the placements longer
and the routings worse (Lane Area Run Record, section 6), so it was not
kept.

``make pnr pnr-seeds`` at de56309, with the RTL of the merged changes,
placed the flattened netlist with a wire length of 425,243 to 428,355 on
seeds 1, 3, 4 and 5, 14 to 21 percent less than seeds 5 to 16 of the
larger netlist, and every routing
converged in 181 to 250 iterations and 445 to 524 s of router2. Seed 2 did
not converge on the same netlist in a trial run (706 overused wires at
best, then rising), so seed 5 is now committed. The routed figures are
shown in the table below. No clock is met on every seed, and no hold time
is violated on any seed.

==============  ===========  =========  =========  =========  =========
Clock           Target       Seed 5     Seed 1     Seed 3     Seed 4
==============  ===========  =========  =========  =========  =========
``core_clk``    75 MHz       45.2       44.1       45.4       42.2
``lane_a_clk``  100 MHz      99.7       91.1       84.6       99.0
``lane_b_clk``  100 MHz      93.0       100.0      100.1      98.4
``sdram_clk``   100 MHz      100.7      87.5       92.9       87.4
``tx_clk``      125 MHz      77.0       70.3       93.0       94.4
``rx_clk``      125 MHz      99.3       82.1       83.4       88.3
Hold            --           met        met        met        met
==============  ===========  =========  =========  =========  =========

The worst ``core_clk`` path of seed 5 runs from a lane's FIFO fetch pointer
into the merge root's join logic, 22.11 ns of which 15.76 ns is route. The
worst paths of ``tx_clk``, ``rx_clk`` and the lane clocks start at a reset
stage and spread to its loads across the unit, with 8.7 to 12.1 ns of
route. The report gives::

    core_clk   22.11 ns, routing 15.76  lanes[1].receiver.core.fetch_pointer -> merge.join_after_last
    tx_clk     12.99 ns, routing 12.11  mac.tx_reset_stage.chain -> mac.destination_to_tx.destination_data
    lane_b_clk 10.75 ns, routing  9.93  lane_groups[2].stage.chain -> lanes[14].receiver.alignment.words_out

The same placed netlist of seed 5 had been routed once before with the same
settings. That run reached ``core_clk`` 44.3, ``lane_a_clk`` 108.4,
``lane_b_clk`` 102.1, ``sdram_clk`` 94.8, ``tx_clk`` 91.0 and ``rx_clk``
98.6 MHz, so router2 does not repeat its timing either (design review P5).
The placement of seed 5 is ``full_device_tenth_seed5_placed.png``.

6. Routed Checks
================

The routed design of seed 5 was checked as follows.

- ``make check-io-registers``: pass, 92 timed pins with their register at
  the pin on the clock that their budget assumes. This checks the
  registers only, not the delays of the budgets in the interface timing
  document.
- ``make bitstream``: ``ecppack --compress`` packed 1,662,561 bytes.
- ``make flash-image``: pass, the update at 0x000000 and the golden image
  at 0x700100 with every frame CRC checked, and the corrupted, misplaced,
  wrong-jump and reload copies rejected.
- ``make check-routed-crossings``: fail. Of 168 crossings, 118 are bounded
  in their routed delays and 50 are not found in full. On every lane the
  tap report (7 bits) and the drop acknowledgement's data bit are missing,
  48 crossings in all. The tap report's output is left open at the top, and
  the acknowledgement carries a constant, so synthesis removed both. The
  MAC's credit crossing (89 of 104 bits) and the spill manager's snapshot
  (97 of 225 bits) lost bits that were not traced. The check fails, as it
  must, on a crossing that it cannot find::

      FAIL lanes[23].receiver.tap_to_core: 0 of 7 bits found in the routed report
      FAIL mac.credit_to_sdram: 89 of 104 bits found in the routed report
      check_routed_crossings: 50 failures

7. Not Run
==========

Seeds 11, 14, 15 and 16 of the larger netlist were placed but not routed,
because their wire length was above that of seeds 5, 12 and 13. The
netlist smoke test, the four-state netlist run and the rate runs were not
repeated on the RTL of the area changes.
