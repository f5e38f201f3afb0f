.. ===========================================================================
.. interface.rst
.. Ports, unit boundaries and contention outcomes
.. ===========================================================================

==============================
TRC Mismatch Logger Interfaces
==============================

1. Conventions
==============

Every unit port is synchronous to the clock named in its row. A stream port
uses ``valid`` and ``ready``, and a beat moves in a cycle where both are
high. A source never lowers ``valid`` or changes data until its beat has
moved. Resets are active low, asserted asynchronously and released
synchronously to the port's clock. A unit takes each reset from a pass stage
(``*_rst_in_n``) and holds its own final stage, and no ready output of the
unit is high while that stage is asserted (TRC Mismatch Logger Clock and
Reset Plan, section 5.1). Field layouts are those of the
specification (TRC Mismatch Logger Specification).

2. Top-Level Ports
==================

The pins of ``trc_top`` are listed in section 2 of the pin plan
(``doc/pin_plan.rst``), which is generated from the constraint file and
checked against the device database.

3. Unit Ports
=============

3.1 Lane
--------

``trc_lane`` is one lane receiver with its ring and FIFO. Its ports are shown
in the table below. Parameter ``LANE`` gives the lane number.

========================  ===  =====  ==========  =====================================================
Port                      Dir  Width  Clock       Meaning
========================  ===  =====  ==========  =====================================================
``lane_clk``              in   1      --          100 MHz lane clock of the side
``lane_eclk``             in   1      --          200 MHz edge clock of the side
``lane_rst_in_n``         in   1      lane        lane domain reset from the group's pass stage
``serial_in``             in   1      --          lane input from its LVDS25 buffer
``xoff_request``          out  1      lane        ring or queue under its threshold
``lane_counts``           out  28     lane        seven Gray counts, bit order of ``LANE_BASE``
``core_clk``              in   1      --          core clock
``core_rst_in_n``         in   1      core        core reset from the group's pass stage
``lane_hold_n``           in   1      core        low from the cycle the core side starts a lane reset
``lane_freeze_n``         in   1      core        low from ``LANE_STOP_CYCLES`` cycles later, a cycle before the lane clear
``fifo_valid``            out  1      core        a row of a committed entry is at the head
``fifo_row``              out  36     core        head row
``fifo_ready``            in   1      core        take the head row
``ring_address``          in   10     core        address of the first of two words
``ring_advance``          in   1      core        move the ring's read latch and output register
``ring_data``             out  72     core        words at address and address + 1, two advances later
``written_count``         out  16     core        synchronized written count ``w``
``record_consumed``       in   1      core        one pulse per record entry consumed
``drop_done``             in   1      core        one-cycle pulse after every rise of lost, once the drop is complete
``status``                out  4      core        aligned, lost, silent, training, synchronized
``dropped``               in   1      core        ``LANE_STATE`` bit 4 from the lane's leaf
``count_*``               in   1      core        pulses of the late, truncated, drop, parity and discarded counts
``lane_enable``           out  1      core        the lane's ``LANE_ENABLE`` bit, to its leaf
``settings_in``           in   45     core        settings from the stage before, 3.11
``settings_out``          out  45     core        settings to the next lane
``chain_in_*``            --   67     core        slot stream from the stage before, 3.11
``chain_out_*``           --   67     core        slot stream to the next stage
========================  ===  =====  ==========  =====================================================

Each ring word is 36 bits, data in bits 31:0 and even parity of byte k in bit
32 + k. The ring is read through the read latch and the output register of
its block RAMs, which both move on the rising edge that ends a cycle with
``ring_advance`` high. The pair addressed in one such cycle reaches
``ring_data`` at the end of the next one and stays until the end of the one
after it, whatever the cycles between them. ``ring_data`` is undefined until
two advances have been made.

The lane counts are, from bit 0 up, ``EVENTS_SEEN``, ``EVENTS_LOST``,
``CRC_ERRORS``, ``CODE_ERRORS``, ``HEARTBEAT_ERRORS``, ``ALIGNMENT_LOSSES``,
``RING_OVERRUNS`` and a zero count.

3.2 Lane FIFO rows
------------------

A record entry is five rows and a heartbeat entry two, laid out as shown in
the table below. Bits 35:34 of the first row give the entry type (01 record,
10 heartbeat).

