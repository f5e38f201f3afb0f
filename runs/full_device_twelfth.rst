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
more pairs of threads, whatever ``--threads`` says. Thread interleaving was
therefore the first suspect. The first iteration of routings of one
placement of seed 5 at fa02bf0 already differed::

    iter=1 wires=1362333 overused=101309 overuse=124354    first make pnr
    iter=1 wires=1362156 overused=101140 overuse=124185    second make pnr, another build folder
    iter=1 wires=1362180 overused=101053 overuse=124146    pinned to one CPU, folders a and b

The two pinned routings, run side by side from folders ``a`` and ``b`` with
``taskset``, gave the same 177 iterations and byte-identical timing reports
(1,068,516 timed values, compared by ``scripts/compare_routings.py``), in
745 s of router2 against 445 to 524 s spread over several CPUs. The route
step was pinned, and ``make pnr-repeat`` was added to place and route the
committed seed a second time and compare both reports. At 04b6472 it failed
on the same placement (checksum 0x408f6e4d)::

    iter=1 wires=1361033 overused=100815 overuse=124020    make pnr
    iter=1 wires=1360549 overused=101020 overuse=124031    make pnr-repeat
    compare_routings: FAIL, 292248 of 1059818 values differ

The first reached ``core_clk`` 69.1 MHz and the second 65.3. The route step
was then also run under the first-in first-out real-time policy (``chrt -f
1``), where threads of equal priority are not time-sliced and other work
cannot preempt them. Two such routings from folders ``a`` and ``b`` gave
byte-identical reports again (1,059,226 values), but ``make pnr-repeat`` of
49c20bd differed from the first iteration once more (placement checksum
0x116f16f2). The pairs that matched had command lines of the same length,
and the pairs that differed named their files under folders of different
names. Four routings of that placement, started together under the
real-time policy, settled it::

    /var/cache/.../det/x5/placed_settings.json           iter=1 wires=1382388 overused=103468
    /var/cache/.../det/x5-repeat/placed_settings.json    iter=1 wires=1382512 overused=103274
    placed_settings.json, run inside det/c1              iter=1 wires=1382248 overused=103186
    placed_settings.json, run inside det/c2-longer-name  iter=1 wires=1382248 overused=103186

The length of the file names on the command line changes the heap layout of
nextpnr, and the routing follows it, while the folder that the process runs
in does not. The route step of ``flow/pnr.sh`` (58d6c56) therefore runs
inside its run folder with a copy of the constraints, so that every seed,
repeat and checkout gives nextpnr the same command line. It keeps the
pinned CPU and the real-time policy, which fix the order of the region
threads, although no run showed that order to matter. The placement step
repeated its checksum in every pair, so it is unchanged. ``make pnr`` of
seed 5 from two checkouts in differently named folders then gave equal
reports (section 7).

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

4. Path Fixes
=============

The failing endpoints of the five routings of fa02bf0 were grouped with
``scripts/failing_endpoints.py`` and each class was removed at its cause in
the unit that holds it, as listed in the table below. Each unit kept its
tests and its out-of-context target, and none changes the log stream.

==================================  ==================================================  ========================================
Class (worst routed arrival)        Fix                                                 Record
==================================  ==================================================  ========================================
Ring read into the beat parity      ring read through the block RAM output register,    Ring Output Register Run Record
flag (15.97 ns, ``core_clk``)       ring address a register
Replay position and input FIFO      pop on the low-word phase alone, resend and credit  Spill Manager Paths Run Record
enables (12.95 ns, ``sdram_clk``)   tests a cycle early, shared FIFO reads whenever
                                    its read register is free
Receive crossing clears and         data registers read behind a valid without clear    MAC Enable Paths Run Record
enables (12.01 ns, ``rx_clk``)      or hold, receive takes and transmit item ready
                                    registered
Register read decode (15.00 ns,     read data taken in every wait cycle, swept counter  commits 49f23c8 and 5d39899
``core_clk``), emit offset          kind one-hot; emit offset added a stage earlier
==================================  ==================================================  ========================================

Two further changes were made and left out. A lane capture that registers
the FIFO row, record-word select and pre length a cycle ahead moved the
lane's FIFO write port off the critical path out of context, but cost 66
LUTs a lane, about 1,600 in all, and its last commit had not passed the
flow checks. A Gray synchronizer that holds only its decoded count needs
the lane clear to reach the Gray source within 40 ns, a routed figure that
no check covers, so it was not taken without review.

