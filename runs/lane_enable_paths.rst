.. ===========================================================================
.. lane_enable_paths.rst
.. Run record of the lane take and enable paths
.. ===========================================================================

==================================
Lane Take and Enable Paths Record
==================================

1. Cause
========

The committed flow at seed 3 routes the whole design and misses only
``lane_a_clk`` (96.6 MHz), ``lane_b_clk`` (92.9 MHz) and ``tx_clk``. The
lane endpoints that fail are the byte enables of the lane FIFO (its write
enable), the enable of the written count and the snap enables of the
front (``discard`` and ``bit_offset``). The routed report gives::

    lane_a_clk: 15 of 29553 endpoints arrive after 10.00 ns
        10.13   4  lanes[].receiver.fifo.inferred.<ram>.ADA
        10.12  11  lanes[].receiver.capture.written.CE
    lane_b_clk: 9 of 29553 endpoints arrive after 10.00 ns
        10.66   1  lanes[].receiver.front.discard.CE
        10.54   4  lanes[].receiver.fifo.inferred.<ram>.ADA
        10.08   4  lanes[].receiver.front.bit_offset.CE

The lane reaches 157 to 165 MHz out of context, but on the full device a
LUT hop inside a lane costs 0.6 to 2.6 ns of route. The worst
``lane_b_clk`` path starts at the training state, decodes ``aligned``
from it and passes the FIFO gate, the heartbeat take and two LUTs of
``fifo_write`` before ADA3 (10.76 ns). The worst ``lane_a_clk`` path
starts at the parser's ``heartbeat_good`` and takes five LUT levels with
8.6 ns of route to ADA2.

2. Fix
======

Every enable on these paths now starts at flip-flops that are loaded from
the next value of the signals they replace. Each new flip-flop sits under
the same clear and ``lane_rst_n`` hold as its sources, so it equals the
old signal in every cycle and no lane output moves. The changes are listed
in the table below.

======================  ==========================  ==========================================
Unit                    Register                    Equals in every cycle
======================  ==========================  ==========================================
``trc_lane_training``   ``aligned``                 ``state == ALIGNED``
``trc_lane_parser``     ``good_heartbeat``          ``heartbeat_done && heartbeat_good``
``trc_lane_parser``     ``good_record``             ``record_done && record_good``
``trc_lane_capture``    ``row_follows``             ``heartbeat_second || row_step != 0``
``trc_lane_capture``    ``record_gate``             ``fifo_open && queue_room``
``trc_lane_capture``    ``heartbeat_gate``          ``fifo_open || drop_seen``
``trc_lane_front``      ``comma_any``               OR of the comma matches of ``history``
``trc_lane_front``      ``comma_offset``            lowest comma match of ``history``
======================  ==========================  ==========================================

Each unit carries a simulation check that stops on any cycle where a
register differs from the signal in the right column. The takes are then
one LUT of four flip-flops, and ``fifo_write`` is the OR of the two takes
and ``row_follows``.

The LUT levels in front of the failing endpoints were counted in the
flattened netlist of ``make synth`` (lanes 6 and 12 give the same counts)
and in the netlist of the lane synthesized alone, as shown in the table
below.

===========================  =================  =================
Endpoint                     Whole design       Lane alone
                             6105a8e / 45e8f54  6105a8e / 45e8f54
===========================  =================  =================
FIFO ADA0 to ADA3            5 / 3              4 / 2
``written`` CE               3 / 2              3 / 2
``discard``, ``bit_offset``  6 / 5              6 / 6
``row_step[0]`` D            3 / 2              3 / 1
===========================  =================  =================

In the whole design each take is still split in two, with ``aligned``
and the good entry strobe in a LUT of their own, which the lane counters
also use. The snap enables keep five or six levels. Their cone lost the
10-bit comma compares, but synthesis maps what is left (the state, the
comma flag and offset, the bit offset, the phase and ``lane_rst_n``) into
a chain almost as deep.

3. Results
==========

The out-of-context figures of ``make lane-timing`` in MHz are shown in the
table below, for seeds 1 to 4 against 133 MHz for ``lane_clk`` and 100 MHz
for ``core_clk``. The seeds were run two at a time (``LANE_SEEDS``). The
worst lane path out of context is now the symbol decode from the front
word to the parser, which none of these changes touch.

=========  ==============================  ==============================
Lane RTL   ``lane_clk``                    ``core_clk``
=========  ==============================  ==============================
6105a8e    164.5, 158.0, 157.0, 165.3      151.0, 149.9, 149.9, 147.3
45e8f54    156.2, 157.0, 164.2, 158.1      154.6, 150.7, 152.9, 152.1
=========  ==============================  ==============================

The cells of the lane synthesized alone are shown in the table below.

=========  ======  =====  ==========  ============
Lane RTL   LUT4    CCU2C  TRELLIS_FF  TRELLIS_COMB
=========  ======  =====  ==========  ============
6105a8e    1,148   49     1,128       1,303
45e8f54    1,135   49     1,132       1,290
=========  ======  =====  ==========  ============

The whole design at 45e8f54 packs to 68,523 of 83,640 logic cells (81
percent), against 68,617 at 6105a8e, and 57,301 flip-flops against
57,205, which is the four added per lane. The log of ``make pack`` gives::

    Info:          TRELLIS_FF:   57301/  83640    68%
    Info:        TRELLIS_COMB:   68523/  83640    81%

At 45e8f54 ``make synth pack check-stage-resets check-resets control-sets
check-netlist-crossings`` passes. It reports 68 control sets, no reset
stage taken as a synchronous reset, every reset net within 4,096 clears
and 144 bounded crossings with every bit in the netlist.

4. Tests
========

``make lane-test`` passes all 45 runs at 45e8f54, with the ring RAM
comparison and its planted copies, and none of the new checks fires. Each
new register was made one cycle late in a copy of the RTL, and each copy
was run through ``tb_lane`` phase 0, as shown in the table below.

========================================  ==========================================================
Planted fault                             Outcome
========================================  ==========================================================
``aligned`` loaded from ``state``         stops, ``aligned flag 0 in state 11``
``good_heartbeat`` from done and good     stops, ``good heartbeat 0 where done and good give 1``
``row_follows`` from the held row steps   stops, ``row follows 0 where the row steps give 1``
``record_gate`` from the held gates       stops, ``take gates 0 1 where the live gates give 1 1``
comma match on the held history           stops, ``comma 0 at 0 registered where the history gives 1 at 2``
========================================  ==========================================================

These copies were built and run by hand. ``make lane-test`` does not
plant them.

``make -j2 sim-review`` passes all 29 review and reset cases at 45e8f54,
in about 44 minutes with the build.

5. Not Done
===========

- No full-device placement or routing was run, so the routed arrival of
  the failing endpoints is not known. The snap enables of the front keep
  five LUT levels in the whole design and may still fail.
- ``make lane-test`` was run at 0ec1f2b and 45e8f54, not at 4515ce8 and
  817b70e alone.
- ``make sim-selfcheck``, the netlist smoke test and the four-state run
  were not run.
