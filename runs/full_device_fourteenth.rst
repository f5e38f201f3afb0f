.. ===========================================================================
.. full_device_fourteenth.rst
.. Run record of the reset mends, their layout and release checks
.. ===========================================================================

==================================
Fourteenth Full-Device Runs Record
==================================

1. Defects and Mends
====================

Five defects of the design at a69dfee (RTL of 472c9ec) were each shown at
the pins by a new top-level case, and mended in one change of RTL and
constraints. The mends were merged at dad8f60, synthesized, placed and
routed again, and every release check was run on the result. No ECO or
metal change was made, so none is kept in the tree.

* A receive reset cleared the MAC's kept log destination, so a later
  transmit reset left the open session without one and every slot and
  status item of the session was discarded. The kept copy is now cleared
  only by the SDRAM reset, which ends the session and which the core reset
  also asserts, and it is offered again after every reset of either side of
  its crossing once the transmit side is seen open.
* A far reset reached each crossing of ``trc_mac`` through a level
  synchronizer, so the side that did not reset went on moving words for up
  to three cycles, and the register unit took the first words of a request
  whose tail the receive reset had cut. Each far reset now enters the near
  domain through a reset synchronizer that it clears, so both sides of a
  crossing close as either reset asserts. The register unit sees the
  request FIFO's flush and drops a cut request whole, and the response FIFO
  takes back the words of its response.
* ``RING_THRESHOLD`` and ``QUEUE_THRESHOLD`` stored any value in 10 and 6
  bits, and a value above 705 words or 14 places held XOFF with a capture
  open for good. Both are now stored at most at those limits, derived in
  the TRC Mismatch Logger Specification, section 11.
* The receive, transmit and ignored-credit counts restarted with their own
  domain reset, which the statistics engine took as a wrap, and the status
  datagram carried the ``sdram_clk`` count of ignored credits. These counts
  and the sources of their crossings now follow only the core reset.
* ``flash_cs_n`` was placed on AB2 (SN/CSN, the slave SPI select). It is now
  on AA2 (CSSPIN), and ``check_pins.py`` fails on a flash port placed on a
  ball of another function.

Each case was run with ``make sim-case CASE=<name>`` on the RTL of a69dfee
with the merged testbench of dad8f60, where it fails, and on dad8f60, where
it passes. The first failing lines are shown below, one for each case.

==========================  ========================================================================
Case                        First failing line on the RTL of a69dfee
==========================  ========================================================================
``reset_rx_then_tx``        no log datagram within 100 us of the transmit reset while slots wait,
                            0 status datagrams since, the host holds slots 0 to 5 of session 1
``reset_rx_cut_request``    step 2: ID and FLASH_ADDRESS read 20 us after RXC returned, bound
                            10 us, and a 38,928-byte datagram sent from port 21076 to
                            MAC 02:00:00:00:02:00, IP 0.16.156.64
``threshold_release``       XOFF 1 asserted with QUEUE_THRESHOLD 32 (reads 32) and still asserted
                            100 us later, 24 of 24 lane sources halted, and 11 more errors for
                            63, 0xFFFFFFFF, and ``RING_THRESHOLD`` 1000, 1023 and 0xFFFFFFFF
``counts_rx_reset``         FRAMES_DROPPED read 2 before and 256 after receive reset 1, expected 2
``counts_tx_reset``         SLOTS_SENT read 2 before and 256 after a transmit reset in one request,
                            expected 2
``counts_credits_ignored``  status datagram after SDRAM reset 2 and a credit of the old session
                            gives 1 credits ignored, expected 2
==========================  ========================================================================

The pin check fails on the constraint file of a69dfee with::

    check_pins: [wrong-function] flash_cs_n on AB2 (SN/CSN) is not the CSSPIN ball

The unit testbenches gained one check for each mend, each failing on the
RTL before it (Threshold Limits and Domain Counts Record, section 2, and
design review P31 and P32).

2. Release Run
==============

``make release`` ran at dad8f60 from a clean clone into an empty build
folder, with twelve checks at a time and seed 4 still committed, and took
3 hours 6 minutes of wall time. Seed 3 met every clock, so it was committed at
c9aa175 (``flow/seed``, with 4, 5 and 6 as the other seeds), and the checks
that read the committed seed's routing ran again at c9aa175 from another
clean clone. The RTL and the flattened netlist are the same at both commits
(sha256 of ``trc_top.flat.json``). The results are shown in the table
below, with the commit named where the two differ.

=========================  ==========  ============  ================================================
Check                      Result      Time (s)      Figures from its log
=========================  ==========  ============  ================================================
shared-inputs              pass        321           68,557 logic cells, 57,306 flip-flops, 116 EBR
rate-runs                  pass        11,155        steady: 6,000 of 6,000 events logged and
                                                     matched, peak ring fill 19 slots, 1,168 s;
                                                     burst: 120,000 of 120,000, peak 40,538 slots
                                                     (41.51 MB) against 56 MB, no spill XOFF,
                                                     155,094 slots sent, 1,354.7 ms simulated in
                                                     10,367 s; xoff: 2,400 of 2,400, spill XOFF
                                                     raised 6 times, worst halt 55 words against
                                                     64, 434 s
sim-four-state             pass        9,519         Icarus build 3,594 s, run 5,924 s; 8 of 8
                                                     events, 621,391 samples, none unknown
pnr                        FAIL, pass  2,020, 1,533  seed 4 at dad8f60 misses five clocks, seed 3
                                                     at c9aa175 meets every clock (section 3)
pnr-seeds                  FAIL        1,998, 1,955  seeds 3, 5, 6 at dad8f60 and 4, 5, 6 at
                                                     c9aa175; only seed 3 meets every clock
