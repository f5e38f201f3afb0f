.. ===========================================================================
.. design_review.rst
.. Review findings, fixes and their coverage
.. ===========================================================================

==========================
TRC Design Review Findings
==========================

1. Scope
========

The architecture was reviewed against the requirements before design work
started, by working concrete cases through it and recomputing its budgets.
Items R1 to R12 are the faults found in that review. Items S1 to S4 come from
a second review of the plan, and items M1 onwards were found while the
specification and its models were written. Items P1 to P5 come from the
review of the physical architecture that followed the first routed runs, and
items P6 to P8 from the review of the reset tree and the merge node changes
that followed it. Items P9 onwards come from the review of the split of each
reset into a clear and a release (TRC Mismatch Logger Clock and Reset Plan,
section 5.1), which was made on a proposal that cleared every flip-flop from
its domain's synchronizer. Items P18 onwards come from the review of the lane
restart, in which a lane reset clears the lane's pointers and counters and
the lane FIFO is drained and flushed (TRC Mismatch Logger Specification,
section 15). Items P25 onwards come from the review of the timing changes
that registered the join request and grant, the lane FIFO offer, drain test
and write port, the leaf's link and parity count, the counter read decode,
the spill limit test and the MAC's crossing resets. Items P30 onwards come
from the review of the MAC data registers that lost their clears, the
handshake built without ``DATA_CLEAR``, the receive takes decided a cycle
early and the registered transmit item ready (MAC Enable Paths Run Record).
Item P35 comes from the review of the transmit frame fields that lost their
hold (Transmit Field Enables Run Record), and items P36 and P37 from a second
review of that change by cases worked through the RTL.
Each row gives the
failing case, its severity, the fix or the reason for none, and the test or
run that covers it. A cover marked open is not yet in place and is listed
in the known issues of the README.

2. Findings
===========