=====  ==============================================================================
Row    Record entry
=====  ==============================================================================
0      35:34 type, 33 short, 32 0, 31:0 timestamp bits 47 to 16
1      35:32 0, 31:16 timestamp bits 15 to 0, 15:0 checker ID
2      31:0 expected value
3      31:0 actual value
4      35:20 position ``p``, 19:11 pre length (clamped), 10:3 post length, 2:0 0
=====  ==============================================================================

A heartbeat entry has row 0 laid out as a record's row 0 with the short bit
zero, and row 1 with timestamp bits 15 to 0 in bits 15:0 and zero elsewhere.

3.3 Tree link
-------------

Every link from a leaf or node to its parent has the ports shown in the
table below, all in ``core_clk``. The beat layout is that of section 7.4 of
the specification.

=================  ===  =====  ============================================================
Port               Dir  Width  Meaning
=================  ===  =====  ============================================================
``valid``          out  1      a beat is offered
``ready``          in   1      the parent takes it
``data``           out  64     beat
``last``           out  1      last beat of the event
``parity_error``   out  1      a word of this beat failed parity
``bound``          out  53     key bound, all ones for infinity
``join_valid``     out  1      a join token nibble is offered, 16 consecutive cycles per token
``join_nibble``    out  4      token nibble, zero while ``join_valid`` is low
=================  ===  =====  ============================================================

A join token carries the nibbles shown in the table below, one per cycle and
most significant first. The first nibble leaves beside the bound (H, 31) of
the rejoining leaf. The value is the highest key released so far on the
token's path.

=======  =====  ===============================
Nibble   Bits   Field
=======  =====  ===============================
0, 1     63:56  3 zero bits, lane
2 to 15  55:0   3 zero bits, value (53 bits)
=======  =====  ===============================

The root's join output is registered and returned to every leaf on the join
return bus (``return_valid``, ``return_nibble``) in the same form. The root's
token register is followed by one register per tree level below it, five for
this tree, the last one per side.

3.4 Encoder output
------------------

The encoder sends bytes to the slot builder as beats of up to eight bytes, as
shown in the table below. A beat never holds bytes of two events. Bytes after
``count`` are zero and are ignored. ``logged_valid`` is asserted for one
cycle, one cycle after the beat with the first byte of an event is taken.

=================  ===  =====  ============================================================
Port               Dir  Width  Meaning
=================  ===  =====  ============================================================
``valid``          out  1      a beat is offered
``ready``          in   1      taken
``data``           out  64     bytes, the first in bits 63:56
``count``          out  4      number of bytes, 1 to 8
``start``          out  1      the beat holds the first byte of an event
``logged_valid``   out  1      one event of ``logged_lane`` was written
``logged_lane``    out  5      lane of that event
=================  ===  =====  ============================================================

3.5 Slot stream
---------------

The slot builder passes closed slots to the spill manager as 128 beats of 64
bits, header first and bytes big-endian within a beat, with ``valid``,
``ready`` and ``last`` in ``core_clk``. The spill manager's input FIFO
crosses them to ``sdram_clk``. ``ready`` is driven from ``core_clk``
registers only. It falls as soon as ``CONTROL`` bit 2 is set, one cycle
before the SDRAM domain reset asserts, and stays low until that reset has
ended and been seen in ``core_clk``. ``restart`` is a one-cycle pulse from a
register in the first cycle of the core-side reset of the input FIFO, and
``ready`` is low in that cycle and the next. After a PLL 2 lock loss
``ready`` can stay high for up to three cycles into the SDRAM reset, and the
beats taken then are dropped with the cut slot (specification, section 15.1).

3.6 SDRAM controller
--------------------

The spill manager drives the controller with one request per slot, as shown in
the table below, in ``sdram_clk``.

=================  ===  =====  ============================================================
Port               Dir  Width  Meaning
=================  ===  =====  ============================================================
``request_valid``  in   1      a slot transfer is requested
``request_ready``  out  1      accepted
``request_write``  in   1      1 write, 0 read
``request_slot``   in   16     ring slot index, the slot is 256 words at 256 x index
``write_data``     in   32     next word of a write, taken when ``write_ready``
``write_ready``    out  1      word taken
``read_data``      out  32     next word of a read
``read_valid``     out  1      ``read_data`` holds a word, the consumer can not stall
=================  ===  =====  ============================================================

A write takes its 256 words on consecutive cycles from the first cycle with
``write_ready`` high. The spill manager relies on this and takes each 64-bit
beat from its input FIFO with the low word, without waiting for
``write_ready``. A write that pauses after a high word stops its simulation.

