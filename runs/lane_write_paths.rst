.. ===========================================================================
.. lane_write_paths.rst
.. Run record of the lane FIFO write and alignment paths
.. ===========================================================================

=====================================
Lane Write and Alignment Paths Record
=====================================

1. Cause
========

The full-device routings of 85d75fd met every clock on seed 2 except the
lane clocks and ``core_clk``. ``lane_a_clk`` reached 88.0 MHz on seed 2 and
96.7 MHz on seed 5, and ``lane_b_clk`` 87.2 MHz on seed 5. The failing lane
endpoints fall into two classes.

The first is the write port of the lane FIFO. The last row of a record was
decoded from ``row_step`` and the parser strobes and added to the committed
rows in front of the block RAM address pins, and the row 4 data took the
pre length from a live compare of the written count::

    capture.row_step -> parser.record_word LUTs -> capture.record_last
        -> fifo write_address adder -> fifo ADA11                11.37 ns (seed 2)

The second is the alignment logic. Synthesis extracted the training state
as an FSM and recoded it one-hot, and the recoded outputs ``aligned`` and
``training`` came out as functions of the state and of the inputs of its
transitions. The parser's ``heartbeat_done`` then reached the enables of
the window count, the word counter and the lane counters::

    parser.heartbeat_done -> heartbeat_count CE LUTs -> training
        -> window_error LUTs -> alignment.window_count.CE        10.34 ns (seed 5)

Once the state kept its encoding, the window expiry became the deepest lane
path out of context: the error RAM read, its 8-bit compare with the window
index and the count test ended on ``window_head.CE`` after seven LUT levels
(7.19 ns on seed 3).

2. Fix
======

The capture changes are those of the earlier capture path work (2d83134,
928ec39, f64eb31 and 779a0b1), taken as they were, followed by a cheaper pre
length compare. The changes are listed in the table below. None changes a
FIFO entry, a window, a counter or a training step.

======================  =================================================================
Unit                    Change
======================  =================================================================
``trc_lane_capture``    row and record word select registered a cycle ahead, so the FIFO
                        write address is an adder of flip-flops
``trc_lane_capture``    pre length and short flag registered from the next written count
                        and the next pre length, room test registered
``trc_lane_capture``    stepped short flag taken as the held flag and no equality of the
                        stepped count with the pre length, one carry chain in place of two
``trc_lane_regs``       pre length given out as the value of the next cycle
``trc_lane_training``   state kept in its own 4-bit encoding (``fsm_encoding`` none)
``trc_lane_training``   window expiry registered in every cycle
======================  =================================================================

The stepped count is at most 256 when it steps, so it is short exactly when
the held count is short and the stepped count differs from the pre length.

The registered expiry takes its inputs one cycle before it is used. Those
inputs (window count, head, index and error RAM) change only at the edge
that ends a window step, and steps follow words, which are ten lane cycles
apart. The expiry therefore equals the live test in every step cycle, and
no training or alignment event moves by a cycle. A simulation check in
``trc_lane_training`` stops on two steps in a row and on a step whose
registered expiry differs from the live test. The capture carries a
similar check that compares every FIFO write with the live row decode and
the live pre length compare.

3. Results
==========

The out-of-context figures in MHz are shown in the table below, for seeds 1
to 4 against 133 MHz for ``lane_clk`` and 100 MHz for ``core_clk``. Every
row but that of 85d75fd comes from ``make lane-timing``. The 85d75fd row was
run with the same yosys and nextpnr commands on an export of that commit.

===========================  ==============================  ==============================
Lane RTL                     ``lane_clk``                    ``core_clk``
===========================  ==============================  ==============================
85d75fd                      147.0, 148.5, 144.9, 134.7      147.7, 146.8, 148.4, 149.5
capture path work (340cc3e)  141.3, 155.3, 152.7, 153.8      146.4, 165.8, 147.3, 157.3
training (a080317)           159.1, 149.3, 149.4, 146.0      167.4, 148.4, 160.0, 149.8
equality test (2a41578)      164.5, 158.0, 157.0, 165.3      151.0, 149.9, 149.9, 147.3
===========================  ==============================  ==============================

With only the state encoding kept, the alignment endpoints that arrived
later than 5.3 ns on any seed were ``window_head`` (up to 7.19 ns) and the
tap driver (``delay_move`` up to 6.07 ns, ``delay_tap`` 5.45 ns). The word
counter and lane counter enables were no longer among them.

The cells of the lane synthesized alone are shown in the table below.

===========================  ======  =====  ==========
Lane RTL                     LUT4    CCU2C  TRELLIS_FF
===========================  ======  =====  ==========
85d75fd                      1,109   49     1,119
capture path work (340cc3e)  1,183   53     1,135
training (a080317)           1,163   53     1,128
equality test (2a41578)      1,148   49     1,128
===========================  ======  =====  ==========

The lane grows by 39 LUT4 and 9 flip-flops, about 940 LUT4 over 24 lanes
where the capture path work alone added about 1,780. Keeping the state
encoding saves 20 LUT4 and 7 flip-flops, and the equality test 15 LUT4 and
4 carry cells.

The whole design at 2a41578 packs to 68,700 of 83,640 logic cells (82
percent), against 67,641 at 85d75fd, and 57,200 flip-flops. The log of
``make pack`` gives::

    Info:          TRELLIS_FF:   57200/  83640    68%
    Info:        TRELLIS_COMB:   68700/  83640    82%

4. Tests
========

``make lane-test`` passes all 45 runs at a080317 and at 2a41578, with the
ring RAM comparison and its planted copies. Three faults were planted in
copies of the RTL and run through ``tb_lane`` phase 0, the first two also
through the ``realign`` case of lane 9, as shown in the table below.

=========================================================  =================================================
Planted fault                                              Outcome
=========================================================  =================================================
expiry registered only in step cycles (a word late)        phase 0 stops at the expiry check, realign passes
pre length from the held count, not the next one           passes, equivalent
pre length one word behind the next count                  phase 0 stops at the write check
=========================================================  =================================================

The expiry fault stops with::

    trc_lane_training: registered expiry 0 where the live test gives 1

and the pre length fault with::

    trc_lane_capture: row 4 data 2c4830a00 written where the live decode
    gives row 4 data 2c4831200

The held-count fault is equivalent because row 4 is written several cycles
after the last probe word, so the held and the next count are equal then.

At 2a41578 ``make synth pack check-stage-resets check-resets control-sets
check-netlist-crossings`` passes. It reports 68 control sets, no reset
stage taken as a synchronous reset, every reset net within 4,096 clears and
144 bounded crossings with every bit in the netlist.

5. Not Done
===========

- No full-device placement or routing was run, so the routed effect on
  the failing endpoints of both classes is not known.
- ``make -j3 sim-review`` and ``make sim-selfcheck`` were not run, so the
  top-level testbench has not seen the changed lane.
