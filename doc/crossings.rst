.. ===========================================================================
.. crossings.rst
.. Clock domain crossing list and bounds
.. ===========================================================================

========================================
TRC Mismatch Logger Clock Crossing List
========================================

1. Design
=========

Every signal that leaves one clock domain for another ends in one of the
common cells, or in an exception listed in section 3. The cells are the
two-flop level synchronizer (``trc_sync``), the Gray count
(``trc_gray_sync``), the dual-clock FIFO (``trc_async_fifo``), the four-phase
handshake (``trc_handshake``) and the reset synchronizer
(``trc_reset_sync``). A handshake built with ``EVENT_ONLY`` carries an event
without data and has no data registers. A handshake built with
``DATA_CLEAR`` off, as are the six of ``trc_mac``, has no clear on its data.
Its source register follows the source while no request is out and the
source side is up, so it takes the accepted word on the edge that raises the
request and holds it until the request falls or through a reset of the
source. Each group of 16 bits of that register has an enable of its own,
the AND of the source hold and a kept copy of the inverse request. The copy
has no clear and is loaded one edge ahead from the next request, one LUT of
the hold, the acknowledge, the valid and the request, so each enable equals
``!request && source_rst_n`` at every edge, provided that ``source_clr_n``
is never low while ``source_rst_n`` is high. A simulation check asserts
both. Its ready reads a registered inverse of the request (``idle``), so
that it shares no LUT with those enables. The destination
register loads in the first cycle that sees the request, so it can load only
a word that the source accepted, also when the source resets alone (design
review P32). A FIFO built with ``COMMIT`` shows its read side the words up
to the last commit of its writer only, and an abort returns the write
pointer to that commit. Its write pointer moves by a whole datagram at once,
so it crosses in a handshake that repeats without pause (``commit_to_read``)
in place of the Gray count. The methods of the specification are those of
the TRC Mismatch Logger Specification, section 16.

``scripts/check_crossings.py`` finds the crossings in a netlist that yosys
writes after ``read_slang --keep-hierarchy``, ``hierarchy``, ``proc`` and
``opt_clean``. The netlist keeps its hierarchy, so each register is known by
the common cell it belongs to, and the script flattens it itself. It traces
every clock pin back to a top-level port or to a PLL, ``ECLKSYNCB`` or
``CLKDIVF`` output, and every register input back through logic to registers,
RAM writes, ports and primitive outputs. A register whose cone holds a source
of another domain is a crossing. The check fails on any of the following:

* a crossing that ends in no common cell and in no listed exception,
* logic between a source register and a synchronizer, or a synchronizer bit
  fed from two domains,
* a clock made by fabric logic, a latch, or a gearing cell whose slow clock is
  not divided from its edge clock,
* an input port that reaches logic with no declared clock,
* a cell that is neither a yosys cell nor a primitive of its table, or an
  unreadable netlist.

2. Crossing List
================

2.1 Status
----------

``make check-crossings`` runs the check on ``trc_top`` and writes the whole
list with ``--rst``. It finds 571 crossings in 16 clock domains, 168 of them
with a routed bound, which hold 3,300 bits. The lists below group the
crossings by unit, as
``make check-crossings-units`` gives them for every unit with more than one
clock. The unit ports are given their clocks in ``mk/signoff.mk``.

The bound column gives the routed delay limit of section 4. A dash marks a
single-bit level, whose delay does not matter, or a RAM read, which is ordered
by a bounded pointer.

2.2 Lane
--------

Each of the 24 lanes contains the crossings shown in the table below. Lanes 0
to 11 use ``lane_a_clk`` and lanes 12 to 23 ``lane_b_clk`` as the lane clock.

========  ========  ===============================  =============================  ================================  =======
From      To        Signal                           Method                         Instance                          Bound
========  ========  ===============================  =============================  ================================  =======
lane      core_clk  FIFO rows (``inferred.memory``)  dual-clock RAM, row pointer    ``fifo``                          --
lane      core_clk  ring words                       dual-clock RAM, written count  ``ring_even``, odd                --
lane      core_clk  ``rows_to_core.source_gray``     Gray count, 10 bits            ``rows_to_core``                  13.3 ns
lane      core_clk  ``written_to_core.source_gray``  Gray count, 16 bits            ``written_to_core``               13.3 ns
lane      core_clk  training, silent, lost, aligned  level, two flops               ``status_sync``                   --
lane      core_clk  seven lane counters              Gray counts, 28 bits           ``registers.counts_to_core``      13.3 ns
lane      core_clk  lane reset with the core hold    reset synchronizer             ``registers.lane_reset_seen``     --
lane      core_clk  DELAYF tap                       handshake, 7 bits              ``tap_to_core``                   13.3 ns
lane      core_clk  drop done acknowledge            handshake                      ``drop_to_lane``                  --
lane      core_clk  settings acknowledge             handshake                      ``registers.settings_to_lane``    --
core_clk  lane      ``consumed_to_lane``             Gray count, 6 bits             ``consumed_to_lane``              10.0 ns
core_clk  lane      released heartbeat toggle        level, two flops               ``released_to_lane``              --
core_clk  lane      drop done request                handshake, event only          ``drop_to_lane``                  --
core_clk  lane      lengths and thresholds           handshake, 33 bits             ``registers.settings_to_lane``    10.0 ns
core_clk  lane      ``lane_hold_n``                  level, two flops               ``hold_to_lane``                  --
========  ========  ===============================  =============================  ================================  =======