5. Routings of 04b6472
======================

The netlist with the fixes of section 4 (04b6472) packs to 67,641 of 83,640
logic cells (80.9 percent), 56,984 flip-flops and 116 block RAMs. Seeds 5,
1, 2, 3 and 4 were placed and routed side by side with the pinned route
step of section 2 and ``PNR_TIMEOUT=3000``. Seeds 5, 1 and 2 routed in 163
to 217 iterations (738 to 892 s of router2) with no hold violation. Seeds 3
and 4 rose again to 7,950 and 8,245 overused wires and were stopped by the
time-out. The routed figures, in MHz, are shown in the table below.

==============  ======  ======  ======  ======  ======================
Clock           Target  Seed 5  Seed 1  Seed 2  fa02bf0, seeds 1 to 5
==============  ======  ======  ======  ======  ======================
``core_clk``    75      69.1    67.9    73.1    64.0 to 66.8
``lane_a_clk``  100     96.7    87.3    88.0    88.7 to 96.7
``lane_b_clk``  100     87.2    100.7   108.0   94.5 to 105.5
``sdram_clk``   100     113.1   102.2   113.9   77.2 to 95.1
``tx_clk``      125     124.6   116.0   140.8   106.2 to 125.4
``rx_clk``      125     122.4   106.3   131.4   80.9 to 101.0
Wire length     --      439,617 445,237 431,559 436,720 to 448,732
==============  ======  ======  ======  ======  ======================

``sdram_clk`` is met on every routed seed, and seed 2 meets every clock but
``core_clk`` and ``lane_a_clk``. The failing ``core_clk`` endpoints fell
from 27 to 61 a seed to 2 to 7::

    seed 2  core_clk: 2 of 90764 endpoints arrive after 13.33 ns
        13.68       1  merge.nodes[].node_unit.side.CE
        13.41       1  merge.nodes[].node_unit.highest_due.DI
    seed 5  core_clk: 7 of 90764 endpoints arrive after 13.33 ns
        14.47       7  regs.operation_data.DI

The register path runs from the held address through the lane side decode,
which the read data now follows in every wait cycle, into the data select.
The node path starts at a leaf's bound, 5.1 ns of route from its node,
before the 53-bit compare. The lane clocks fail on the lane FIFO write port
(11.4 ns on seed 2, from the row step through the record-word decode into
the write address adder) and on the alignment counters of the training
logic (10.3 ns on seed 5). ``rx_clk`` of seed 1 fails on the routes between
its reset stages (9.4 ns into ``receive_core_stage``), a placement spread.

6. Routings of 49c20bd
======================

The lane write port and training change (Lane Write Paths Run Record) and
the register read select (Register Read Path Run Record) were added for the
remaining lane and register paths of section 5, and the route step ran
under the real-time policy. The netlist of 49c20bd packs to 68,617 logic
cells (82.0 percent), 57,205 flip-flops and 116 block RAMs. Seeds 5, 1, 2,
3, 4 and 6 were placed and routed side by side with ``PNR_TIMEOUT=3000``.
Seeds 5, 3, 4 and 6 routed in 159 to 366 iterations (826 to 1,323 s of
router2) with no hold violation. Seeds 1 and 2 rose again to 4,745 and
3,868 overused wires by iterations 155 and 99 and were stopped. The figures, in MHz, are shown in the table below.

==============  ======  ======  ======  ======  ======  ==================
Clock           Target  Seed 5  Seed 3  Seed 4  Seed 6  04b6472, 3 seeds
==============  ======  ======  ======  ======  ======  ==================
``core_clk``    75      72.4    71.6    70.4    74.9    67.9 to 73.1
``lane_a_clk``  100     84.4    94.5    87.0    90.4    87.3 to 96.7
``lane_b_clk``  100     89.5    91.5    80.2    105.3   87.2 to 108.0
``sdram_clk``   100     98.6    117.1   101.4   110.2   102.2 to 113.9
``tx_clk``      125     119.2   112.1   123.8   113.5   116.0 to 140.8
``rx_clk``      125     131.8   127.0   109.5   115.6   106.3 to 131.4
Wire length     --      458,946 445,682 456,562 448,945 431,559 to 445,237
==============  ======  ======  ======  ======  ======  ==================

