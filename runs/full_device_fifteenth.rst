.. ===========================================================================
.. full_device_fifteenth.rst
.. Run record of the step, resend and MAC timing mends
.. ===========================================================================

=================================
Fifteenth Full-Device Runs Record
=================================

1. Defects and Mends
====================

Three defects of the design at 431b645 were mended in one change, merged at
ceea001, and the design was synthesized, placed and routed again with every
release check run on the result. No ECO or metal change was made, so none is
kept in the tree.

* The limits of ``RING_THRESHOLD`` (705) and ``QUEUE_THRESHOLD`` (14) took
  the records of one cycle as arriving on every lane together. A lane whose
  record of a cycle came after another lane's record of that cycle kept the
  other lane's record in the merge through a halt, and with the ring
  threshold at 705 XOFF then stayed asserted for good. The lane format
  bounded no such lag, so the TRC Mismatch Logger Specification now states
  one in section 3.4 as an assumed figure: lanes keep step within 8 probe
  words. Section 11 derives both limits from it. A blocked lane has then
  written at most 63 + 8 probe words since its oldest blocked record, so the
  ring limit falls to 1,024 - (256 + 71) = 697, and with records four probe
  words apart it holds at most 1 + 17 = 18 blocked records, so the queue
  limit stays at 14. The register unit stores a larger ring value as 697.
* The resend timer counted ticks of a free-running millisecond counter from
  its clear and fired on the tick that brought the count to the timeout, so
  the first tick after a clear counted as a whole millisecond and a resend
  could come up to 1 ms before the timeout. It now fires on the following
  tick, so a resend comes at least the timeout and at most 1 ms more after
  its wait began (specification section 10.3). The slot timeout already
  starts its own microsecond count and was not affected. The status
  interval keeps its free-running count, and its first datagram of a wait
  can come up to 1 us early, which section 10.3 now states.
* The reset mends of dad8f60 slowed the MAC below its out-of-context
  target on seed 1 (``tx_clk`` 156.27 MHz, ``rx_clk`` 161.79 MHz against
  166.67). Two changes, each aimed at the path that the report named,
  restored it to 181.16 and 182.65 MHz without moving a cycle (MAC Timing
  Restore Run Record).

Each case was run with ``make sim-case CASE=<name>`` or its unit target on
the RTL of 431b645 with the new testbench, where it fails, and on 983787f,
where it passes. The lines are shown in the table below.

============================  ===============================================  ============================================
Case                          431b645                                          983787f
============================  ===============================================  ============================================
``threshold_step``, ring      reads 705, XOFF 1 asserted at word 3622 and      reads 697, XOFF 1 asserted at word 3630
                              still asserted 100 us later, 24 of 24 lane       for 4.5 us
                              sources halted
``threshold_step``, queue     XOFF 1 held at most 3.7 us                       XOFF 1 held at most 3.7 us
``resend_timeout``            resend 594.7 us after the credit, below          resend 1,594.7 us after the credit, window
                              ``RESEND_TIMEOUT`` 1 ms                          1.00 to 2.05 ms
``make spill-test``           8 resends below the timeout for timeouts 1 and   every resend within its window for
                              3, for example 150 ns after a credit             timeouts 0, 1 and 3
``make mac-test``             ``RING_THRESHOLD`` above 697 not stored as 697   pass
``make mac-timing``           ``tx_clk`` 156.27, ``rx_clk`` 161.79 MHz, FAIL   ``tx_clk`` 181.16, ``rx_clk`` 182.65 MHz at
                                                                               7d969b8, pass
============================  ===============================================  ============================================

In the ring stage of ``threshold_step`` lane 9 sends a record of cycle C,
and lane 3, whose heartbeats stay below C, sends its own record of C so that
its 64th post word goes out at word 3626, between lane 9's 64th (3619) and
72nd (3627) probe words past its record. The lane sources halt at the first
probe word after XOFF. The queue stage passes on both RTLs, because the
queue limit did not change. All 27 events of the case and all 12 of
``resend_timeout`` are logged and matched on 983787f.

