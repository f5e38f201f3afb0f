.. ===========================================================================
.. full_device_eighteenth.rst
.. Run record of the request stage, header read and copy mends
.. ===========================================================================

===================================
Eighteenth Full-Device Runs Record
===================================

1. Defects and Mends
====================

No seed met every clock on the netlist of 8250a0a. Seed 2, then committed,
missed ``core_clk`` at 74.8 MHz and ``tx_clk`` at 124.8 MHz (Seventeenth
Full-Device Runs Record, section 5). ``make pnr pnr-seeds FLOW_SEEDS="6 16
7"`` ran at a196b82 in a clean clone, and seeds 2, 6, 16 and 7 gave the
figures of that record on every clock. Their worst paths were read from
the routed reports, and the causes below were mended in the RTL (cc634de
and af15abf). No ECO or metal change was made, so none is kept in the
tree.

The worst paths and their mends are shown in the table below.

=====  ============================================  ============================================
Seed   Worst path at a196b82                         Mend
=====  ============================================  ============================================
2      ``core_clk``, 13.37 ns: request FIFO block    ``request_stage`` (``trc_skid_stage``), two
       RAM output (3.78 ns of route), register       words with a registered input ready, cleared
       unit decode, request ready, FIFO fetch        and held with the FIFO's read side
       pointer
2      ``tx_clk``, 8.01 ns: ``arp_word`` through     header read in three registered steps: a
       the twelve-word header select (5.43 ns of     pick within each third of the words, their
       route) into ``arp_header_word``               merge and the byte
6      ``core_clk``, 14.10 ns: core reset            the copies of a side cleared by
       synchronizer to the clear of a lane freeze    ``freeze_reset_stage``, a sibling of the
       copy (13.28 ns of route)                      link clock unit's final stage, with no hold
6      ``rx_clk``, 8.44 ns: ``is_credit`` to the     each 16 bits of ``reply_data`` loaded on a
       enable of ``reply_data`` (7.98 ns of route)   kept copy of ``is_credit``
6      ``tx_clk``, 8.11 ns: the reply select of      each 16 bits of the frame address selected
       ``send_bank`` to the frame address fields     by a kept register that is loaded with the
       (4.87 ns of route)                            next bank's next reply flag
7      ``rx_clk``, 9.05 ns: ``rx_sdram_stage``,      ``credit_to_sdram_source_stage``, a hold
       40 tiles away, to a held data enable of       stage of the credit source's own
       ``credit_to_sdram``
7      ``core_clk``, 17.07 ns: flash register read   local and flash read mux registered in every
       from ``held_address`` into                    cycle before ``EXECUTE``
       ``operation_data``
=====  ============================================  ============================================

Every copy and sibling stage has the clear, hold and input of what it
copies, or its next value, and a simulation check compares the two at every
edge. The request stage delays each request word by one core cycle before
the register unit takes it. The answer bounds of the specification (section
12.1) count from the cycle in which the unit takes the operation word, so
they hold, and the request FIFO with its stage now holds 514 words. The
header read runs three bytes ahead of the wire in place of two, and the bus
read value is that of the cycle before ``EXECUTE``, with the flash page
read shown from the cycle after ``read_ahead``. No other cycle moves.

Two worst paths of seed 16 were read and not mended: the response FIFO's
block RAM output to the frame address fields (``tx_clk``, 5.29 ns of
route) and the receive stage through ``at_word_end`` to the enable of
``word_address`` (``rx_clk``, 9.13 ns). Its worst ``core_clk`` path, a
bound of node 11 into node 12, met the clock (13.11 ns). On seed 7 the worst
``tx_clk`` path ran from the spill output FIFO into the transmit fill
logic (4.15 ns of route).

2. Checks of the Mends
======================

=================================  ==============================================================
Check                              Result
=================================  ==============================================================
``make mac-test``, af15abf         ``tb_trc_mac`` and ``tb_trc_regs`` pass with every new check
                                   quiet; a copy with the two-byte header lead fails the header
                                   check (``header byte 1 is 02``), and a copy that registers
                                   the bus read value only with the operation word fails the
                                   register unit's read checks (``FAIL reset values``)
``make test-common``, cc634de      14 of 14 clock pairs pass with the skid stage bench, and 15 of
                                   15 mutants are caught, among them five of the skid stage,
                                   each by the bench's own message
``make sim-short``                 ``top_short`` passes with the freeze copy and sibling checks
                                   quiet, on the RTL of cc634de with the header read of af15abf
``make -j2 test``, af15abf         passes, beside the release and eight routings; ``.ci/run``
                                   passes at 66891a1 in 2,209 s beside the release and twelve
                                   routings
``make check-resets``,             pass at af15abf, 168 bounded crossings with every bit in the
``check-stage-resets``,            netlist
``check-netlist-crossings``
``make mac-timing``, af15abf       ``tx_clk`` 183.52 and ``rx_clk`` 182.78 MHz on seed 1, against
                                   166.67; ``make regs-timing`` 105.29 MHz against 100
