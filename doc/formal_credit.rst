.. ===========================================================================
.. formal_credit.rst
.. Credit and replay model, scope and results
.. ===========================================================================

==============================
TRC Credit and Replay Model
==============================

1. Model
========

``formal/credit.m`` is a Murphi model of the card's spill ring and the host
across two lossy links, checked with Rumur. The card holds the ring pointers
written, sent, replay, acknowledged and limit as absolute counts within one
card life, a base that maps them to the sequence numbers of the current
session, and a ring of slot identities. Its rules write slots, send log
datagrams while replay is below both written and limit, send a status
datagram while slots wait for credit or wait without a session, resend from
the acknowledged point on a timeout, take credits and session opens, and
restart. A restart clears every pointer and the ring and returns the card to
session 0, as an SDRAM domain reset does (TRC Mismatch Logger Specification,
section 15).

The host is an in-order receiver. It takes a log datagram only when its
sequence number equals the count received so far in the session, asks for a
resend when it sees a later one, answers every status with a credit, sends a
credit at any time as its periodic credit, and opens a new session when a
status shows a session other than its own. It may also open a session at
any moment, which covers a session open while slots are being sent.

Each link is a queue of two datagrams. Any datagram in either queue can be
lost at any time. The links never reorder or duplicate. Timers are not
modelled as time: the resend timeout, the status interval and the host's
periodic credit may fire in any state where their condition holds, which
includes every timing the hardware can produce.

The sizes are shown in the table below. They are the smallest at which the
ring wraps, a credit can be overtaken by a restart, and two sessions can
have datagrams in flight together.

=====================  =====  =============================================
Constant               Value  Reason
=====================  =====  =============================================
``RING_SLOTS``         3      a slot is rewritten after its acknowledgement
``SLOTS_PER_LIFE``     4      the fourth slot reuses ring position 0
``HOST_WINDOW``        2      slots wait for credit with a full ring
``LINK_DEPTH``         2      a stale credit can sit behind a fresh one
``SESSION_NUMBERS``    3      an open can be in flight beside two sessions
``CARD_RESTARTS``      1      the restart case needs one
=====================  =====  =============================================

Session numbers are reused only when no datagram, neither side's state nor
the card's session holds them. Such a number cannot be told apart from a
fresh 16-bit number, so three values stand for the host's counter. Slot
identities are the card life and the ring position, so a slot from before a
restart can never be mistaken for one written after it.

2. Properties
=============

The properties checked are listed in the table below.

=============================================  ================================================================
Property                                       Form
=============================================  ================================================================
no acknowledgement of an undelivered slot      assertion on every credit: each newly acknowledged slot was
                                               delivered in order to the host in the card's current session,
                                               and is the slot the host received
no overwrite of an unacknowledged slot         assertion on every ring write, and an invariant that every slot
                                               from acknowledged to written holds its own identity
in order, exactly once per session             assertion on every host delivery: the slot is the session's
                                               first slot plus the host's count
no skipped slot at a session open              assertion: the new session starts no later than the slot after
                                               the last one delivered, or at the start of a new card life
pointer order                                  invariant: base, acknowledged, replay, sent and written ordered,
                                               at most ``RING_SLOTS`` unacknowledged
no livelock or deadlock                        liveness: from every reachable state, a state is reachable where
                                               all four slots of the card life are written and acknowledged
                                               and both sides share a nonzero session
=============================================  ================================================================

Rumur's liveness property requires that a satisfying state is reachable from
every reachable state. It is not a fairness property, so it shows that no
state exists from which delivery is impossible, and the rules that lose
datagrams are what could make it fail.

3. Results
==========

``make spill-model`` builds the verifier with ``cc -O2 -mcx16`` and runs it
with a limit of five minutes. ``make spill-model-negative`` sets
``SESSIONS_ENABLED`` false, so the card sends under session 0 and never
changes it, and requires the check to fail. The results are shown in the
table below.

=================  ==============  ===============  ===========  ===================================
Run                States          Rules fired      Wall time    Result
=================  ==============  ===============  ===========  ===================================
sessions on        13,171,893      89,415,199       158 s        no error, liveness proved
sessions off       about 1,800     about 7,300      under 1 s    acknowledged slot differs
=================  ==============  ===============  ===========  ===================================

The sessions-off counts vary a little from run to run, because the verifier
is multi-threaded and stops at the first error.

With sessions off the counterexample needs no lost datagram. The host
receives slot 0 and sends a credit with ``next`` 1. The card restarts before
that credit arrives, writes a new slot 0 and sends it under the same
sequence number 0. The old credit then acknowledges the new slot 0, which
the host never received. The testbench case ``sdram_reset`` in
``sim/units/spill/tb_spill_manager.sv`` repeats the restart with sessions
on.

Four slots per card life were chosen to stay inside five minutes. With five,
the same model took 382 s for 29,886,826 states and also found no error.

4. Rules Decided by the Model
=============================

The specification leaves the rules below open or ambiguous. The model was
checked with them, and the spill manager implements them.

* The range check of a credit compares ``next`` with the highest slot sent in
  the session, not with the replay position. A credit that arrives during a
  resend can then still acknowledge slots sent before the resend began, and
  replay continues from the later of its position and the new acknowledged
  point.
* A credit whose ``next`` is out of range is ignored whole, its limit
  included, and counted.
* A session open sets the session base, the sent pointer and the replay
  position to the acknowledged pointer, and the limit to the acknowledged
  pointer plus the open's ``limit``. An open that carries session 0 or the
  card's current session is ignored.
* A status datagram is also sent while slots wait with no session open, so a
  host learns of a card restart without sending anything.
* A log datagram carries the session under which it was queued. A datagram
  queued before a session open and sent after it keeps its old session and
  its old sequence number.
* The host opens each session with a number that has not been used while any
  datagram of the earlier use can still arrive. Reopening with the same
  number after a card restart would let a late log datagram of the earlier
  use be taken as the new session's.

5. Omissions
============

The model leaves out the items below.

* Reordering and duplication in the links.
* Pointer widths. The hardware counts to 2\ :sup:`32` and wraps its ring at
  65,536 slots, and the model counts to four and wraps at three.
* More than one card restart, and resets of the transmit and receive domains.
* The slot input FIFO, the controller and the transmit FIFO, whose order is
  covered by the unit testbenches.
* ``SLOTS_LOST``, XOFF and the status fields other than the session.
