.. ===========================================================================
.. release_1_0.rst
.. Run record of release 1.0
.. ===========================================================================

=====================
Release 1.0 Record
=====================

1. Run
======

Release 1.0 is commit 0db6087, tagged ``v1.0``. Its RTL is that of 49c20bd
and its flow that of 58d6c56 with the committed seed 3. ``make release`` ran
from a clean clone of that commit into an empty build folder, with twelve
checks at a time, and took 2 hours 50 minutes of wall time. The summary
reported the checkout clean. Its lines were copied below before the build
host was replaced. The logs and the times of the checks that are shown
without a time were not copied, so they are lost.

=========================  ======  ========  ================================================
Check                      Result  Time (s)  Figures from its log
=========================  ======  ========  ================================================
shared-inputs              pass    316       synthesized and flattened netlists, netlist for
                                             simulation, flow stamps
rate-runs                  pass    8,784     steady: 6,000 of 6,000 events logged and
                                             matched, peak ring fill 19 slots, 666 s;
                                             burst: 120,000 of 120,000, peak 40,538 slots
                                             (41.51 MB) against 56 MB, no spill XOFF,
                                             155,094 slots sent, 1,354.7 ms simulated in
                                             8,132 s; xoff: 2,400 of 2,400, spill XOFF
                                             raised 6 times, 5 halts, worst 55 words
                                             against 64, 206 s
sim-four-state             pass    8,496     Icarus build 3,272 s, run 5,223 s; 8 of 8
                                             events logged, 621,391 samples, none unknown
pnr                        FAIL    1,247     seed 3 routed, hold met; ``core_clk``,
                                             ``sdram_clk`` and ``rx_clk`` met, ``tx_clk``
                                             and both lane clocks missed (section 2)
pnr-seeds                  FAIL    1,243     seeds 4, 5 and 6 routed, none meets every clock
sim-netlist                pass    1,814     Verilator build 1,526 s; smoke case 16 of 16
                                             events in 11 log datagrams
sim-coverage               pass    1,837     32 cases; line coverage 98.7 percent, 3,562 of
                                             3,610 lines
lane-timing                pass              ``lane_clk`` 164.5, 158.0, 157.0, 165.3 MHz
merge-timing               FAIL    3,723     leaf 143.7, 142.1 MHz and node 158.4, 147.9
                                             MHz pass; the whole tree placed at an estimate
                                             of 46.6 and 48.6 MHz and its router did not
                                             finish within the 3,600 s limit
timing-encoder             pass              encoder 132.8 MHz
spill-timing               pass
mac-timing                 pass
regs-timing                pass
pnr-repeat                 pass    1,046     seed 3 again: all 1,065,043 timed values equal
check-routed-crossings     pass              144 crossings within their bounds
check-io-registers         pass              92 pins
flash-image                pass              update at 0x000000, golden at 0x700100,
                                             every bad copy rejected
bitstream                  pass              1,691,587 bytes
=========================  ======  ========  ================================================

The release is cut with three checks failed, each listed in the README's
known issues: no seed meets every clock (item 1), and ``make merge-timing``
does not route the whole merge tree out of context within its limit (item
3). The bitstream and flash image are therefore those of a routing that
misses its clocks, and are for bring-up only.

2. Routings
===========

The release routings gave the figures of the Twelfth Full-Device Runs
Record, section 7, on every clock of every seed, as the flow and netlist are
those of that record and the route step repeats. Frequencies are in MHz
against the constraint in the header.

=======  ========  ========  ==========  ==========  ==========  ========
Seed     core 75   tx 125    sdram 100   lane_a 100  lane_b 100  rx 125
=======  ========  ========  ==========  ==========  ==========  ========
3        75.6      114.7     111.4       96.6        92.9        127.6
4        74.2      112.9     91.0        87.9        87.6        123.4
5        72.7      110.4     95.5        88.1        91.9        124.5
6        77.8      113.6     113.3       80.9        93.7        125.4
=======  ========  ========  ==========  ==========  ==========  ========

No seed had a hold violation.

3. Not Checked
==============

The release ran on one host. No image was loaded into a device. The figures
of the checks without a time above were read from their logs at the time,
and their run times were not kept.
