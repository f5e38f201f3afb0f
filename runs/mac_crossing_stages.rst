.. ===========================================================================
.. mac_crossing_stages.rst
.. Run record of the registered MAC crossing resets
.. ===========================================================================

====================================
MAC Crossing Stages Run Record
====================================

1. Cause
========

The routed seed 5 of the tenth full-device run reached 77.0 MHz on
``tx_clk`` and 99.3 MHz on ``rx_clk`` (``runs/full_device_tenth.rst``). Its
failing endpoints in the MAC were almost all enables and clears behind the
crossing resets of ``trc_mac``. Each crossing reset was a LUT that combined
the near final stage with the synchronized far reset, and it served as the
asynchronous clear and also as a term of the hold and enable logic of the
handshakes, the FIFOs and the whole transmit path. nextpnr placed these LUTs
far from their loads, and the worst ``tx_clk`` path ran from
``tx_reset_stage`` through ``arp_to_tx.destination_clr_n`` (5.09 ns of route)
and the acknowledge logic to the 112 data enables of ``destination_to_tx``
(4.66 ns of route). The grouped endpoints of that report are shown below::

    tx_clk  656  11.89  mac.transmit.landed_LUT4_D -> mac.transmit.pending_destination .CE
    tx_clk  112  12.98  mac.destination_to_tx.acknowledge_LUT4_C_Z_LUT4_C -> destination_data .CE
    tx_clk   95   9.50  mac.address_to_tx.destination_clr_n_LUT4_Z -> mac.transmit.pending_destination .LSR
    rx_clk   86  10.06  mac.destination_taken -> mac.kept_destination .CE
    rx_clk   59  10.07  mac.destination_taken_LUT4_Z -> mac.destination_to_tx.held .CE

The MAC alone out of context, seed 1 of ``make mac-timing`` at 41aff18, also
missed its 166.7 MHz target on both clocks, with the same kind of path from
``tx_reset_stage`` and ``rx_reset_stage`` through a combined reset LUT.

2. Fix
======

Every combined reset is now a registered stage (TRC Mismatch Logger Clock and
Reset Plan, section 5.1). Each pairing of a near and a far domain has one
clear stage, which replaces the LUT one for one as the LSR net of its crossing
cells, and one hold stage for each cell, so that every hold and enable starts
at a flip-flop beside its loads. The receive path has its own final stage.
The stages release on the edge of the near final stage, and a far reset now
reaches them one near cycle later.

Two further changes came out of the checks. The kept log destination now
loads whenever a destination waits, which gives the same value, so the 112
enables no longer wait on the ready of ``destination_to_tx``. The receive
request copy is cleared and held with the write side of the request crossing,
because ``make check-stage-resets`` found its core-side open folded into the
copy registers' data as a synchronous reset once that open came from its own
stage::

    stage_resets: FAIL, mac.receive_core_stage.rst_n low loads 0 into
        mac.receive.copying_TRELLIS_FF_Q, a synchronous reset folded into its data

The simulation check of ``trc_reset_stage`` stopped the MAC testbench
(built with ``TRC_RESET_CHECKS``) at the first transmit reset, because a
crossing stage falls on a clock edge. Those stages set ``FAR_RESET``, and
``trc_mac`` checks instead that every hold stage equals its clear stage. With
``transmit_stage`` fed from the transmit reset alone, that check stops the
testbench at 72 ns.

3. Results
==========

The out-of-context figures of ``make mac-timing`` (seed 1, targets a third
above each clock) are shown in the table below.

=============  =======  ===========  ===========  ===========  ===========
Clock          Target   41aff18      Stages       Kept copy    Final
=============  =======  ===========  ===========  ===========  ===========
``tx_clk``     166.7    152.6        176.0        174.6        181.0
``rx_clk``     166.7    155.4        164.8        174.6        183.7
``core_clk``   100.0    157.1        186.6        178.7        176.0
``sdram_clk``  133.3    268.7        320.8        257.4        281.5
=============  =======  ===========  ===========  ===========  ===========

The worst paths of the final netlist start in the transmit header selection,
the receive dispatch and the request FIFO fetch, and none starts at a reset.
The whole-design netlist figures are shown in the table below.

======================================  ===========  ===========
Figure                                  41aff18      Final
======================================  ===========  ===========
Control sets (``make control-sets``)    66           66
``tx_clk`` and ``rx_clk`` async sets    8 and 6      8 and 6
Flip-flops                              56,286       56,313
Reset stages (``check-stage-resets``)   137          164
MAC flip-flops out of context           3,980        4,007
MAC LUT4s out of context                2,745        2,755
======================================  ===========  ===========

Seeds 2 and 3 of ``make mac-seeds`` on the final tree give ``tx_clk`` 171.7
and 169.1 MHz and ``rx_clk`` 187.4 and 173.1 MHz, and every clock of both
units passes. The seeds of 41aff18 other than seed 1 were not run.

``make mac-lint mac-test``, ``check-resets``, ``check-stage-resets`` and
``control-sets`` pass on the final tree, and ``make -j5 sim-review`` passed
29 of 29 cases in 20 minutes, the reset of each domain alone among them.
No full-device place and route was run, so the routed figures of ``tx_clk``
and ``rx_clk`` are not known yet. The four-state run and the netlist smoke
test were not run.