``core_clk`` now fails on one to five endpoints a seed, and on seed 6 by
0.03 ns::

    seed 6  core_clk: 1 of 90779 endpoints arrive after 13.33 ns
        13.36       1  merge.nodes[].node_unit.highest_due.DI
    seed 4  core_clk: 1 of 90779 endpoints arrive after 13.33 ns
        14.20       1  regs.operation_data.DI

The lane clocks did not improve. The write port paths of section 5 are
shorter, but the lanes took 976 more logic cells, the placed wire length
rose by 3 percent, and the failing lane paths now start at the training
state, whose decoded ``aligned`` feeds the parser and the capture across
3.2 to 3.7 ns of route within one lane::

    seed 4  lane_b_clk: 73 of 29553 endpoints arrive after 10.00 ns
        12.48       1  lanes[].receiver.count_odd.CE
        12.43       3  lanes[].receiver.lane_counts.CE
        11.37      13  lanes[].receiver.fifo.inferred.<ram>.ADA

Out of context the same lane reaches 157.0 to 165.3 MHz on ``lane_clk``, so
at this fill the placement spreads each lane's logic and the routes, not
the logic depth, set the lane clocks. ``tx_clk`` fails on a few enables of
the transmit counters and bank registers (8.1 to 8.7 ns).


7. Routings of the Committed Flow
=================================

The RTL of 49c20bd was placed and routed again with the route step of
58d6c56, which runs inside its run folder (section 2). The placements are
those of section 6, with the same checksums and wire lengths. Seeds 5, 3, 4
and 6 routed in 137 to 183 iterations (779 to 827 s of router2) with no
hold violation. Seeds 1 and 2 rose again, to 5,466 and 8,822 overused
wires by iterations 385 and 148, and were stopped. ``make pnr`` of seed 5
ran a second time from a second checkout in a build folder of a different
name, beside the first, and ``scripts/compare_routings.py`` found the two
timing reports equal in all 1,065,000 values, 151 iterations each. ``make
pnr-repeat`` then placed and routed seed 5 again in the ``-repeat`` folder
of the first build and passed with the same 1,065,000 values::

    compare_routings: PASS, all 1065000 values equal

The figures, in MHz, are shown in the table below.

==============  ======  ======  ======  ======  ======
Clock           Target  Seed 5  Seed 3  Seed 4  Seed 6
==============  ======  ======  ======  ======  ======
``core_clk``    75      72.7    75.6    74.2    77.8
``lane_a_clk``  100     88.1    96.6    87.9    80.9
``lane_b_clk``  100     91.9    92.9    87.6    93.7
``sdram_clk``   100     95.5    111.4   91.0    113.3
``tx_clk``      125     110.4   114.7   112.9   113.6
``rx_clk``      125     124.5   127.6   123.4   125.4
==============  ======  ======  ======  ======  ======

``core_clk`` is met on seeds 3 and 6, ``sdram_clk`` and ``rx_clk`` on seeds 3
and 6. The same placements routed in another order in section 6 gave other
figures on every clock, so each seed's figure carries a spread of a few
percent that only more seeds show. Seed 3 misses ``tx_clk`` by 0.7 ns on the
transmit header field enables and the lane clocks by 0.1 to 0.7 ns on the
lane FIFO write address, the written count enable and the front end's
discard enable::

    seed 3  tx_clk: 8 of 4135 endpoints arrive after 8.00 ns
         8.72       3  mac.transmit.frame_ip.CE
    seed 3  lane_b_clk: 9 of 29553 endpoints arrive after 10.00 ns
        10.66       1  lanes[].receiver.front.discard.CE
        10.54       4  lanes[].receiver.fifo.inferred.<ram>.ADA

The placement of seed 5 is ``full_device_twelfth_seed5_placed.png``.

8. Not Done
===========

- No seed meets every clock. The lane clocks are the furthest off, at 80.9
  to 96.6 MHz, and ``tx_clk`` misses on every seed of the committed flow.
- The routed checks ran on seed 5 only.
- The whole merge tree was not timed out of context in this round.
