.. ===========================================================================
.. full_device_eleventh.rst
.. Run record of the registered boundaries and their routings
.. ===========================================================================

================================
Eleventh Full-Device Runs Record
================================

1. Question
===========

The tenth record left the design of de56309 routed on four seeds with
``core_clk`` at 42.2 to 45.4 MHz against 75 and every other clock short on
most seeds. Its report named only the worst path of each clock. These runs
asked which endpoints fail and why, which registers remove the failures,
and what each change costs in wire length and routability. Every run places
the flattened netlist of ``make synth`` with ``flow/pnr.sh`` and routes it
with the router settings and clock targets of that script on one thread.

2. Failing Endpoints
====================

The detailed net timings of nextpnr give the arrival time at every
endpoint, so ``scripts/failing_endpoints.py`` lists every endpoint that
arrives after its clock period, grouped by register. ``make pnr`` at
41aff18 on a new build host reproduced the tenth record's figures of seed 5
to the last digit (45.2, 99.7, 93.0, 100.7, 77.0 and 99.3 MHz). Its report
gives::

    core_clk: 445 of 89330 endpoints arrive after 13.33 ns
     worst ns   count  register.port
        22.11      23  merge.join_after_last.DI
        20.17      24  merge.join_grant.DI
        17.83     216  merge.leaves[].leaf.parity_owed.DI
        15.70      20  regs.operation_data.CE
        15.20      15  merge.leaves[].leaf.uplink.beat.DI
        14.33      98  merge.leaves[].leaf.heartbeat_key.CE

``tx_clk`` failed on 1,148 endpoints and ``rx_clk`` on 350, nearly all
behind the MAC's combined crossing resets, whose LUTs were placed up to 27
rows from their loads. ``lane_b_clk`` failed on 20, most on the clear of a
group pass stage spread over six lanes (9.9 ns of route).

The causes in ``core_clk`` were these.

- A leaf's join request followed its lane's FIFO head without a register
  and ran across the die into the root's round-robin pick.
- The lane's FIFO offer ran through the waiting-row subtraction into the
  leaf's take, which enables 32 to 53 row registers at once.
- The leaf's bad-word count followed the parity of the ring read into a
  carry chain.
- The statistics read decoded the held address on the way to the
  operation data.

3. Registers Added
==================

The changes are listed in the table below. None changes the order or the
content of the log stream. The merge testbench, the node checks, the lane,
MAC and spill testbenches and the 29 review cases pass on each, and the
leaf equivalence check closes by induction.

=====================================  ==========================================================
Change                                 Effect
=====================================  ==========================================================
Join request and grant registers       request seen by the arbiter two cycles later, grant one
Root pick from one decrement           the lanes above the pick without a second carry chain
Registered lane FIFO offer             next offer decided for both outcomes of the take; a new
                                       entry's first row is offered a cycle later
Registered drain test                  the flush no longer follows the waiting-row subtraction
Bad words counted a cycle later        parity pulses leave a cycle later
Registered read decode and value       a direct counter value is a cycle old when read
Spill limit test in two registers      settles within the four cycles that follow a pointer move
MAC crossing stages                    see ``runs/mac_crossing_stages.rst``
=====================================  ==========================================================

4. Wire Length
==============

Two further changes were tried and taken out: a skid buffer in every leaf
link, so that a node's ready reached only the link registers, and a
registered FIFO write port in each lane. The netlist with both (commit
5b6c89e) routed on seed 3 only, at ``core_clk`` 62.7 MHz, while seeds 1, 4
and 5 rose again from 681 to 14,277 overused wires. The placed wire length
of the four combinations on the RTL of fdf6d80 is shown in the table below.
These placements ran nextpnr's place step by hand with the options of
``flow/pnr.sh``, and their routings its route step with the same settings
and clock targets.

==============  ==========  ==========  ===============
Skid, write     Seed 3      Seed 5      Logic cells
==============  ==========  ==========  ===============
both            525,103     553,713     69,148
write only      471,467     494,413     67,494
skid only       476,341     463,645     69,200
neither         442,565     443,850     67,546
==============  ==========  ==========  ===============

