.. ===========================================================================
.. transmit_field_enables.rst
.. Run record of the transmit frame field enables
.. ===========================================================================

===================================
Transmit Field Enables Run Record
===================================

1. Cause
========

The committed seed 3 of the routed full device misses ``tx_clk`` at
114.7 MHz against 125 MHz on 8 endpoints. ``scripts/failing_endpoints.py``
with ``--clock tx_clk --period 8.0`` gives::

    tx_clk: 8 of 4135 endpoints arrive after 8.00 ns
        8.72       3  mac.transmit.frame_ip.CE
        8.35       1  mac.transmit.card_mac.CE
        8.14       4  mac.transmit.frame_mac.CE

The worst path starts at ``transmit_stage``, crosses 3.34 ns of route to
two LUTs and another 3.91 ns to the enable of ``frame_ip``. The frame
fields, the card address and the checksum sums of ``trc_mac_tx`` were
loaded inside the ``tx_rst_n`` hold, so the reset stage entered every one
of their enables. Seeds 4 and 6 fail on ``frame_mac``, ``frame_port`` and
``frame_ip`` enables as well, and seed 5 on ``sum_a`` and ``sum_c``.

2. Fix
======

The five frame fields, ``card_mac``, ``card_ip``, the four sums and
``header_checksum`` keep their asynchronous clear and take no hold, so
their enables are the state and fetch decode and ``address_seen``. The
state leaves S_IDLE only with the hold high and reloads every field in
that cycle, ``address_seen`` stays low until the hold is released, and
S_PREPARE is never reached in the hold (TRC Design Review Findings, item
P35). ``tb_trc_mac`` keeps copies of the fields that load only outside the
hold and requires the fields to equal them in every cycle from S_PREPARE
to S_FCS, with the checksum recomputed from the copies.

3. Results
==========

The out-of-context figures of ``make mac-timing`` and ``make mac-seeds``,
run with ``MAC_SEEDS`` of 1 and 2 and then 3, are shown in the table below
in MHz, before and after the change. The target of both clocks is 166.7 MHz.

=============  =======  =======  =======  =======  =======  =======
Clock          Seed 1   Seed 1   Seed 2   Seed 2   Seed 3   Seed 3
               before   after    before   after    before   after
=============  =======  =======  =======  =======  =======  =======
``tx_clk``     181.8    181.7    175.1    185.7    179.2    177.1
``rx_clk``     197.2    197.8    186.2    177.5    193.0    186.5
``core_clk``   195.6    196.5    182.4    199.5    192.8    180.4
``sdram_clk``  332.1    313.4    305.0    303.3    286.0    369.6
=============  =======  =======  =======  =======  =======  =======

The out-of-context ``tx_clk`` figures are limited by the header pick and
the length adders, not by the field enables, so they show no gain. The
register unit gives 102.8, 104.2 and 103.9 MHz on seeds 1 to 3 both
times. The MAC synthesizes to 2,171 LUT4s, 4,014 flip-flops and 320
carry cells, against 2,180, 4,014 and 328 before.

``make mac-test`` passes, and the new check reads 53 frames, 19 of them
after a transmit reset. A copy of the RTL without the ``frame_ip`` load of
fetch slot 2 fails it, together with five host checks. A copy whose card
address loads without ``address_seen`` passes, because no frame of the
testbench is sent before the address crossing delivers.

4. Not Run
==========

No full-device place and route was run, so the routed ``tx_clk`` figure
is not known. ``make synth pack check-stage-resets check-resets
control-sets check-netlist-crossings`` and ``make sim-review`` were not
run on this RTL. The item port enables of ``trc_mac_tx`` (``item_session``,
``bank_type``, ``bank_slot``, ``fill_address``), which fail on seed 5
through ``item_ready``, still take ``transmit_stage`` and were not changed.