2. Release Run
==============

``make release`` ran at ceea001 from a clean clone into an empty build
folder, with twelve checks at a time and seed 3 committed, and took 4 hours
35 minutes (16,480 s), led by the burst rate run. Seeds 1, 2, 7
and 8 were placed and routed beside it on the same flattened netlist, in
the same build folder, with ``make build/flow/trc_top-seed<n>/summary.txt``.
The results are shown in the table below.

=========================  =======  ========  ======================================================
Check                      Result   Time (s)  Figures from its log
=========================  =======  ========  ======================================================
shared-inputs              pass     417       68,570 logic cells (81 percent), 57,313 flip-flops,
                                              116 of 208 EBR
rate-runs                  pass     16,479    steady: 6,000 of 6,000 events logged and
                                              matched, peak ring fill 19 slots, 1,227 s;
                                              burst: 120,000 of 120,000, peak 40,538 slots
                                              (41.51 MB) against 56 MB, no spill XOFF,
                                              155,094 slots sent, 1,354.7 ms simulated in
                                              15,524 s; xoff: 2,400 of 2,400, spill XOFF
                                              raised 6 times, worst halt 55 words against
                                              64, 394 s
sim-four-state             pass     13,011    Icarus build 3,792 s, run 9,219 s; 8 of 8
                                              events, 621,391 samples, none unknown
pnr                        FAIL     1,901     seed 3 misses only ``rx_clk``, 107.1 MHz against 125
                                              (section 3)
pnr-seeds                  FAIL     4,939     seeds 5 and 6 miss four and five clocks, seed 4 was
                                              stopped while its routing diverged
sim-netlist                pass     2,928     Verilator build 2,301 s, smoke case on the netlist
                                              16 of 16 events in 11 log datagrams
sim-coverage               pass     4,657     40 of 40 cases passed, 98.6 percent of lines (3,653
                                              of 3,704)
sim-coverage-plant         pass     262       target fails on ``top_short`` with a slot dropped,
                                              at 93.1 percent of lines
sim-review                 pass     1,622     37 of 37 review and reset cases, among them
                                              ``threshold_step`` and ``resend_timeout``
lane-timing                pass     45        ``lane_clk`` 150.1, 154.1, 154.3, 160.3 MHz
merge-timing               FAIL     3,747     leaf 143.7, 142.1 and node 158.4, 147.9 MHz; the
                                              tree placed at an estimate of 46.6 MHz and neither
                                              seed finished routing within 3,600 s
timing-encoder             pass     55        encoder 132.8, slot builder 116.2 MHz
spill-timing               pass     103       spill manager ``sdram_clk`` 150.4, 147.3, 144.9 MHz,
                                              controller 159.7, 153.1, 171.3 MHz
mac-timing                 pass     111       ``tx_clk`` 181.16, ``rx_clk`` 182.65 MHz against
                                              166.67, seed 1
regs-timing                pass     54        106.2 MHz against 100
pnr-repeat                 pass     1,876     seed 3 routed again, all 1,067,052 values equal
check-routed-crossings     pass     62        168 bounded crossings within their bounds
check-io-registers         pass     5         92 pins
flash-image                pass     86        update at 0x000000, golden at 0x700100, every bad
                                              copy rejected
bitstream                  pass     6         1,686,177 bytes
=========================  =======  ========  ======================================================

3. Routings
===========

Every seed ran the committed flow (``flow/pnr.sh``, placer ``static``,
router2, route step pinned under the real-time policy) on the flattened
netlist of ceea001. Frequencies are in MHz against the constraint in the
header, and no routed seed had a hold violation.

