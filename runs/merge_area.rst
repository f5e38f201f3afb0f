.. ===========================================================================
.. merge_area.rst
.. Run record of the merge leaf and node area changes
.. ===========================================================================

===================================
Merge Leaf and Node Area Run Record
===================================

1. Question
===========

At 18d878d the design packed to 70,861 of 83,640 logic cells (84.7 percent)
and did not route. In the unit table the 24 leaves took 15,547 cells and the
23 nodes 12,787. This run looks for leaf and node logic that synthesis maps
poorly and removes it without changing a port, the link format or a rule of
the merge.

2. Method
=========

Each unit was synthesized alone with the read, flip-flop and ``abc -lut 4``
steps of ``flow/synth.tcl`` and counted by the rule of the unit utilization
record (section 2). For every register group, the LUT sites in its fan-in
that feed no other group were counted, as in section 5 of that record. The
leaf of lane 5 took 641 cells alone and the node 554. Their largest parts
are shown in the table below.

====  ==============================================================  =========
Unit  Part                                                            LUT sites
====  ==============================================================  =========
Leaf  beat assembly of four formats                                   122
Leaf  bound select (infinity, F, head key, heartbeat key)             102
Leaf  heartbeat key load                                              54
Leaf  late test, 53-bit compare of F with the head key                53
Leaf  join token nibble select                                        40
Leaf  window parity check                                             29
Node  bound, smaller child bound and the key in flight                159
Node  two candidate compares, highest key select                      162
Node  forward select and skid buffer                                  130
Node  join token nibble select and raise                              52
====  ==============================================================  =========

3. Causes and Changes
=====================

3.1 Leaf heartbeat key
----------------------

The heartbeat key was loaded by two statements with the same value and set
to all ones when a drain completed. Synthesis kept the final reset stage as
the flip-flop enable and built the loads as a LUT in front of each of the 53
flip-flops, with the ones set folded into it. The key now has one load
condition, which becomes the enable, and the bound mux selects all ones in
the dropped mode, as the reference leaf of the equivalence check already
did. The bound mux stays at two LUTs a bit. The key is read only outside the
dropped mode, by the bound and by the join token, so the ports do not change.

3.2 Leaf window end
-------------------

The test for at most two words left (``words_left <= 2``) was mapped to a
carry chain of four CCU2C and its four chain-end cells. It is now written on
the bits and takes three LUTs.

3.3 Node highest key
--------------------

A node loaded its highest key from a 53-bit select of the two head keys at
the selection, and kept the key in flight once more in ``sending_key``. In
the cycle after a selection the winner's first beat still waits in its
child's link register, because the winner is never the side whose last beat
leaves in the selection cycle. The highest key is now loaded from the
forward select in that cycle, which the beat path already needs, and it
serves as the key in flight, since it is loaded no later than the event's
first beat leaves and changes only after the next selection. A join token
copies the highest key at its second nibble instead of its first. The copy
then holds exactly the selections made before the token's first nibble was
in the node's input register, as specification section 7.6 requires, so F is
unchanged. ``sending_key`` remains as a name of the highest key for the merge
testbench's covers.

4. Results
==========

The figures below come from ``make BUILD=<folder> synth unit-table pack`` on
18d878d and on 5675bbd, which holds all three changes. The leaf alone falls
from 641 to 593 cells (lane 5) and the node alone from 554 to 506.

========================  ==========  ==========  =======
Figure                    18d878d     5675bbd     Change
========================  ==========  ==========  =======
Leaf, each                647.8       591.5       -56.3
Leaves x 24               15,547      14,197      -1,350
Node, each                556.0       504.0       -52.0
Nodes x 23                12,787      11,593      -1,194
Logic cells (rule)        71,179      68,635      -2,544
Logic cells (packed)      70,861      68,318      -2,543
Flip-flops (packed)       58,077      56,838      -1,239
Block RAMs                116         116         0
Fill                      84.7 %      81.7 %      -3.0 %
========================  ==========  ==========  =======

The packer and the unit table report::

    Info:               DP16KD:     116/    208    55%
    Info:           TRELLIS_FF:   56838/  83640    67%
    Info:         TRELLIS_COMB:   68318/  83640    81%

    Leaf, each                     436.2   61.7       8    591.5     501    0          0    0
    Node, each                     336.0     78       3    504.0     312    0          0    0
    leaf: 24 instances from 582 to 599 cells

The 80 percent aim, 66,912 cells, is 1,406 cells away.

Out of context (``make merge-timing``, 5675bbd) the leaf reaches 130.9 and
130.6 MHz on seeds 1 and 2 against 100 MHz, with 619 packed cells, and the
node 158.4 and 147.9 MHz with 513. The leaf's figures at 86355e3 were 142.9
and 140.8 MHz, and the leaf was not timed again on 18d878d, so the cost of
each change in leaf timing is not known.

5. Checks
=========

On 5675bbd the merge testbench passed its 22 cases and caught its 21 wrong
expectations (``make merge-test``), the node checks passed with two tokens
at once stopped (``make merge-node-checks``), and the merge lint was clean.
The leaf change alone passed the same cases at ac87429. The top-level review
and reset cases passed 29 of 29 on 5675bbd in 23 minutes (``make -j4
sim-review``).

``make merge-equivalence`` failed at 18d878d before any proof ran, because
the link registers take ``core_clr_n`` since the reset split and the
reference link had no such port. The reference leaf, node and link are now
given the clear, and the miters drive clear and stage input from one reset.
With that fix the node of 18d878d is proved equal by induction of length 2,
and the leaf of 18d878d fails in a bounded run after a drop, in cycles 18 to
34 of the trace. That difference was not traced. The leaf of ac87429 is
proved equal by induction of length 2 on lanes 0 and 23, and its heartbeat
key is now compared in every mode.

The changed node loads its highest key from a child's waiting beat, so the
node miter now holds the children to the link rules. A beat that is offered
and not taken is held, and no first beat arrives while an event is in
flight. A run that breaks a rule is no longer compared. The second rule was
added after the first proof attempt found a counterexample in which a child
sent a first beat in the middle of an event. With both rules the node of
5675bbd is equal for 48 cycles from reset, but induction no longer closes
within 12 steps, so the node is now proved only to that depth. The bounded
run took about 25 minutes. ``make merge-equivalence`` then passed as a
whole at 6698f6e in 23 minutes, with both planted changes caught by
counterexamples.

6. Not Checked
==============

The whole design with the changes was not placed or routed. The merge tree
out of context (``trc_merge`` in ``make merge-timing``) reached 70.6 MHz on
seed 2 against 100 MHz with its worst path across several leaves, and seed 1
was stopped while routing, so ``make merge-timing`` did not finish as a
whole. That unit was not timed on 18d878d either. The pipeline model was not
run again, because it does not model the cycle in which a node loads its
highest key.