The drop done is an event-only handshake, so only its request and
acknowledge cross and neither has a bound. The tap report requests
continuously and is read in ``LANE_STATE`` (TRC Mismatch Logger
Specification, section 6.4).

The core-side flops of ``rows_to_core``, ``written_to_core`` and
``registers.counts_to_core`` hold from the first core edge after the freeze
of a lane reset, while the lane's sources are cleared, and follow the lane
again only after the lane's clear has been seen (TRC Mismatch Logger
Specification, section 15). The lane sources cannot move until the lane has
had a drop done, so the resumed copies see cleared values that stand still.

The settings handshake and the sending side of the drop handshake are reset
from ``registers.lane_reset_seen``, whose input falls with the core-side hold
of the lane reset (``lane_hold_n``) as well as with the lane reset itself, so
neither handshake is ready from the cycle the core starts a lane reset until
the release has crossed back. The synchronizer is cleared by the group's
``crossing_clr_group_n``, which falls with each of these terms for all six
lanes of the group (TRC Mismatch Logger Clock and Reset Plan, section 5.1).

2.3 Top-level clocking
----------------------

``trc_clocks`` and the side units contain the crossings shown in the table
below. ``core_lock_raw`` and ``sdram_lock_raw`` are the PLL lock outputs,
which have no clock.

============  ===========  ======================  ============================  ===============================
From          To           Signal                  Method                        Instance
============  ===========  ======================  ============================  ===============================
PLL 1 lock    core_clk     ``core_lock_raw``       reset synchronizer and level  ``core_reset``, ``lock_status``
PLL 2 lock    sdram_clk    ``sdram_lock_raw``      reset synchronizer            ``sdram_reset``
PLL 2 lock    core_clk     ``sdram_lock_raw``      level, two flops              ``lock_status``
core_clk      each domain  ``*_hold_n``            reset synchronizer            ``*_reset``
core_clk      link clock   ``eclk_stop``           edge clock stop sequence      ``side_a``, ``side_b``
core_clk      edge clock   ``divider_reset``       divider reset sequence        ``side_a``, ``side_b``
lane, rx_clk  core_clk     monitor toggle          level, two flops              ``*monitor.toggle_crossing``
lane          core_clk     lane reset, core hold   reset synchronizer            ``chains[n].side_reset_seen``
core_clk      sdram_clk    spill settings          handshake                     ``spill.settings_crossing``
core_clk      core_clk     core and SDRAM resets   reset synchronizer            ``spill.settings_reset``
sdram_clk     core_clk     ``spill_xoff``          level, two flops              ``xoff_sides[n].crossing``
lane          core_clk     XOFF requests, reset    level, two flops              ``xoff_sides[n].crossing``
============  ===========  ======================  ============================  ===============================

2.4 MAC
-------

``trc_mac`` contains the crossings shown in the table below. The
``*_reset_at_*`` reset synchronizers carry each far domain's reset into the
near domain, where it clears the registered crossing stages as it asserts
(TRC Mismatch Logger Clock and Reset Plan, section 5.1).

========  =========  =======================================  ===================  =======
From      To         Signal                                   Method               Bound
========  =========  =======================================  ===================  =======
rx_clk    core_clk   register requests (``request_fifo``)     asynchronous FIFO    13.3 ns
core_clk  tx_clk     register responses (``response_fifo``)   FIFO with commits    8.0 ns
core_clk  rx_clk     card address (``address_to_rx``)         handshake, 80 bits   8.0 ns
core_clk  tx_clk     card address (``address_to_tx``)         handshake, 80 bits   8.0 ns
rx_clk    sdram_clk  credits (``credit_to_sdram``)            handshake, 89 bits   10.0 ns
rx_clk    tx_clk     ARP replies (``arp_to_tx``)              handshake, 80 bits   8.0 ns
rx_clk    tx_clk     log destination (``destination_to_tx``)  handshake, 112 bits  8.0 ns
rx_clk    tx_clk     credit sender (``reply_to_tx``)          handshake, 96 bits   8.0 ns
core_clk  tx_clk     ``complete_to_tx``                       Gray count, 8 bits   8.0 ns
rx_clk    core_clk   ``dropped_to_core``, ``fcs_errors``      Gray count, 8 bits   13.3 ns
tx_clk    core_clk   ``slots_sent``, ``responses_sent``       Gray count, 8 bits   13.3 ns
tx_clk    rx_clk     ``destination_open``                     level, two flops     --
each      each       domain resets (``*_reset_at_*``)         reset synchronizer   --
core_clk  rx_clk     count reset (``rx_count_reset``)         reset synchronizer   --
core_clk  tx_clk     count reset (``tx_count_reset``)         reset synchronizer   --
========  =========  =======================================  ===================  =======

