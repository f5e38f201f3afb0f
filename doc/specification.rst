.. ===========================================================================
.. specification.rst
.. Mismatch logger datasheet and design rules
.. ===========================================================================

=====================================
TRC Mismatch Logger Specification
=====================================

1. Design
=========

The TRC card logs checker mismatches from an emulator. Each of 24 emulator
boards drives one LVDS lane at 400 Mb/s, 8b/10b coded. A lane carries probe
words and, when a checker fires, a mismatch record. The card keeps the last
1,024 probe words of every lane in a ring and turns each record into an event
that holds the record and a window of up to 256 probe words before it and 64
after it. Events from all lanes are merged in key order by a tree of 23
two-input nodes, delta encoded, cut into 1 KiB slots, kept in a ring of 65,536
slots in a 64 MiB SDRAM and sent to the host as UDP datagrams under host
credit. The host reads and writes registers over the same Ethernet port.

The device is the LFE5U-85F in the CABGA554 package at speed grade 7. The top
module is ``trc_top``. The card is required to log 60,000 full-context events a
second with none lost or reordered, and to absorb a one-second burst at
120,000 events a second.

The units of the data path are listed below with their count and resource
estimates. The estimates are the requirement's and are not a budget to pad or
cut to.

=====================================  =====  =========  =========
Unit                                   Count  LUTs each  EBR each
=====================================  =====  =========  =========
Lane receiver                          24     700        1
Pre-trigger ring and capture           24     350        2
Merge leaf and node                    24+23  450        0
Delta encoder and slot builder         1      3,500      8
Packetizer and spill manager           1      2,500      8
SDRAM controller                       1      1,500      0
Gigabit MAC with UDP framing           1      2,500      6
Register bus, lane control, counters   1      3,000      2
=====================================  =====  =========  =========

2. Clocks
=========

The design has six clock domains. No clock is derived from another in fabric
logic, and every crossing between them is listed in section 16.

===============  =========  ====================================================  ===============================================
Clock            Frequency  Source                                                Logic
===============  =========  ====================================================  ===============================================
``lane_a_clk``   100 MHz    link clock A, ECLKSYNCB and CLKDIVF divide by 2        lanes 0 to 11, their rings, XOFF 0 and 1
``lane_b_clk``   100 MHz    link clock B, the same way                            lanes 12 to 23, their rings, XOFF 2 and 3
``core_clk``     75 MHz     PLL 1 from the 25 MHz crystal, VCO 750 MHz            leaves, tree, encoder, slot builder, registers
``tx_clk``       125 MHz    PLL 1, with a copy at 90 degrees for TXC              MAC transmit
``rx_clk``       125 MHz    PHY RXC                                               MAC receive
``sdram_clk``    100 MHz    PLL 2 from the crystal, VCO 600 MHz                    spill manager, SDRAM controller
===============  =========  ====================================================  ===============================================

The 200 MHz edge clock of each side drives only the IDDRX2F cells of its
lanes. The two lane domains have unrelated phase. Every lane of a side is
frequency locked to that side's link clock with a static phase that is not
known in advance.

3. Lane Format
==============

3.1 Words
---------

A lane word is four 8b/10b symbols, sent symbol 0 first. Symbol 0 carries bits
31 to 24 of the word, so the word is big-endian on the wire. Each symbol is
sent least significant bit first, as usual for 8b/10b. At 400 Mb/s a lane
carries 10 M words/s. The word type is set by symbol 0, as shown in the table
below.

=================  ==========  ========================================================
Word               Symbol 0    Symbols 1 to 3
=================  ==========  ========================================================
probe              data        data (bits 23 to 0 of the probe word)
heartbeat 0        K28.5       timestamp bits 47 to 24
heartbeat 1        data        timestamp bits 23 to 0 ... see 3.3
record start       K27.7       D0.0, D0.0, D0.0
idle               K28.0       D0.0, D0.0, D0.0
=================  ==========  ========================================================

A K character in symbols 1 to 3, or K28.0 or K27.7 where the table does not
place it, is a code error. Heartbeat 1 and the words of a record are data
words that take their meaning from their position, so a probe word can never
stand in those positions.

3.2 Record
----------

A record is six words: the record start word, four data words and a CRC
word. Its fields are given in the table below, in the order sent.

=====  ===================  ==========================================================
Word   Bits                 Field
=====  ===================  ==========================================================
0      31:24 K27.7          record start, symbols 1 to 3 D0.0
1      31:0                 timestamp bits 47 to 16
2      31:16, 15:0          timestamp bits 15 to 0, checker ID
3      31:0                 expected value
4      31:0                 actual value
5      31:16, 15:0          CRC-16, then 0x0000
=====  ===================  ==========================================================

The CRC is CRC-16/CCITT-FALSE (polynomial 0x1021, initial value 0xFFFF, no
reflection, no final XOR) over the 16 bytes of words 1 to 4, most significant
byte first. A record whose CRC word fails, or whose words 1 to 5 hold a K
character, is discarded and counted as a CRC error. Between the end of one
record and the start of the next a lane sends at least four probe words. This
spacing bounds the number of captures open at once (6.3).

3.3 Heartbeat
-------------

A heartbeat is two words. Word 0 is K28.5 and timestamp bits 47 to 24. Word 1
holds timestamp bits 23 to 0 in symbols 0 to 2 and a CRC-8 in symbol 3. The
CRC-8 uses polynomial 0x07, initial value 0x00, no reflection and no final
XOR, over the six timestamp bytes, most significant first. A heartbeat whose
CRC-8 fails is ignored and counted.

A heartbeat carrying timestamp H is sent after the last record of emulator
cycle H. It promises that every later record on the lane has a timestamp
above H. A lane sends a heartbeat at least once in every 64 words, also while
the emulator is halted. K28.5 holds the comma, so heartbeats also provide
symbol and word alignment.

3.4 Emulator obligations
------------------------

The lane format places the rules below on the emulator side. They are stated
here because the deadlock and loss arguments of sections 6 and 11 rest on
them.

* Records on a lane have non-decreasing timestamps. At most two records of
  one cycle are allowed on one lane, and they keep their order.
* At least four probe words separate two records on a lane.
* A heartbeat follows within 64 words of the previous heartbeat or of the
  lane's alignment.
* Probe words stop while the emulator is halted, and heartbeats and idle words
  continue. Every heartbeat sent during a halt carries the halted cycle. A
  lower one would hold the merge (7.1), the rings would fill and nothing would
  release XOFF (11).
* Idle words may be sent at any time outside a record or a heartbeat, and are
  not probe words.
* Any asserted XOFF halts every board of the emulator within 64 lane words.
  This is an assumed figure until the emulator team confirms it.
* Lanes keep step within 8 probe words. A lane sends the 64th probe word
  after each of its records of cycle C before any other lane sends its 72nd
  probe word after the first of its records of cycle C or a later one. This
  is also an assumed figure. Note that a lane's second record of a cycle
  comes at least ten words after its first (six words of record and four
  probe words), so an emulator whose lanes run in lockstep must hold back
  the other lanes' records of that cycle to keep the step. A lane that lags further can keep another lane's records
  in the merge through a halt, and the limits of section 11 then no longer
  hold.

4. Lane Receiver
================

4.1 Front end
-------------

Each lane enters through an LVDS25 input, a DELAYF and an IDDRX2F clocked by
the side's 200 MHz edge clock. The IDDRX2F delivers four bits per cycle of the
100 MHz lane clock, which a gearbox turns into one 40-bit word every ten
cycles at a bit offset chosen by the aligner.

4.2 Eye training
----------------

After reset or loss of alignment the receiver first finds K28.5 at symbol 0
with the DELAYF at tap 64, moving the tap by 32 when no comma is found within
128 words. It then scans the taps from 0 to 127 at that bit offset. A tap is
about 25 ps, so the 128 taps cover 3.2 ns, 1.28 bits. At each tap it decodes 16
words and records whether any word had a code or disparity error. Past an
edge of the eye the sampling point crosses a bit boundary, so every word
fails and the error-free span ends there. The tap is set to the middle of
the widest error-free span that meets its width rule, and the comma search is
repeated at that tap.
Spans are counted from tap 0 to tap 127 only. Because 128 taps of about 25 ps
cover 3.2 ns, more than one 2.5 ns bit, every scan contains a whole eye. At a fixed bit offset the eye can be cut off by tap 0 or
tap 127, so a span that touches either end is accepted only if it is at least
32 taps wide, and any other span only if it is at least 16 taps. A failed
training, a comma search without a comma in 128 words, and an alignment
without three good heartbeats in 256 words each restart training with the
comma search at a tap 32 higher, modulo 128 (64, 96, 0, 32). Because the
first search is at the middle of the range, the eye of the offset it finds
covers at least 64 scanned taps at any phase, so one scan is enough. Training takes about 2,500 words, within
the 3,000-word preamble of the stimulus cases.