3.7 Transmit items
------------------

The spill manager passes items to the MAC transmit path through an
asynchronous FIFO of 33-bit entries in ``tx_clk``. Bit 32 marks the first
word of an item. The first word names the item (0x01 slot, 0x02 status) in bits
31:24. A slot item is followed by its sequence number within the session and
its 256 words. A status item is followed by the nine 32-bit status fields of
section 10.4 of the specification. Bits 15:0 of the first word hold the
item's session. The transmit path writes that session into bytes 2 and 3 of
the datagram and the sequence word into bytes 4 to 7 of a slot. An item goes
to the log destination taken from the session open datagram of the same
session, and is discarded when there is none, so a datagram in progress
completes under the session it started with. That destination lasts until a
new session open or a reset of ``core_clk`` or ``sdram_clk``, and a reset of
``rx_clk`` or ``tx_clk`` keeps it. An item of session 0 is a status
of a card without a session. It goes to the sender of the latest credit
datagram (source MAC, IP address and UDP port), and is discarded when no
credit has arrived since the transmit path left reset. An SDRAM domain reset
can cut an item in transfer, and the transmit path then drops it when the
next item's first word arrives.

3.8 Credits
-----------

The receive path crosses each accepted credit and session open to
``sdram_clk`` with a four-phase handshake, and the spill manager takes them
in ``sdram_clk``. The 89
bits are type (88:81), session (80:65), ``next`` (64:33), ``limit`` (32:1)
and the resend flag (0), which is bit 0 of the flags word. The other flag
bits have no meaning and are not crossed. A waiting session open is not replaced by a
credit, and a session open is refused while the previous destination is
still crossing to ``tx_clk``. A credit
that arrives while the handshake is busy replaces the waiting one, which is
safe because credits carry absolute values.

3.9 Merge tree
--------------

``trc_merge`` holds the 24 leaves, the 23 nodes and the join return bus, all
in ``core_clk``. Its ports are shown in the table below. The lane ports are
those of section 3.1, one per lane, and the root output is a tree link of
section 3.3 without bound and join ports.

====================  ===  =========  =========================================================
Port                  Dir  Width      Meaning
====================  ===  =========  =========================================================
``lane_enable``       in   24         ``LANE_ENABLE``, 0 drops the lane
``link_present``      in   2          link clock A and B present, from the toggle monitor
``fifo_*``            --   per lane   FIFO row stream of each lane
``ring_*``            --   per lane   ring read port of each lane
``written_count``     in   16 x 24    synchronized written count of each lane
``record_consumed``   out  24         one pulse per record entry consumed or discarded
``drop_done``         out  24         one pulse after every rise of lost, drop complete
``lane_status``       in   4 x 24     lane status levels
``lane_dropped``      out  24         ``LANE_STATE`` bit 4
``valid``, ``ready``  --   1          root link handshake
``data``              out  64         root link beat
``last``              out  1          last beat of an event
``parity_error``      out  1          a word of this beat failed parity
``count_*``           out  24 each    one-cycle pulses for the core-domain lane counters
====================  ===  =========  =========================================================

3.10 Register bus
-----------------

Register requests cross from ``rx_clk`` to ``core_clk`` in an asynchronous
FIFO of whole datagrams, and responses cross back to ``tx_clk`` the same way.
The request FIFO holds 512 words and passes them to the register unit
through a register stage of two words (``request_stage``), whose input ready
is a flip-flop. A datagram is taken only when all of it fits in the FIFO.
Both FIFOs hold 33-bit words with bit 32 set on the first word of a datagram.
The words are the requester's MAC bits 47:16, MAC bits 15:0 with the UDP
port, the IP address, type, version and tag, the count, and then two words
per operation. A response has the same layout with type 0x03. The transmit
path starts a response only when all of it is in its FIFO.
Inside ``core_clk`` the register bus is a single-cycle read and write port
(``address``, ``write``, ``write_data``, ``read_data``) on which every unit
register sits, except the registers of the lanes, which are reached through
the lane chains of 3.11.