``make mac-seeds``, af15abf        seed 2: 168.15 and 179.05 MHz; seed 3: ``tx_clk`` 163.64 MHz,
                                   missed, and ``rx_clk`` 190.77 MHz
=================================  ==============================================================

The MAC testbench now fills the request FIFO to 512 words behind the two
of the stage, with a request of 13 operations in place of 12. It runs each
take race at three starting points a transmit cycle apart. With one
starting point the credit race no longer met its leaving entry at any
offset once the earlier cases took longer, because whether an offset meets
it depends on the phase of ``sdram_clk`` at the release.

Copies of all four receive takes, each 16 bits of an entry on a copy, were
tried first and replaced before af15abf. Out of context the MAC then
reached ``rx_clk`` 160.31 MHz on seed 1, and 161.55 MHz with the CRC
compare split in halves, against 166.67. With the copies of ``is_credit``
alone it reaches 182.78 MHz on seed 1, 179.05 on seed 2 and 190.77 on seed
3, where seed 3 misses ``tx_clk`` at 163.64 MHz; ``make mac-timing`` runs
seed 1. The netlist of the four-take copies was placed on twelve seeds and
stopped while routing, when af15abf replaced it.

3. Routings of af15abf
======================

The flattened netlist of af15abf packs to 68,756 logic cells (82 percent)
and 57,694 flip-flops, with 116 of 208 EBR. Every seed ran the committed
flow with ``make build/flow/trc_top-seed<n>/summary.txt``, seeds 2, 6, 12
and 15 within the release (section 4) and the others in a second clone
beside it. Frequencies are in MHz against the constraint in the header, and
no routed seed has a hold violation.

=======  ========  ========  ==========  ==========  ==========  ========  ==========  ========
Seed     core 75   tx 125    sdram 100   lane_a 100  lane_b 100  rx 125    Iterations  router2
=======  ========  ========  ==========  ==========  ==========  ========  ==========  ========
15       81.3      129.8     111.4       105.3       111.1       123.7     189         688 s
10       78.4      127.0     108.3       97.9        114.1       111.8     120         583 s
21       73.2      136.1     111.6       106.7       104.4       132.9     258         754 s
11       71.3      115.0     110.1       95.1        107.5       133.5     223         714 s
22       73.2      123.1     109.3       96.3        91.8        135.7     258         788 s
3        74.2      125.3     97.9        93.1        109.7       118.0     212         728 s
12       74.1      114.9     105.8       99.2        115.9       118.2     155         619 s
7        67.4      95.4      97.9        95.7        103.2       122.0     190         706 s
=======  ========  ========  ==========  ==========  ==========  ========  ==========  ========

Fifteen seeds were stopped while their routing diverged: seeds 1, 2, 4, 5,
6, 8 and 9 with their least overuse of 567, 895, 428, 893, 140, 11 and 1
wires at iterations 41, 38, 50, 40, 67, 307 and 321, then above 34,000;
seeds 13, 14, 16 to 20, 23 and 24 above 34,000 when they were stopped.

No seed meets every clock. Seed 15 misses only ``rx_clk``, by 0.09 ns, and
is now committed (66891a1), with seeds 10, 3 and 12. ``core_clk`` is met on
seeds 15 and 10, where no routed seed of 8250a0a met it, and ``tx_clk`` on
seeds 15, 10, 21 and 3. ``rx_clk`` is met on seeds 21, 11 and 22. The worst
failing paths are shown below.

=====  ===========  ======================================================================
Seed   Clock        Worst path
=====  ===========  ======================================================================
15     rx, 8.09 ns  ``rgmii_rx.rx_valid`` at the pins, column 74, to the receive logic at
                    column 100 (3.94 ns of route), then four LUTs to ``staging_address_q``
10     rx, 8.95 ns  a held data enable of ``arp_to_tx`` to its bits across 20 rows (6.55
                    ns of route)
10     lane_a,      lane 2 ``aligned`` to the capture's record fields (4.25 ns of route,
       10.22 ns     five LUTs)
3      core, 13.47  ``request_stage`` output through the register unit's decode to the
       ns           enable of ``held_address``
7      core, 14.83  ``request_stage`` output through the register unit's decode into the
       ns           response FIFO's block RAM
12     rx, 8.46 ns  ``rgmii_rx.rx_byte`` at the pins to the receive CRC (5.01 ns of route)
7      tx, 10.48    the acknowledge copy of ``address_to_tx`` to its destination bits
       ns           (8.81 ns of route)
=====  ===========  ======================================================================

The request stage took the block RAM route off the register path, but on
seeds 3, 7 and 12 the register unit's decode from the stage to the response
FIFO still limits ``core_clk``. The receive logic is placed 25 to 30
columns from the RGMII pins on seeds 12 and 15. A receive pin stage was
tried at 472c9ec and taken out again (Thirteenth Full-Device Runs Record,
sections 5 and 6).

4. Release Run
==============

