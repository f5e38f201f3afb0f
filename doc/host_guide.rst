.. ===========================================================================
.. host_guide.rst
.. Host program for capture, decoding and registers
.. ===========================================================================

=======================
TRC Host Program Guide
=======================

1. Design
=========

``trc_host`` is the host side of the card's Ethernet port. It receives the
log stream under credit into a log file, lists the events of a log file, and
reads and writes registers. It is written for Python 3.11 and uses the
standard library and the reference model package (``model/trc_model``), whose
decoder rebuilds the events. Nothing else is installed. It runs from the
repository root as shown below.

.. code-block:: sh

   PYTHONPATH=host:model python3 -m trc_host [global options] COMMAND ...

The modules are listed in the table below. ``Capture``, ``RegisterClient``
and ``format_events`` need no socket of their own. A test can drive
``Capture`` with its own datagrams and clock, and can hand ``CardLink`` an
existing socket.

================  ================================================================
Module            Content
================  ================================================================
``link``          ``CardLink``, one UDP socket to the card's log and register ports
``session``       ``Capture``, the session and credit state machine of a capture
``registers``     register map and ``RegisterClient``
``listing``       log file access, decoding with slot names, ``format_events``
``protocol``      datagram formats of section 10.4 of the specification
``cli``           the commands
================  ================================================================

Field layouts, register names and counter meanings are those of the TRC
Mismatch Logger Specification, sections 9 to 13.

2. Morning Session
==================

A night's log is taken as shown below. The counters are cleared before the
capture, so that they cover the same events as the log. The card address is
the reset value of ``CARD_IP`` unless ``--card`` gives another.

.. code-block:: sh

   PYTHONPATH=host:model python3 -m trc_host write COUNTER_CLEAR 3
   PYTHONPATH=host:model python3 -m trc_host capture --log night.trc --duration 43200
   PYTHONPATH=host:model python3 -m trc_host decode --log night.trc --output night.txt
   PYTHONPATH=host:model python3 -m trc_host counters --global

``capture`` ends with a summary line such as
``slots 286, bytes 294008, sessions 1, resends asked 0, duplicates dropped 0``.
The bytes are those written to the log file. ``decode`` lists every event and
ends with the event count, and writes one line per session to the error
output. ``counters`` shows the
events seen and logged by each lane side by side, with a totals row over the
lanes shown. For a lane with no events in flight, events seen equals events
logged plus ``EVENTS_LOST`` and ``EVENTS_DISCARDED`` (specification section
13). Slots that the card drops at an SDRAM restart never reach the host. The
events lost on the way are ``EVENTS_LOGGED_TOTAL`` less the events decoded.

3. Commands
===========

3.1 Global options
------------------

The global options come before the command and are shown in the table below.

==========================  ===============  ===============================================
Option                      Default          Meaning
==========================  ===============  ===============================================
``--card ADDRESS``          192.168.1.50     card IPv4 address or host name
``--log-port PORT``         21077            card port for sessions, credits and the log
``--register-port PORT``    21076            card port for register requests
``--bind ADDRESS:PORT``     0.0.0.0:0        local address, port 0 takes any free port
``--timeout SECONDS``       1.0              register response wait, session open wait
``--retries N``             3                register request retries after a time-out
==========================  ===============  ===============================================

Only datagrams from the card address are taken. Log datagrams and register
responses are told apart by their type byte, not by their source port.

3.2 Commands
------------

The commands are shown in the table below.

==================================  ===============================================================
Command                             Action
==================================  ===============================================================
``capture --log FILE``              open a session and write every slot in sequence order to FILE
``decode --log FILE``               list the events of FILE
``counters``                        lane counters, one row per lane, and a totals row
``state``                           ``LANE_STATE`` of each lane, decoded, with its DELAYF tap
``read NAME|ADDRESS``               one register read, printed as ``NAME 0xVALUE status S``
``write NAME|ADDRESS VALUE``        one register write, printed in the same form
``lanes enable LIST``               set the ``LANE_ENABLE`` bits of LIST (such as ``0-3,7``)
``lanes disable LIST``              clear them, which drops the lanes
``window --pre N --post M``         write ``PRE_LENGTH`` and ``POST_LENGTH``, or read both
==================================  ===============================================================

The command options are shown in the table below.

================  ==========================  =====================================================
Command           Option                      Meaning
================  ==========================  =====================================================
``capture``       ``--session N``             first session number, by default the time in ms
``capture``       ``--window SLOTS``          credit window, default 4,096 slots
``capture``       ``--duration SECONDS``      stop after this time
``capture``       ``--slots N``               stop after this many slots
``capture``       ``--append``                append to FILE instead of replacing it
``decode``        ``--output FILE``           write the listing to FILE
``counters``      ``--lanes LIST``            lanes to show, default ``0-23``
``counters``      ``--global``                also list the global counters
``state``         ``--lanes LIST``            lanes to show, default ``0-23``
``read, write``   ``--lane N``                lane of a lane counter
================  ==========================  =====================================================