The FIFO bound applies to the pointers in both directions, 13.3 ns or 8.0 ns
by the destination clock. The write pointer of ``response_fifo`` crosses in
its ``commit_to_read`` handshake, so the transmit path sees only whole
responses. The two card-address handshakes request continuously. The last
log destination taken is kept in ``rx_clk`` and is offered again after every
reset of either side of ``destination_to_tx``, so the transmit path regains
it. Only the SDRAM reset, which ends the session and which the core reset
also asserts, clears the kept copy. After a receive reset the receive side of
the crossing opens a few transmit cycles before the transmit side, so the
kept copy is offered only once ``destination_open_sync`` shows the transmit
side open.

The dropped, FCS error and sent slot counts are cleared on both sides only
by the core reset, through ``rx_count_reset`` and ``tx_count_reset`` at the
source, so a receive or transmit reset does not restart them (TRC Mismatch
Logger Specification, section 13). ``responses_sent`` follows the transmit
reset.

The sender of the latest credit datagram is kept in ``rx_clk`` while
``reply_to_tx`` is busy, and only the newest one is offered. The transmit path
sends the status datagrams of session 0 to it.

2.5 Spill manager and registers
-------------------------------

``trc_spill_manager`` and ``trc_regs`` contain the crossings shown in the
table below.

=========  =========  =======================================  ===================  =======
From       To         Signal                                   Method               Bound
=========  =========  =======================================  ===================  =======
core_clk   sdram_clk  slots (``input_fifo``)                   asynchronous FIFO    10.0 ns
sdram_clk  tx_clk     transmit items (``output_fifo``)         asynchronous FIFO    8.0 ns
core_clk   sdram_clk  event totals (``events_crossing``)       handshake, 64 bits   10.0 ns
sdram_clk  core_clk   ring snapshot (``snapshot_crossing``)    handshake, 97 bits   13.3 ns
rx_clk     sdram_clk  credits (``credit_crossing``)            handshake, 89 bits   10.0 ns
core_clk   sdram_clk  XOFF outputs (``xoff_outputs_sync``)     level, two flops     --
each pair  each pair  FIFO resets (``input_*``, ``output_*``)  reset synchronizer   --
sdram_clk  core_clk   spill restart (``sdram_up_sync``)        level, two flops     --
sdram_clk  core_clk   ring fill (``stats.fill_to_core``)       handshake, 17 bits   13.3 ns
sdram_clk  core_clk   written and resent counts                Gray count, 8 bits   13.3 ns
core_clk   sdram_clk  count resets (``count_reset``)           reset synchronizer   --
mixed      core_clk   ``STATUS`` levels (``status_sync``)      level, two flops     --
=========  =========  =======================================  ===================  =======

The SDRAM reset reaches ``core_clk`` through ``sdram_up_sync`` and one more
register, whose output is the core-side reset of ``input_fifo``. The spill
restart (TRC Mismatch Logger Specification, section 15.1) is a registered
pulse in the first cycle of that reset, and leaves ``trc_spill_manager`` as
the ``restart`` port to the encoder and the slot builder in the same clock.
The SDRAM side of ``input_fifo`` is reset by ``input_sdram_reset`` from both
the SDRAM reset and the core-side reset, so it is released after the core
side. Whole slots are found from bits 9 to 7 of the FIFO's own write pointer
at ``sdram_clk`` (``input_fifo.counted.write_to_read``), which replaces a separate
slot count whose arrival relative to the data rested on synchronizer skew.

The block RAM of every ``trc_async_fifo`` reads its next row whenever its
read register is free, also before the write pointer of that row has
crossed, so that the pointer compare stays off the RAM clock enable. Such a
read is marked empty and repeated once the pointer has crossed, so a word is
still used only after its pointer. The bounds of the table are unchanged.

3. Exceptions
=============

The crossings below end in no common cell and are accepted by rule in
``check_crossings.py``, each for the reason given.