4.3 Alignment
-------------

The aligner searches the 40 bit offsets of the gearbox for K28.5 at symbol 0.
The lane is aligned after three heartbeats at the same offset, each with a
good CRC-8. It loses alignment after 16 words with code or disparity errors
in any 256 consecutive words, or after 4 consecutive heartbeats with a failed
CRC-8. Running disparity runs across symbol and word boundaries and is checked and
recovered per sub-block. After each 6-bit and 4-bit sub-block the running
disparity is taken from that sub-block's own disparity when it is unbalanced,
and from its form when it is neutral with a form for each disparity: abcdei
111000 (D.7) and fghj 1100 (x.3) are sent only at negative running
disparity, and 000111 and 0011 only at positive. It is kept after any other
neutral sub-block. For a valid code this is the usual rule. After an error
the disparity is right again at the next unbalanced or two-form sub-block,
so one corrupted bit costs only the words that it touches, even when every
word repeats a code such as D.21.3 (0x75). Idle words are balanced but
depend on the running disparity, so a recovery per whole symbol would keep a
wrong disparity until the next heartbeat, and one bit error during a halt
could cost the lane its alignment.

An error word is a word with a code or disparity error, a K character in
symbols 1 to 3, a K character other than K28.5, K27.7 or K28.0 in symbol 0,
or any K character in a heartbeat 1 or record position. It is counted once in
``CODE_ERRORS``, is not a probe word and is not written to the ring. It still
takes its position, so a record spans six words and a heartbeat two. A record
that holds an error word is discarded and counted in ``CRC_ERRORS``, and a
heartbeat that holds one counts as a failed heartbeat. In K27.7 and K28.0
words, data other than D0.0 in symbols 1 to 3 is not checked, and a K
character there makes an error word, so such a record start starts no record.
An error word where a record starts starts no record either, so that record
is lost, and its five data words, which cannot be told from probe words, are
written to the ring as probe words.
Counters count only while the lane is aligned, and the error word or failed
heartbeat that ends the alignment is still counted. After alignment the FIFO
starts with the next good heartbeat after the aligning one.

4.4 Silent lane
---------------

A lane that delivers neither a heartbeat nor a record for 128 words (12.8 us)
is silent. A silent lane is dropped from the merge as in 7.5 and stays
dropped until its next good heartbeat, which starts a rejoin. It does not
retrain.

5. Capture
==========

5.1 Ring
--------

Every probe word is written into the lane's 1,024-word ring with even byte
parity (bit 32 + k covers byte k). Words alternate between an even and an odd
512 x 36 bank, so the core reads two words a cycle. The lane keeps a 16-bit
written count ``w`` of probe words. Word ``w`` is stored at ring address
``w mod 1024``.

5.2 Record entry
----------------

When a record arrives with a good CRC, its capture opens at once. The lane
latches the pre length and the post length from the registers in that cycle.
The record's position ``p`` is the written count on arrival, so window word 0
is at count ``p - pre`` and the last window word at ``p + post - 1``. If fewer
than ``pre`` words have been written since the lane's alignment, the pre
length is clamped to that number and the event is flagged short. A record
entry that holds the record, ``p``, the two lengths and the short flag is
committed to the lane FIFO in the same word, in arrival order.

The capture closes when the written count reaches ``p + post``. The leaf
computes this itself from the written count that crosses to ``core_clk``
(6.2), so the lane domain keeps no capture table. Every record that has
arrived is therefore visible to the core, also after the lane side stops.

5.3 Heartbeat entry
-------------------

A heartbeat with a good CRC-8 is written into the FIFO as a heartbeat entry.
A heartbeat is written only while the free rows are at least
5 x (32 - outstanding) + 2 + 20, which keeps room for a full record queue
and 20 spare rows. Otherwise it is held in the two rows above the written
pointer, where the core cannot see it, and replaces any held one. The core
releases a record's five rows when the record is consumed, which also frees
its place in the queue, so the rule is the same as a limit of 165 heartbeats
in the FIFO, (512 - 160 - 22) / 2. The lane counts the heartbeats it
commits, and the core returns one toggle of a level for each heartbeat whose
second row it takes. A held heartbeat is committed as soon as there is room,
and discarded when a record arrives first or in the same cycle, because the
record's key is then the tighter bound.

5.4 Lane FIFO
-------------

The lane FIFO is one 512 x 36 EBR, written in the lane domain and read in
``core_clk``. A record entry takes five rows and a heartbeat entry two. Rows
1 to 3 of a record hold data words 2 to 4 as they arrived, in bits 31:0, and
row 1 of a heartbeat holds timestamp bits 15 to 0 in bits 15:0 (TRC Mismatch
Logger Interfaces, section 3.2). An entry becomes visible to the core only
when its last row is written, through
a Gray-coded row pointer. The lane also counts records that are in the FIFO
and not yet consumed. At most 32 may be. The core returns a count of consumed
records as a Gray count that steps by one. A record that arrives with 32
records outstanding is lost and counted, and never written in part.

5.5 Retention
-------------

The lane keeps the position ``p`` of each outstanding record in a 32-entry
table indexed by record number. The table is a block RAM read at the
returned consumed count, and the read is registered once more, so
``p_oldest`` moves to the next record two lane cycles after the count steps.
Until then the older position stays protected, which only delays free space.
A position is written on the record's arrival, four lane cycles before the
record is committed, so it has been read by the time the record counts as
outstanding. The oldest word that must not be overwritten
is ``p_oldest - 256``, where ``p_oldest`` is the position of the oldest
outstanding record. This protects every window with a pre length of up to 256
without tracking each one. The free ring space is ``1024 - (w - (p_oldest -
256))``, or 1,024 when no record is outstanding. The ring never overwrites a
protected word, because XOFF (11) stops probe words first. A probe word that
would overwrite a protected word is discarded and counted as a ring overrun.
Such a word can only appear when the emulator ignores XOFF.

6. Lane to Core Crossing
========================

6.1 Entries
-----------

The FIFO entries cross through the Gray row pointer, which steps by one row
at most every third lane cycle. The core offers row 0 of an entry only when
the whole entry is visible, and the leaf never reads an entry in part.

6.2 Written count
-----------------

The written count ``w`` crosses to ``core_clk`` as a 16-bit Gray count through
a two-flop synchronizer. It steps by one at most once in ten lane cycles, so
every synchronized value is one that ``w`` has held.

6.3 Open captures
-----------------

A capture is open while the synchronized written count is below ``p +
post``. Because records are at least ten words apart (six record words and
four probe words), at most 16 captures of one lane are open at once. The
first capture closes on the 64th post word, before the 17th record can
arrive.

6.4 Lane status
---------------

Alignment lost, silent and training state cross as levels through two-flop
synchronizers. When alignment is lost the lane stops writing the ring, and it
raises the lost level 16 lane cycles (160 ns) later, so that the last written
count has crossed before the leaf acts on the lost level. A lane reset raises
lost when its clear reaches the lane, after the core side has frozen its copy
of the written count (section 15), and the core side delays every rise of
lost by a further 4 core cycles. The four status levels are registered in the lane
domain before they cross. The routed delay of
each Gray bit must stay below 120 ns for this to hold, which is checked from
the routed design.

The DELAYF tap in use (4.2) crosses to ``core_clk`` as a 7-bit snapshot
through a handshake that requests continuously, and is read in bits 11:5 of
``LANE_STATE``. A read returns a tap sampled less than 0.5 us before. While
the lane trains, the field follows the scan, and once the lane is aligned it
holds the tap chosen by training.

7. Merge
========

7.1 Keys and bounds
-------------------

The key of an event is its 48-bit timestamp followed by its 5-bit lane
number, 53 bits in all, so timestamps order events and ties go to the lower
lane. The all-ones key is infinity. A bound on a stream promises that every
later event on that stream has a key of at least the bound.

A leaf's bound is the key of its head record entry. With no record at its
head it is the key (H, 31) of the last heartbeat H it has taken, so the
records of cycle H on every lane can leave while the emulator is halted. A
dropped leaf has bound infinity. A node's bound is the smaller of its two
children's bounds and of the key of an event it has started and not finished
sending. Each link of the tree registers the event beat, the bound and the
join token in the same stage, so a parent always sees a bound that was true
for the data that it has received. A child's bound also covers the key of
every event whose first beat still waits in its output register or skid
buffer. A late event (7.6) is counted in no bound.

7.2 Leaf
--------

