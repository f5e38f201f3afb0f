.. ===========================================================================
.. routed_crossing_bits.rst
.. Run record of the missing routed crossing bits
.. ===========================================================================

==================================
Routed Crossing Bits Record
==================================

1. Question
===========

``make check-routed-crossings`` failed on the routed design of seed 5 at
de56309 (Tenth Full-Device Runs Record, section 6). Of 168 bounded
crossings, 50 had fewer bits in the routed report than in the crossing list.
The question was which bits synthesis removed, why, and how to keep the
check strict while it passes.

2. Cause
========

The new ``make check-netlist-crossings`` looks for the synchronizer bits of
every bounded crossing in the flattened netlist that nextpnr is given, and
names the source registers that drive none. On the netlist of 5b6c89e,
whose RTL is that of 346a4cd, it reports the same 50 crossings as the
routed check::

    FAIL lanes[0].receiver.drop_to_lane: 0 of 1 bits kept by synthesis, none driven by lanes[0].receiver.drop_to_lane.held
    FAIL lanes[0].receiver.tap_to_core: 0 of 7 bits kept by synthesis, none driven by lanes[0].receiver.tap_to_core.held[6:0]
    FAIL mac.credit_to_sdram: 89 of 104 bits kept by synthesis, none driven by mac.credit_to_sdram.held[15:1]
    FAIL spill.manager.snapshot_crossing: 97 of 225 bits kept by synthesis, none driven by spill.manager.snapshot_crossing.held[224:97]
    check_netlist_crossings: 50 of 168 bounded crossings incomplete

Every removed bit was unread at the destination, as shown in the table
below. None was removed as a merged duplicate.

=====================================  ===========  ==============================================  ================================================
Crossing                               Bits kept    Cause                                           Fix
=====================================  ===========  ==============================================  ================================================
``lanes[n].receiver.tap_to_core``      0 of 7       ``delay_tap`` left open at ``trc_top``          tap read in ``LANE_STATE`` bits 11:5
``lanes[n].receiver.drop_to_lane``     0 of 1       constant data bit, data output left open        event-only handshake without data registers
``mac.credit_to_sdram``                89 of 104    flag bits 15:1 have no meaning and are unread   credit crosses as 89 bits, resend flag kept
``spill.manager.snapshot_crossing``    97 of 225    four ring sequence numbers fed open outputs     snapshot crosses as 97 bits
=====================================  ===========  ==============================================  ================================================

The snapshot's written, sent, acknowledged and limit sequence numbers were
copied into ``register_*`` outputs of ``trc_spill_manager`` that
``trc_spill`` left unconnected, because the pointers reach the host only in
the status datagram, which is built in ``sdram_clk``.

3. Fix
======

Each bit that nothing reads was taken out of its crossing. The checks were
not eased: a bounded crossing with a missing bit still fails both the
netlist and the routed check, and both now name the missing source bits.
The routed case target shows both failing on the clean case with one bit
removed. The figures before and after are shown in the table below.

=====================================  ==========  ==========
Item                                   346a4cd     8cbf34d
=====================================  ==========  ==========
crossings of ``trc_top``               589         565
bounded crossings                      168         144
complete in the synthesized netlist    118         144
logic cells, LUT4                      53,911      53,834
flip-flops                             60,235      59,942
=====================================  ==========  ==========

4. Routed Check
===============

No routed design of the new RTL exists. The routed check was therefore run
with both crossing lists against the routed design of seed 3 at 5b6c89e,
whose RTL is that of 346a4cd, and against that of seed 5 at de56309 (Tenth
Full-Device Runs Record). With the new list both fail only on the 24 tap
crossings, which neither design contains. On seed 3 at 5b6c89e::

    mac.credit_to_sdram              rx_clk     sdram_clk  89  4.91  3.02  10.00  pass
    spill.manager.snapshot_crossing  sdram_clk  core_clk   97  2.87  0.97  13.33  pass
    FAIL lanes[0].receiver.tap_to_core: 0 of 7 bits found in the routed report, no endpoint driven by lanes[0].receiver.tap_to_core.held[6:0]
    check_routed_crossings: 24 failures

The other 120 bounded crossings are found in full and are within their
bounds. The results are shown in the table below, with the crossing of the
smallest margin.

=================  ==================  =======  ========  ==========================================
Crossing list      Routed design       Bounded  Failures  Smallest margin
=================  ==================  =======  ========  ==========================================
346a4cd            seed 3 at 5b6c89e   168      50        --
8cbf34d            seed 3 at 5b6c89e   144      24, taps  ``mac.destination_to_tx``, 5.59 of 8.00 ns
346a4cd            seed 5 at de56309   168      50        --
8cbf34d            seed 5 at de56309   144      24, taps  ``mac.arp_to_tx``, 4.45 of 8.00 ns
=================  ==================  =======  ========  ==========================================

5. Not Run
==========

No routed design of the new RTL was made, so the routed delays of the 24
tap crossings are unmeasured and ``make check-routed-crossings`` has not
passed. The credit and snapshot crossings keep registers that the routed
designs above already had, and their routed figures are those of section
4. The tap, drop done, credit and snapshot changes are checked after
synthesis only. The routed design of seed 5 at 5b6c89e, the committed
seed, was still routing when these runs were made.
