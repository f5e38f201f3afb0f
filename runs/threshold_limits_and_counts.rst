.. ===========================================================================
.. threshold_limits_and_counts.rst
.. Run record of the threshold limits and domain counts
.. ===========================================================================

============================================
Threshold Limits and Domain Counts Record
============================================

1. Cause
========

The register unit kept 10 and 6 bits of any ``RING_THRESHOLD`` and
``QUEUE_THRESHOLD`` write. With ``QUEUE_THRESHOLD`` at 32, or
``RING_THRESHOLD`` at 1000, one record on lane 7 asserted XOFF while its
capture was open. The emulator halted, the post words never came and XOFF
stayed asserted for good.

The counts behind ``FRAMES_DROPPED``, ``FCS_ERRORS`` and ``SLOTS_SENT``
restarted with their own domain's reset, and ``trc_stats`` took the step to
zero as a wrap. Its hold on the sent count lasted only while ``CONTROL``
bit 3 was set, so a pulse of a few core cycles ended the hold before the
restart had crossed. The spill manager's status datagram sent its
``sdram_clk`` count of ignored credits, which the SDRAM reset cleared. The
counts that step on flags cleared by a domain reset could also take a
partial step when that reset asserted at a clock edge.

2. Fix
======

A threshold write above 705 words or 14 places is stored as that limit,
derived in the TRC Mismatch Logger Specification, section 11. The receive,
transmit and SDRAM counts, and the source sides of their Gray crossings,
are cleared only by the core reset through a reset synchronizer in their
own clock, and each step passes one flip-flop of that reset. The hold was
taken out of ``trc_stats``. The core side of the ignored credits takes only
forward steps of the spill snapshot.

The unit testbenches were extended, and each new check was run on the RTL
before the fix, where it fails as shown in the table below.

======================  =============================================  =============================================
Testbench               New check                                      Before the fix
======================  =============================================  =============================================
``tb_trc_mac``          the three counts step only by one in           fails, ``4 1 3`` to ``4 1 0`` and ``4 1 1`` to
                        ``core_clk``                                   ``0 0 1`` at the transmit and receive resets
``tb_trc_regs``         slots finished while ``CONTROL`` bit 3 is      fails, 5 counted of 8
                        set are counted
``tb_trc_regs``         thresholds above, at and past the field        fails, 1000 kept
                        width of each limit
``tb_spill_manager``    ignored credits never step back, in the        fails three times, 1 to 0 at each SDRAM reset
                        register and the status items
======================  =============================================  =============================================

3. Results
==========

The runs below were made on the change alone (a08d127 on a69dfee), before
it was merged with the MAC crossing change at 52aea5d. The merged design
is recorded in the Fourteenth Full-Device Runs Record.

``make lint``, ``make mac-test spill-test spill-negative spill-planted``,
``make test-xoff`` and ``make test-host`` pass, as do the planted faults P5
and P8, the four-state run on the RTL (621,363 samples, none unknown), the
short case with the decoder's self-check, and the top-level cases
``smoke``, ``halt``, ``reset_tx``, ``reset_rx``, ``reset_core``,
``reset_sdram``, ``reset_sdram_counts``, ``reset_sdram_credit``,
``credit_loss`` and ``session_restart``. On the whole design the checks
below pass::

    568 crossings in 16 clock domains
    reset_fanout: every reset net within 4096 clears
    164 reset stages, 57425 flip-flops, 533 data inputs reached by a stage
    stage_resets: no reset stage is a synchronous reset
    check_netlist_crossings: 144 bounded crossings with every bit in the netlist

The three new crossings are the count resets, ``mac.rx_count_reset``,
``mac.tx_count_reset`` and ``spill.manager.count_reset``. Synthesis gives
53,182 LUT4s and 57,662 flip-flops, and ``make pack`` passes. The
out-of-context figures of the changed units on the RTL before the fix
(a69dfee) and after it are shown in the table below in MHz.

=====================  =============  ======  =====  ======  ======  ======
Unit                   Clock          Target  Seed   Before  After   Change
=====================  =============  ======  =====  ======  ======  ======
``trc_regs``           ``core_clk``   100.0   1      102.8   104.0   +1.2
``trc_mac``            ``tx_clk``     166.7   1      181.7   184.7   +3.1
``trc_mac``            ``rx_clk``     166.7   1      197.8   183.4   -14.4
``trc_mac``            ``core_clk``   100.0   1      196.5   192.8   -3.7
``trc_mac``            ``sdram_clk``  133.3   1      313.4   324.2   +10.8
``trc_spill_manager``  ``sdram_clk``  133.0   1      159.6   151.3   -8.3
``trc_spill_manager``  ``sdram_clk``  133.0   2      158.5   149.7   -8.8
``trc_spill_manager``  ``core_clk``   100.0   1      156.3   175.8   +19.5
``trc_spill_manager``  ``core_clk``   100.0   2      144.3   165.2   +20.9
``trc_spill_manager``  ``tx_clk``     166.0   1      218.0   213.6   -4.4
``trc_spill_manager``  ``rx_clk``     166.0   1      242.4   267.9   +25.5
=====================  =============  ======  =====  ======  ======  ======

The MAC and the register unit were also placed and routed on seeds 2 and
3 with ``make mac-seeds``, as shown in the table below in MHz. The figures
before are those of the Transmit Field Enables Run Record, whose MAC and
register unit equal those of a69dfee, since its seed 1 figures are the
ones measured here before the change.

=============  =======  =======  =======  =======
Clock          Seed 2   Seed 2   Seed 3   Seed 3
               before   after    before   after
=============  =======  =======  =======  =======
``tx_clk``     185.7    164.3    177.1    185.4
``rx_clk``     177.5    189.5    186.5    188.0
``core_clk``   199.5    193.4    180.4    180.7
``sdram_clk``  303.3    325.8    369.6    291.9
regs           104.2    105.0    103.9    103.4
=============  =======  =======  =======  =======

Seed 2 misses the 166.7 MHz aim of ``tx_clk`` by 0.09 ns. Its path runs
from ``transmit_stage`` through ``item_ready``, ``item_valid`` and
``fill_bank`` to the enable of ``promote``, with 4.79 ns of its 6.09 ns in
routing, and none of it is logic that this change added. It is the item
port path that already failed on seed 5 of the full device (Transmit Field
Enables Run Record, section 4), and the ten added flip-flops of the MAC
change its placement. The spill manager's ``sdram_clk`` path runs from
``output_fifo`` through the replay and acknowledged pointer logic to an
enable of ``acked``, as before the change, 6.61 ns against 6.26 ns.

The MAC grows from 4,014 to 4,024 flip-flops, the register unit goes from
1,165 to 1,153 flip-flops and from 2,329 to 2,359 LUTs, and the spill
manager from 2,219 to 2,223 flip-flops.

4. Not Run
==========

No full-device place and route was run, so the routed crossing check was
not run either. The floorplan checks of ``make test-flow`` pass. Of the
rest of ``make test``, the model tests, the lane and merge testbenches, the
other planted faults and the flash image set were not run, and none of
them takes the changed RTL. The other
review and reset cases of ``make sim-review`` and the line coverage were
not run. No top-level case writes a threshold above its limit or resets a
domain between counted frames.
