.. ===========================================================================
.. ring_output_register.rst
.. Run record of the ring read through the RAM output register
.. ===========================================================================

===============================
Ring Output Register Run Record
===============================

1. Cause
========

On seed 4 of the routings of fa02bf0 the only ``core_clk`` endpoints that
miss 13.33 ns lie on one path class (Eleventh Full-Device Runs Record,
section 5)::

    core_clk: 41 of 90769 endpoints arrive after 13.33 ns
        14.97      28  merge.leaves[].leaf.parity_new.DI
        14.84      12  merge.leaves[].leaf.uplink.beat.DI

The path starts at a lane ring bank, which was an inferred block RAM read
every cycle without its output register, so its data left 5.05 ns after the
clock. It then passes the word swap of the lane core, the byte parity trees
of the leaf and the beat's parity flag, or the new bad-word count. The
block RAM's own output register leaves about 0.8 ns after the clock, but it
can be used only if the ring is read a cycle earlier and the read waits
whenever the leaf's link stalls.

2. Fix
======

Both ring banks of every lane are now ``trc_block_ram`` (PDPW16KD with
REGMODE OUTREG) when synthesized with ``TRC_RAM_PRIMITIVES``. The read latch
enable and the output register enable are both driven by the new lane input
``ring_advance``, so the two stages move together and hold together. The
leaf drives it from its link ready, which during an event is high exactly
in the cycles in which it sends a beat. The leaf's ring address is now a
register, loaded with the window start when beat 0 leaves and stepped by
two words in every advance cycle. Beats 1 and 2 therefore fill the two
stages, and every window beat finds its own pair at the output. The lane
core carries the swap select through two flip-flops with the same enable
and no reset, as the RAM registers have none. Between events the stages
move on addresses that are never used.

The behavioural model in ``trc_lane_ram`` has a read latch and an output
register with the same two enables, as the PDPW16KD model does, and
simulation reads it. The lane FIFO keeps its inferred RAM without an output
register. The beats on the leaf's uplink and every counter pulse leave in
the same cycles as before. The equivalence check proves this for the leaf
against the reference leaf given the same ring address rule, and the merge
testbench checks every window word against a ring model with the two
stages.

3. Results
==========

The figures before and after the change are compared in the table below.
The whole design was packed by ``make synth pack``, the lane by ``make
lane-timing`` on seeds 1 to 4 and the leaf by ``make merge-timing`` on
seeds 1 and 2, all in MHz against 133 (``lane_clk``) and 100
(``core_clk``). The figures before are those of e110501, whose RTL is that
of fa02bf0.

=================================  ==========================  ==========================
Figure                             e110501                     Ring output register
=================================  ==========================  ==========================
Logic cells, whole design          67,545                      67,401
Flip-flops, whole design           56,908                      56,932
Block RAMs, whole design           116                         116
Ring RAMs with REGMODE OUTREG      0 of 48                     48 of 48
Lane ``lane_clk``                  159.1, 153.5, 150.2, 145.7  147.0, 148.5, 144.9, 134.7
Lane ``core_clk``                  153.9, 149.1, 153.9, 152.1  147.7, 146.8, 148.4, 149.5
Lane logic cells, flip-flops       1,263, 1,118                1,264, 1,119
Leaf ``core_clk``                  141.9, 152.2                143.7, 142.1
Leaf logic cells, flip-flops       622, 503                    619, 503
=================================  ==========================  ==========================

The lane was synthesized before with inferred ring RAMs and is now
synthesized with the primitives. Its worst ``core_clk`` path on every seed
runs from the lane FIFO's RAM output or read pointer, and its worst
``lane_clk`` path from the capture or alignment logic to the FIFO write
port, as before. Neither touches the ring, so the lower figures are
placement changes. Seed 4 keeps 1.7 MHz of ``lane_clk`` margin.

In the flattened netlist of ``make synth`` the 48 ring cells
``lanes[n].receiver.ring_even`` and ``ring_odd`` (``.block_ram.block.block``)
are PDPW16KD with REGMODE OUTREG, and CER and OCER of each are on the net
``ring_advance`` of its leaf.

The tests below passed on the change.

=========================================  ==========================================================================================================
Command                                    Result
=========================================  ==========================================================================================================
``make lane-test``                         8 phases and 37 case runs pass, ring model equal to PDPW16KD for 19,997 cycles, 3 planted ring faults fail
``make merge-test``                        22 cases pass, 22 wrong expectations fail, ``backpressure:ring`` among them
``make merge-node-checks``                 pass, two tokens at once stopped
``make merge-equivalence``                 leaves proven by induction of length 2, node equal for 48 cycles, all three planted runs fail
``make lint``                              no warning
``make check-crossings``                   565 crossings, every one synchronized or listed
``make check-netlist-crossings``           144 bounded crossings with every bit in the netlist
``make -j4 sim-review``                    29 of 29 review and reset cases pass, in 25 minutes with the build
``make sim-selfcheck``                     ``top_short`` passes, the corrupted copies of its log are rejected
=========================================  ==========================================================================================================

The planted ring faults of ``make lane-test`` are a lane core that takes
the swap select a stage early and a ring that answers from its read latch.
The lane testbenches start every window read a word early, so that the
swap select changes between the two stages, and stall the port at random.
Both planted copies fail phase 0 on window words. ``tb_lane_ram`` drives
the ring model and ``trc_block_ram`` with the PDPW16KD simulation model
side by side, with random addresses and each enable raised alone or
together, and the copy without the output register differs in 16,069 of
19,997 cycles.

4. Not Run
==========

The whole design was not placed or routed, so it is not known whether the 41
endpoints now meet ``core_clk`` or whether the routability of the earlier
seeds holds. The merge tree unit (``trc_merge``) was not timed out of
context, because its routing has not finished on earlier commits either. The
node, whose RTL is unchanged, reached 158.4 and 147.9 MHz as before. The
netlist smoke case and the four-state run, which simulate the synthesized
ring cells, were not run. ``make SIM_JOBS=4 sim-netlist`` was started and
stopped after 20 minutes of its Verilator build, when 4 MB of the 269 MB of
generated C++ had been compiled. ``make check-crossings-units`` fails on
``trc_lane`` with the same 155 failures as on e110501, because the unit
check gives ``lane_clr_n`` no clock.
