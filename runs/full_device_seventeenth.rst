.. ===========================================================================
.. full_device_seventeenth.rst
.. Run record of the held data enable, wide net and lane freeze mends
.. ===========================================================================

====================================
Seventeenth Full-Device Runs Record
====================================

1. Defects and Mends
====================

On the layout of 127aeda no seed met every clock (Sixteenth Full-Device Runs
Record, section 4). The worst paths of its eleven routed seeds were read,
and the causes below were mended in two netlist changes. Each was
synthesized, placed and routed again. No ECO or metal change was made, so
none is kept in the tree.

First change (0ff538b):

* On nine of the eleven seeds the worst ``rx_clk`` path ended at the data
  or clear input of a held data enable copy of ``trc_handshake``. The copy
  took the input of its source's reset stage through two LUTs, and the
  stage's parent as its clear, so the receive reset root
  (``rx_top_stage``) reached the copies beside the held bits through two
  LUTs (seed 20: 8.62 ns; seed 23: 11.69 ns). The wire-length placement
  left that root 20 to 40 rows from the MAC: on seed 20 its 306 loads lay
  between rows 2 and 21 and the root sat at row 43. Each group of 16 held
  bits is now loaded on the AND of the source hold and a kept copy of the
  inverse request. The copy has no clear and is loaded from the next
  request, one LUT after the source's valid. In reset the hold keeps the
  enable low, and on the release edge the request is still cleared, so the
  copy is high from then on, and each enable equals ``!request &&
  source_rst_n`` at every edge, provided that ``source_clr_n`` is never low
  while ``source_rst_n`` is high. A simulation check asserts that condition, and
  the check that compares each enable with ``!request && source_rst_n``
  stays. The stage clear and input ports of the handshake are gone, and so
  is the stage copy exemption of ``scripts/stage_resets.py``, with its two
  netlist cases.
* On seeds 6, 8, 16 and 17 the worst ``core_clk`` path began at the lane
  freeze of one side, one register with twelve lanes as loads. On seeds 8
  and 16 it took 5.92 and 7.13 ns of route to the farthest lane before five
  or six LUTs of the lane's core side (13.02 and 13.67 ns against 13.33). Each lane now takes a kept copy
  of its own, with the clear, hold and input of the freeze, checked equal to
  it in simulation.

Second change (9921506 and 8250a0a), from the six routed seeds of 0ff538b
(section 3):

* The receive reset root still reached the MAC's stages directly across the
  die: 8.61 ns of route into ``rx_core_stage`` on seed 5, and 7.44 ns and a
  LUT into the parent clear of ``rx_sdram_stage`` on seed 11. The inputs
  and pairing clears of the MAC's stages now take a copy of the root of
  their own (``rx_stages_top_stage``), with the same clear and input, and
  the MAC forms each pairing clear from the domain's stage input.
* The reset stage of lanes 12 to 17 cleared 4,513 flip-flops, and the
  placement left it at the corner of their box, 12.75 ns of route from lane
  12 (seed 8, ``lane_b_clk`` 73.7 MHz). Each lane now has a stage of its
  own, with the side's synchronizer as clear and input. The group stages
  stay for the group's crossing clear and the XOFF drivers, so no crossing
  synchronizer gains a control set.
* The destination load of ``address_to_tx``, one LUT driving the clock
  enable of 80 bits, took 8.35 ns of route (seed 12, ``tx_clk``). A
  handshake without ``DATA_CLEAR`` now loads each 16 destination bits on an
  enable of its own, from the request and a kept copy of the acknowledge,
  checked equal to the acknowledge in simulation.

No cycle moves in either change: every new register or stage has the
clear, hold and input of the one it copies. The committed seed is no longer
an input of the placement stamp, because each seed routes into its own
folder (9921506). cadeffe corrects a comment of ``trc_handshake``; its
flattened netlist equals that of 8250a0a in all 118,163 cells and 55,955
nets apart from their source line attributes (compared with a Python
script).