The leaf takes entries from its lane FIFO in order. A heartbeat entry raises
its bound and is dropped. A record entry stays at the head until its capture
closes and the node above takes it. The leaf then sends the event, reading
the window from the ring two words per cycle, and returns the consumed count
to the lane. A record becomes the leaf's head in the cycle after its last row
is read. The leaf measures windows against its own registered copy of the
synchronized written count, so it sees a capture close two cycles after the
written count reaches ``p + post``.

The ring is read through the two register stages of its block RAMs, which
the leaf moves in every cycle in which its link can take a beat. During an
event this is every beat the leaf sends, so the leaf addresses each pair two
beats ahead of the beat that carries it. Beats 1 and 2 of an event fill the
two stages with the first two pairs, and between events the stages move on
addresses that are never used. The beats therefore leave in the same cycles
as with a ring read in one cycle.

7.3 Node
--------

A node releases the head event of one child only when that event's key is at
most the other child's bound. Both heads qualify only when one of them is
late, because each child's bound covers the key of its own head, and the
late head then goes first. Equal keys cannot meet at a node, because keys
carry the lane number and one lane has one path. Two records of one cycle on
one lane leave in arrival order. A node finishes an event before it starts
another, and starts the next compare while the last beat of the current
event leaves. A node takes a late event at a child's head without a compare.
It counts an event as released in the cycle its compare selects it. In the
cycle the last beat of its current event leaves, the compare does not
consider the next event of the same child.

7.4 Tree link
-------------

The link between a child and its parent carries the beats shown in the table
below, with a valid and ready handshake, a last flag and a parity flag per
beat. Every link has one register stage. A link that leaves a node also
has a skid buffer, so its ready is a register. A link that leaves a leaf
has none. It takes a beat in the cycle its register empties, so the leaf's
ready follows the node's ready within the cycle.

======  ===============  ====================================================================
Beat    Bits             Field
======  ===============  ====================================================================
0       63:16            timestamp
0       15:11            lane
0       10, 9, 8         late, truncated, short
0       7:0              0
1       63:48            checker ID
1       47:39, 38:31     pre count (0 to 256), post count (0 to 128)
1       30:0             0
2       63:32, 31:0      expected value, actual value
3 on    63:32, 31:0      window word 2n, window word 2n + 1 (0 after the last word)
======  ===============  ====================================================================

The pre and post counts are the numbers of words actually sent, after any
clamping or truncation. An event of n window words takes 3 + ceil(n / 2)
beats. The parity flag of a window beat is set when either word failed its
parity check on the ring read. The parity flag of beats 0 to 2 is zero and
is ignored.

7.5 Drop
--------

A leaf drops its lane when the lane loses alignment, falls silent, or loses
its link clock, or when its enable bit is cleared. Loss of a link clock is
seen in ``core_clk`` by a toggle monitor that finds no edge of the lane
clock's toggle in 1 us. The toggle is made next to the side's clock divider
by a counter without reset, because the lane domain is held in reset while
its clock is absent. The leaf drops within 2 us of the cause.

On a drop the leaf stops taking heartbeats and serves the record entries
already visible. Each is sent when the merge takes it, with its post length
cut to the words written before the stop and the truncated flag set if it was
cut. The stop is the value that the leaf's copy of the written count holds
when the leaf decides to drop, because the copy no longer follows the count
from that cycle until the drop is complete. A rise of the lost level (6.4)
reaches the drop decision at least six core cycles after it reaches the
core's synchronizer, and the copy lags the synchronized count by one, so the
120 ns bound of 6.4 still holds with about five core cycles of margin. For a
silent lane the stop is the drop itself. A
draining leaf serves every record entry the FIFO offers, with a post count of
zero for a record that arrived after the stop. The drop is complete when no
entry is in progress and the FIFO has offered no row for 12 consecutive
cycles. A drop cause that appears after the leaf has asked for its join grant
(7.6) and before F has returned takes effect in the cycle after F returns.
Only then does the bound become infinity. The other lanes are never held
by a dropped leaf beyond the bound of its last visible entry. Because records
enter the FIFO on arrival, a record that arrived intact before the stop is
logged (review item S4 in the review table).

Clearing the enable bit does not stop the lane, which keeps writing entries
while its leaf drains, and the stop is the drop itself, as for a silent
lane. Every record entry that the lane writes while the leaf drains is sent
through the merge with a post count of zero, and a heartbeat entry read while
draining is discarded. The drain of such a lane therefore ends only when the
lane leaves a gap of 12 cycles with no row offered and no entry in progress,
which has no fixed bound while records keep arriving. A short enable pulse
gives one drop, one complete drain and one rejoin, whatever its length.

7.6 Rejoin and late events
--------------------------

When a drop is complete the leaf raises drop done to the lane. A lane that
lost alignment writes nothing into the FIFO from the loss until it is aligned
again and sees drop done, and then starts with its next good heartbeat. A
record that arrives before that heartbeat is lost and counted. A silent lane
keeps its alignment and writes entries as usual. While its leaf is dropped,
a record entry ahead of the first heartbeat entry is discarded and counted,
and its consumed count returned.

The first heartbeat entry H starts the rejoin. A dropped leaf with a
heartbeat entry at its head and no drop cause asks the merge for a join
grant, and reads the entry in the cycle its grant arrives. The request
passes a register beside the leaf and one beside the merge's arbiter, and
the grant a register beside the leaf, so a grant arrives four cycles after
the request at the earliest. The leaf holds the request
until the grant, also when a drop cause appears meanwhile, and then joins as
usual and drops again in the cycle after F returns (7.5). The records behind
H are therefore served and not discarded. A heartbeat entry that reaches the
head of a dropped leaf while a drop cause is present is discarded, and the
next one starts the rejoin. The leaf sends a join token up its path, its first
nibble beside the bound (H, 31). Each node raises the token's value F to the
highest key it has released when the first nibble passes, and from then on
it counts the lane's bound in its minimum. The root returns F to the leaf on
the join return bus. The leaf holds its events until F returns. Events of
the lane with keys at or below F are sent with the late flag and counted.
Later events merge in order.

A token and a returned F each take 16 consecutive cycles, one nibble per
cycle, most significant first (TRC Mismatch Logger Interfaces, section 3.3).
A node compares the token with its copy of the highest key nibble by nibble,
so it needs no 53-bit compare. The leaf reads no FIFO row while its token
leaves, so that the token's source stays still. The merge grants one leaf at
a time, round robin, and at most once in 18 cycles, so tokens leave their
leaves at least 18 cycles apart. Path lengths differ by one level, so no two
tokens meet at a node or on the return bus, and a node holds no token. A
leaf waits 21 cycles at most when it rejoins alone, and 435 cycles (5.8 us)
when every lane rejoins at once.

While F has not returned, the leaf's bound is the key of its head record.
With a late event at its head, the leaf's bound is F. The larger of F and
the key of its last heartbeat is the same, because that heartbeat came
before the head and lies below its key. A leaf publishes its bound (H, 31)
and the first nibble of its join token from registered state, in the cycle
after it reads the heartbeat. A node raises a token to the highest key it
selected before the cycle in which the token's first nibble is in its input
register. Selections that are not late come in key order, so the node keeps
the key of its last such selection as its highest key. Late keys are left
out, because the merge pipeline model shows that they never change the F
returned (TRC Merge Protocol Models, section 4.3).

A late event is the only kind that may appear in the log after an event with
a larger key. The decoder checks that every other event follows its
predecessor in key order.

8. Encoder and Log Format
=========================

8.1 Byte stream
---------------

The encoder turns each event into a self-delimiting run of bytes. Events
follow each other with no padding. All multi-byte fields are big-endian. An
event is an event header, the record, and the window as blocks.

==========  =======  ===========================================================
Field       Bytes    Content
==========  =======  ===========================================================
flags       1        bit 0 late, 1 truncated, 2 short, 3 parity, 4 key event
lane        1        lane number 0 to 23
pre count   2        0 to 256
post count  1        0 to 128
record      1 to 17  control byte and record fields, 8.2
blocks      varies   window words in blocks of up to 64, 8.3
==========  =======  ===========================================================

Bits 7 to 5 of the flags byte are zero. The parity flag is set when any
window word of the event failed its parity check. The word is logged as read.

8.2 Record
----------

Each record field is coded against the same field of the previous record in
the stream. A key event is coded against an all-zero record. The first event of
the stream after a core reset and every 64th event after it are key events,
so a decoder that starts at any slot, as after a session change, can begin at
the next key event. After a spill restart (15.1) the next event that the
encoder takes from the tree is a key event, and the count of 64 starts again
from it.

The control byte holds a 2-bit class for each field: timestamp in bits 1:0,
checker ID in bits 3:2, expected in bits 5:4 and actual in bits 7:6. The field
bytes follow in that order. The timestamp difference is the current
timestamp minus the previous one, as a 48-bit two's complement number. The
other differences are the current value XOR the previous one.

