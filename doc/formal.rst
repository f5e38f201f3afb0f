.. ===========================================================================
.. formal.rst
.. Merge protocol models and their results
.. ===========================================================================

=====================================
TRC Merge Protocol Models
=====================================

1. Design
=========

The merge protocol is checked with two Murphi models before the merge RTL is
written. ``formal/merge_messages.m`` models the protocol as messages between
lanes, leaves and nodes, in any interleaving. ``formal/merge_pipeline.m``
models the merge tree cycle by cycle, with the link register stages, the join
token path and the return bus. Both are run by ``make model`` with Rumur,
which builds each verifier with ``cc -O2 -mcx16`` in ``build/formal/`` and
fails when a model finds an error, does not build or runs past 300 s.

Both models use three lanes in a tree of two nodes, the smallest tree in
which a join token passes a node and events of three lanes compete. A key is
the timestamp times four plus the lane number, and lane number 3 stands for
lane 31 of a heartbeat key. Fields that hold nothing live are undefined, so
that they do not multiply the state count.

2. Checks
=========

Each model checks the properties shown in the table below. A failed
assertion, invariant or deadlock stops the run with a trace.

=====================  ========================================================================
Property               Check
=====================  ========================================================================
ownership              every record that entered a lane FIFO, or every beat of it, is held in
                       exactly one place until it is logged
data                   the logged key, post count and truncated flag match what the lane sent,
                       and beats arrive in order with the last flag on the last beat
order                  every logged event that is not late has a key at or above every earlier
                       logged key, and events of one lane are logged in arrival order
late flag              an event is late exactly when its lane rejoined before it and its key is
                       at or below the F returned to that lane
bound                  every event on a link has a key at or above the bound published ahead of it
highest key            every event a node selects that is not late has a key at or above the
                       earlier ones it selected, and F computed from those selections alone
                       equals F computed from every selection (pipeline model)
no loss                no record meets a full lane FIFO (message model)
deadlock               no reachable state other than a finished run has only transitions back to
                       itself (Rumur stuttering detection)
=====================  ========================================================================

A run is finished when every accepted record is logged, every leaf is active
and nothing is in flight. Such a state may restart the run, so the end of a
run is not counted as a deadlock. A liveness property was tried first and
dropped, because Rumur's liveness pass took over 300 s at these sizes.

Each model also states ``cover`` properties for the cases it must reach. A
cover that is never hit is reported as an error, so a model that no longer
reaches its cases fails.

3. Message Model
================

3.1 Contents
------------

The emulator side has a global cycle, one probe word at a time on every
lane, records, heartbeats, one XOFF from the spill ring and the halt. Each
lane has its FIFO of record and heartbeat entries. A record entry counts
down its post words as probe words arrive, so its capture closes in the
leaf's view as in the specification. Leaves 0 and 1 meet at node 0, and node
0 and leaf 2 meet at the root. The uplink from node 0 to the root holds
events and join tokens in order, and each item keeps the bound that node 0
held after sending it. A leaf link holds only a join token, because events
leave a leaf head directly.

Drops are an alignment loss of any lane and a stop of link clock A, which
drops lanes 0 and 1 at once. A dropped leaf serves its visible record
entries, truncating open captures, and then publishes infinity. The lane
realigns on heartbeats and rejoins with its first heartbeat after the drop.
The token is raised at each node and F is delivered to the leaf by the root.

The model starts in one of two runs, shown in the table below.

================  ==========  ===========  =====  ======  ==============================
Run               Cycles      Records      Drops  Spill   Purpose
================  ==========  ===========  =====  ======  ==============================
rejoin            0 to 1      2, 1, 1      1      1       drop, drain, rejoin, late events
halt              0 to 2      1, 1, 3      0      1       halt and XOFF with open captures
================  ==========  ===========  =====  ======  ==============================

The sizes common to both runs are shown in the table below.

==================================  =====================================
Item                                Value
==================================  =====================================
lanes                               3
records per lane per cycle          1, with a probe word between two records
post length                         1 word on lanes 0 and 1, 0 on lane 2
lane FIFO                           3 records, 7 entries
XOFF from a lane                    3 queued records
uplink                              2 items
==================================  =====================================

3.2 Left out
------------

The message model leaves out the silent-lane drop, the enable bit, a second
drop in one run, window words and the ring, parity and the pre length. Ring
space is not modelled, so the ring part of the XOFF condition is not
checked. XOFF from a lane is a level on the queued records, and the halt
takes hold before the next probe word. Heartbeats that change nothing are
not repeated, and consecutive heartbeat entries are merged as by the held
heartbeat of the specification. A rising bound reaches the parent at once,
which only adds orders of events that the hardware could also produce.

4. Pipeline Model
=================

4.1 Contents
------------

