.. ===========================================================================
.. mac_timing_restore.rst
.. Run record of the MAC out-of-context timing restore
.. ===========================================================================

================================
MAC Timing Restore Run Record
================================

1. Cause
========

``make mac-timing`` passed at a69dfee (``tx_clk`` 181.7 MHz, ``rx_clk``
197.8 MHz, Threshold Limits and Domain Counts Record) and failed on seed 1
after the reset mends of dad8f60, at 431b645, with ``tx_clk`` 156.27 MHz
and ``rx_clk`` 161.79 MHz against the 166.67 MHz target of
``rtl/mac/trc_mac_ooc.sdc``. Both critical paths pass a reset hold that
also serves many other loads, so nextpnr placed it far from the logic on
the path.

The ``rx_clk`` path runs from the request of ``destination_to_tx`` to the
enable of ``receive.destination_valid``. The reset mends added the source
hold to the load enable of the held data in a handshake without
``DATA_CLEAR``. Synthesis then shared one LUT (``source_rst_n && !request``)
between the 112 held enables and the source ready, and placed it among the
held data. The yosys names of the path's LUTs come from
``destination_open_sync``, but the kept destination's offer is not on it::

    clk-to-q  0.46  0.46 Source destination_to_tx.request_TRELLIS_FF_Q.Q
    routing   1.87  2.33 Net destination_to_tx.request (16,12) -> (33,9)
    logic     0.21  2.54 Source destination_to_tx.ack_sync.meta_TRELLIS_FF_DI_Q_LUT4_Z.F
    routing   1.49  4.03 Net destination_to_tx.ack_sync.meta_TRELLIS_FF_DI_Q[1] (33,9) -> (16,12)
    ...
    1.29 ns logic, 4.89 ns routing

The ``tx_clk`` path runs from ``transmit_stage``, the hold of the whole
transmitter, through ``item_ready`` (``tx_rst_n && fill_open``) and three
LUTs to the enable of ``bank_type[0]``. The stage drives the hold of every
transmit register and was placed at the edge of the MAC::

    clk-to-q  0.46  0.46 Source transmit_stage.chain_TRELLIS_FF_Q.Q
    routing   2.11  2.57 Net item_ready_LUT4_Z_C[1] (46,2) -> (31,19)
    logic     0.21  2.78 Source item_ready_LUT4_Z.F
    ...
    1.29 ns logic, 5.11 ns routing

2. Fix
======

In a handshake without ``DATA_CLEAR`` the source ready now reads ``idle``,
a flag cleared to 1 and held with the request, which is always the inverse
of the request (TRC Mismatch Logger Clock Crossing List, section 1). The
ready is then a LUT of three flip-flops beside the source logic, and the
held enable keeps its LUT to itself. The simulation stops if ``idle`` ever
equals the request. The other handshake kinds are unchanged.

The item port takes its hold from ``item_port_stage``, a further sibling
of ``transmit_stage`` with the same clear and input. It holds
``item_ready``, ``fill_open``, the fill registers, ``session_load`` and
``item_session``, and is placed beside them. ``trc_mac`` checks it against
``tx_core_clr_n`` with the other transmit hold stages (TRC Mismatch Logger
Clock and Reset Plan, section 5.1).

Neither change moves a cycle. The ready of every handshake and the item
port's ready have the same value in every cycle as before, the kept
destination is still cleared only by the SDRAM reset and offered once
``destination_open`` is seen, the reset synchronizers of the far resets are
untouched, and the response FIFO still commits and aborts as before. The
MAC synthesizes to 4,029 flip-flops, 2,189 LUT4s and 315 carry cells,
against 4,022, 2,190 and 320 before.

3. Results
==========

The out-of-context figures are shown in the table below in MHz. The
targets are 166.67 MHz for ``tx_clk`` and ``rx_clk``, 100.0 for
``core_clk`` and 133.3 for ``sdram_clk``. The columns before are 431b645,
the columns after 7d969b8, each from ``make mac-seeds`` with ``MAC_SEEDS``
of 1 2 3. ``make mac-timing`` gives the same seed 1 figures.

=============  =======  =======  =======  =======  =======  =======
Clock          Seed 1   Seed 1   Seed 2   Seed 2   Seed 3   Seed 3
               before   after    before   after    before   after
=============  =======  =======  =======  =======  =======  =======
``tx_clk``     156.27   181.16   169.06   169.38   178.76   190.69
``rx_clk``     161.79   182.65   173.28   188.96   185.67   184.60
``core_clk``   186.78   180.73   180.38   168.63   175.93   184.33
``sdram_clk``  239.01   324.78   287.69   323.42   273.07   290.28
=============  =======  =======  =======  =======  =======  =======