2. Checks of the Mends
======================

=================================  ==============================================================
Check                              Result
=================================  ==============================================================
``make test-common``, 0ff538b      14 of 14 clock pairs pass; 10 of 10 mutants caught, among them
                                   ``handshake_open_load``, which now drops the hold from the
                                   group enable and is caught by the enable check
``make test-common``, 8250a0a      the same, with the acknowledge copies (RTL of 8250a0a, run
                                   before its commit)
``make mac-test``, 8250a0a         ``tb_trc_mac`` and ``tb_trc_regs`` pass, with the planted faults
                                   of the register unit caught (RTL of 8250a0a, run before its
                                   commit)
``make lane-test``, 0ff538b        every lane run passes, and the planted faults fail as they must
``make sim-short``                 ``top_short`` passes at 0ff538b and at 8250a0a, with no enable,
                                   acknowledge or freeze copy check firing
``make check-stage-resets``        passes at 8250a0a: no reset stage is a synchronous reset
``make check-netlist-crossings``   168 bounded crossings with every bit in the netlist, 8250a0a
``make mac-timing``                ``tx_clk`` 178.57 and ``rx_clk`` 182.15 MHz at 0ff538b, and
                                   168.12 and 197.90 MHz at 8250a0a, seed 1, against 166.67
=================================  ==============================================================

The out-of-context ``tx_clk`` of 8250a0a is 0.9 percent above its target.
Its worst path is the transmit's UDP length carry chain, which neither
change touched.

3. Routings of 0ff538b
======================

Every seed ran the committed flow (``flow/pnr.sh``, placer ``static`` by
wire length, router2, route step pinned under the real-time policy) on the
flattened netlist of 0ff538b, 68,528 logic cells (81 percent) and 57,369
flip-flops after packing, in a clean clone with ``make
build/flow/trc_top-seed<n>/summary.txt``, twelve at a time. Frequencies are
in MHz against the constraint in the header, and no routed seed had a hold
violation.

=======  ========  ========  ==========  ==========  ==========  ========  ========  ========
Seed     core 75   tx 125    sdram 100   lane_a 100  lane_b 100  rx 125    Wire      router2
=======  ========  ========  ==========  ==========  ==========  ========  ========  ========
2        69.8      110.1     112.9       82.1        97.0        130.6     455,343   717 s
5        68.4      122.9     103.7       101.3       86.1        110.2     461,682   586 s
6        70.9      123.9     100.0       105.1       109.2       128.7     437,792   530 s
8        65.3      130.7     108.9       104.6       73.7        116.7     451,908   569 s
11       63.3      113.6     112.3       101.7       110.6       92.1      447,092   776 s
12       77.8      102.1     109.0       97.8        95.0        97.6      454,684   529 s
=======  ========  ========  ==========  ==========  ==========  ========  ========  ========

Seeds 1, 3, 4, 7, 9 and 10 were stopped after about 26 minutes of
routing, with their overuse rising: from a least of 158, 519, 884, 175, 906
and 167 wires to 10,445, 10,659, 12,196, 6,891, 11,172 and 9,787. Seeds 13
to 24 were stopped while placing, when the second change was made.

No worst ``rx_clk`` path of these seeds ends at a held data enable; on
seed 2 it ends at the data input of a held bit of ``destination_to_tx``. On
five of the six seeds the worst ``core_clk`` path runs from the request
FIFO's block RAM through the register unit's decode into the response FIFO
or the request FIFO's fetch pointer (seed 6: 14.11 ns, 5.02 ns of it the
route out of the block RAM). The other worst paths that section 1 names
led to the second change.

4. Release Run
==============