Each costs about 40,000 of wire length, 9 to 12 percent, far more than its
cells. The routings of the skid-only netlist rose again on both seeds and
were stopped at iterations 72 and 68. Without either change seed 5 routed
with ``core_clk`` at 63.4 MHz and ``tx_clk`` met, so both were taken out
(fa02bf0).

One lane pass stage per lane in place of one per group of six was also
tried on the RTL of d5afd46. The placement legalized with 88 control sets,
where the sixth record's legalizer had failed at 82 and a higher fill, but
the wire length grew to 459,400 and the routing rose to 6,234 overused
wires at iteration 100, so it was stopped. ``lane_b_clk`` is now met or
nearly met without it.

5. Routings of fa02bf0
======================

The netlist of fa02bf0 packs to 67,545 of 83,640 logic cells (80.8
percent), 56,908 flip-flops and 116 block RAMs. Seeds 1 to 8 were placed
and routed side by side with ``PNR_TIMEOUT=1800``. Seeds 1 to 5 routed in
149 to 302 iterations with no hold violation, and seeds 6 to 8 still had
2,526 to 4,759 overused wires after 111 to 143 iterations and were stopped.
The routed figures, in MHz, are shown in the table below.

==============  ======  ======  ======  ======  ======  ======
Clock           Target  Seed 5  Seed 1  Seed 2  Seed 3  Seed 4
==============  ======  ======  ======  ======  ======  ======
``core_clk``    75      64.7    64.0    65.2    64.0    66.8
``lane_a_clk``  100     96.7    90.4    95.6    88.7    90.9
``lane_b_clk``  100     94.5    101.9   99.4    105.5   98.8
``sdram_clk``   100     95.1    82.5    86.6    90.7    77.2
``tx_clk``      125     118.3   125.4   106.2   117.2   115.7
``rx_clk``      125     101.0   97.3    80.9    89.3    89.6
Wire length     --      441,781 448,732 436,720 436,821 448,163
==============  ======  ======  ======  ======  ======  ======

``core_clk`` rose from 42.2 to 45.4 MHz to 64.0 to 66.8 MHz. On seed 4 only
41 endpoints still fail, all on one path class::

    core_clk: 41 of 90769 endpoints arrive after 13.33 ns
        14.97      28  merge.leaves[].leaf.parity_new.DI
        14.84      12  merge.leaves[].leaf.uplink.beat.DI
        14.24       1  mac.response_fifo.<ram>.DIA

The path starts at a ring block RAM, whose output without its register
takes 5.05 ns, and passes the lane's word swap, the byte parity trees and
the leaf's beat select into the beat's parity flag. A change that checks
the parity of each block RAM's own word in the lane core and swaps the two
results with the words takes one LUT level out of
it. Its netlist placed at 450,021 to 462,755 on seeds 1 to 5, and every
routing rose again, to 5,393 to 7,335 overused wires at iterations 73 to
85 and to 2,410 at iteration 220 on seed 3, so it was stopped and not
kept. A change of 48 nets thus turned five converging seeds into five
failing ones, so routability at this fill is fragile, and the wire length
figures of section 4 carry that uncertainty.

The remaining ``sdram_clk`` failures enable the spill manager's replay
position (12.95 ns on seed 4), and those of ``rx_clk`` clear the receive
crossing registers from their new clear stage (10.81 ns on seed 4). Both
vary by seed with the placement. The lane clocks fail inside the lanes, on
the training and alignment counters and the FIFO write port, with 8 to 10
ns of route between logic that the placer spreads from the pins to the
block RAM row.

``make pnr`` of fa02bf0 was run a second time in an empty build folder. The
placement had the same checksum and wire length, but router2 converged at
iteration 226 in place of 177 and reached ``core_clk`` 60.8, ``lane_a_clk``
92.3, ``lane_b_clk`` 100.5, ``sdram_clk`` 91.3, ``tx_clk`` 121.4 and
``rx_clk`` 98.1 MHz. The rerun of 41aff18 in section 2 had repeated its
figures exactly, so router2 repeats on some runs only, and design review P5
is still not met.

The placement of seed 5 is ``full_device_eleventh_seed5_placed.png``.

6. Not Done
===========

- No seed meets every clock. ``core_clk`` is about 1.6 ns short on the
  best seed.
- The routed checks of seed 5 are listed in the README; the four-state
  run of the netlist was not repeated on this RTL.
- Placement regions were not tried at this fill.