The register unit gives 105.86, 103.30 and 104.50 MHz on seeds 1 to 3
before and 105.86, 103.30 and 104.50 MHz after, because it does not read
the changed cells.

Each change was also placed alone on seed 1, as shown in the table below.

=======================  ==========  ==========  ==================================================
RTL                      ``tx_clk``  ``rx_clk``  Worst path
=======================  ==========  ==========  ==================================================
431b645                  156.27      161.79      both as in section 1
``idle`` only (e91d4cb)  169.41      190.26      ``tx_clk`` still from ``transmit_stage`` through
                                                 ``item_ready``, 4.61 ns of 5.90 ns in route
item stage only          179.12      172.68      ``rx_clk`` from ``destination_to_tx_source_stage``
                                                 through the shared held enable LUT to
                                                 ``credit_take``
both (7d969b8)           181.16      182.65      the promotion compare and the receive dispatch
=======================  ==========  ==========  ==================================================

After both changes no critical path of seeds 1 to 3 starts at a reset stage
or a handshake request. Seed 2, the closest, is limited on ``tx_clk`` by the
header length adders (``udp_length`` into ``arp_select``, 5.90 ns).

The checks run on 7d969b8 are shown in the table below, with their wall
time on a shared host. Each ``sim-case`` ran on the testbench built with
``TRC_RESET_CHECKS``, so every transmit hold stage, ``item_port_stage``
included, was compared with ``tx_core_clr_n`` at every edge, and every
handshake without ``DATA_CLEAR`` compared ``idle`` with its request.

================================================  =========  ==============================================
Command                                           Time       Result
================================================  =========  ==============================================
``make mac-lint``                                 1 s        pass
``make mac-test``                                 2 min 44   pass, also on e91d4cb alone, item port open
                                                             in the first cycle after a transmit reset
``make mac-timing``                               65 s       pass on seed 1, table above
``make mac-seeds``                                1 min 50   pass on seeds 1 to 3, table above
``make test-common``                              3 min 22   pass, nine planted faults caught
``make check-crossings``                          43 s       pass, 571 crossings, 168 bounded, 3,300 bits
``make check-stage-resets``                       6 min 1    pass, 165 stages, 540 data inputs, with
                                                             ``make synth``
``make check-resets control-sets``                8 s        pass, largest clear net 442, 89 sets and
                                                             57,433 flip-flops, against 89 and 57,426
                                                             at 431b645
``make sim-build``                                8 min 53   built with ``SIM_JOBS=2``
``make sim-case CASE=reset_rx_then_tx``           3 min 25   pass
``make sim-case CASE=reset_rx_cut_request``       3 min 4    pass
``make sim-case CASE=counts_rx_reset``            3 min 22   pass
``make sim-case CASE=counts_tx_reset``            6 min 20   pass
``make sim-case CASE=top_short``                  3 min 14   pass
``make sim-case CASE=reset_rx``                   3 min 21   pass
``make sim-case CASE=reset_tx``                   3 min 34   pass
``make sim-case CASE=session_restart``            4 min 28   pass
``make sim-case CASE=reset_core``                 4 min 56   pass
``make sim-case CASE=reset_sdram``                4 min 11   pass
``make sim-case CASE=counts_credits_ignored``     4 min 5    pass
================================================  =========  ==============================================

The item port opens in the first cycle after the transmit reset of
``reset_tx``, at the same time as in the MAC Enable Paths Run Record, and
after each of the six transmit resets of ``counts_tx_reset``::

    PORT-RELEASE 375068 trc_top_tb.dut.mac.item_port early_ready=0 ready=1 offered=0 accepted=0

4. Not Run
==========

No full-device place and route was run, so the routed figures of
``tx_clk`` and ``rx_clk`` on the committed seed and the routed crossing
bounds are not known for this RTL. ``make sim-review`` was run only for the
eleven cases above, and the four-state run, the netlist smoke test, ``make
check-netlist-crossings`` and ``make planted-faults`` were not run. The ``idle``
check was seen to fail on a copy of ceea001 whose ``idle`` never returns to 1
on the acknowledge, where ``make mac-test`` stops at its first crossing::

    [180000] %Error: trc_handshake.sv:114: Assertion failed in tb_trc_mac.dut.address_to_tx.held_open:
             trc_handshake: idle differs from the inverse of the request

No fault was planted in ``item_port_stage``, whose compare with
``tx_core_clr_n`` runs only in the top-level testbench.