The findings are listed in the table below. Severity is serious where events
are lost or misordered without notice and moderate where the card stalls,
wastes margin or reports wrongly.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 31 20

   * - Item
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R1
     - A stuck checker fires every cycle, one record in every 10 lane words.
       The lane FIFO fills in about 190 us while the ring mark is never
       reached, so records are lost.
     - serious
     - XOFF on fewer than 16 free places in the 32-record queue, and a
       record that finds no place is counted lost (specification 5.4, 11).
     - model test of the stuck-checker case, testbench stuck-checker case
   * - R2
     - A rejoining leaf publishes its bound while the root still uses
       infinity for it through the link registers, so an earlier record of
       the lane leaves after a later one with no late flag.
     - serious
     - Join token beside the bound through the same link registers, value F
       returned, keys at or below F late (specification 7.6).
     - merge pipeline model, with the token removed as the counterexample;
       testbench rejoin
   * - R3
     - Link clock A stops with a complete event waiting in the lane FIFO and
       the lane-side reset flushes both sides of the FIFO.
     - serious
     - Only the lane side is reset, and the row pointer, record count and
       written count keep their values (specification 15).
     - model clock-stop case, testbench clock-stop case
   * - R4
     - After realignment a record 50 words in takes a 256-word pre window,
       206 words of it from before the drop.
     - serious
     - Pre length clamped to the words written since alignment, short flag
       (specification 5.2).
     - model realign case, lane unit testbench
   * - R5
     - The host's only credit is lost while nothing is unacknowledged, and
       the stream stops for good.
     - serious
     - Status datagram every status interval while slots wait, host credit
       at least every 10 ms (specification 10.3).
     - credit model with lossy channel, testbench credit-loss case
   * - R6
     - The emulator halts after a record at cycle H, and heartbeat bounds
       (H, lane) hold the record for the whole halt.
     - serious
     - A heartbeat gives the bound (H, 31) (specification 7.1).
     - merge messages model halt, model halt case, testbench halt
   * - R7
     - The post length is written between two close records and the later
       record's descriptor passes the earlier one.
     - serious
     - Lengths latched on arrival, entries committed in arrival order
       (specification 5.2).
     - model length-write case, testbench length-write case
   * - R8
     - A heartbeat above the second of two open captures is released between
       their descriptors, so the second record is passed by other lanes.
     - serious
     - Records enter the FIFO on arrival, so a heartbeat can never precede
       an earlier record (specification 5.2, 5.3).
     - model two-open case, merge messages model
   * - R9
     - The consumed address crosses as Gray code but jumps by a whole
       window, so up to 444 words are read wrong.
     - moderate
     - A consumed-record count that steps by one crosses instead
       (specification 6, 16).
     - crossing list, rate run with no spurious XOFF
   * - R10
     - Under steady light traffic the partial-slot timer restarts on every
       byte and the first event waits 91 ms.
     - moderate
     - A slot closes 1 ms after its first payload byte (specification 9.1).
     - model light-traffic case, encoder unit testbench timer case
   * - R11
     - A 128-word post window breaks the retention and burst budgets.
     - moderate
     - The update's limits are derived now, with XOFF taking the excess
       (specification 18).
     - update rate run, open
   * - R12
     - A silent lane can not be dropped within 10 us with a 256-word limit,
       and events held behind it outlast the ring.
     - serious
     - Heartbeats every 64 words, silent limit 128 words, drop within 2 us,
       retention 64.6 us against 67.2 us (specification 4.4, 17).
     - model silent case, testbench silent case
   * - S1
     - Post length 64, five records back to back, 11 free capture entries
       raise XOFF. The emulator halts, probe words stop, the open captures
       never close and XOFF never releases.
     - serious
     - Open captures are removed from the XOFF condition. Records enter the
       FIFO on arrival, records are at least four probe words apart, so at
       most 16 captures are open, and the queue threshold counts only
       records (specification 3.4, 6.3, 11).
     - merge messages model halt with open captures, model halt case
   * - S2
     - One bit error turns heartbeat byte D3.1 into a valid D4.1, the leaf
       promises 65,536 cycles too much and a later record of the lane is
       logged out of order with no late flag.
     - serious
     - CRC-8 over the heartbeat timestamp in its eighth byte, failing
       heartbeats ignored and counted (specification 3.3).
     - model heartbeat bit-error case, lane unit testbench
   * - S3
     - After a card restart the host's next credit acknowledges slots 0 to
       50,000 of the new run before they were received.
     - serious
     - Sessions opened by the host, carried in every datagram, credits of
       another session ignored and answered by status (specification 10.2).
     - credit model, with sessions removed as the counterexample;
       testbench session-restart case
   * - S4
     - A record with a good CRC waits for its post window, the link clock
       stops and the lane-side reset clears the capture table, so the record
       is never logged.
     - serious
     - The lane keeps no capture table. Each record is committed to the FIFO
       on arrival and the leaf closes its capture from the written count, so
       after a stop it is logged truncated (specification 5.2, 7.5).
     - model clock-stop case, testbench clock-stop case
   * - M1
     - With records entering the FIFO on arrival, heartbeats behind a record
       that waits for the merge during a halt fill the FIFO.
     - moderate
     - Heartbeats are coalesced in a register while the FIFO lacks room for
       a full record queue (specification 5.3).
     - lane unit testbench
   * - M2
     - On loss of alignment the leaf can act on the lost level before the
       last written count has crossed, and cut a post window one word short.
     - moderate
     - The lost level is raised 16 lane cycles after the ring stops, and the
       routed delay of the Gray bits is checked (specification 6.4).
     - routed delay report, open
   * - M3
     - Tracking the start of every undelivered window costs a minimum over up
       to 32 entries in each lane.
     - moderate
     - The ring is protected from 256 words before the oldest outstanding
       record, which costs no retention at the full pre length
       (specification 5.5).
     - model and lane unit testbench
   * - M4
     - A host that opens a new session after its own restart can not decode
       a resent slot, because record deltas refer to records it never saw.
     - moderate
     - Key events coded against a zero record start the stream and follow
       every 64 events (specification 8.2).
     - model and encoder unit tests
   * - M5
     - A handshake source accepts a transfer while its own side is in reset,
       so a request raised in reset is delivered after it.
     - moderate
     - The source is not ready while its side is in reset (specification
       15).
     - common-cell testbench, 14 runs at unrelated jittered clocks
   * - M6
     - One bit error turns D0.0 of an idle word into a valid D0.2 during a
       halt. With disparity recovered per symbol, every later idle word is
       a disparity error and the lane loses alignment.
     - serious
     - Disparity is checked and recovered per 6-bit and 4-bit sub-block,
       from the form of D.7 and x.3 too (specification 4.3).
     - model test of the single bit error in idle words, lane decoder table
       test against the model, lane case ``neutral_bit_error``
   * - M7
     - A write of ``CONTROL`` bit 3 resets the transmit domain, and the
       register bus then waits for response room that never comes, so the
       card stays in transmit reset until a core reset.
     - moderate
     - Responses are discarded whole while ``CONTROL`` bit 3 is set
       (specification 15).
     - register unit testbench transmit reset cases, top-level transmit
       reset case
   * - M8
     - Writing the current session into every item at transmit time relabels
       slots queued under the old session, and a new host could accept them.
     - serious
     - Each item carries the session it was queued under, and an item with
       no destination for its session is discarded (interface 3.7).
     - credit model, MAC unit testbench
   * - M9
     - With the SDRAM clock pin at 180 degrees the read capture has no hold
       margin.
     - moderate
     - The pin clock phase is set from the interface budget.
     - I/O timing budget, open until the routed design is checked
   * - M10
     - The flow accepts ``IO_TYPE=LVDS25`` without complaint and writes an
       input type the device does not have.
     - moderate
     - The constraints use ``LVDS``, and the pin check rejects ``LVDS25``.
     - pin check cases
   * - M11
     - The 128 DELAYF taps span 1.28 bits, so the eye can be cut by either
       end of the scan and a narrow span at the end is taken for the eye.
     - moderate
     - A span that touches either end must be 32 taps wide, and training
       restarts 32 taps higher after a failure (specification 4.2).
     - lane unit testbench at eight phases
   * - M12
     - Twelve lanes rejoin together and lane 11 waits about 120 cycles for
       its join grant. Its enable bit is cleared for 8 cycles meanwhile, the
       leaf withdraws its request, discards the rejoining heartbeat and then
       the records behind it as records ahead of a first heartbeat.
     - serious
     - The leaf holds its request until the grant, joins with the
       heartbeat, and a cause seen while it waits takes effect after F
       returns (specification 7.5, 7.6).
     - testbench ``rejoin_wait`` with its lane counts, and the testbench
       rule that a join request holds until its grant
   * - M13
     - A core reset lands while an event of lane 3 is in the tree after its
       leaf has returned the record as consumed. The testbench counted one
       consumed record more than logged and discarded events and failed.
     - moderate
     - The design is right. The specification states that such records are
       lost uncounted, and the testbench allows one consumed record per
       record read and cut by the reset (specification 15).
     - testbench ``core_reset_busy``, which needs such a record, and its
       wrong expectation without the allowance
   * - M14
     - Lane 4 is disabled for 5 to 15 words while it keeps sending records.
       The leaf drains every record that arrives, discards heartbeats while
       draining, and sends its join token 542 cycles after the first
       heartbeat with no drop cause, past the bound of 486 cycles in the
       testbench.
     - moderate
     - The specification states that the drain of a lane that keeps writing
       has no fixed bound and that heartbeats read while draining are
       discarded. The testbench counts the rejoin from a heartbeat waiting
       after the leaf has been quiet for 16 cycles (specification 7.5).
     - testbench ``enable_pulse``; the unbounded drain is a known issue
   * - P1
     - At 80 percent the design has 66,912 cells, and a quarter free in every
       region needs 89,216 sites against 83,640, so a floorplan with that
       margin everywhere can never be built.
     - serious
     - Regions are sized from the packed counts of their groups, the top
       band and lane strips at a fixed edge fill and the centre shared by
       the tree strips and the core, and the flow stops before placement
       when a region leaves the die, overlaps another or exceeds the fill
       limit (floorplan, section 3).
     - ``make test-flow`` (oversized tree strip, region outside the die,
       overlapping regions), the floorplanned full-device runs
   * - P2
     - Flip-flop state moved into distributed RAM costs LUT sites, which
       are the scarce resource, so the named area sources do not deliver
       the cut.
     - moderate
     - A change counts only by the logic cells it removes, write-port
       slices included, and each unit is counted against its estimate.
     - ``make unit-table`` and the before-and-after tables of
       ``runs/unit_table.rst``
   * - P3
     - Link clock B stops while a write to lane 14 waits in a register chain
       stage for the lane domain, so every later request of side B waits
       behind it, perhaps forever.
     - moderate
     - A request to a lane whose side or lane is in reset is answered at
       once with status 3 and never waits in a chain, and each crossing
       port of a lane slice is held in reset from the core-side start of
       the lane reset until its release has crossed back (specification
       12.1 and 12.2).
     - top-level case ``register_side_stop``, register unit testbench
   * - P4
     - One reset stage per region still drives a whole lane domain, because
       all of a side's lane logic lies in its strip, so one flip-flop resets
       twelve lanes over half the die height.
     - moderate
     - Each synchronizer drives a tree of pass stages with a final stage
       inside each lane's, leaf's, node's and unit's hierarchy, and each
       port takes its ready from its own final stage (clock and reset plan,
       section 5).
     - the reset cases with their first-cycle access at each port's own
       release, ``make check-resets`` (no reset net above 4,096 clears);
       the routed delays of the reset nets are open
   * - P5
     - Accepting a spread of repeated routings lets a target be reported as
       met by one run and missed by the next.
     - moderate
     - The route step runs inside its run folder with the same relative
       file names in every run, because the routing follows the length of
       the names on nextpnr's command line, and runs on one CPU under the
       real-time policy, so that router2's region threads run in a fixed
       order. ``make pnr-repeat`` places and routes the committed seed a
       second time and compares both timing reports value for value
       (Twelfth Full-Device Runs Record, section 2).
     - four routings of one placement at 49c20bd: two whose file names
       differed in length differed from the first iteration, two run with
       the same relative names from differently named folders gave the
       same iterations; ``make pnr`` of seed 5 at 58d6c56 from two
       checkouts in differently named folders gave timing reports equal in
       all 1,065,000 values (``scripts/compare_routings.py``), and ``make
       pnr-repeat`` failed at 04b6472, before the fix, as it must
   * - P6
     - Lane 3 asks for XOFF because fewer than 96 ring words are free, and
       ``CONTROL`` bit 0 resets side A. XOFF 0 is held through the reset, but
       the side's release reaches ``core_clk`` three lane cycles before the
       rebuilt group request does, because ``xoff_request`` is cleared by
       the lane's reset and needs ``span_valid`` again. XOFF 0 falls for two
       or three core cycles and rises again. The testbench fails at each of
       five clock phases, with XOFF low for 8 to 12 core cycles over four
       releases.
     - moderate
     - The side's up bit rises in ``lane_clk`` four cycles after the XOFF
       driver's lane stage, one more than the request needs, and crosses in
       the synchronizer of the group requests.
     - ``make test-xoff`` (``sim/units/top/tb_xoff_release.sv`` at five
       clock phases), which fails on the earlier driver
   * - P7
     - ``CONTROL`` bit 0 is set for 100 words while the emulator runs. XOFF 0
       and 1 are released within 4 core cycles after the lanes leave reset,
       but the lanes then train for about 2,500 words (specification 4.2).
       A record sent on lane 3 500 words after the release is never written
       and is counted nowhere, because the lane counters count only while
       aligned. Only ``DROPS`` shows the drop, and the loss table of
       specification 15 does not list it. The restart after a link clock
       returns behaves the same way.
     - moderate
     - Hold a group's XOFF after its side's reset until each enabled lane of
       the group is aligned or has trained for a bounded time (for example
       4,000 words, above the 2,500 of a training), which is possible
       because heartbeats continue during a halt, or else list the loss in
       specification 15.
     - open, a top-level case that pulses ``CONTROL`` bit 0 in mid-traffic
       and sends a record 500 words after the release
   * - P8
     - The XOFF budget of the I/O timing document (section 7) still has the
       XOFF register in the lane clock with one cycle, and gives its lane
       part as under 0.1 word for 40 ns, which is 0.4 word. The path now has
       two lane cycles to ``xoff_request``, one in the group register and up
       to three core cycles through the synchronizer to the core register,
       under 80 ns with the board, 0.8 word of the 32-word allowance. The
       budget holds, but the document states the old path.
     - moderate
     - Rewrite the table of section 7 for the ``core_clk`` register.
     - none, a document
   * - P9
     - The proposal defined the split for every flip-flop behind a final
       stage and left combined, registered and synchronized resets open. A
       MAC request FIFO whose write side clears on a lost RXC while its read
       side is only held would read as full for good and replay 1,014 stale
       words as register requests.
     - serious
     - Only a reset port fed by a final stage of the flip-flop's own clock
       takes the stage's parent as its clear. Every combination, register
       and synchronizer output is its own clear, exactly as before.
     - the reset and SDRAM reset cases of ``make sim-review``, and the
       crossing check, which rejects a clear or enable from another clock
   * - P10
     - A reset synchronizer in one clock whose chain is cleared by a stage
       of another clock (``spill.count_reset``) would take the wrong clear,
       and an SDRAM reset would add phantom slots to ``SLOTS_WRITTEN``.
     - moderate
     - Every ``trc_reset_sync`` takes an explicit clear, which is its old
       asynchronous input except for the lane's crossing synchronizers,
       whose input falls only with the new clear.
     - ``reset_sdram_counts``, which reads both counters before a cluster
       and after an SDRAM reset that cuts a slot, and the end-of-run check of
       both against the requests at the SDRAM controller in every case; with
       ``spill.count_reset`` cleared by the SDRAM stage both read 256 after
       the reset
   * - P11
     - A clear from the synchronizer would span the whole domain, 18,216
       flip-flops in the core, and nextpnr-ecp5 times LSR and CE in one
       period with no multicycle constraint.
     - moderate
     - The clear is the pass stage just above each final stage, about 15
       nets of up to 5,029 clears.
     - open, the routed timing of the clear nets and a routed check of them
   * - P12
     - The per-lane crossing synchronizers would keep about 110 control sets
       of four flip-flops or fewer, and run e7 did not legalize with small
       sets alone.
     - moderate
     - ``pointer_reset`` is cleared by the core pass stage of the lane's
       group, and ``registers.lane_reset_seen`` by ``crossing_clr_group_n``,
       which also resets the drop handshake in place of ``drop_reset``. The
       netlist has 142 sets, 24 of them small.
     - ``make control-sets``, ``runs/full_device_sixth.rst``
   * - P13
     - The release enable is ANDed into about 2,000 existing enables, at a
       fill where LUT sites are the scarce resource.
     - moderate
     - Measured: 57,448 LUT4 against 56,039 before the split. Removing the
       reset from datapath registers that a valid bit qualifies would cost
       none, and is not made.
     - ``make synth``, ``runs/full_device_sixth.rst``
   * - P14
     - ``make check-resets`` counts only asynchronous clears, on the netlist
       with kept hierarchy, where it sees the flip-flops of ``trc_top`` alone.
     - minor
     - not made
     - open
   * - P15
     - The crossing check read the netlist without ``opt_dff``, so the release
       enable of every synchronizer arrived as a multiplexer in front of it
       and was rejected as logic before the synchronizer.
     - minor
     - The check's netlist is optimized (``opt -nosdff``), which turns the
       hold into an enable of the same clock, and an enable from another
       clock is still a crossing.
     - ``make check-crossings-cases`` (the clean case holds enabled
       synchronizers and passes, the case with logic before a synchronizer
       still fails)
   * - P16
     - Ports whose ready comes from a combined reset net could rest on an
       enable alone.
     - minor
     - Combined nets keep their own clear (P9), so every such ready still
       reads the clear of the logic behind its port.
     - the first-cycle access checks of the six reset cases
   * - P17
     - No rule forbids a final stage as a synchronous reset, which would now
       be a release without a clear.
     - minor
     - none, no flip-flop uses one
     - ``make check-stage-resets`` on the flattened netlist, and its netlist
       cases in ``tests/cases/stage_resets``; a slot builder reset
       synchronously by its stage fails on 83 LSR and 13 data inputs
   * - P18
     - A lane reset of a lane whose leaf was already dropped, with its lost
       level already high, cleared the lane's wait for a drop done that the
       leaf never sent again, so the lane stayed out of the merge.
     - serious
     - Every lane restart ends with a drop done from the lane's core side
       once the leaf has been dropped and idle for 16 cycles.
     - ``reset_lane_a_open`` (lane 7 fails on e9321fa)
   * - P19
     - A second lane reset whose freeze fell in the flush cycle or in the
       three cycles after it froze the row copy before it had followed the
       cleared lane, with the read pointer at zero, so the leaf sent old
       events a second time and out of order.
     - serious
     - A reset that starts before the drop done of the previous one waits
       again without a drain, and no flush is taken in a freeze cycle.
     - ``reset_lane_a_flush``, whose second reset freezes lane 0 two core
       cycles after its flush, with the FIFO check after a flush in
       ``trc_top_tb``
   * - P20
     - A second lane reset between a count thaw and the marked polls that
       follow it cleared the marks, so the statistics engine stepped from
       the count of before the first reset (six phantom ``EVENTS_SEEN`` on
       lanes 0 and 5).
     - moderate
     - The mark of a sweep stays through a new freeze until its sweep has
       passed.
     - ``reset_lane_a_twice`` (fails on bed2a17)
   * - P21
     - After every core reset the lane domain reset was released about 30
       core cycles early, before the edge clock restart, and asserted again.
     - moderate
     - The hold count leaves the core reset at its end, so the clear stays
       low until the hold rises.
     - the release check of ``trc_top_tb`` in ``reset_core``,
       ``stop_core_reset`` and ``reset_lane_a_core`` (fail on bed2a17)
   * - P22
     - The count thaw waited for the drain, so a drain longer than the
       lane's retraining let the lane count past half a Gray range while its
       copy was frozen.
     - moderate
     - The thaw waits for the clear to be seen, not for the flush.
     - ``reset_lane_a_drain``, whose lanes 0 and 5 flush about 155 us after
       they align again while lane 0 counts 20 code errors; fails with the
       thaw at the flush
   * - P23
     - The frozen copies show the lane two core cycles before the freeze,
       so three cycles of counts are lost, not the one cycle stated.
     - minor
     - The specification states three cycles.
     - none needed
   * - P24
     - A link clock that stops while an entry is committed or published
       leaves its record counted as seen and neither logged nor lost.
     - minor
     - none, the one exception to the balance of specification section 13
     - open, no case stops the clock in that window
   * - P25
     - ``reset_lane_a_flush`` forces the second lane reset at the last
       window beat of lane 0's drained event, and relied on lane 0
       flushing about 33 core cycles later. With the lane FIFO offer
       registered, a row 0 is offered a cycle later, so each heartbeat
       entry behind the record takes 5 cycles instead of 4, and the
       registered drain test adds one more. Lane 0 now flushes about 40
       cycles after the beat, the freeze falls 6 cycles before the flush
       while the lane still drains, and the case failed on 7891147 because
       the window of P19 was no longer reached. The changes had run the
       unit tests only, and the 29 passing review cases of the MAC run
       record were run without them.
     - moderate
     - The fault gives its force as a delay of 8 core cycles after that
       beat, in place of window words left, which freezes lane 0 two
       cycles after its flush again. The design is unchanged.
     - ``reset_lane_a_flush`` (fails on 7891147, and with a delay of 12
       freezes lane 0 six cycles after its flush and fails), and
       ``make sim-review``, which passes 29 of 29 cases with the new aim
   * - P26
     - The registered drain test and the registered counter read decode
       each rest on a simulation check, the flush check of
       ``trc_lane_core`` and the address check of ``trc_stats``, but
       neither check had been seen to fail, so a check that could never
       fire was not ruled out.
     - moderate
     - Each check is run once on a planted fault. In ``tb_lane`` the rows
       wait unread while the drain test is forced on through a lane reset,
       and in ``tb_trc_regs`` the held address moves for one cycle while a
       counter read waits.
     - ``make lane-test`` (``+plant_drain_fault``) and ``make mac-test``
       (``+plant_address_fault``), which fail unless each check stops its
       run
   * - P27
     - A leaf asks for its join grant in cycle t. The request is registered
       beside the leaf (t + 1) and beside the arbiter (t + 2), the arbiter
       registers its grant (t + 3) and the grant is registered beside the
       leaf (t + 4). The specification gave three cycles from request to
       grant. The waits of 21 and 435 cycles already count four.
     - minor
     - The specification gives four cycles (section 7.6).
     - none needed, a document
   * - P28
     - A datagram sets ``CONTROL`` bit 3 and clears it four core cycles
       later, and the host's next datagram waits in the request FIFO. The
       bit is set from cycle c, the transmit hold falls in c + 1, and the
       first response word of the next datagram is offered in c + 5. With
       the registered crossing stage the response FIFO's write side closes
       in c + 4, or in c + 5 when the synchronizer of the far reset
       resolves a cycle late, against c + 3 or c + 4 before. The rule of
       M7 that this response waits for the FIFO to open still holds, with
       one cycle to spare and none in the late case.
     - minor
     - none, the order holds. The clock and reset plan states the count
       (section 5.1).
     - open, no case clears the bit four cycles after setting it with a
       datagram queued behind
   * - P29
     - The pipeline model's leaves were changed to push against a skid
       link, but no run of the changed model was recorded. The last
       recorded runs had the one-register leaf link. The skid link was
       later taken out of the leaf again, and the model with it.
     - minor
     - The model is run and its result recorded (formal models, section
       5).
     - ``make model MODELS=formal/merge_pipeline.m``, 2,722,117 states in
       305 s with no error and every cover hit
   * - P30
     - Before the change a receive reset cleared the destination data of
       ``arp_to_tx`` and ``reply_to_tx`` through ``tx_rx_stage``, while
       ``arp_pending`` and ``reply_known`` of the transmit path stayed set.
       An ARP request waiting behind a log datagram was then answered at
       MAC 0 and IP 0, and a status of session 0 went to MAC 0, IP 0 and
       port 0. The specification said that such a status is not sent
       until a credit arrives after a receive reset, and the interface that
       it goes to the sender of the latest credit.
     - minor
     - Without ``DATA_CLEAR`` both crossings keep their data through the
       receive reset, so the reply and the status reach the requester and
       the latest sender, as the interface states. The specification now
       names the transmit reset alone (section 10.2).
     - ``make mac-test``, the receive reset behind a log datagram in
       ``tb_trc_mac``, which fails with ``DATA_CLEAR`` on for the two
       crossings
   * - P31
     - The log destination outlives a transmit reset only through
       ``kept_destination``, whose flag ``destination_kept`` every receive
       reset clears. After a loss of RXC and any later ``CONTROL`` bit 3,
       ``destination_owed`` stays low and the transmit path has no
       destination for the open session, so it discards every slot and
       status item of that session. The STATUS probe of the host still
       shows the session open, so the host opens no new one, the ring
       fills and XOFF halts the emulator. The clear predates the change.
     - moderate
     - The kept copy and its flags are cleared only by the SDRAM reset,
       which ends the session and which the core reset also asserts, and
       the copy is offered again after every reset of either side of
       ``destination_to_tx``, once the transmit side is seen open.
     - ``make mac-test``, a receive reset, then a transmit reset, then a
       slot of the open session in ``tb_trc_mac``, and the top-level case
       ``reset_rx_then_tx``, both of which fail on the RTL before the fix
   * - P32
     - A handshake raises its request at ``rx_clk`` edge r0, and the
       receive reset arrives after the first synchronizer flop at
       ``tx_clk`` has taken the request at t1. The request clears at once,
       but ``tx_rx_stage`` falls only after its far-reset synchronizer, up
       to four ``tx_clk`` cycles later, so the destination still loads
       ``held`` at t3. Without ``DATA_CLEAR``, ``held`` follows the source
       from the first ``rx_clk`` edge of the reset and gives a later word,
       or bits of two words when that edge meets t3. With ``DATA_CLEAR`` it
       gave zeros. In ``trc_mac`` the receive reset meets a running
       ``rx_clk`` only when RXC starts again within about 100 ns of the
       monitor reporting it lost, and the source data changes only if a
       frame ended just before RXC stopped.
     - minor
     - Every far reset of ``trc_mac`` now clears the near crossing stages as
       it asserts, through a reset synchronizer, so the destination is
       cleared with the source. ``held`` also stands still while its source
       is in reset, with the source hold in its enable. The same hazard cut
       register requests, which the register unit now drops whole with
       their response words (TRC Mismatch Logger Interfaces, section 3.10).
     - ``make mac-test``, whose ``tb_trc_mac`` counts every word moved by a
       crossing side after the far final stage fell (none, against 26 on
       the RTL before the fix) and cuts a request in its copy, and
       whose ``tb_trc_regs`` flushes a request in mid-datagram, and the
       top-level case ``reset_rx_cut_request``, which cuts register requests
       by RXC stops about when the monitor reports RXC lost and fails on the
       RTL before the fix. The ``tb_common`` bench with a source reset alone
       was not built.
   * - P33
     - The early takes of ``trc_mac_rx`` and ``fill_open`` of
       ``trc_mac_tx`` differ from the logic they replace only when an entry
       waits, or leaves, in the cycle that decides a take, and when a fill
       completes in the cycle that frees the other bank. ``tb_trc_mac``
       reached none of these, so their simulation checks could not fire.
       Four planted faults passed it, ``arp_take`` and
       ``session_next_take`` without their ready term, ``credit_take``
       without the ready term of a waiting session open, and a freed bank
       ignored when a fill completes with it.
     - moderate
     - ``tb_trc_mac`` holds each crossing shut with a far reset, sends two
       frames of one kind and releases the reset at 16 offsets around the
       second frame's decision, and holds the last word of a slot until
       the other bank is freed. It requires every race to occur.
     - ``make mac-test``, with 1 ARP, 1 session and 2 credit takes decided
       as the waiting entry leaves, 7 of each as it stays and 7 credits
       kept behind a session open. Each planted fault stops it with the
       message of its check.
   * - P34
     - The common-cell testbench built no handshake without
       ``DATA_CLEAR``. The word taken on the edge that raises the request
       is the accepted one, also when valid and ready change in that cycle,
       because ``held`` samples the source on that edge as the request
       flop does and then holds until the request falls. The destination
       loads only on its synchronized request and its own acknowledge.
     - minor
     - ``tb_common`` builds the handshake without ``DATA_CLEAR`` in each
       direction, both sides reset together, and ``make test-common`` has a
       mutant whose ``held`` follows the source while a request is out.
     - ``make test-common``, 3,335 to 5,005 transfers each way in each of
       the 14 runs and 12 to 53 resets with a word in flight. The mutant is
       caught.
   * - P35
     - The frame fields, card address and checksum sums of ``trc_mac_tx``
       no longer take the ``tx_rst_n`` hold. If their clear were released
       an edge before the hold, as with a parent stage, the S_IDLE cycle
       between the two would load ``frame_mac`` and the other fields from
       ``current_destination`` while the hold is low. A frame that read
       such a load would go to a cleared destination.
     - minor
     - none needed. The state leaves S_IDLE only with the hold high and
       reloads every field in that cycle, ``card_mac`` and ``card_ip``
       load only after ``address_seen``, which the hold keeps low, and the
       sums load only in S_PREPARE. In ``trc_mac`` the clear and the hold
       of ``trc_mac_tx`` are sibling stages, so the case cannot arise.
     - ``make mac-test``, whose copies of the fields load only outside the
       hold and must equal them in every frame, 19 of 53 frames after a
       transmit reset. A copy of the RTL without the ``frame_ip`` load of
       fetch slot 2 fails it.
   * - P36
     - The P35 cover cannot reach its case. In ``trc_mac`` the clear
       (``tx_core_stage``) and the hold (``transmit_stage``) of
       ``trc_mac_tx`` are identical flip-flops with the same clock, clear
       and input, so they are equal at every edge and ``tb_trc_mac`` never
       has a cycle with the clear released and the hold low. Its copies
       that load only outside the hold therefore load exactly when the
       fields do. A copy of the RTL whose ``address_seen`` sets without the
       hold passes ``make mac-test`` in full. The stage check of
       ``trc_mac`` is compiled only with ``TRC_RESET_CHECKS``, which the
       unit build does not define.
     - minor
     - The claims of P35 hold. With the hold tied to the clear, the RTL
       before and after the change is equivalent, so nothing changes in
       ``trc_mac``, also in the four-state run. With the clear released
       at edge c and the hold at edge h, the state stays in S_IDLE and
       the fields load zeros from the cleared ``current_destination``.
       ``arp_pending``, ``response_due``, ``bank_full`` and
       ``address_seen`` rise at h + 1 at the earliest, so the state leaves
       S_IDLE and ``card_mac`` loads at h + 2 at the earliest, with every
       field loaded again at that edge. Open: the equivalence run is not a
       make target, and ``make mac-test`` does not set
       ``TRC_RESET_CHECKS``.
     - ``yosys`` ``equiv_make``, ``equiv_simple -seq 5`` and
       ``equiv_induct -seq 5`` after ``async2sync``, with the item RAM cut
       to an input. With the hold tied to the clear, all 1,996 equivalence
       cells are proven. With the hold free, 728 stay unproven, all in the
       frame fields, card address, sums and header images. The
       ``card_ip[15:0]`` mutant of ``sum_b`` fails the new check of
       ``make mac-test``.
   * - P37
     - The fields and sums are safe only because the hold never falls
       while the clear is released, which is true here only through the
       sibling wiring. ``transmit_stage`` is built with ``FAR_RESET`` and
       falls on a core reset. With a parent stage as the clear, as for
       other units (TRC Mismatch Logger Clock and Reset Plan, section 5.1),
       a core reset in S_PREPARE step 1 adds ``frame_ip[15:0]`` into
       ``sum_d`` once for every held cycle, and the frame resumes after the
       hold with a wrong header checksum. Before the change the sums held
       their value. The plan's section 5.1 does not list the frame fields,
       card address and sums among the registers loaded without the hold.
     - minor
     - none needed in ``trc_mac``, where the clear falls with the hold.
       The RTL comment and section 5.1 of the plan now state that the clear
       of ``trc_mac_tx`` is a sibling of its hold and name the registers
       loaded without it.
     - The transmit stage check of ``trc_mac`` in the top-level runs, which
       define ``TRC_RESET_CHECKS``. Those runs were not repeated on this
       change.