Every transition is one ``core_clk`` cycle. The model holds the leaf head
registers, each link's register stage (with a skid buffer in a node's
uplink) and the bound and join token registered in the same stage, node 0
and the root with their
current event and highest released key, the held token of node 0 and the
three registers of the return bus. Each cycle chooses, for every lane, no
entry, a record or a heartbeat, whether the encoder takes a beat, and a drop
cause.

The compare of a node uses the link heads and registered bounds of that
cycle, its result is taken as the node's current event in the next cycle,
and a node compares again in the cycle the last beat of its current event
leaves. A node's uplink accepts a beat while its skid buffer is empty. A
leaf link has a single register and accepts a beat while it is empty or
being emptied by its node in the same cycle. A leaf reads a
FIFO entry only when its head was empty at the start of the cycle.

The sizes are shown in the table below.

==================================  =====================================
Item                                Value
==================================  =====================================
leaves                              3, carrying lanes 0, 2 and 1
cycles                              0 to 1
events                              leaf 1 two of one beat, leaves 0 and 2
                                    one of two beats
node uplink stage                   register and skid, 2 beats
leaf link stage                     register, 1 beat
return bus                          root register and 2 stages
drops                               1 (leaf 0, leaf 2, or leaves 0 and 1)
==================================  =====================================

Leaf 1 carries lane 2 and leaf 2 lane 1, so that within two cycles keys from
node 0 can lie above and below a key of leaf 2.

4.2 Left out
------------

The pipeline model leaves out captures (a record reaches the head closed),
the lane FIFO depth, XOFF and the halt, events longer than two beats and the
encoder beyond its ready signal. Records lost while a lane is dropped are not
generated. The constant ``JOIN_TOKEN`` selects the rejoin of the first plan,
in which the leaf reads the root's highest released key one cycle after it
publishes its bound. It is set in the committed model.

The RTL sends the join token and the returned F as 16 nibbles on consecutive
cycles (TRC Mismatch Logger Specification, section 7.6), while the model
sends one word in one cycle. A node loads its highest key in the cycle after
a selection and takes its copy one cycle after the first nibble is in its
input register, so the copy holds the selections made before that cycle,
which is the cycle in which the model raises the one-word token. F is
therefore the same. It reaches
the leaf 15 cycles later than in the model, and the leaf only waits longer in
joining, sending nothing. The nibble-wise raise is checked against fixed
values by the node checks (``make merge-node-checks``), and a copy of the
model with three more return registers passes (section 5). The join grants
of the RTL are not modelled, because the model's node 0 holds a second token
where the RTL needs none, and a leaf of the model reads its heartbeat as soon
as it arrives. A drop cause that appears while a leaf waits for its grant is
therefore checked only by the merge testbench (case ``rejoin_wait``).

4.3 Highest key
---------------

The RTL node keeps as its highest key the key of the last event it selected
that is not late, which needs no compare. The pipeline model keeps this value
beside the largest key selected, late events included, raises a second token
value from it, and asserts that the two values of F are equal when F returns.
Because a late key is at most F of its lane, and that F was taken from an
event that left every node of the path ahead of the late event, a late key
never raises F. A variant that keeps the key of the last selection, late or
not, fails the assertion after 1,813,416 states.

5. Results
==========

The results of two runs of ``make model`` are shown in the table below. The
verifiers used all 15 hardware threads of a shared build host, and the time
is the verifier's own, which varied with the load on the host.

==================  ==========  ============  ======================
Model               States      Time          Result
==================  ==========  ============  ======================
merge_messages      3,438,999   29 s, 31 s    no error, 7 covers hit
merge_pipeline      2,706,655   80 s, 118 s   no error, 6 covers hit
==================  ==========  ============  ======================

The highest-key check of 4.3 added no state. The pipeline model with it
found 2,706,655 states in 305 s on four threads of the loaded host, run with
``MODEL_THREADS=4 MODEL_TIMEOUT=900``, because the default limit of 300 s is
set for the whole host. With the leaf links reduced to one register (4.1),
the model found 1,258,028 states in 154 s on four threads, with no error and
every cover hit. A copy of the model with the earlier two-beat leaf links
and three more return bus registers (``RETURN_REGS`` set to 6) found
4,356,367 states in 505 s with no error, so a later return of F is also safe
at the model's size. With the late-first rule of 6.4, the model found the
same 1,258,028 states in 117 s with no error, and the new cover of both heads
qualifying at an idle node was hit 1,032 times. The assertion of that rule
rests on the invariant that events keep the bound registered beside them,
which a copy that publishes an infinite bound for a leaf's head breaks after
162 states. With the bound rule of 6.3 for an event in flight, the model
found 1,281,698 states in 277 s on four threads with no error and every
cover hit, and a copy that publishes an infinite bound while an event is in
flight breaks the same invariant after 3,790 states (``make model
MODEL_THREADS=4``, the working tree based on bf78c43). A copy with the skid
link restored to every leaf found 2,722,117 states in 305 s on three
threads with no error and all 7 covers hit (``make model
MODELS=formal/merge_pipeline.m MODEL_THREADS=3 MODEL_TIMEOUT=1200``, the
model of 7891147). The skid link was taken out again for its wire length
(Eleventh Full-Device Runs Record, section 4), so the model keeps the
one-register leaf link.