``make release`` started at 8250a0a from a clean clone into an empty build
folder, with twelve checks at a time and seed 20 committed, with seeds 1, 8
and 22. Beside it, seeds 2 to 7, 9, 10 and 11 to 18 were placed and routed
in the same build folder with ``make build/flow/trc_top-seed<n>/summary.txt``
(section 5). The route of seed 20, the committed seed, fell to 9 overused
wires at iteration 282 and rose again, to 3,633 at iteration 528, and it
was stopped after 31 minutes of routing, so ``pnr`` failed without a routed
design. The five routed checks then each started a route of seed 20 of
their own and were stopped at once. Seeds 1 and 8 of ``pnr-seeds`` were stopped while
their routing diverged. The result and time in seconds of each check are
shown in the table below.

=========================  ======  ========  ======================================================
Check                      Result  Time (s)  Figures
=========================  ======  ========  ======================================================
shared-inputs              pass    176       68,592 logic cells (82 percent) and 57,422
                                             flip-flops after packing, 116 of 208 EBR
rate-runs                  pass    8,536     steady: 6,000 of 6,000 events logged and matched,
                                             peak ring fill 19 slots, 608 s; burst: 120,000 of
                                             120,000, peak 40,538 slots (41.51 MB) against 56
                                             MB, no spill XOFF, 155,094 slots sent and none
                                             resent, 1,354.7 ms simulated in 7,917 s; xoff:
                                             2,400 of 2,400, spill XOFF raised 6 times, worst
                                             halt 55 words against 64, 192 s
sim-four-state             pass    7,092     Icarus build about 3,140 s, run about 3,990 s; 8 of
                                             8 events in 5 log datagrams, 621,391 samples, none
                                             unknown
pnr                        FAIL    2,494     seed 20 stopped while its routing diverged
pnr-seeds                  FAIL    1,832     seeds 1 and 8 stopped while their routing diverged;
                                             seed 22 misses five clocks (section 5)
sim-netlist                pass    2,383     smoke case on the netlist, 16 of 16 events, seen
                                             equal to logged, lost and discarded on every lane
sim-coverage               pass    3,294     40 of 40 cases passed, 98.6 percent of lines (3,669
                                             of 3,720)
sim-coverage-plant         pass    150       target fails on ``top_short`` with a slot dropped
sim-review                 pass    883       37 of 37 review and reset cases
lane-timing                pass    29        ``lane_clk`` 167.3, 171.1, 156.5, 169.1 MHz;
                                             ``core_clk`` 155.1, 149.2, 153.1, 152.8 MHz
merge-timing               FAIL    3,677     leaf 143.7, 142.1 and node 158.4, 147.9 MHz; the
                                             tree placed at estimates of 46.6 and 48.6 MHz and
                                             did not finish routing within 3,600 s
timing-encoder             pass    41        encoder 132.8, slot builder 116.2 MHz
spill-timing               pass    56        spill manager ``sdram_clk`` 150.4, 147.3, 144.9 MHz;
                                             controller 159.7, 153.1, 171.3 MHz
mac-timing                 pass    55        ``tx_clk`` 168.12, ``rx_clk`` 197.90 MHz, seed 1
regs-timing                pass    39        106.2 MHz against 100
pnr-repeat                 FAIL    28        stopped: seed 20 had no routed design
check-routed-crossings     FAIL    40        stopped: seed 20 had no routed design
check-io-registers         FAIL    1         stopped: seed 20 had no routed design
flash-image                FAIL    5         stopped: seed 20 had no routed design
bitstream                  FAIL    1         stopped: seed 20 had no routed design
=========================  ======  ========  ======================================================

The summary names commit 8250a0a and a clean checkout. The burst rate run
led the release; the release checks ran beside up to twelve place-and-route
runs of the other seeds.

5. Routings of 8250a0a
======================

The flattened netlist of 8250a0a packs to 68,592 logic cells (82 percent)
and 57,422 flip-flops, with 116 of 208 EBR. Twenty seeds were placed in the
release folder, sixteen of them beside the release checks.