sim-netlist                pass        2,736         Verilator build 2,276 s, smoke case on the
                                                     netlist 16 of 16 events, run 459 s
sim-coverage               pass        3,403         38 of 38 cases passed, 98.6 percent of lines
sim-coverage-plant         pass        200           target fails on ``top_short`` with a slot
                                                     dropped, at 93.1 percent of lines
sim-review                 pass        1,095         35 of 35 review and reset cases
lane-timing                pass        65            ``lane_clk`` 156.2, 157.0, 164.2, 158.1 MHz
merge-timing               FAIL        3,756         leaf 143.7, 142.1 and node 158.4, 147.9 MHz;
                                                     the tree placed at estimates of 46.6 and 48.6
                                                     MHz and its router stopped at 3,600 s
timing-encoder             pass        83            encoder 132.8, slot builder 116.2 MHz
spill-timing               pass        106           spill manager ``sdram_clk`` 155.3, 153.9, 157.5
                                                     MHz
mac-timing                 FAIL        113           ``tx_clk`` 156.3, ``rx_clk`` 161.8 MHz against
                                                     166.67 (section 4)
regs-timing                pass        88            105.9 MHz
pnr-repeat                 pass        1,594, 1,636  seed 4: 1,066,705 values equal; seed 3:
                                                     1,066,859 values equal
check-routed-crossings     pass        48, 63        168 crossings within their bounds, both seeds
check-io-registers         pass        3, 4          92 pins, both seeds
flash-image                pass        58, 63        update at 0x000000, golden at 0x700100, every
                                                     bad copy rejected, both seeds
bitstream                  pass        4, 4          1,690,205 bytes (seed 4), 1,689,155 (seed 3)
=========================  ==========  ============  ================================================

3. Routings
===========

Every seed ran the committed flow (``flow/pnr.sh``, placer ``static``,
router2, route step pinned under the real-time policy). Frequencies are in
MHz against the constraint in the header, and no seed had a hold
violation.

=======  ========  ========  ==========  ==========  ==========  ========  ========  =======
Seed     core 75   tx 125    sdram 100   lane_a 100  lane_b 100  rx 125    Wire      router2
=======  ========  ========  ==========  ==========  ==========  ========  ========  =======
3        79.3      137.3     105.3       109.8       103.3       134.7     442,572   952 s
4        58.8      116.7     98.9        98.0        100.7       112.9     442,230   1,007 s
5        78.7      107.2     109.6       102.3       100.0       120.0     441,252   947 s
6        77.4      122.8     113.3       106.8       104.3       132.7     442,655   809 s
=======  ========  ========  ==========  ==========  ==========  ========  ========  =======

Seed 3 meets every clock, the first seed to do so on any netlist of the
design. Its narrowest margins are ``lane_b_clk`` (3.3 percent) and
``core_clk`` (5.7 percent), whose worst path runs 12.61 ns from the output
of the request FIFO's block RAM, read without its output register, through
the register unit to ``regs.held_place``, with 10.30 ns of route. On seed 4
the same block RAM output took 17.0 ns to the response FIFO's input, 14.53
ns of it route, and its ``rx_clk`` path ended on the clear of
``mac.rx_core_stage``, 7.83 ns of route from ``rx_top_stage`` through the
AND with the far reset that the crossing mend added. On seed 5 the worst
``tx_clk`` path ran from ``destination_to_tx.request_sync`` to the clock
enable of the destination data, 8.66 ns of route, and on seed 6 from
``transmit.send_bank`` to ``frame_ip``. Every netlist change moves every
placement, so these figures show the spread of the seeds as much as the
mends. The placement of seed 3 is shown in
``full_device_fourteenth_seed3_placed.png``.

Seed 3 was placed and routed again at c9aa175 from another clean clone and
gave the same placement checksum (0x47bac6b3) and a timing report equal to
that of the release in all 1,066,859 values (``scripts/compare_routings.py``)::

    $glbnet$tx_clk                 137.29   137.29 MHz
    compare_routings: PASS, all 1066859 values equal

4. MAC Out of Context
=====================

``make mac-timing`` failed on seed 1, at ``tx_clk`` 156.3 MHz and
``rx_clk`` 161.8 MHz against the 166.67 MHz aim, while seeds 2 and 3 of
``make mac-seeds`` at aacd0d0 (same RTL) reached 169.1 and 173.3 MHz and
178.8 and 185.7 MHz. The ``tx_clk`` path of seed 1 runs from
``transmit_stage`` through ``item_ready``, ``item_valid`` and ``fill_bank``
to the enable of ``promote``, 5.11 ns of its 6.40 ns route, the path that
fell below the aim on seed 2 of the count change alone. The ``rx_clk``
path runs from the request of ``destination_to_tx`` through the gate of the
kept destination, which waits for ``destination_open``, to a clock enable,
4.89 ns of 6.18 ns route. The MAC crossing change alone had reached 167.4
and 178.9 MHz on seed 1. On the full device seed 3 meets both clocks, but
the third of margin out of context is not held on seed 1.

5. Failed or Not Checked
========================

- ``pnr-seeds`` fails because only seed 3 meets every clock, and
  ``merge-timing`` because the whole merge tree does not route out of
  context within its limit, as at release 1.0.
- ``mac-timing`` fails on seed 1 (section 4).
- The release ran with seed 4 committed, so its ``pnr``, ``pnr-repeat``
  and routed checks are those of seed 4. The checks of seed 3 were run at
  c9aa175 by the commands of section 2, not by ``make release``.
- No interface budget was checked against routed delays, and nothing was
  loaded into a device.