=====  ============================================================
Class  Bytes sent
=====  ============================================================
0      none, the difference is zero
1      1 byte, the difference fits in 8 bits
2      2 bytes, the difference fits in 16 bits
3      the field itself, not its difference: 6 bytes timestamp, 2 ID, 4 expected, 4 actual
=====  ============================================================

For the timestamp, fits means the difference sign-extends from 8 or 16 bits.
For the XOR fields it means the upper bits are zero. The encoder picks the
smallest class that fits, and class 2 for a checker ID that does not fit
in 8 bits.

8.3 Window blocks
-----------------

The window words are cut into blocks of 64, the last block holding the rest.
Each block starts with a header byte. Bit 7 set means raw, bits 5:0 hold the
word count minus one, and bit 6 is zero.

A delta block codes each word against the previous window word of the same
event, word 0 against zero. The chain runs across block boundaries. The difference is the word minus the previous word
modulo 2^32. Words go in groups of four. Each group starts with a control byte
holding a 2-bit class per word, word 0 of the group in bits 1:0, followed by
the words' bytes in order. Class 0 sends no byte (difference zero), class 1
one byte and class 2 two bytes (the difference sign-extends from 8 or 16
bits), class 3 the four bytes of the difference. A last group of fewer than
four words has zero classes in its unused fields.

A raw block sends the words as four bytes each. The encoder sends a block
raw when its delta coding would take as many bytes as the raw words or more.

8.4 Size
--------

The largest event with a 320-word window is 5 header bytes, 17 record bytes
and five raw blocks of 257 bytes, 1,307 bytes in all, within the 1,312 bytes
the requirement allows. With a 384-word window it is 1,564 bytes.

9. Slots
========

9.1 Slot builder
----------------

The encoder's byte stream is cut into slots of 1,024 bytes, a 16-byte header
and 1,008 payload bytes. A slot closes when its payload is full, or
``SLOT_TIMEOUT`` microseconds (75 core cycles each, 1 ms by default, 0 taken
as 1) after its first payload byte was written, whichever is first. A close
that is due waits while all four slot buffers hold closed slots. A closed partial
slot has the unused payload bytes zero. Events span slots freely.

9.2 Slot and log datagram
-------------------------

A log datagram carries exactly one slot as its UDP payload, header first. The
session and the sequence number are written by the transmit path when the
slot is sent, so a resent slot carries the current session. The header fields
are shown in the table below.

=======  ======  ==============================================================
Offset   Bytes   Field
=======  ======  ==============================================================
0        1       type 0x01
1        1       version 0x01
2        2       session
4        4       sequence number within the session
8        2       payload length in bytes (1 to 1,008)
10       2       payload offset of the first byte of the first event that starts here, 0xFFFF if none
12       2       number of event starts in the slot
14       2       flags, bit 0 set when the slot was closed by the timer
=======  ======  ==============================================================

10. Ethernet, Sessions and Credits
==================================

10.1 Framing
------------