=======  ========  ========  ==========  ==========  ==========  ========  ========  ========
Seed     core 75   tx 125    sdram 100   lane_a 100  lane_b 100  rx 125    Wire      router2
=======  ========  ========  ==========  ==========  ==========  ========  ========  ========
2        74.8      124.8     102.3       102.6       104.0       125.2     442,572   467 s
6        70.9      123.3     107.9       106.2       107.8       118.5     452,122   450 s
15       69.8      126.0     109.0       98.6        100.0       110.6     445,839   577 s
12       66.0      113.4     108.5       111.6       119.3       125.3     446,063   611 s
16       76.3      121.4     110.1       97.8        96.1        109.5     457,538   478 s
4        73.5      93.8      107.3       105.1       104.0       129.1     459,575   501 s
7        58.6      119.4     106.9       103.8       109.1       110.6     448,377   736 s
22       58.0      102.2     96.4        97.0        100.9       116.6     454,720   1,214 s
=======  ========  ========  ==========  ==========  ==========  ========  ========  ========

Seed 15 reaches ``lane_b_clk`` at 100.0 MHz rounded and misses it. The
other twelve seeds were stopped while their overuse rose, as shown below
with the least overuse and its iteration and the overuse at the stop.

=======  ======================  ======================
Seed     Least overuse           At stop
=======  ======================  ======================
20       9 (282)                 3,633 (528)
1        659 (44)                8,552 (91)
3        178 (69)                7,911 (119)
5        1,096 (33)              2,209 (54)
8        269 (59)                8,662 (112)
9        1,031 (33)              10,044 (72)
10       385 (46)                8,521 (92)
11       231 (50)                5,372 (105)
13       230 (71)                3,970 (111)
14       377 (46)                3,798 (95)
17       858 (41)                4,793 (74)
18       415 (54)                2,431 (92)
=======  ======================  ======================

No seed meets every clock. Seed 2 misses least, ``core_clk`` at 74.8 MHz
and ``tx_clk`` at 124.8 MHz, and is now committed (3360970), with seeds 6,
15 and 12, which have the next smallest worst shortfall. Both lane clocks
and ``sdram_clk`` pass together on five of the eight routed seeds, and
``rx_clk`` on three, where no seed of 127aeda met ``rx_clk`` but seed 1.

The worst ``rx_clk`` path of seed 7 is a held data enable: the source stage
of ``credit_to_sdram`` (``rx_sdram_stage``), placed at (89,42), 40 tiles
from the credit logic, reaches the enable of group 0 through 4.20 ns of
route, and the enable its 16 bits through 4.18 ns (9.05 ns against 8). The
worst ``rx_clk`` paths of the other failing seeds (6, 15, 16 and 22) lie in
the receive logic.

The worst ``core_clk`` paths of the eight seeds start at the request FIFO's
block RAM and cross the register unit's decode (seeds 2, 15 and 22, and
seed 7 within the register unit), at a bound of leaf 14 into node 11 (seeds
4, 12 and 16), and on seed 6 at the core reset synchronizer, whose 134
loads now reach the lane freeze copies of side A through 13.28 ns of
route. The worst ``tx_clk`` paths run through the transmit's ARP and IPv4
header selects (seeds 2, 4, 12 and 15), into its frame address fields
(seeds 6, 16 and 22) and from the spill output FIFO (seed 7). On seed 2::

    clk-to-q  0.84  0.84 Source mac.request_fifo.block_ram.ram[0].block.block.DOB5
    routing   3.78  4.62 Net request_data_rx[5] (80,22) -> (79,18)
    ...       six LUTs of the register unit's decode and request ready
    routing   0.57 13.37 Net mac.request_fifo.fetch_LUT4_C_Z (78,13) -> (78,12)
    setup     0.00 13.37 Source mac.request_fifo.fetch_pointer_TRELLIS_FF_Q_9.CE

    clk-to-q  0.46  0.46 Source mac.transmit.arp_word_TRELLIS_FF_Q_2.Q
    routing   0.81  1.27 Net mac.transmit.arp_word[2] (87,9) -> (87,9)
    logic     0.21  1.48 Source mac.transmit.arp_select_LUT4_Z_2_B_LUT4_Z_1.F
    routing   5.43  6.91 Net mac.transmit.arp_select_LUT4_Z_12_D[1] (87,9) -> (92,12)
    ...       two LUTs
    setup     0.00  8.01 Source mac.transmit.arp_header_word_TRELLIS_FF_Q_25.DI

