.. ===========================================================================
.. full_device_sixteenth.rst
.. Run record of the held enable and disparity mends
.. ===========================================================================

==================================
Sixteenth Full-Device Runs Record
==================================

1. Defects and Mends
====================

Two defects of the design at 0a11f33 were mended in one change, and the
design was synthesized, placed and routed again. No ECO or metal change was
made, so none is kept in the tree.

* The held data of a handshake without ``DATA_CLEAR`` was loaded on one
  combinational enable, ``!request && source_rst_n``, that fanned out to
  every held bit. The held word is placed beside the destination logic, so
  on the full device the enable net spanned the die within one source
  period. Seed 3 at ceea001 missed ``rx_clk`` at 107.1 MHz on the enable of
  ``reply_to_tx`` (9.34 ns, 8.67 ns of route), and seed 2 on that of
  ``arp_to_tx``. The enable is now a register, loaded one edge ahead from
  the next request and the input of the one-flop reset stage that drives
  ``source_rst_n``, and cleared with that stage's parent, so it equals
  ``!request && source_rst_n`` at every edge and no cycle of the handshake
  moves. Each group of 16 held bits has a kept copy of it (5 to 7 per MAC
  crossing, 34 in all). A simulation check compares every copy with
  ``!request && source_rst_n`` at each source edge.
* ``symbol_disparity`` took the running disparity after a neutral
  sub-block from the disparity before it. D.7 (abcdei 111000 and 000111)
  and x.3 (fghj 1100 and 0011) are neutral but have a form for each
  disparity, so after one corrupted bit a receiver at the inverse of the
  transmitter's disparity stayed there through every copy of such a code,
  and a lane whose probe words repeat 0x7553C675 counted every later word as
  an error word and lost its alignment. The receiver and the reference
  model now take the disparity from the form of these sub-blocks, and
  specification section 4.3 states the rule.

Two gaps of the documents were closed in the same change. Specification
section 4.3 now says that an error word where a record starts starts no
record, so the record is lost and its five data words are written to the
ring as probe words, and the clock plan's paragraph on unreported link
clock stops says the same. The step sentence of section 3.4 now names each
record of the later lane and the first record of cycle C or later of the
other, because the limits of section 11 hold only then.

The held data enable registers take the input of a reset stage as data,
which ``make check-stage-resets`` reported 34 times as a stage folded into
data. Each is a copy of its source stage gated by the next request and
cleared by the stage's parent, so the check now passes a register of that
name with an asynchronous clear, and a netlist case with the copy's clear
removed still fails.

2. Cases
========

Each case was run on the RTL before and after its mend. The lines are shown
in the table below.

===========================  ==============================================  ==============================================
Case                         Before                                          After (127aeda)
===========================  ==============================================  ==============================================
``neutral_bit_error:5``      ``trc_lane_pkg.sv`` of 0a11f33: 10 of 88        277 checks, PASS
(``tb_lane_case``)           checks fail, ``CODE_ERRORS`` 16 against 1,
                             ``ALIGNMENT_LOSSES`` 1 against 0,
                             ``EVENTS_SEEN`` 0 against 1
``tests/model``              ``coding.py`` of 0a11f33: 6 of the 7 new        408 passed
                             decode tests fail (K28.3 passes, its 6-bit
                             sub-block is unbalanced)
``make test-common``         new mutant ``handshake_open_load`` (enable      10 of 10 mutants caught, 14 of 14 clock
                             registered from the present ``source_rst_n``)   pairs pass
                             caught by the enable check
``make mac-timing``          ceea001, seed 1: ``tx_clk`` 181.16,             seed 1: ``tx_clk`` 188.15, ``rx_clk``
                             ``rx_clk`` 182.65 MHz                           191.24 MHz; seed 2: 183.76, 191.83;
                                                                             seed 3: 187.65, 195.08
``make check-stage-resets``  127aeda with the old check: 34 findings, one    passes, 165 stages, 57,467 flip-flops,
                             for each enable copy                            540 data inputs examined (c22556b)
===========================  ==============================================  ==============================================

In ``neutral_bit_error`` lane 5 repeats 0x7553C675 as every probe word,
and code bit b of the first D.21.3 after a heartbeat sent at negative
disparity is inverted. The corrupted code (abcdei 111010, fghj 1100) is a
code error, and 29 copies of the word follow before the next unbalanced
sub-block. The old receiver took the code error as positive disparity and
kept it. The case runs on lane 5 only, at one sampling phase, and is not a
top-level case.

3. Release Run
==============

``make release`` ran at 127aeda from a clean clone into an empty build
folder, with twelve checks at a time and seed 3 committed. Its ``pnr`` and
``pnr-seeds`` routes of seeds 3, 4 and 5 were stopped while diverging
(section 4), and the five routed checks, which then each began a route of
seed 3 of their own, were stopped too. The other checks passed, except
``merge-timing``, in 8,315 s, led by the burst rate run. Seeds 1, 2, 7, 8
and 16 to 23 were routed meanwhile in a second clone of 127aeda, and seed
20 was committed with seeds 1, 8 and 22 as the others (6626803).