The counterexamples found while the models were written are listed in the
table below, with the change that removed each.

==  =====================================================  ======================  ================================================
#   Case                                                   Found by                Change
==  =====================================================  ======================  ================================================
1   a lane keeps XOFF raised with records of the open      message model, XOFF at  XOFF needs one record more than can wait behind
    capture's own cycle that arrived before it, so the      2 records, deadlock     an open capture (3 in the model, see 6.2)
    halt never ends
2   rejoin races the registered bounds (review item R2)    pipeline model,         join token beside the bound in each link stage
                                                           ``JOIN_TOKEN`` false,
                                                           order assertion
3   a late event waits in a link behind an event of a      pipeline model, late    late events are left out of bounds and pass a
    higher key, and its key holds the bound below a        keys in bounds,         compare without a condition (6.3)
    waiting key of the other child                         deadlock
==  =====================================================  ======================  ================================================

A run of ``make model`` with ``JOIN_TOKEN`` false ended as shown below. Lane
0 dropped and rejoined with H = 0. In the cycle its leaf read F = 0, the root
selected key 5 (lane 1, cycle 1). The event of lane 0 at cycle 1, key 4, was
then logged after key 5 without the late flag. The state count at which the
error is found varies between runs, because the search is multithreaded::

    448438 states, 2354606 rules fired in 19s.
    Assertion failed: formal/merge_pipeline.m:252.7-69: event logged below an earlier key
    model merge_pipeline: FAIL, see build/formal/merge_pipeline.log

Each case is a test of the merge testbench, described below.

* Case 1. Lane 2 sends a record at cycle c. Lane 0 then sends a record at
  cycle c with a 64-word post window. Lane 2 sends one record every ten words
  until its queue reaches the XOFF threshold, and the emulator halts. The
  test passes when the captures close after XOFF is released and every event
  is logged in order.
* Case 2. Lane 9 drops and rejoins with heartbeat H while the root releases
  an event of another lane with timestamp H + 10 in each of the ten cycles
  after the rejoin. The lane's record at H + 1 must be logged with the late
  flag and counted in ``EVENTS_LATE``.
* Case 3. As in case 2, with a second lane under the same node 0 sending a
  record at H + 5 just before the rejoin, and a lane under the other subtree
  holding a record at H + 3 at its head. Every event must be logged, the
  rejoining lane's events at or below F with the late flag.

6. Rules Decided
================

6.1 Lane side
-------------

The specification allows two records of one cycle on one lane. The models
read this as at most two, because the XOFF argument of case 1 needs a limit.
A draining leaf discards heartbeat entries, and its bound is the key of its
first record entry, or of its last heartbeat when it has none. A record entry
at a dropped leaf after an alignment loss or a clock stop is an error,
because the lane writes nothing until its first heartbeat after drop done.

6.2 XOFF
--------

Records that wait behind an open capture are those of the capture's own
cycle that arrived before it, at most two, and those that arrive within its
64 post words, at most 16. A lane therefore holds up to 18 records that
cannot leave during a halt. XOFF from a lane queue must need more than that,
and keep room for the records that arrive before the halt.

6.3 Bounds and late events
--------------------------

A child's published bound also covers the key of every event whose first
beat waits in its output register or skid buffer, because the parent reads
the registered bound beside those beats. A late event is counted in no bound.
With a late event at its head, a leaf's bound is F, which equals the larger
of F and its last heartbeat key, because that heartbeat came before the head. A node takes a late event at a child's head without a compare.
While F has not returned, the leaf's bound is its head key.

While a node sends an event that is not late, its bound is that event's key
alone. Both children's bounds lie at or above the key from the selection on,
because the other child's bound qualified the head and the sending child's
later events follow it, so the node needs no compare of the key against the
children's bounds. The rule removes one 53-bit compare from every node and
from the bound path between two nodes.

6.4 Nodes and tokens
--------------------

A node counts an event as released in the cycle its compare selects it. In
the cycle the last beat of its current event leaves, the compare does not
consider the next event of the same child. A join token is raised to the
highest key that the node selected before the cycle in which the token sits
in its input register. When two tokens reach a node in one cycle, the model
forwards the token of input 0 and holds the other for one cycle, raising it
again. The RTL never lets two tokens meet (TRC Mismatch Logger
Specification, section 7.6) and stops its simulation if they do. The lane's
bound counts in the node from the cycle its token arrived. A leaf publishes
its lowered bound and its token from registered state, one cycle after it
reads the heartbeat. Both heads of a node qualify only when one of them is
late, which the model asserts, and the late head goes first.