The placement of seed 2 is shown in
``full_device_seventeenth_seed2_placed.png``.

6. Routed Checks at 3360970
===========================

3360970 commits seed 2 with seeds 6, 15 and 12. Its RTL is that of
cadeffe. In a clean clone of 3360970 the targets below ran one after the
other, with ``pnr`` and ``pnr-seeds`` first.

==========================  ======  ==============================================================
Target                      Result  Figures
==========================  ======  ==============================================================
``pnr``                     FAIL    seed 2 meets ``sdram_clk`` 102.3, ``lane_a_clk`` 102.6,
                                    ``lane_b_clk`` 104.0 and ``rx_clk`` 125.2 MHz, no hold
                                    violation, and misses ``core_clk`` (74.8) and ``tx_clk``
                                    (124.8)
``pnr-seeds``               FAIL    seeds 6, 15 and 12 miss three, four and two clocks (section 5)
``pnr-repeat``              pass    seed 2 routed again, all 1,069,048 values equal
``check-routed-crossings``  pass    all 168 bounded crossings within their bounds on seed 2
``check-io-registers``      pass    92 timed pins with their register at the pin
``bitstream``               pass    1,686,763 bytes from seed 2
``flash-image``             pass    update at 0x000000 and golden at 0x700100, every frame CRC
                                    checked, the corrupted, misplaced, wrong-jump and reload
                                    copies rejected
==========================  ======  ==============================================================

The routings of seeds 2, 6, 15 and 12 at 3360970 are equal in every value
of their timing reports to those of the release folder at 8250a0a
(1,068,507 to 1,069,516 values, ``scripts/compare_routings.py``), so the
comment of cadeffe moved no placement.


7. Failed or Not Checked
========================

- ``pnr`` fails on seed 2 (``core_clk`` 74.8 against 75 MHz, ``tx_clk``
  124.8 against 125 MHz) and ``pnr-seeds`` on seeds 6, 15 and 12, because
  no seed of the twenty placed on the netlist of 8250a0a meets every clock.
- Within the release at 8250a0a, ``pnr`` failed with seed 20 stopped while
  its routing diverged, and the five routed checks were stopped when each
  began a route of its own. They ran afterwards at 3360970 (section 6).
- Twelve seeds of 8250a0a and six of 0ff538b were stopped while their
  routing diverged, and seeds 13 to 24 of 0ff538b while placing; none was
  routed to its limit of 14,400 s.
- ``merge-timing`` fails: the whole merge tree did not finish routing
  within 3,600 s.
- On seed 7 a held data enable still limits ``rx_clk``, from a source
  stage placed 40 tiles from its logic (section 5).
- The worst ``core_clk`` paths, through the register unit's request decode
  and the merge links, and the worst ``tx_clk`` paths, through the
  transmit's header selects and frame address fields, were not changed.
  The lane freeze copies take the core reset synchronizer's clear with
  them to the lanes, and on seed 6 that clear reached one through 13.28 ns
  of route, the worst ``core_clk`` path of that seed.
- The MAC's out-of-context ``tx_clk`` at 8250a0a, 168.12 MHz, is 0.9
  percent above its target.
- The checks that compare the new copies with the signals they copy run in
  simulation only. The equality of the netlists of cadeffe and 8250a0a
  apart from source line attributes was found with a script that is not in
  the tree.
- No interface budget was checked against routed delays, and nothing was
  loaded into a device.