``capture`` also stops at Ctrl-C or SIGTERM, which is a normal end.
Register names are those of sections 12 and 13 of the specification, in
upper or lower case. A lane counter name needs ``--lane``, and with ``--lane`` a numeric address is an
offset in that lane's block (``read 0x04 --lane 3`` reads ``EVENTS_LOGGED``
of lane 3). Values and addresses may be decimal or ``0x`` hexadecimal.
``window`` refuses a pre length above 256 or a post length above 64 before
anything is sent. ``lanes`` reads ``LANE_ENABLE`` and writes it back with the
bits of LIST changed. A change made by another host between the two requests
is lost. There is no mask command, because the specification has no mask
registers.

The counter table has the columns ``lane``, ``seen``, ``logged``, ``drops``,
``late``, ``truncated``, ``discarded``, ``parity`` and ``lost``. They are
``EVENTS_SEEN``, ``EVENTS_LOGGED``, ``DROPS``, ``EVENTS_LATE``,
``EVENTS_TRUNCATED``, ``EVENTS_DISCARDED``, ``PARITY_ERRORS`` and
``EVENTS_LOST``. The rows are not one snapshot, because the card updates each
lane counter once in 192 core cycles and the table takes several requests.

The state table has the columns ``lane``, ``aligned``, ``lost``, ``silent``,
``training``, ``dropped`` and ``tap``, which are bits 0 to 4 and bits 11:5 of
``LANE_STATE`` (specification section 13). A lane in reset answers with
status 3, so its row shows that status instead, and the command then exits
with code 1.

4. Log File
===========

A log file is the concatenation of the slot datagrams in the order written.
Each is stored as a 4-byte big-endian length followed by the datagram's UDP
payload, which is the 16-byte slot header and the 1,008 payload bytes of
specification section 9.2. A capture writes only log datagrams, each slot
once and in sequence order within its session, and the sessions one after
another. A file of n slots therefore holds 1,028 n bytes.

A slot keeps the session and sequence number that the card sent, which
shows where a session began. Status datagrams are not stored. The
format has no checksum of its own. A changed bit in an event header or in
the slot header is found by the decoder, but a changed bit in a window word
gives another valid window and is not found.

5. Log Delivery
===============

5.1 Session and credits
-----------------------

``capture`` opens a session with a session open datagram (type 0x12) whose
``limit`` is the credit window. The session number is the time in
milliseconds modulo 65,536 (1 instead of 0), which differs between two
captures in a row. Every later session takes the next number and skips the
card's current one and the last 16 numbers opened.

The host keeps the count of slots received in order (``next``), which is the
sequence number it waits for. Its credit (type 0x11) carries ``next`` and
``next`` plus the window as ``limit``. A credit is sent every 5 ms, in answer
to every status datagram, and as soon as a quarter of the window has
arrived since the last credit. At the end of a capture a last credit sets
``limit`` to ``next``, which acknowledges every slot written and stops the
card sending. Slots received but not written, such as those past a
``--slots`` count, stay unacknowledged in the card's ring for the next
capture.

The window is sized from the slot rate. The steady stream of 78.4 MB/s fills
77,800 slots a second, and the Ethernet payload limit of 115.6 MB/s gives
114,700. At the higher rate a credit period of 5 ms covers 574 slots and a
quarter window 1,024 slots (8.9 ms), so a window of 4,096 slots keeps the
card sending through a host stall of up to 35 ms. The card's ring of 65,536
slots is the largest useful window.

The socket asks for an 8 MiB receive buffer. Linux limits it to
``net.core.rmem_max``, and a smaller buffer loses datagrams at high rates,
which the capture then repairs by resends.

5.2 Lost, duplicated and reordered datagrams
--------------------------------------------

What ``capture`` does in each case is shown in the table below. A gap means
that a slot is missing below a later slot received, or below the sent pointer
of a status datagram of the session.

=========================================  ==================================================================
Case                                       Action
=========================================  ==================================================================
slot arrives in order                      written at once, with any held slots that follow it
slot arrives early                         held, up to ``next`` plus the window
gap still open after 2 ms                  credit with the resend flag set, repeated every 2 ms while open
slot already written or held               dropped, counted as a duplicate
slot of another session                    dropped
status datagram of the session             answered with a credit, its sent pointer checked for a gap
credit or status lost                      repaired by the next credit 5 ms later
session open lost                          reopened under a new number when nothing of the session
                                           arrives within ``--timeout``