``make release`` ran at af15abf from a clean clone into an empty build
folder, with seed 2 committed and seeds 6, 15 and 12, beside up to twelve
routings of other seeds. Seeds 2 and 6 diverged and were stopped after
about two hours of routing, so ``pnr`` failed without a routed design, and
the routes of seed 2 that the five routed checks then began were stopped
while placing. The result and time in seconds of each check are shown in
the table below.

=========================  ======  ========  ======================================================
Check                      Result  Time (s)  Figures
=========================  ======  ========  ======================================================
shared-inputs              pass    334       68,756 logic cells, 57,694 flip-flops, 116 EBR
rate-runs                  pass    13,230    steady: 6,000 of 6,000 events, peak fill 19 slots,
                                             1,650 s; burst: 120,000 of 120,000, peak 40,538
                                             slots (41.51 MB) against 56 MB, 155,094 slots sent
                                             and none resent, 1,354.7 ms simulated in 12,390 s;
                                             xoff: 2,400 of 2,400, worst halt 55 words against
                                             64, 421 s
sim-four-state             pass    9,288     621,391 samples, none unknown
pnr                        FAIL    8,813     seed 2 stopped while its routing diverged
pnr-seeds                  FAIL    8,813     seed 6 stopped while its routing diverged; seeds 15
                                             and 12 miss one and four clocks (section 3)
sim-netlist                pass    3,728     smoke case on the netlist, seen equal to logged, lost
                                             and discarded on every lane
sim-coverage               pass    4,527     40 of 40 cases, 98.6 percent of lines (3,712 of
                                             3,763)
sim-coverage-plant         pass    189       target fails on ``top_short`` with a slot dropped
sim-review                 pass    1,391     37 of 37 review and reset cases
lane-timing                pass    55        ``lane_clk`` 167.3, 171.1, 156.5, 169.1 MHz;
                                             ``core_clk`` 155.1, 149.2, 153.1, 152.8 MHz
merge-timing               FAIL    3,727     leaf 143.7, 142.1 and node 158.4, 147.9 MHz; the
                                             whole tree did not finish routing within 3,600 s
timing-encoder             pass    56        encoder 132.8, slot builder 116.2 MHz
spill-timing               pass    84        spill manager ``sdram_clk`` 150.4, 147.3, 144.9 MHz;
                                             controller 159.7, 153.1, 171.3 MHz
mac-timing                 pass    86        ``tx_clk`` 183.52, ``rx_clk`` 182.78 MHz, seed 1
regs-timing                pass    52        105.29 MHz against 100
pnr-repeat, routed checks  FAIL    10 to 20  stopped: seed 2 had no routed design
=========================  ======  ========  ======================================================

The summary names commit af15abf and a clean checkout.

5. Routed Checks at 66891a1
===========================

66891a1 commits seed 15 with seeds 10, 3 and 12, with the RTL of af15abf.
In a clean clone of 66891a1 ``make -k -j8 pnr pnr-seeds pnr-repeat
check-routed-crossings check-io-registers bitstream flash-image`` ran in
7,801 s beside other runs.

==========================  ======  ==============================================================
Target                      Result  Figures
==========================  ======  ==============================================================
``pnr``                     FAIL    seed 15 meets every clock but ``rx_clk`` (123.7 MHz), no hold
                                    violation
``pnr-seeds``               FAIL    seeds 10, 3 and 12 miss two, four and four clocks
``pnr-repeat``              pass    seed 15 routed again, all 1,071,401 values equal
``check-routed-crossings``  pass    all 168 bounded crossings within their bounds on seed 15
``check-io-registers``      pass    92 timed pins with their register at the pin
``bitstream``               pass    1,689,753 bytes from seed 15
``flash-image``             pass    update and golden images checked, the corrupted, misplaced,
                                    wrong-jump and reload copies rejected
==========================  ======  ==============================================================

The placement of seed 15 is shown in
``full_device_eighteenth_seed15_placed.png``.

6. Failed or Not Checked
========================

- ``pnr`` fails on seed 15 (``rx_clk`` 123.7 against 125 MHz) and
  ``pnr-seeds`` on seeds 10, 3 and 12. No seed of the twenty-three placed
  on the netlist of af15abf meets every clock, and fifteen diverged.
- Within the release ``pnr`` and the routed checks failed on seed 2, which
  diverged; they ran afterwards at 66891a1 on seed 15 (section 5).
- ``merge-timing`` fails: the whole merge tree did not finish routing
  within 3,600 s.
- The worst paths of section 3 were read and not changed: the receive
  logic placed far from the RGMII pins, the register unit's decode behind
  the request stage, the held data and acknowledge groups whose bits are
  spread over 20 rows, and the lane alignment into the capture.
- ``make mac-seeds`` misses ``tx_clk`` on seed 3 (163.64 MHz). ``make
  mac-timing`` runs seed 1 and passes.
- The copy checks run in simulation only. The freeze sibling was checked in
  ``top_short`` on the RTL before the register unit change, and again in
  every top-level case of the release at af15abf.
- No interface budget was checked against routed delays, and nothing was
  loaded into a device.