=======  ========  ========  ==========  ==========  ==========  ========  ========  ========
Seed     core 75   tx 125    sdram 100   lane_a 100  lane_b 100  rx 125    Wire      router2
=======  ========  ========  ==========  ==========  ==========  ========  ========  ========
3        75.7      129.0     114.9       102.1       111.0       107.1     434,441   1,005 s
4        --        --        --          --          --          --        --        stopped
5        74.1      115.5     114.2       102.8       97.6        121.2     454,936   1,073 s
6        68.9      117.9     94.8        94.6        102.7       107.9     452,222   1,357 s
1        --        --        --          --          --          --        --        stopped
2        70.5      131.0     96.4        96.3        103.8       119.8     451,633   970 s
7        52.8      116.3     99.2        93.8        95.7        113.7     444,912   1,459 s
8        55.0      110.3     110.0       87.8        89.8        124.5     452,994   1,068 s
=======  ========  ========  ==========  ==========  ==========  ========  ========  ========

No seed meets every clock. Seed 3 misses only ``rx_clk``. Its worst path
runs from ``mac.reply_to_tx_source_stage`` through the load enable of the
held data of ``reply_to_tx`` (``!request && source_rst_n``) to the clock
enable of a held bit, 8.67 ns of route of 9.34 ns, because the held word is
placed near the transmit logic that reads it and the enable net spans the
distance::

    clk-to-q  0.46  0.46 Source mac.reply_to_tx_source_stage.chain_TRELLIS_FF_Q.Q
    routing   2.14  2.60 Net mac.reply_to_tx_source_rst_n (61,18) -> (76,4)
    logic     0.21  2.81 Source mac.reply_to_tx.request_LUT4_C.F
    routing   6.53  9.34 Net mac.reply_to_tx.request_LUT4_C_Z (76,4) -> (104,5)
    0.67 ns logic, 8.67 ns routing

Seed 2 misses ``rx_clk`` on the same enable of ``arp_to_tx`` (7.68 ns of
route). On seeds 5, 6 and 8 the worst ``rx_clk`` path runs from
``rx_top_stage`` to the clear of ``mac.rx_sdram_stage`` or of a receive
register. The worst ``core_clk`` path of seeds 3 and 5 runs from the lane
freeze of side A (``clocks.side_a.lane_freeze_n``) to the enable of a lane's
``holding`` register, with 11.7 and 12.0 ns of route, and those of the
other seeds end in the encoder, a leaf, the flash controller and the
response FIFO. The routing of seed 4 was stopped after
4,148 s at iteration 109, where its overused wires had risen from 496 at
iteration 41 to 15,409, and that of seed 1 after 1,414 s of routing at
iteration 96, with 3,609 overused wires rising from 415. The placement of
seed 3 is shown in ``full_device_fifteenth_seed3_placed.png``.

The committed seed 3 was placed and routed again by ``make pnr-repeat``
within the release, and gave a timing report equal in all 1,067,052 values::

    $glbnet$tx_clk                 128.97   128.97 MHz
    compare_routings: PASS, all 1067052 values equal

4. Failed or Not Checked
========================

- ``pnr`` fails on seed 3 (``rx_clk``), and ``pnr-seeds`` because no other
  seed meets every clock. The held data enable of the two MAC handshakes
  without ``DATA_CLEAR`` that cross from ``rx_clk`` into ``tx_clk`` limits
  ``rx_clk`` on seeds 2 and 3. No change was tried on it, because any RTL
  change would need the whole release again.
- ``merge-timing`` fails because the whole merge tree does not route out of
  context within its limit, as at release 1.0.
- Seeds 1 and 4 were stopped, not routed to their limit of 14,400 s.
- ``make -j3 test`` at ceea001 beside the release passed only at its third
  start in the same build folder. The first stopped when the baseline
  ``lane-test`` of ``make planted-faults`` passed its 1,800 s limit, and the
  second when ``test_stalled_host_answers_every_status`` saw no status
  datagram in its 100 ms stall. That test passes alone in 1.3 s.
- No interface budget was checked against routed delays, and nothing was
  loaded into a device.
