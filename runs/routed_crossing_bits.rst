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
names the source registers that drive none. On the netlist of 346a4cd,
whose RTL is that of 5b6c89e, it reports the same 50 crossings as the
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

No routed design of the new RTL exists. The routed check was run with the
new crossing list against the routed design of seed 5 at de56309, the design
of the Tenth Full-Device Runs Record, in which every other bounded crossing
of the new list is found in full. It fails only on the 24 tap crossings,
which that design does not contain::

    mac.credit_to_sdram              rx_clk     sdram_clk  89  4.51  2.62  10.00  pass
    spill.manager.snapshot_crossing  sdram_clk  core_clk   97  3.24  1.35  13.33  pass
    FAIL lanes[0].receiver.tap_to_core: 0 of 7 bits found in the routed report, no endpoint driven by lanes[0].receiver.tap_to_core.held[6:0]
    check_routed_crossings: 24 failures

The other 120 bounded crossings are within their bounds. The smallest
margin is that of ``mac.arp_to_tx``, 4.45 ns against 8.00 ns. The results
are shown in the table below.

==============================  =============  =============
Crossing list                   Bounded        Failures
==============================  =============  =============
346a4cd                         168            50
8cbf34d                         144            24, all taps
==============================  =============  =============

5. Not Run
==========

No routed design of the new RTL was made, so the routed delays of the 24
tap crossings are unmeasured and ``make check-routed-crossings`` has not
passed. The credit and snapshot crossings keep registers that the routed
design of de56309 already had, and their routed figures are those of
section 4. The routed design of seed 5 at 5b6c89e was still routing when
these runs were made.
