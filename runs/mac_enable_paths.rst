.. ===========================================================================
.. mac_enable_paths.rst
.. Run record of the MAC clear and enable paths
.. ===========================================================================

==============================
MAC Enable Paths Run Record
==============================

1. Cause
========

The five routed seeds of fa02bf0 (Eleventh Full-Device Runs Record,
section 5) missed ``rx_clk`` on every seed, at 80.9 to 101.0 MHz, and
``tx_clk`` on four, at 106.2 to 118.3 MHz. ``scripts/failing_endpoints.py``
on their reports gives two classes of endpoint in the MAC. The first is the
clear of wide data registers. ``rx_top_stage`` cleared 905 flip-flops of
the receive side, 585 of them entry and copy data, and its net reached
them after up to 11.55 ns of route. ``rx_core_stage`` did the same for the
card address at the receive side. The lines below are from seeds 2 and 4::

    rx_clk: 255 of 5593 endpoints arrive after 8.00 ns
        12.01      89  mac.receive.credit_data.LSR
         9.44      17  mac.kept_destination.LSR
    rx_clk: 190 of 5593 endpoints arrive after 8.00 ns
        10.81      60  mac.address_to_rx.destination_data.LSR

The second class is the enable of a wide register that starts at a LUT.
The receive takes, the header field shifts, the handshake data loads and
the transmit item accept each combined a few flags with a hold stage in a
LUT that drove 32 to 112 enables spread over the top band. The worst
arrivals were 9.98 ns (``receive.destination_data.CE``, seed 1), 10.89 ns
(``receive.source_mac.CE``, seed 2) and 9.42 ns
(``transmit.bank_type.CE``, seed 2), the last after a path from
``transmit_stage`` through ``item_ready`` and three further LUTs.

2. Fix
======

The data registers that are read only behind a valid lost their clear and
hold, 1,723 flip-flops in all, among them the data of the six MAC
handshakes, which ``trc_handshake`` now builds without a clear when
``DATA_CLEAR`` is off (TRC Mismatch Logger Clock and Reset Plan, section
5.1). Each is loaded by a registered flag that is low in reset, so its
enable is that flag alone or a LUT of two flip-flops. The receive takes
are decided a cycle ahead against the waiting flags of the next cycle, and
the header fields shift a byte late from nine enable flip-flops. The
transmit item ready is ``transmit_stage`` and the registered
``fill_open``, the promotion of the log destination is a register, and
the two response words load on ``fetch_slot`` alone. The out-of-context
runs then named the transmit header pick as the worst ``tx_clk`` path, so
the ARP and IPv4 words are now picked into registers of their own and
merged in the byte step. No change alters a datagram, a credit rule, a
count or the cycle in which a port is first ready after reset.

3. Results
==========

The out-of-context figures of ``make mac-timing mac-seeds`` at e110501 and
after the change are shown in the table below, in MHz. The targets are
166.7 MHz for ``tx_clk`` and ``rx_clk``, 100.0 for ``core_clk`` and 133.3
for ``sdram_clk``.

=============  =======  =======  =======  =======  =======  =======
Clock          Seed 1   Seed 1   Seed 2   Seed 2   Seed 3   Seed 3
               before   after    before   after    before   after
=============  =======  =======  =======  =======  =======  =======
``tx_clk``     159.4    191.9    182.0    180.6    182.1    185.7
``rx_clk``     185.6    190.9    188.7    190.1    170.7    197.6
``core_clk``   185.5    167.6    188.6    189.0    174.6    195.2
``sdram_clk``  300.1    367.5    314.2    324.2    284.9    345.2
=============  =======  =======  =======  =======  =======  =======

Seed 1 at e110501 failed ``tx_clk`` on the path from ``transmit_stage``
through ``item_ready`` into the bank enables, the same class as the
full device. With the enables registered and before the header change,
``tx_clk`` was 167.1, 171.7 and 174.4 MHz on seeds 1 to 3, every one
limited by the header pick.

The cell cost is shown in the table below. The MAC figures are those of
the out-of-context synthesis, and the whole-design figures those of
``make control-sets``.

======================================  ==========  ==========
Figure                                  e110501     After
======================================  ==========  ==========
MAC LUT4s                               2,106       2,188
MAC flip-flops                          3,962       4,014
MAC carry cells (CCU2C)                 328         320
Whole-design flip-flops                 57,028      57,080
Control sets                            68          68
Flip-flops on ``mac.rx_clr_n``          905         331
======================================  ==========  ==========

The whole-design LUT4 count of ``make synth`` rose from 52,238 to 52,279.
The control sets stay at 68, and the sets of four flip-flops or fewer rose
from 27 to 28, because ``rx_sdram_stage`` now clears only three.

The checks that were run on 2f67215 are shown in the table below. The
review cases ran with ``make -j3`` on their targets under
``build/sim/review`` before the host model change of 14dbc90, and
``make sim-selfcheck`` ran again after it.

==================================================  ================================================
Command                                             Result
==================================================  ================================================
``make mac-lint mac-test``                          pass, also with the host change
``make mac-timing mac-seeds``                       pass, table above
``make check-stage-resets check-resets``            pass, largest clear net 442
``make control-sets``                               pass, 68 sets, no LSR from a LUT
``reset_tx``, ``reset_rx``                          pass, as do ``session_restart`` and ``reset_core``
``make sim-selfcheck``                              pass, also with the host change
==================================================  ================================================

The item port of the MAC is ready in the first cycle after its transmit
reset in ``reset_tx``, as before::

    PORT-RELEASE 375068 trc_top_tb.dut.mac.item_port early_ready=0 ready=1

Three faults were planted in copies of the RTL and run in ``tb_trc_mac``.
A ``fill_open`` that ignores a freed bank stops the testbench at
``trc_mac_tx: the registered item ready differs from the fill bank's
state``. A ``credit_take`` without the session open stops it at
``trc_mac_rx: an early take differs from the waiting flags of its
cycle``. A ``source_mac`` that shifts the undelayed byte passed the
testbench, because the host model checked the destination MAC of ARP
replies only. The host model now checks it in every IPv4 frame, and the
same fault fails with 13 failed checks while the unchanged RTL passes.

4. Not Run
==========

No full-device place and route was run, so the routed figures of
``rx_clk`` and ``tx_clk`` are not known, and the claim that the failing
classes are gone rests on the structure of the new enables and clears.
The four-state run, the netlist smoke test, ``make check-crossings`` and
the review cases other than the four above were not run on this RTL. The
common-cell testbench does not build a handshake with ``DATA_CLEAR`` off,
so that variant is tested only through the MAC.