The release folder was then moved to c22556b, whose tree differs from
127aeda only in the seeds, ``scripts/stage_resets.py`` and its cases, and
documents. Seeds 20, 1, 8 and 22 were placed and routed there, and seed 20
again, with the targets of ``make pnr``, ``make pnr-seeds`` and ``make
pnr-repeat``, and ``make release`` then ran in that folder at c22556b.
Checks whose results were up to date took seconds, and the others ran
again, in 7,334 s in all. The result and time in seconds of each check in both runs are
shown in the table below.

=========================  ==========  ==========  ====================================================
Check                      127aeda     c22556b     Figures
=========================  ==========  ==========  ====================================================
shared-inputs              pass 157    pass 0      68,498 logic cells (82 percent) and 57,347
                                                   flip-flops after packing, 116 of 208 EBR
rate-runs                  pass 8,315  pass 7,334  steady: 6,000 of 6,000 events logged and matched,
                                                   peak ring fill 19 slots, 602 s; burst: 120,000 of
                                                   120,000, peak 40,538 slots (41.51 MB) against 56
                                                   MB, no spill XOFF, 155,094 slots sent, 1,354.7 ms
                                                   simulated in 7,852 s; xoff: 2,400 of 2,400, spill
                                                   XOFF raised 6 times, worst halt 55 words against
                                                   64, 182 s (127aeda); at c22556b
                                                   the same counts, burst in 7,268 s
sim-four-state             pass 6,940  pass 3,670  Icarus build 2,257 s, run 4,683 s; 8 of 8 events,
                                                   621,391 samples, none unknown; at
                                                   c22556b the run alone, 3,670 s
pnr                        stopped     FAIL        seed 20 misses ``sdram_clk`` (96.3 MHz) and
                                                   ``rx_clk`` (115.9 MHz), no hold violation
pnr-seeds                  stopped     FAIL        seeds 1 and 8 miss two clocks, seed 22 three
sim-netlist                pass 1,557  pass 297    smoke case on the netlist, 16 of 16 events in 11
                                                   log datagrams
sim-coverage               pass 2,250  pass 1,217  40 of 40 cases passed, 98.6 percent of lines (3,660
                                                   of 3,711)
sim-coverage-plant         pass 168    pass 133    target fails on ``top_short`` with a slot dropped
sim-review                 pass 1,891  pass 663    37 of 37 review and reset cases
lane-timing                pass 21     pass 28     ``lane_clk`` 165.1, 157.1, 164.5, 153.5 MHz;
                                                   ``core_clk`` 138.5, 136.6, 125.1, 130.7 MHz
merge-timing               FAIL 3,663  FAIL 2,702  leaf 143.7, 142.1 and node 158.4, 147.9 MHz; the
                                                   tree routed to 68.6 MHz on seed 1, and seed 2 did
                                                   not finish routing within 3,600 s at 127aeda and
                                                   reached 75.2 MHz at c22556b
timing-encoder             pass 28     pass 0      encoder 132.8, slot builder 116.2 MHz
spill-timing               pass 42     pass 44     spill manager ``sdram_clk`` 145.8, 150.3, 151.5 MHz
mac-timing                 pass 44     pass 47     ``tx_clk`` 188.15, ``rx_clk`` 191.24 MHz, seed 1
regs-timing                pass 31     pass 32     106.2 MHz against 100
pnr-repeat                 stopped     pass 4      seed 20 routed again, all 1,067,586 values equal
check-routed-crossings     stopped     pass 6      168 bounded crossings within their bounds
check-io-registers         stopped     pass 2      92 pins
flash-image                stopped     pass 38     update at 0x000000, golden at 0x700100, every bad
                                                   copy rejected
bitstream                  stopped     pass 2      1,689,811 bytes from seed 20
=========================  ==========  ==========  ====================================================

The routings of seeds 20, 1, 8 and 22 in the release folder gave timing
reports equal in every value to those of the second clone (1,067,586 to
1,068,879 values, ``scripts/compare_routings.py``). Seed 20's placement
took about 5 minutes and its routing 630 s of router2, and ``make
pnr-repeat`` took about 18 minutes.

4. Routings
===========

Every seed ran the committed flow (``flow/pnr.sh``, placer ``static`` by
wire length, router2, route step pinned under the real-time policy) on the
flattened netlist of 127aeda, 68,498 logic cells and 57,347 flip-flops
after packing. Seeds 3 to 6 ran within the release at 127aeda, and seeds
1, 2, 7, 8 and 16 to 23 in a second clean clone of the same commit with
``make build/flow/trc_top-seed<n>/summary.txt``. Frequencies are in MHz
against the constraint in the header, and no routed seed had a hold
violation.