A receive reset flushes the request FIFO on both sides and the request stage
as it asserts, and ``request_open`` of the MAC is low while its read side is
in reset. The
register unit sees that level through a two-flop synchronizer. A datagram
that it has begun and still needs words of is then dropped in the first
cycle in which it needs another word. In that cycle ``response_abort`` is
high and no word moves, and the response FIFO returns its write pointer to
the last response completed. The FIFO shows the transmit path only the words
of completed responses, so no response is sent for the cut datagram.
Operations carried out before the cut stay done, and the host repairs the
loss by retrying the request. A flush after the last word of a datagram has
been read leaves that datagram whole and answered.

3.11 Lane chains
----------------

Each side has a chain of stages from the register unit through the lanes of
the side and back (TRC Mismatch Logger Specification, section 12.1). Every
link of the chain is a stream port with ``valid``, ``ready`` and a 62-bit
slot, in ``core_clk``, and every stage drives ``ready`` from a register. The
register unit issues a slot into both chains in the same cycle and takes
every slot that returns. The slot fields are shown in the table below, from
the most significant. Lane numbers in a slot count from 0 within the side.

=================  =====  ======================================================
Field              Bits   Meaning
=================  =====  ======================================================
``gray_valid``     1      the slot carries a position of the Gray count sweep
``gray_lane``      4      lane polled
``gray_kind``      3      lane-domain counter polled, 0 to 6
``gray_count``     6      its synchronized Gray count, written by the lane
``gray_restart``   1      marked poll after a lane reset, whose last count is taken as zero
``scan_valid``     1      the slot carries a position of the core-domain scan
``scan_lane``      4      lane scanned
``scan_kind``      3      kind that the scan hands on in this round
``scan_state``     19     first-level counters, written by the lane
``request``        1      the slot carries a register request
``tag``            4      request tag, echoed with the answer
``request_lane``   4      lane addressed
``write``          1      the request is a write
``answered``       1      set by the lane that answered
``status``         2      response status, 0, 2 or 3
``data``           12     ``LANE_STATE`` read, zero otherwise
=================  =====  ======================================================

The settings chain beside it carries the 12 ``LANE_ENABLE`` bits of the
side, ``PRE_LENGTH``, ``POST_LENGTH``, ``RING_THRESHOLD`` and
``QUEUE_THRESHOLD``, one register per stage, with no handshake.

4. Contention
=============

The outcome wherever two requests meet on one address or resource is shown in
the table below.

======================================================  ========================================================================
Case                                                    Outcome
======================================================  ========================================================================
counter clear and a hardware increment in one cycle     the counter holds the increment, no event is missed
register write of a counter                             ignored with status 2, counters are read only
credit and replay start in one cycle                    the credit is applied first, the replay starts from the new acknowledged point
a credit during a replay                                the slots already fetched for the transmit path, at most three with the
                                                        one being sent, still go out, and the replay then fetches from the later
                                                        of its next slot and the acknowledged point
drop and release at a leaf in one cycle                 the release completes, the drop serves the remaining entries
drop cause while a leaf waits for its join grant        the leaf joins with its heartbeat and drops again after F returns
core reset while an event is in the merge tree          the event is lost, its record may already be returned as consumed
equal timestamps on two lanes                           the lower lane leaves first
two records of one cycle on one lane                    they leave in arrival order
window length write while captures are open             open captures keep their latched lengths, later records take the new ones
two register operations in one datagram                 carried out in order, the response lists both
register write and read of the same register            in datagram order, the read returns the written value
two lane operations in one datagram                     one at a time, in datagram order
lane operation while its side is in reset               status 3 at once, the request never enters the chain
lane operation while its side enters reset              status 3 if the lane sees the reset first, otherwise its answer
lane operation and the other side in reset              answered through its own chain within 22 cycles, never delayed
``LANE_STATE`` read while the lane state changes        the state sampled in the cycle the slot passes the lane
settings write while a lane is in reset                 the lane takes the value of the last write after its release
two settings writes in quick succession                 every lane ends with the later value, an earlier one can be skipped
counter read of a lane in reset                         status 0 and the 32-bit counter, which survives the lane reset
receive, transmit or SDRAM reset as its count steps     the count steps whole or not at all, and its counter never restarts
threshold write above its limit                         stored as the limit (TRC Mismatch Logger Specification, section 11)
a session open while slots are being sent               the datagram in progress completes under the old session, the next ones under the new
status datagram and slot datagram due together          the slot is sent first, the status follows
credits from two senders to a card without a session    its status datagrams go to the sender of the later credit
ARP reply, register response and log datagram due       ARP reply first, then register response, then log or status
======================================================  ========================================================================