The MAC runs 1000BASE-T full duplex over RGMII. Frames are Ethernet II with
IPv4 (no options, don't-fragment set, TTL 64) and UDP. The card checks the
FCS, the destination MAC (its own or broadcast for ARP), the IPv4 header
checksum and the destination IP, and drops and counts everything else. A
frame with RX_ER set or shorter than 64 bytes counts as an FCS error, and
every other frame not taken counts in ``FRAMES_DROPPED``. Among these are an
IPv4 header with options, a fragment (more fragments set or a nonzero offset)
and a frame with a byte other than 0x55 before its 0xD5. A preamble of any
length is accepted, none included. The frame length has no upper limit, and
bytes beyond the IPv4 total length are ignored. A frame of 1,600 bytes whose
IPv4 and UDP lengths cover it therefore holds no datagram of 10.4 and counts
in ``FRAMES_DROPPED``, while one that starts with a valid datagram is taken.
False carrier and in-band status between frames are ignored and not counted.
The UDP checksum is sent as zero and ignored on receive. The card answers ARP
requests for its IP address and sends no other unsolicited frame.

The card's UDP ports are shown in the table below.

======  =================================================================
Port    Use
======  =================================================================
21076   register requests and responses
21077   session open, credits, log datagrams and status datagrams
======  =================================================================

10.2 Sessions
-------------

The host opens a session by sending a session open datagram with a session
number that is nonzero and differs from the card's current one. The card
then takes the session number, takes the host's MAC, IP and UDP port from
the datagram as the log destination, and restarts its sequence numbers so
that sequence 0 is the oldest unacknowledged slot. Every credit, status and
log datagram carries the session. A credit from another session is ignored
and counted, and answered with a status datagram that carries the card's own
session, so a host learns at once that the card restarted. While a session is
open, that datagram goes to the log destination, as every datagram of the
session does, and not to the sender of the credit. A card without a
session (session 0, as after a reset of ``core_clk`` or ``sdram_clk``) has no log
destination, so it sends its status datagrams to the sender of the latest
credit datagram that it received, at that sender's MAC, IP address and UDP
port. Until a credit has arrived after a reset of the transmit path, such a
status datagram is not sent. A reset of the receive path keeps the sender,
and a reset of the receive or the transmit path keeps the log destination of
an open session. On a session open the card sets the session base, the sent
pointer and the replay position to the acknowledged pointer, and the limit to the
acknowledged pointer plus the open's ``limit``. An open that carries session
0 or the card's current session is ignored. The host uses a new session
number for every open and never reopens a number while a datagram of its
earlier use may still arrive. After a reset the card has session 0 and sends
no log datagram until a session is opened. This
closes the restart case of the review table (item S3).

10.3 Credits
------------

The host's credit datagram holds two sequence numbers of the session, the
count of slots received in order (``next``) and the count of slots it can
accept (``limit``). The card keeps four ring pointers: written, sent,
acknowledged and limit. On a credit the card sets acknowledged to ``next`` if
``next`` lies between the current acknowledged pointer and the highest slot
sent in the session, and limit to ``limit``. A resend moves a separate replay
position and never lowers that mark. A credit whose ``next`` lies outside the
range is ignored whole, its limit included, and counted in
``CREDITS_IGNORED``.
The card sends slots while sent is below both written and limit.

The card resends from the acknowledged point when a credit has its resend flag
set, or when slots are unacknowledged and no credit has advanced the
acknowledged pointer for the resend timeout (default 20 ms). The timeout is
counted in whole milliseconds from the start of the wait, which is the last
credit that advanced the pointer, the last resend or the send of the first
unacknowledged slot. The resend comes at least the timeout and at most 1 ms
more after that start. While slots wait for credit, the card sends a status
datagram every status interval (default 1 ms). The interval is counted on a
free-running microsecond count, so the first status datagram of a wait can
come up to 1 us early. The host answers each with a credit, and sends a credit
at least every 10 ms in any case. A credit that arrives while a resend is
under way moves the acknowledged pointer, and the resend continues from the
later of the two points. A slot is overwritten only after it is acknowledged.

10.4 Host datagrams
-------------------

Every datagram starts with a type byte, a version byte (0x01) and a 16-bit
session or tag. The host datagrams are shown in the table below.

======  =============  ============================================================
Type    Name           Fields after the first four bytes
======  =============  ============================================================
0x11    credit         next (4 bytes), limit (4), flags (4, bit 0 resend)
0x12    session open   next (4, 0), limit (4), flags (4, 0)
0x13    register req   count n (1 to 32, 2 bytes), 0 (2), n operations of 8 bytes
======  =============  ============================================================

Credits and session opens go to port 21077 with a UDP length of 24 bytes, and
register requests to port 21076 with 16 + 8n. A datagram of another type, one
whose version, count or length differs from its row and one that arrives at
the other port are not taken, and count in ``FRAMES_DROPPED``.

A register operation is an op byte (0x01 read, 0x02 write), a zero byte, a
16-bit byte address and 32 bits of data. The response (type 0x03) echoes the
tag and count and returns each operation with its status byte in place of the
zero byte (0 done, 1 no such register, 2 read only, 3 lane in reset, see
12.2) and the data read or written. Operations are carried out in order. No register has a read side
effect, so any request can be retried.

The status datagram (type 0x02, 40 bytes) holds, after the first four bytes,
the written, sent, acknowledged and limit pointers as sequence numbers of the
session, the ring fill in slots, the XOFF outputs, the total events logged,
the total events lost and the credits ignored, each 4 bytes. The credits
ignored count from the core reset and continue across a reset of
``sdram_clk``, as ``CREDITS_IGNORED`` does. A ``CLEAR`` clears only the
register.

11. Flow Control
================

Four XOFF outputs each serve a group of six lanes. XOFF for a group is
asserted while any of its lanes has fewer than 96 free ring words or fewer
than 13 free places in its 32-record queue, and XOFF to all groups is asserted
while the spill ring holds at least the raise mark (default 61,440 slots,
60 MiB). The spill part is released when the ring falls below the release
mark (default 49,152 slots, 48 MiB). The thresholds are registers.

The ring threshold gives 64 words for the emulator's halt and 32 words for
the card's own delay from the ring count to the pin. In the 96 words from the
queue count to the halt a lane can send at most ten records (ten words
each), within the 12 free places left when XOFF is asserted.

Open captures are not part of the XOFF condition. During a halt probe words
stop, so an open capture cannot close, and an XOFF held by open captures
could never be released (review item S1). A group's XOFF must be held only by
records that can leave the lane. During a halt every heartbeat carries the
halted cycle, so the merge drains every record ahead of the oldest open
capture of any lane. The records that cannot leave are those behind that
capture. On each lane they begin with a record of the capture's cycle or a
later one, and each of them was written before the capture closes.

Each threshold therefore has an upper limit, derived in the table below from
what a lane keeps once the merge has drained every record that can leave.
The capture closes on its 64th post word, so by the step of section 3.4 a
lane has then written at most 63 + 8 = 71 probe words since its oldest record
that cannot leave. It protects at most 256 + 71 ring words. Records are at
least four probe words apart, so at most 71 / 4 = 17 further records arrive
in that time, and the lane holds at most 18 records that cannot leave. The
lane forms both free counts again in every lane cycle from the returned
consumed count, the position table and the written count. They reach these
figures once the consumed count has crossed, so no pipeline slack is taken
off. The 64 words of the halt and the 32 of the card's delay only bound how
far the ring fills after XOFF is asserted, which sets the default of 96 and
no upper limit.

===================  =======  ==================================  =====
Register             Default  Least free after the drain          Limit
===================  =======  ==================================  =====
``RING_THRESHOLD``   96       1,024 - (256 + 71) = 697 words      697
``QUEUE_THRESHOLD``  13       32 - 18 = 14 places                 14
===================  =======  ==================================  =====

A lane's XOFF request falls once its free words and places reach the
thresholds, so up to these limits the merge always drains enough to release
XOFF. A larger value could hold XOFF, and with it the emulator, for good, so
the register stores it as the limit (section 12). The limits hold for lanes
that keep the step of section 3.4. The defaults hold for a wider step, of
12 probe words in the queue, since XOFF then needs at least 20 records, and
of 609 probe words in the ring.

12. Registers
=============

Registers are 32 bits at word-aligned byte addresses. Reads return zero in
unused bits, and writes to them are ignored. The map is shown in the table
below. RW registers take effect in the cycle after the write reaches the
register bus, and in the lane domains within 1 us.

=======  ====================  ====  ==========  ==================================================
Address  Name                  Type  Reset       Content
=======  ====================  ====  ==========  ==================================================
0x0000   ``ID``                RO    0x54524331  card identifier
0x0004   ``VERSION``           RO    build       image version
0x0008   ``CONTROL``           RW    0x0         resets: bit 0 lane A, 1 lane B, 2 SDRAM, 3 TX
0x000C   ``STATUS``            RO    --          see the STATUS table below
0x0010   ``PRE_LENGTH``        RW    256         pre window, 0 to 256, bits 8:0
0x0014   ``POST_LENGTH``       RW    64          post window, 0 to 64, bits 7:0
0x0018   ``LANE_ENABLE``       RW    0xFFFFFF    bit per lane, 0 drops the lane
0x001C   ``XOFF_ENABLE``       RW    0xF         bit per XOFF output
0x0020   ``RING_THRESHOLD``    RW    96          free ring words for XOFF, 0 to 697
0x0024   ``QUEUE_THRESHOLD``   RW    13          free record places for XOFF, 0 to 14
0x0028   ``SPILL_RAISE``       RW    61440       slots for XOFF on, bits 31:0
0x002C   ``SPILL_RELEASE``     RW    49152       slots for XOFF off, bits 31:0
0x0030   ``SLOT_TIMEOUT``      RW    1000        partial slot close, us, bits 15:0
0x0034   ``RESEND_TIMEOUT``    RW    20          ms, bits 31:0
0x0038   ``STATUS_INTERVAL``   RW    1000        us, bits 31:0
0x0040   ``CARD_IP``           RW    0xC0A80132  card IPv4 address
0x0044   ``CARD_MAC_HIGH``     RW    0x0000020A  address bits 47 to 32, in bits 15:0
0x0048   ``CARD_MAC_LOW``      RW    0x54524300  bits 31 to 0
0x0050   ``COUNTER_CLEAR``     WO    --          write 1 to clear: bit 0 lane, 1 global
0x0060   global counters       RO    0           section 13
0x0100   lane counters         RO    0           lane n at 0x0100 + 0x40 n
0x0800   ``FLASH_CONTROL``     RW    0           section 14, bits 1:0
0x0804   ``FLASH_ADDRESS``     RW    0           byte address, bits 23:0
0x0808   ``FLASH_STATUS``      RO    0           busy, error, region fault
0x0900   flash page buffer     RW    0           256 bytes
0x0FFC   ``RELOAD``            WO    --          0x52454C44 drives PROGRAMN
=======  ====================  ====  ==========  ==================================================

The ``STATUS`` bits are shown in the table below.

=====  ==============================
Bit    Meaning
=====  ==============================
0      PLL 1 locked
1      PLL 2 locked
2      link clock A present
3      link clock B present
4      RXC present
8:5    XOFF outputs 0 to 3
9      session open
=====  ==============================

A value above 256 in bits 8:0 of ``PRE_LENGTH``, or above 64 in bits 7:0 of
``POST_LENGTH``, is stored as 256 or 64. The bits above are ignored, so a
write of 0x1000 stores 0. A ``RING_THRESHOLD`` above 697 or a
``QUEUE_THRESHOLD`` above 14, compared on the whole 32-bit value, is stored
as that limit. The limits of the thresholds are derived in section 11. The
spill marks take effect as at most 131,071 slots, and ``RESEND_TIMEOUT`` and
``STATUS_INTERVAL`` as at most 65,535. A read of a write-only register
returns 0 with status 0, and an operation byte other than 0x01 or 0x02 gets
status 1. A write to ``RELOAD``
of any value other than 0x52454C44 is ignored.

The flash registers work as shown in the table below.

=================  ==================================================================
Register           Use
=================  ==================================================================
``FLASH_CONTROL``  write 1 to read 256 bytes into the page buffer, 2 to erase the
                   64 KiB sector or 3 to program the page. Only bits 1:0 are kept,
                   so 7 programs the page and 4 starts nothing. A read returns the
                   last operation started.
``FLASH_STATUS``   bit 0 busy, bit 1 error (a flash register written while busy, the
                   write is ignored), bit 2 region fault; bits 1 and 2 clear on the
                   next accepted start
=================  ==================================================================

A length written while captures are open applies to records that arrive
afterwards. Each capture keeps the lengths latched on its arrival, and
descriptors keep record order.

12.1 Lane chains
----------------

The register unit reaches the lanes through one chain of registered stages
per side. Side A's chain serves lanes 0 to 11 and side B's lanes 12 to 23.
A chain runs from the register unit through two pass stages to the register
slice inside its first lane, from slice to slice, and back to the register
unit through three pass stages. Every stage is a register with a registered
ready, and the register unit takes every slot that returns, so a slot never
waits in a stage.

The register unit issues one slot per cycle into each chain. A slot carries
the next position of both counter sweeps of section 13 and at most one
register request with a 4-bit tag. The slice of the addressed lane writes
its answer and status into the slot, which returns with its tag. Writes to
offsets 0x00 to 0x34 of a lane block and reads of ``LANE_STATE`` go to the
lane. The other reads of those offsets are served from the counter RAM of the
register unit (section 13). Offsets 0x38 and 0x3C of a lane block, like every
address that is not word aligned, answer reads and writes with status 1.

A lane operation is answered within the number of core cycles shown in the
table below, counted from the cycle in which its operation word is taken to
the first cycle in which its answer is offered.

==========================================  ======
Step                                        Cycles
==========================================  ======
operation word, data word, issue decision   3
head register of the chain                  1
pass stages towards the lanes               2
lane slices                                 12
pass stages back                            3
answer taken                                1
total, any lane of a running side           22
lane of a side in reset                     3
==========================================  ======

Operations are carried out in datagram order, and the register unit holds at
most one lane request at a time. It takes only the returning slot whose tag
matches the request that it waits for. A request with no answer after 64
cycles is answered as a lane in reset, with status 3 and, for a read, data 0.
While the chain runs this cannot happen, because every slot returns after 18
stages.

``PRE_LENGTH``, ``POST_LENGTH``, ``RING_THRESHOLD``, ``QUEUE_THRESHOLD`` and
``LANE_ENABLE`` are held in the register unit and follow a settings chain
along the same stages, one register per stage, so that each lane holds its
own copy. A slice crosses the lengths and thresholds to the lane clock
through its own handshake, which requests continuously. Its lane's
``LANE_ENABLE`` bit stays in ``core_clk`` and goes from the slice to the
lane's merge leaf. A new value reaches the last slice of a side 14 cycles
after the write, and its lane clock within two round trips of the slice's
handshake after that, well inside the 1 us of the register map.

12.2 Lanes in reset
-------------------

A lane counts as in reset, for the register unit, from the cycle in which
the core side starts the reset of its lane domain (a ``CONTROL`` bit or a
lost link clock) until the lane reset has been released and seen through a
three-flop reset synchronizer in ``core_clk``. The register unit keeps this
flag for each side, and each slice keeps it for its own lane. A request to a
lane of a side in reset is answered by the register unit at once and never
enters the chain. A request that reaches a slice whose lane is in reset is
answered there. No request waits for a lane clock, so a side without a link
clock cannot delay a request to the other side or to any other unit. The
answers are shown in the table below.

=================================  ======================  ======================
Operation                          Lane running            Lane in reset
=================================  ======================  ======================
read of ``LANE_STATE``             status 0, the state     status 3, data 0
write to a lane block              status 2, data echoed   status 3, data echoed
read of a lane counter             status 0, the counter   status 0, the counter
=================================  ======================  ======================

Counter reads keep status 0 because the 32-bit counters survive a lane
reset (section 13). The settings handshake of a slice is held in reset by the same
flag, so it accepts nothing while either of its domains is in reset, and the
lane holds the reset values of the settings until the first transfer after
the release.

13. Counters
============

Counters are 32 bits and wrap. The global counters are shown in the table
below. Addresses from 0x0088 to 0x00FC answer with status 1.

=======  ========================  ===================================================
Address  Name                      Counts
=======  ========================  ===================================================
0x0060   ``EVENTS_LOGGED_TOTAL``   events written by the encoder
0x0064   ``EVENTS_LOST_TOTAL``     sum of the lanes' ``EVENTS_LOST``
0x0068   ``SLOTS_WRITTEN``         slots written into the spill ring
0x006C   ``SLOTS_SENT``            log datagrams sent
0x0070   ``SLOTS_RESENT``          log datagrams sent again
0x0074   ``SLOTS_LOST``            slots lost on a reset of ``sdram_clk``
0x0078   ``CREDITS_IGNORED``       credits out of range or of another session
0x007C   ``FRAMES_DROPPED``        received frames not taken
0x0080   ``FCS_ERRORS``            received frames with a bad FCS or RX_ER
0x0084   ``RING_FILL``             slots held in the ring, a level that is never cleared
=======  ========================  ===================================================

``SLOTS_WRITTEN`` counts slot write requests to the SDRAM. ``SLOTS_RESENT``
counts reads of any slot other than the oldest slot not yet read since the
last reset of ``sdram_clk``, which includes the replay after a session open.
``SLOTS_WRITTEN``, ``SLOTS_RESENT`` and ``CREDITS_IGNORED`` continue across a
reset of ``sdram_clk``, ``FRAMES_DROPPED`` and ``FCS_ERRORS`` across a reset
of ``rx_clk``, and ``SLOTS_SENT`` across a reset of ``tx_clk``. The lane
counters of each lane follow at its base address. The 32-bit counters are
cleared only by the core reset or a ``CLEAR``.

The counts behind these six counters are kept in their own domains and are
cleared only by the core reset, through a reset synchronizer in that domain,
as are the source sides of the Gray crossings that carry five of them to
``core_clk``. A domain reset clears the pulses that step a count but never
the count, so whatever the length of the reset, even one too short for
``core_clk`` to see, the statistics engine sees only increments, each taken
modulo 256. Each pulse passes one flip-flop of the count's own reset before
it steps the count, so a pulse that the domain reset cuts at a clock edge
steps the count whole or not at all. The credits ignored reach ``core_clk``
in the spill snapshot as a 32-bit count, and a value below the last one
taken is skipped there, so a snapshot cut by an SDRAM reset can never show
as a wrap.

The small lane-domain counts restart from zero with a lane reset.
The register slice holds its synchronized copy of them from the freeze of
section 15 until each count has been polled once and the core side has seen
the clear, so the polls take every count made before the freeze. The next
poll of each count after that is marked, and the statistics engine takes its
last count as zero. A mark that is still owed when the next lane reset
freezes the copy stays, because the count held then is also counted from
zero. Every count needs an aligned lane, and a lane retrains
for more than 2,560 lane cycles after its reset, so no count moves more than
half its range before that poll. A lane domain reset or a clock stop is
counted in ``DROPS``, not in ``ALIGNMENT_LOSSES``. Every leaf leaves a core
reset joined and drops at once, because its link clock is not yet reported
present, so ``DROPS`` reads 1 for every lane after a core reset. Lane
counters count in the lane domain in small Gray counters, which the lane's
register slice synchronizes to ``core_clk``. The statistics engine polls them through the lane chain of
section 12.1 and adds them into 32-bit counters in RAM. Each lane counter is
polled once in every 192 core cycles, and a counter read returns the value
written at its next poll, within 200 core cycles. A poll result reaches the
engine 19 cycles after the poll is issued, having sampled its lane 5 to 16
cycles before. The global counters are updated at the same rate, and the
totals in the status datagram lag by at most 400 core cycles plus those 19. The lane counters are shown in the table below,
each at its offset from the lane's base.

======  ======================  ======  ==================================================
Offset  Name                    Domain  Counts
======  ======================  ======  ==================================================
0x00    ``EVENTS_SEEN``         lane    records with a good CRC
0x04    ``EVENTS_LOGGED``       core    events of the lane written by the encoder
0x08    ``EVENTS_LOST``         lane    records lost with 32 outstanding or before rejoin
0x0C    ``EVENTS_LATE``         core    events sent with the late flag
0x10    ``EVENTS_TRUNCATED``    core    events sent with the truncated flag
0x14    ``CRC_ERRORS``          lane    records with a failed CRC
0x18    ``CODE_ERRORS``         lane    code and disparity errors
0x1C    ``HEARTBEAT_ERRORS``    lane    heartbeats with a failed CRC-8
0x20    ``ALIGNMENT_LOSSES``    lane    times alignment was lost
0x24    ``DROPS``               core    times the leaf dropped
0x28    ``RING_OVERRUNS``       lane    probe words not written, 5.5
0x2C    ``PARITY_ERRORS``       core    window words with bad parity, one pulse per word
0x30    ``LANE_STATE``          --      bits 3:0 aligned, lost, silent, training, bit 4 draining or dropped,
                                        bits 11:5 DELAYF tap in use (6.4)
0x34    ``EVENTS_DISCARDED``    core    record entries discarded while dropped, 7.6
======  ======================  ======  ==================================================

A lane-domain counter is polled every 192 core cycles, and with the
synchronizer's own cycle two polls are at most 193 core cycles or 258 lane
cycles apart. Its Gray count must move at most half its range between two
polls, so a counter of w bits may take at most 2^(w-1) pulses in 258 lane
cycles. The widths and the bounds they rest on are shown in the table below.
Good records rest on the four probe words between records (3.2). Failed
records do not, because a bit error can turn any word into a record start,
so they rest only on the six words of a record.

=====================  ====  ============  ========  ===========================================
Counter                Bits  Spacing       Per poll  Bound
=====================  ====  ============  ========  ===========================================
``EVENTS_SEEN``        3     100 cycles    3         ten words from record to record
``EVENTS_LOST``        3     100 cycles    3         a lost record is a good record
``CRC_ERRORS``         4     60 cycles     5         six words of a record
``CODE_ERRORS``        5     10 cycles     16        the 16th error word in 256 loses alignment
``HEARTBEAT_ERRORS``   5     20 cycles     13        two words of a heartbeat
``ALIGNMENT_LOSSES``   2     2,560 cycles  1         retraining takes more than 256 words
``RING_OVERRUNS``      6     10 cycles     26        one probe word in ten lane cycles
=====================  ====  ============  ========  ===========================================

In simulation every lane stops the run when two pulses of one counter come
closer than the table allows, and every slice stops it when a count moves
more than half its range between two polls or when two polls are more than
192 cycles apart.

The core-domain lane counters step small counters in each lane's slice,
which the scan samples every 24 cycles. Their widths, shown in the table
below, hold only while the pulses of one lane keep the spacing given.

=====================  =====  ==========================
Counter                Bits   Pulses at least this apart
=====================  =====  ==========================
``EVENTS_LATE``        4      3 cycles
``EVENTS_TRUNCATED``   4      3 cycles
``DROPS``              3      4 cycles
``PARITY_ERRORS``      5      1 cycle
``EVENTS_DISCARDED``   3      5 cycles
=====================  =====  ==========================

In simulation every slice stops the run when a pulse breaks its spacing, when
a counter would wrap between two samples, or when two samples are more than
24 cycles apart.

Events seen less events logged, lost and discarded is the number of events
in flight, which is zero when the lanes are idle and the tree is empty,
apart from a record cut by a link clock stop (section 15). A clear and an
increment of the same counter in the same cycle leave the counter at the
increment, so no event is missed by a clear. A clear of the lane counters takes
effect at each counter's next poll, within 256 cycles, and a clear of the
global counters in the cycle after the write. Increments still in a
synchronizer when it takes effect count after it.

14. Flash and Reload
====================

The configuration flash holds 16 MiB. The layout is shown in the table
below.

===============  =============  =======================================
Address          Size           Content
===============  =============  =======================================
0x000000         0x700000       update image
0x700000         0x700000       golden image
0xFFFF00         0x100          jump table
===============  =============  =======================================

The device boots the update image and falls back to the golden image when the
update fails its CRC, as set up by the jump table (ECP5 sysCONFIG Usage Guide,
dual boot). Both images carry a next boot address of 0, so a reload always
starts from the update. The image set is built by ``make flash-image``, which
places the golden image with ``ecpmulti`` (TRC Mismatch Logger Flash Image
Set). The flash controller
reaches the flash through USRMCLK after configuration. It reads, erases 64 KiB
sectors and programs 256-byte pages, and only erases and programs addresses
below 0x700000. A request outside that region sets the region fault bit and
does nothing. The controller sends the commands 03h (read), 06h (write
enable), D8h (64 KiB sector erase), 02h (page program) and 05h (read status),
each with its own chip select. An erase or program is 06h and then D8h or
02h, after which 05h is repeated until the write-in-progress bit is clear. A
write of 0x52454C44 to ``RELOAD`` drives PROGRAMN low for 1 us after the
register response has been sent.

An update is loaded as follows. The host erases the 64 KiB sectors of
the update region that the new image needs, programs it in 256-byte pages
through the page buffer, reads every page back and compares it, and only then
writes ``RELOAD``. Byte 4n of a page is bits 31:24 of page buffer word n and
byte 4n + 3 its bits 7:0. An update interrupted at any step leaves an image that
fails its CRC, so the device boots the golden image, which the controller can
never erase. The field update of section 18 keeps this layout.

15. Resets
==========

Each domain has its own reset, asserted asynchronously and released
synchronously. The sources and effects of each are shown in the table below.
While either side of a crossing is in reset, the other side's port accepts
nothing.

==============  ====================================  ===================================================================================
Domain          Source                                What is lost and how it is counted
==============  ====================================  ===================================================================================
``lane_a_clk``  link clock A lost, ``CONTROL`` bit 0  alignment, a record being received, open windows are cut and counted as truncated, the FIFO is drained and flushed, see below
``lane_b_clk``  link clock B lost, ``CONTROL`` bit 1  the same for lanes 12 to 23
``core_clk``    PLL 1 lock, power on                  everything, because it also resets every other domain
``sdram_clk``   PLL 2 lock, ``CONTROL`` bit 2         the ring and what the slot builder holds, and the session is closed, see 15.1
``tx_clk``      PLL 1 lock, ``CONTROL`` bit 3         the datagram being sent, which is resent from the acknowledged point
``rx_clk``      PHY RXC lost, PHY reset               the frame being received and the requests not yet read whole, repaired by the next credit or request retry
==============  ====================================  ===================================================================================

The core reset is also a source of every other domain's reset. It cuts every
event in the merge tree. A leaf returns a record as consumed when the last
beat of its event leaves the leaf, so the records of events cut in the tree
have already been returned. They are lost without a count, because the core
reset also clears the lane domains and every counter. Up to the reset, a
lane can therefore have more records returned as consumed than logged or
discarded, by at most the number of its events in the tree. A lane domain
reset is held while the side's edge clock is restarted, about 160 ns after
the link clock returns.

While a lane side is in reset and its link clock is present, its two XOFF
outputs are asserted, so that the emulator halts instead of sending records
that the side cannot take. This covers a reset by ``CONTROL`` and the
restart after the link clock returns. XOFF follows the start of the side's
reset, the hold, in the next core cycle, and is released within 4 core cycles
after the side's lanes leave reset, because the XOFF registers are in
``core_clk`` and see the side's reset through a two-flop synchronizer. A side whose link clock is
absent does not assert XOFF for its reset, because a halt would stall the
other side for as long as the clock is away. The emulator then sends into
lanes that are dropped (section 7.5), and the host sees the clock as absent
in ``STATUS`` and the drops in ``DROPS``. During a core reset every XOFF
output is deasserted. ``XOFF_ENABLE`` applies in every case.

While ``CONTROL`` bit 3 is set, the register bus carries out every request
and drops its response whole, and a response in progress when the bit is set
loses its remaining words. The response of the request that clears the bit is
dropped too. After the bit is cleared the next response waits for the
response FIFO to leave reset and is written in the first cycle it accepts.
``SLOTS_SENT`` continues across a reset of ``tx_clk`` (section 13). A ``RELOAD`` whose
response is dropped this way reloads at once.

A register request to a lane whose lane domain is in reset is answered at
once with status 3, as section 12.2 sets out, and never waits in a lane
chain.

A crossing resets both of its sides from the AND of the two domain resets.
A reset of either side clears the other side's port as it asserts, and each
side is released by a synchronizer in its own clock. The Gray crossings of
the counts of section 13 are the exception, because both of their sides
follow only the core reset. The domain resets reach
each unit through a tree of registered stages, and a crossing takes the final
stages of its own unit (TRC Mismatch Logger Clock and Reset Plan, section
5.1). The side released first may accept transfers for up to four cycles of
the far clock before the far side leaves reset. Such a transfer is held and
delivered after the release, and is not lost. A handshake source is not ready
while its own side is in reset.

A lane domain reset clears the whole lane, its FIFO row pointer, record count,
written count ``w`` and lane counters included, and the lane FIFO and the
ring are flushed on both sides in this order:

1. The core starts the reset with a register, the hold, which is the reset
   seen by the register unit (12.2) and by XOFF. The lane sees the hold
   through a two-flop synchronizer and from then on takes no entry into its
   FIFO. A record that arrives after that is counted as seen and lost.
2. ``LANE_STOP_CYCLES`` (32) core cycles after the hold, when every entry
   taken before it is visible to the core, the freeze falls, and the clear
   of the lane domain follows one core cycle later. From the first core
   edge after the freeze, the core's copies of the row pointer, the written
   count and the lane counters hold, with values from before the clear.
3. The leaf drops the lane and drains the entries that the frozen row
   pointer shows, with post lengths cut at the frozen written count
   (7.5).
4. When the freeze has lasted four core cycles, no whole entry is left and
   the leaf holds no record, the core side is flushed in one cycle: its read
   pointer and returned counts restart from zero, an entry that the copy
   showed only in part is dropped, and the copies follow the lane again.
5. The lane writes neither the ring nor the FIFO until the drop done that
   follows, which the core sends once the leaf has been dropped for 16
   cycles with no row offered. After it the lane starts with its next good
   heartbeat, as after any drop (7.6).

Every record that the lane counts as seen before the freeze is therefore
logged or counted as lost, and a lane reset loses without a count only the
record being received when the clear comes. The frozen copies show the lane as it was
two core cycles before the freeze, so the counts that the lane makes from
then to the clear, three core cycles, are lost, a record counted there as
seen and lost included. A link clock that stops while an entry is being
committed or published leaves that entry invisible, and its record counted
as seen and neither logged nor lost, which is the one exception to the
balance of section 13. A lane reset that starts before the drop done of the
previous one finds the lane empty and waits again for the leaf without a
drain.
A reset that has started runs to its clear, so the hold lasts at least
``LANE_STOP_CYCLES`` + 2 core cycles, and the clear is asserted before the
side's edge clock restarts. The other FIFOs are flushed on both sides when
either side resets. Each port takes its ready from the final reset
stage of its own unit and accepts nothing while that stage is asserted. It
accepts again in the first cycle after that stage and the reset of the far
side have both been released. The testbench checks each port in that cycle,
and fails a port that is ready in the cycle before.

15.1 SDRAM domain reset
-----------------------

A reset of ``sdram_clk`` empties the spill ring. The ring pointers and the
session restart at zero, and the input FIFO is flushed on both sides. The
reset reaches ``core_clk`` through a two-flop synchronizer and one register,
whose output is the core-side reset of the input FIFO. Its first cycle gives
the spill restart, a one-cycle pulse to the encoder and the slot builder. The
SDRAM side of the input FIFO is released only after its core side, so it never
sees a write pointer from before the flush.

The slot port closes as soon as ``CONTROL`` bit 2 is set, one ``core_clk``
cycle before the reset asserts. A PLL 2 lock loss is not announced, and
the port then closes two or three ``core_clk`` cycles after the reset asserts.
The beats taken in those cycles belong to the slot that the reset cuts. The
port opens again when the core-side reset ends, at the earliest in the second
cycle after the restart pulse, so no beat from before the restart is taken
into the new ring.

On the spill restart the slot builder drops its closed slots, its open slot
and the slot that it is passing to the spill manager. When the spill manager
has already taken part of that slot, the builder sends the remaining beats as
zero, and the spill manager takes and drops them. The builder then drops every
byte beat from the encoder up to the first byte of a key event, which begins
a new slot at payload offset 0. The encoder makes the next event that it takes
from the tree a key event, so events already in its buffer are dropped by
the builder unless one of them is a key event. A slot item that is passing to
the transmit path when the reset asserts is cut, and the MAC drops it when the
next item starts. What is lost is shown in the table below.

============================================================  ======================
Held at the reset                                             Counted in
============================================================  ======================
slots in the ring not acknowledged, slots in the input FIFO   ``SLOTS_LOST``
slot cut in transfer to the spill manager                     ``SLOTS_LOST``, one
slots and bytes of the slot builder                           ``EVENTS_LOGGED`` only
events of the encoder ahead of the next key event             ``EVENTS_LOGGED`` only
============================================================  ======================

``SLOTS_LOST`` adds the slots accepted from the slot builder since the last
SDRAM domain reset less the last acknowledged pointer seen in ``core_clk``,
plus one for a slot cut by the reset. It is added in the cycle after the
restart pulse, when the slot port and the pointer snapshot are both frozen.
A snapshot is used three cycles after it arrives and only while the core side
of the input FIFO is up, because a snapshot cut by the reset can arrive
cleared before the synchronizer has seen the reset. A slot acknowledged
within one snapshot period and those three cycles (about 13 cycles, taken as
1 us by the testbench) before the reset can therefore be counted as lost. The
events of every dropped slot or byte stay counted in ``EVENTS_LOGGED``,
because the encoder wrote them, so the number of events that the host lost is
``EVENTS_LOGGED_TOTAL`` less the number it decoded.

The card's session is 0 after the reset, so a credit of the old session is
ignored, counted in ``CREDITS_IGNORED`` and answered as in 10.2, and the host
opens a new session. ``SLOTS_LOST`` shows the host that slots were lost. The
old session ends with the last slot that the host received in order. The slots
it received and had not acknowledged still decode, although ``SLOTS_LOST``
counts them, and an event that is not complete in them is lost. Sequence 0 of
the new session is the first slot written after the reset. It begins with a
key event at payload offset 0, so every slot of the new session decodes.

16. Clock Crossings
===================

Every crossing uses one of the methods shown in the table below.

============  ============  =======================================  =======================================
From          To            Signal                                   Method
============  ============  =======================================  =======================================
lane          core          FIFO entries                             EBR FIFO, Gray row pointer
lane          core          written count                            16-bit Gray count, two flops
lane          core          window words                             dual-clock ring, ordered by the entries
core          lane          consumed records                         Gray count, two flops
core          lane          lengths, thresholds, drop done           request and acknowledge handshake
sdram         core          XOFF from spill ring                     level, two flops
lane          core          XOFF group requests, side reset          level, two flops
lane          core          status, clock toggle                     level, two flops, toggle monitor
lane          core          lane counters                            Gray counts of 2 to 6 bits, two flops
core          sdram         slots                                    asynchronous FIFO
sdram         tx            slot data, status                        asynchronous FIFO
rx            sdram         credits, session open                    handshake
core          sdram         spill marks, resend and status timers    request and acknowledge handshake
sdram         core          fill, session, acknowledged pointer      handshake snapshot
sdram         core          slots written and slots resent           8-bit Gray counts, two flops
rx            core          frames dropped and FCS errors            8-bit Gray counts, two flops
tx            core          slots sent and responses sent            8-bit Gray counts, two flops
sdram         core          spill restart, input FIFO core reset     two flops and a register
rx            core          register requests                        asynchronous FIFO
core          tx            register responses                       asynchronous FIFO, whole responses
rx            tx            ARP replies                              handshake
rx            tx            sender of the latest credit              handshake
core          lane          released heartbeats                      toggle, two flops
lane          core          DELAYF tap                               handshake snapshot, always requesting
core          link clock    ECLKSYNCB stop and CLKDIVF reset         stopped-clock start sequence
lane          core          lane reset seen by the register chain    reset synchronizer, core hold asserts
every domain  every domain  reset release                            reset synchronizer
============  ============  =======================================  =======================================

The spill manager finds the whole slots in its input FIFO from bits 9 to 7
of the write pointer that the FIFO itself has synchronized to ``sdram_clk``.
Every slot fills exactly 128 entries, so a slot is seen only when its last
beat can be read, by the same Gray pointer that orders the FIFO's reads.

17. Rate Budget
===============

The requirement states its rates for incompressible windows. The budget for
each stage is shown in the table below, with the arithmetic behind it.

==================  ====================================================  ==================  ===========
Stage               Arithmetic                                            Load                Capacity
==================  ====================================================  ==================  ===========
lane                400 Mb/s / 10 bits x 4 symbols                        --                  10 M words/s
tree                163 beats x 120,000 /s                                19.6 M beats/s      75 M beats/s
encoder input       248 cycles per full event at most                     120,000 events/s    302,000 events/s
Ethernet payload    125 MB/s x 1,008 / 1,090                              78.4 MB/s steady    115.6 MB/s
SDRAM               burst writes 159.3 MB/s + reads 101.6 MB/s            260.9 MB/s          380 MB/s
spill ring          (156.8 - 100) MB/s x 1,024 / 1,008 for 1 s            55.1 MiB            60 MiB
==================  ====================================================  ==================  ===========

A full event is 1,296 bytes and encodes to at most 1,307. At 60,000 events a
second that is 78.4 MB/s, and at 120,000 it is 156.8 MB/s. A log frame on the
wire is 1,090 bytes: preamble 8, Ethernet header 14, IPv4 20, UDP 8, slot
1,024, FCS 4 and gap 12. The host is taken to drain 100 MB/s of payload during
the burst, which is the requirement's figure. The SDRAM moves 256-word bursts as BL8
commands with the next activate hidden behind the current burst. A burst
costs 256 cycles when streaming, 258 between two reads, CAS latency more from
write to read and one more than that from read to write. A refresh costs 10
to 13 cycles in every 7.8 us (1.3 to 1.6 percent). The worst case, writes and
reads alternating, was measured at 262.9 cycles per burst with refresh
(``make spill-test``), which gives 389 MB/s. The budget below assumes 380 MB/s. The load is 69 percent
of that and 65 percent of the 400 MB/s peak, inside the requirement's 70
percent. The requirement's own figures are 156 MB/s in, 256 MB/s of SDRAM
traffic and 56 MB of ring, which agree with these within rounding.

A cluster of 24 full events arriving together takes 24 x 163 = 3,912 cycles,
52.2 us, to pass the root. Its records' windows close 6.4 us after the
records, so the last leaves 58.6 us after its record, within the ring's
retention of 1,024 - 256 - 96 = 672 words (67.2 us). A silent lane that holds
the merge is dropped 12.8 + 2 = 14.8 us after its last word, which gives 64.6
us for the last event, still within 67.2 us.

18. Field Update
================

The field update adds per-checker suppression filters and post windows of up
to 128 words. It keeps the pins, clocks, rings and flash layout, and grows the
capture and encoder units by at most a tenth. The formats above already carry
post counts up to 128 and the tree link carries 8 post-count bits.

At 128 post words an event is 195 beats and encodes to at most 1,564 bytes. A
cluster of 24 takes 62.4 us after the windows close at 12.8 us, so the last
events leave 75.2 us after their records, past the 67.2 us retention. XOFF is
then raised on the last lanes, which the emulator honours, so nothing is lost.
A one-second burst at 120,000 events a second brings 187.7 MB/s, gains 87.7
MB/s in the ring and reaches the 60 MiB mark after 0.72 s, after which XOFF
holds the emulator.