=======  ========  ========  ==========  ==========  ==========  ========  ========  ========
Seed     core 75   tx 125    sdram 100   lane_a 100  lane_b 100  rx 125    Wire      router2
=======  ========  ========  ==========  ==========  ==========  ========  ========  ========
20       76.5      126.7     96.3        105.6       103.1       115.9     446,729   535 s
1        68.7      134.7     100.7       95.7        106.7       129.8     447,378   521 s
8        76.8      137.9     106.4       85.6        104.3       104.8     457,152   768 s
22       75.4      110.0     105.2       108.4       94.0        106.0     443,444   632 s
2        69.9      117.7     104.0       103.2       109.2       108.6     453,861   658 s
6        73.7      121.0     111.4       93.5        96.8        124.6     449,789   641 s
7        66.2      111.5     107.6       96.8        95.1        111.3     449,840   717 s
16       73.1      121.3     97.0        106.1       107.2       117.3     446,834   557 s
17       69.3      99.5      110.0       103.6       111.6       101.6     450,108   511 s
18       70.1      99.9      108.0       100.3       113.0       103.4     455,981   1,200 s
23       72.6      108.8     109.1       106.1       105.1       85.6      446,152   530 s
=======  ========  ========  ==========  ==========  ==========  ========  ========  ========

No seed meets every clock. Seeds 3, 4, 5, 19 and 21 did not converge.
Their overused wires fell to a low and rose again, and they were stopped,
as shown below with their elapsed route time.

=======  ======================  =========================  =========
Seed     Lowest overuse          At stop                    Stopped
=======  ======================  =========================  =========
3        1,422 (iteration 28)    13,652 (iteration 84)      after 39 min
4        664 (iteration 39)      19,502 (iteration 95)      after 39 min
5        107 (iteration 83)      15,440 (iteration 168)     after 39 min
19       44 (iteration 139)      5,000 (iteration 276)      after 27 min
21       529 (iteration 51)      10,548 (iteration 101)     after 27 min
=======  ======================  =========================  =========

Seed 20 misses least, ``sdram_clk`` at 96.3 MHz and ``rx_clk`` at 115.9
MHz, and is now committed, with seeds 1, 8 and 22 as the others. Seed 3,
committed before, no longer routes.

The held data enable no longer limits ``rx_clk`` as it did. On seed 6 the
worst ``rx_clk`` path is still a held data path, now from an enable copy
of ``destination_to_tx`` to a held bit, 8.03 ns with 7.57 ns of route,
because the 16 bits of one group are spread over 28 columns beside the
transmit logic. On nine of the other ten seeds the worst ``rx_clk`` path
ends at the data or clear input of an enable copy, mostly of
``credit_to_sdram``, and starts at the receive reset root
(``rx_top_stage``) or at the crossing's source stage. The register takes
the reset stage's input and parent clear from the top of the receive reset
tree and the request state from the source, so those inputs now cross the
die in its place. On seed 20::

    clk-to-q  0.46  0.46 Source rx_top_stage.chain_TRELLIS_FF_Q.Q
    routing   4.59  5.05 Net rx_rst_top_n (97,43) -> (62,7)
    logic     0.21  5.26 Source mac.credit_to_sdram.request_LUT4_C.F
    routing   1.26  6.52 Net mac.credit_to_sdram.request_LUT4_C_Z[1] (62,7) -> (54,6)
    logic     0.21  6.73 Source mac.credit_to_sdram.request_LUT4_C_Z_LUT4_D.F
    routing   1.90  8.62 Net mac.credit_to_sdram.request_LUT4_C_Z_LUT4_D_Z (54,6) -> (58,21)
    setup     0.00  8.62 Source mac.credit_to_sdram.held_open.held_group[0].load_TRELLIS_FF_Q.M

The worst paths of the other clocks of seed 20 run from a lane's ring
block RAM into a leaf (``core_clk``, 10.96 ns of route), from
``spill.manager.status_index`` to ``status_word`` (``sdram_clk``, 8.88 ns),
from ``transmit_stage`` to a response count enable (``tx_clk``) and within
the capture and alignment logic of lanes 0 and 19 (``lane_a_clk``,
``lane_b_clk``). The placement of seed 20 is shown in
``full_device_sixteenth_seed20_placed.png``.

5. Failed or Not Checked
========================

- ``pnr`` fails on seed 20 (``sdram_clk`` and ``rx_clk``) and
  ``pnr-seeds`` because no seed of the sixteen tried meets every clock.
- On most seeds the worst ``rx_clk`` path now runs from the receive reset
  root through the data or clear of a held data enable copy. No change was
  tried on it, because any RTL change would need the whole release again.
- ``merge-timing`` fails because the whole merge tree reaches 68.6 and
  75.2 MHz out of context against 100 MHz, and at 127aeda its seed 2 did
  not finish routing within 3,600 s.
- Seeds 3, 4, 5, 19 and 21 were stopped, not routed to their limit of
  14,400 s.
- In the first release invocation the five routed checks each started a
  route of seed 3 into the seed's own folder after ``pnr`` had failed
  without a routed design, and they were stopped.
- The ``neutral_bit_error`` case runs on one lane at one phase and not at
  the top level. No case covers a corrupted record start word.
- Out of context the lane's ``core_clk`` fell to 125.1 to 138.5 MHz from
  147.3 to 151.0 MHz at ceea001, on the FIFO row count compare of the lane
  core (seed 3), which neither mend touched. Seed 3 is below a third above
  its 100 MHz clock.
- No interface budget was checked against routed delays, and nothing was
  loaded into a device.
