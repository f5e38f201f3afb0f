.. ===========================================================================
.. spill_paths.rst
.. Run record of the spill manager's sdram_clk and tx_clk paths
.. ===========================================================================

=================================
Spill Manager Paths Run Record
=================================

1. Cause
========

The five routed seeds of fa02bf0 miss ``sdram_clk`` at 77.2 to 95.1 MHz
(Eleventh Full-Device Runs Record, section 5), and every failing endpoint
of that clock lies in the spill manager. ``scripts/failing_endpoints.py``
on seeds 4 and 1 gives::

    sdram_clk: 85 of 6939 endpoints arrive after 10.00 ns
        12.95      32  spill.manager.replay.CE
        11.45       2  spill.manager.input_fifo.<ram>.CEB
        11.22      26  spill.manager.replay.DI
        11.02       4  spill.manager.status_word.DI

    sdram_clk: 28 of 6939 endpoints arrive after 10.00 ns
        11.85       1  spill.manager.input_fifo.ram_valid.CE
        11.83       2  spill.manager.input_fifo.<ram>.CEB
        11.35      10  spill.manager.input_fifo.fetch_pointer.CE
        11.00      10  spill.manager.input_fifo.read_pointer.CE

The worst paths of the five reports fall into three classes.

- The input FIFO popped a beat on ``write_ready && word_low``. The
  controller's ``write_ready`` is five LUT levels deep and crosses from the
  top band, and it reached the manager at 7.61 to 8.79 ns. It then passed
  the FIFO's move and fetch logic and 2.1 to 2.3 ns of route to the block
  RAM clock enable (seeds 1 and 3).
- The 32 replay enables followed the resend decision, whose 16-bit timer
  compare took 3.2 ns of carry chain (seeds 2 and 5), and the sign of
  ``replay - apply_next``, a 32-bit chain after 4.0 ns of route from
  ``replay`` (seed 4).
- The status word's field multiplexer took its select from the next index,
  two LUT levels behind ``status_busy``, ``output_up`` and
  ``status_index`` (seeds 3 and 4).

Out of context, ``make spill-timing`` failed on seed 3 with ``tx_clk`` at
165.1 MHz against 166. Its path ran from the output FIFO's synchronized write
pointer through the pointer compare and the fetch into the block RAM clock
enable, 6.06 ns against 6.02.

2. Fix
======

The changes are listed in the table below. Each is a register or a
restructured enable, and none moves a cycle of the items, the SDRAM
requests, the write words or the ring pointers.

=====================================  ============================================================
Change                                 Reason it holds
=====================================  ============================================================
FIFO RAM read on a free read register  a row read before its pointer has crossed lands in a
                                       register marked empty and is read again
Beat popped on ``word_low`` alone      a write burst is 256 words on consecutive cycles, so a
                                       high word is always followed by its low word
Low-word enable from ``write_ready``    the hold and the clear of that register are one net
Resend flag registered                 the timer moves only by a clear or on a tick, and the flag
                                       takes a clear into account
Credit test at the range stage         a load in that cycle still ends on the credit's slot, and
                                       a resend moves replay to acked, which is behind exactly
                                       when the credit advances
Status select from registers           the word is staged only during a status item
=====================================  ============================================================

The resend flag compares the incremented timer with the timeout of the cycle
before, so the registered timeout limit and its decrement are gone. A
simulation model in ``trc_spill_manager`` forms the replay position's next
value and the resend decision with the compares that the flags replace, and
stops the testbench on any difference. A new case of the spill manager
testbench (``credit_tick``) places an acknowledging credit in the cycle before
a resend tick and with its range stage in the tick cycle, the two cycles in
which the correction terms act, and reaches both within six attempts. The
manager also stops the testbench when a write burst ends on a high word.

The unit testbench was run with a trace of every transmit item, SDRAM
request, write word and ring pointer in every cycle, on the RTL of e110501
and on the new RTL. The traces are equal (481,066 lines), ``credit_tick``
included. The trace module was bound for this comparison only and is not
part of the repository.

3. Results
==========

The out-of-context figures of ``make spill-timing`` (targets a third above
each clock) are shown in the table below, in MHz, for seeds 1, 2 and 3.

=============  ======  =====================  =====================
Clock          Target  e110501                d979660
=============  ======  =====================  =====================
``sdram_clk``  133     148.9, 141.3, 144.1    159.6, 158.5, 165.3
``tx_clk``     166     188.2, 186.1, 165.1    218.0, 208.4, 217.2
``core_clk``   100     157.2, 146.7, 132.3    156.3, 144.3, 154.8
``rx_clk``     166     248.4, 257.5, 266.1    242.4, 267.7, 290.0
=============  ======  =====================  =====================

The SDRAM controller is unchanged and reaches 159.7, 153.1 and 171.3 MHz.
On seed 3 the output FIFO's block RAM enable now arrives at 4.28 ns, where
it arrived at 5.76 ns, and the worst ``tx_clk`` endpoints are the FIFO's
fetch pointer enables at 4.61 ns. The worst ``sdram_clk`` endpoints are the
output FIFO's write count, the transmit staging and the replay load enable,
at 6.1 to 6.3 ns against 7.5.

The cell counts of the out-of-context netlist are shown in the table below.

====================  =======  =======
Cell                  e110501  d979660
====================  =======  =======
LUT4                  1,428    1,396
CCU2C                 439      432
TRELLIS_FF            2,233    2,219
Packed logic cells    2,480    2,430
DP16KD                3        3
====================  =======  =======

The FIFO change also reaches the MAC's two FIFOs. Its out-of-context netlist
goes from 2,106 to 2,118 LUT4 and from 328 to 315 CCU2C, with 3,962
flip-flops before and after.

4. Tests
========

The following runs passed on the final tree: ``make spill-lint spill-test
spill-negative spill-planted spill-model spill-model-negative
spill-timing``, ``make test-common`` with its eight planted faults, ``make
mac-test``, ``make sim-selfcheck`` and the top-level cases
``reset_sdram_cut``, ``reset_sdram_held``, ``reset_sdram_credit`` and
``reset_sdram_counts``. ``make spill-planted`` reports each planted fault::

    planted replay_late caught: replay position differs from its direct update
    planted resend_no_clear caught: resend decision differs from the timer
    planted behind_no_resend caught: replay position differs from its direct update

``make mac-timing`` fails on seed 1 with ``tx_clk`` at 158.3 MHz against
166.7, and fails the same way on the RTL of e110501 (159.4 MHz). Seeds 2 and
3 pass at 169.8 and 167.5 MHz (182.0 and 182.1 MHz on e110501). The worst
paths lie in the transmit path's promote and handshake logic and its
response FIFO data, not on the FIFO enables. That cause was not traced.

No full-device place and route was run, so the routed ``sdram_clk`` of this
RTL is not known. The controller's ``write_ready`` still reaches the
manager late, and it now drives only the clock enable of ``word_low``. The
replay load enable still takes the controller's combinational
``request_ready``. The whole-design netlist, the crossing checks, the review
cases other than the four SDRAM resets, coverage, the four-state run and
the netlist smoke test were not run.