=========================================  ==================================================================

The card resends from the acknowledged point only (specification section
10.3). A resend therefore repeats the slots held past the gap, and they are
dropped as duplicates. The delay of 2 ms lets a reordered slot arrive first
and lies well inside the card's own resend timeout of 20 ms. A session that
has delivered nothing is opened again after every ``--timeout``. An idle
card therefore sees a new open once a second until its first slot. The summary counts
only the sessions that delivered a datagram.

5.3 Card restart
----------------

A reset of the card's SDRAM domain empties the ring and returns the card to
session 0 (specification section 15.1). The card answers the next credit
with a status datagram of its own session. On a status of a session that the
host never opened, ``capture`` opens a new session and appends its slots to
the same file. Slots held past a gap of the old session are abandoned,
because the card no longer holds the slots before them. The old session ends
with its last slot received in order, usually inside an event. The new
session starts at sequence 0 with a key event.

A status of an earlier session of the same capture is taken as stale. A
status of any other session causes a new open, because the card restarted.
An open caused by a status that was in flight from an earlier card session
costs only a resend from the acknowledged point.

The card does not yet answer a credit after a restart (open item 6 of the
README). ``capture`` therefore reads ``STATUS`` through the register port
whenever a session that has delivered data has been silent for
``--timeout``, and opens a new session when the session bit (bit 9) is
clear. The read uses a socket of its own and does not hold up the credits.

6. Listing
==========

``decode`` reads the file, decodes every session with the model's
``decode_sessions`` and prints one block per event, numbered from 0 in log
order. The block is the event line shown below, followed by the window in
lines of eight words. Each window line begins with the offset of its first
word from the trigger. The pre-trigger words have offsets -pre to -1 and the
post-trigger words 0 to post - 1.

.. code-block:: text

   event 0 lane 3 timestamp 1316086581073 checker 56977 expected 0x1140d27e actual 0x1940d27e flags -
       -64  6c12fc30 bdb8c7bf f2e9e62b 30528bea e12999d2 9dd86369 dd70b557 24a346ed

The timestamp and checker ID are decimal. The flags field lists ``late``,
``truncated`` and ``parity`` in that order, separated by commas, or ``-``.
A short event shows as a window that starts after -256. The listing ends
with ``events N``. One line per session goes to the error output, for
example
``session 1 slots 11 first sequence 0 events 48 skipped 0``. ``skipped``
counts the events before the session's first key event, which cannot be
decoded, and a trailing ``cut`` marks a session that ends inside an event.
The event that it cuts is not listed.

A file cut inside a slot, or a slot that fails to decode, stops the listing
at the last slot that decodes. The events up to there are printed, and the
error names the slot by its index in the file, session and sequence number,
for example
``trc_host: error: slot 3 (session 100 sequence 4): session 100: sequence gap``.

7. Exit Codes
=============

The exit codes are shown in the table below.

====  ===============================================================================
Code  Meaning
====  ===============================================================================
0     success, also a capture stopped by Ctrl-C or SIGTERM
1     card or protocol error: no response after the retries, a nonzero register
      status, a malformed response, a log that does not decode or is cut
2     usage error: unknown option, name or command, an out-of-range value, an
      unreadable log file
====  ===============================================================================

8. Checks and Limits
====================

The decoder was checked on the working tree based on f194fe7. The
datagrams that the top-level testbench records for ``top_short``
(``make sim-short``), ``session_restart`` and ``credit_loss``
(``make sim-case CASE=name``) were fed through ``Capture`` in arrival order
and listed by ``decode``. The listings gave the 48, 4 and 16 expected events
with every field and window word equal, the second in two sessions. The
testbench host opened those sessions itself, and the restart handling of
``Capture`` was not exercised by them. The expected streams of ``smoke``,
``ties``, ``cluster`` and ``session_restart`` (two sessions), cut into
slots, listed their 16, 8, 24 and 4 events. ``capture`` was run against a loopback peer with lost,
duplicated and reordered datagrams, lost credits, a lost session open and a
card restart with and without a status answer. That peer is not part of the
repository, and no run against a card or at the full rate has been made.

The limits below are known.

* ``decode`` holds the whole log in memory and takes about 2 ms an event,
  most of it in the model decoder, which parses each event twice and
  re-encodes it to check its coding. A loopback capture of 7,200 events
  (4,290 slots) took 14 s and 210 MB to decode on the same working tree.
* A cut or corrupt log is decoded again about log2(n) times to find the
  failing slot.
* The short flag is not listed.
* A retried write is carried out twice when only its response was lost.
  This matters only for ``FLASH_CONTROL``, whose second start finds the
  controller busy and sets the error bit, and for ``RELOAD``.