==================  ===========================================  =================================================
Module              Crossing                                     Reason
==================  ===========================================  =================================================
``trc_lane_ram``    RAM written in the lane clock, read in core  read only behind the row pointer or written count
``trc_link_clock``  ``ECLKSYNCB`` STOP and ``CLKDIVF`` RST       divider leaves reset with its edge clock stopped
==================  ===========================================  =================================================

The lane RAM rule follows the TRC Mismatch Logger Specification, sections 6.1
and 6.2, and the divider rule the clock and reset plan, section 3.

4. Routed Bounds
================

A Gray count or handshake data bus must reach its synchronizer within one
destination period, so that a sample never mixes two source values. The
check gives this bound to every FIFO pointer, ``trc_gray_sync`` and
handshake data bus. The crossings listed in the table below get their bound
by instance, from the ``--bound`` patterns of ``CROSSINGS_BOUNDS`` in
``mk/signoff.mk``.

================================  ==================================  =======
Instance pattern                  Crossing                            Bound
================================  ==================================  =======
``*registers.counts_to_core``     lane counters, plain ``trc_sync``   13.3 ns
``*written_to_core``              written count                       13.3 ns
================================  ==================================  =======

The seven lane counters are Gray counts of 2 to 6 bits, 28 bits a lane, that
cross through one ``trc_sync``, so the check cannot tell them from levels by
their cell. The written count steps at most once in ten lane cycles (TRC
Mismatch Logger Specification, section 6.2), and the lost level needs it
within 120 ns (section 6.4). A skew of 120 ns between its bits would let a
sample mix two values, so it gets one ``core_clk`` period, the smaller of
the two limits. The check fails when a pattern matches no crossing instance,
because the crossing of a renamed synchronizer would otherwise drop out of
the routed check unnoticed. The ``unmatched_bound`` case of
``tests/cases/crossings`` gives a pattern that matches nothing and must fail.

nextpnr-ecp5 cannot constrain these paths, because it has no maximum delay
constraint and ignores ``set_false_path``, so they are measured after
routing.

``scripts/check_routed_crossings.py`` reads the crossing list that
``check_crossings.py --json`` writes and the ``detailed_net_timings`` section
of the nextpnr report. That section is written only with
``--detailed-timing-report``, and it gives every routed net with its driver
and, for each endpoint cell and pin, the routed delay as a minimum and
maximum pair in ns. The script takes every endpoint whose cell is a register
of the crossing and whose pin is not a clock, reset or enable, adds an
allowance for clock-to-out and setup (1.0 ns, an assumed figure), and fails
when the sum reaches the bound, when a bit of the bus is not found, or when
the section is missing. The skew column it prints is the spread of the net
delays. Clock skew between the source registers is not included. A missing
bit is named by the source register that drives no endpoint.

A bit that synthesis removes cannot be found after routing, so
``make check-netlist-crossings`` looks for every bit first in the flattened
netlist that nextpnr is given. It fails on a bounded crossing with fewer
synchronizer flip-flops than bits and names the source registers that drive
none. A bit is removed when it is constant or when nothing reads it at the
destination. Such a bit is taken out of the crossing, and the check never
accepts its absence.

``make check-routed-crossings-case`` routes the ``clean`` case of
``tests/cases/crossings`` out of context and checks it, as shown in the table
below. It then must fail with a 12 ns allowance, with the detailed section
removed and with the nets of one ``count_cross`` bit removed, and the netlist
check must fail on the case's netlist without that bit's synchronizer. Each
does, and the two removed bits are named.

======================  ====  =======  =======  ========
Instance                Bits  Worst    Skew     Bound
======================  ====  =======  =======  ========
``count_cross``         4     2.06 ns  0.02 ns  13.33 ns
``fifo.write_to_read``  5     2.06 ns  0.16 ns  13.33 ns
``fifo.read_to_write``  5     2.06 ns  0.07 ns  10.00 ns
======================  ====  =======  =======  ========

``make check-routed-crossings`` applies the check to the routed design of
``make pnr``. On the netlist of 5ec8063, ``make check-netlist-crossings``
finds every bit of the 168 bounded crossings. No routed design has been
checked against this list. The routed designs of seed 3 at 0db6087 and
seed 4 at 93bf0f7 passed the earlier list of 144 crossings, which left out
the lane counters and gave the written count 120 ns.

5. Open Findings
================

The unit runs give the failures below, which must be repaired in the RTL.

* ``trc_lane``: the status levels enter ``status_sync`` through logic.
  ``aligned`` and ``training`` are decodes of the training state register
  and ``lost`` is ``lost_held && !aligned``, so a state change can put a
  glitch on a synchronizer input. The four levels must be registered in the
  lane clock before ``status_sync``.
* ``trc_handshake`` asserts ``source_ready`` while its source side is in
  reset, so a source can see a transfer accepted that is then lost. The
  testbench of the common cells reports this as an error.
