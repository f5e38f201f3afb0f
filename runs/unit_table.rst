.. ===========================================================================
.. unit_table.rst
.. Run record of the per-unit utilization table
.. ===========================================================================

===========================
Unit Utilization Run Record
===========================

1. Question
===========

The whole design packed to 72,756 of 83,640 logic cells (87 percent) in run
D and did not meet timing. The Mismatch Logger Architecture (section 19.1)
aims at about 80 percent, 66,912 cells, without removing function. This run
tabulates every unit of the whole-design netlist against the requirement's
estimate and looks for the cause wherever a unit is more than 15 percent
above it. The figures come from the working tree based on f194fe7, with
``flow/synth.tcl`` keeping the hierarchy of every lane, leaf, node and
single unit, and from ``make BUILD=<folder> synth unit-table pack``.

2. Counting Rule
================

A LUT4 takes one logic cell and a CCU2C two. nextpnr-ecp5 0.11 adds four
cells to every carry chain, because its packer puts extra CCU2C cells at the
chain ends (a feed-in among them). A TRELLIS_DPR16X4 takes six, four for its
storage and two for its write port, which blocks the LUTs of a third slice.
The table therefore counts the cells of a unit as LUT4 + 2 x CCU2C +
4 x chains + 6 x DPR16X4. A chain is counted at every CCU2C whose carry input
comes from no other CCU2C. The packer adds four more cells that belong to no
unit. The rule gives the packed count exactly on both netlists of this run,
as the table below shows. The four cells per chain were first measured on
single adders and comparators packed alone.

==================  =============  ============  ==================
Netlist             Rule + 4       Packed        ``Total LUT4s``
==================  =============  ============  ==================
hierarchy kept      73,979         73,979        71,031
flattened           72,826         72,826        69,782
==================  =============  ============  ==================

The packer's summary of the kept netlist is quoted below. Its LUT4 total
leaves out the chain ends, 2,944 cells here::

    Info:     Total LUT4s:     71031/83640    84%
    Info:         logic LUTs:  56437/83640    67%
    Info:         carry LUTs:  12716/83640    15%
    Info:           RAM LUTs:   1252/10455    11%
    Info:          RAMW LUTs:    626/20910     2%
    Info:            TRELLIS_FF:   54561/  83640    65%
    Info:          TRELLIS_COMB:   73979/  83640    88%

3. Unit Table
=============

The table below is written by ``scripts/unit_table.py``. A per-instance row
is the mean over its instances. The 24 lanes range from 1,246 to 1,255 cells
and the 24 leaves from 680 to 694. The leaf has no estimate of its own. It is
counted with the nodes against the node estimate in the row of leaves and
nodes, as section 1 of the specification groups them. The slot builder is
counted with the encoder in the same way. The register bus row holds
``trc_regs``, ``trc_stats`` and ``trc_flash``. The clock and top row holds
everything left in ``trc_top``, the tree's pass stages included.

===========================  =======  =====  ======  =======  ======  ===  =========  ===  =========  =====  ========
Unit                         LUT4     CCU2C  chains  cells    FF      DPR  DPR sites  EBR  est. LUTs  ratio  est. EBR
===========================  =======  =====  ======  =======  ======  ===  =========  ===  =========  =====  ========
Lane, each                   1,062.6  50     11      1,254.6  892     8    48         3    1,050      1.19   3
Lane x 24                    25,503   1,200  264     30,111   21,408  192  1,152      72   25,200     1.19   72
Leaf, each                   534.9    61.7   8       690.2    503     0    0          0    --         --     --
Leaf x 24                    12,837   1,480  192     16,565   12,072  0    0          0    --         --     --
Node, each                   395      104    4       619      363     0    0          0    450        1.38   1
Node x 23                    9,085    2,392  92      14,237   8,349   0    0          0    10,350     1.38   23
Leaves and nodes             21,922   3,872  284     30,802   20,421  0    0          0    10,350     2.98   23
Encoder                      1,411    173    26      2,107    1,508   41   246        8    --         --     --
Slot builder                 796      49     11      1,106    399     28   168        2    --         --     --
Encoder and slot builder     2,207    222    37      3,213    1,907   69   414        10   3,500      0.92   8
Spill manager                1,501    447    45      2,575    2,650   0    0          3    2,500      1.03   8
SDRAM controller             212      16     3       256      194     0    0          0    1,500      0.17   0
MAC                          1,988    324    60      2,876    3,580   0    0          4    2,500      1.15   6
Register bus and statistics  2,692    143    27      3,398    3,571   52   312        3    3,000      1.13   2
Clock and top logic          412      134    16      744      950     0    0          0    --         --     --
Total                        56,437   6,358  736     73,975   54,681  313  1,878      92   48,550     1.52   119
===========================  =======  =====  ======  =======  ======  ===  =========  ===  =========  =====  ========

Four rows are more than 15 percent above their estimate: the lane, the node,
the leaves and nodes together, and the MAC, which is 15.0 percent above.
The register bus is 13 percent above and the spill manager 3 percent. The
encoder with the slot builder is below its estimate, and the SDRAM
controller uses a sixth of its own.

4. Hierarchy Kept and Flattened
===============================

Keeping the hierarchy costs 1,153 cells against the flattened synthesis of
the same sources, as the table below shows. The flattened synthesis had
shared logic between lanes, which section 19.2 of the architecture forbids,
so this cost is accepted. The
flattened netlist was made by the ``flow/synth.tcl`` of f194fe7 on the same
sources.

=========================  ==========  ==============  =======
Figure                     Flattened   Hierarchy kept  Change
=========================  ==========  ==============  =======
LUT4                       55,188      56,437          +1,249
CCU2C                      6,358       6,358           0
Carry chains               760         736             -24
Flip-flops (synthesis)     53,629      54,681          +1,052
Flip-flops (packed)        53,510      54,561          +1,051
Block RAMs                 92          92              0
Logic cells (packed)       72,826      73,979          +1,153
Fill                       87.1 %      88.4 %          +1.4 %
=========================  ==========  ==============  =======

Run D's netlist (86355e3) had 55,138 LUT4, 6,350 CCU2C and 72,756 packed
cells, so the design has grown by 70 cells since then. No two LUT4 of one
kept module have the same function and inputs, so synthesis does not
duplicate logic inside a unit.

5. Causes
=========

The causes were found by synthesizing each unit alone with ``synth_ecp5
-nowidelut`` and counting, for every register group, the LUT sites in its
combinational fan-in that feed no other group. Cells shared between groups
are named with the group they serve most. The out-of-context figures are
within 4 percent of the unit's figure in the table.

5.1 Leaf
--------

A leaf takes 682 cells alone, of which 32 are chain ends. Its parts are shown
below. None of them is overhead. The leaf forms the 64-bit link beats of an
event from its registered record fields and the ring's word pairs, publishes
a 53-bit bound chosen from three sources, tests a head against the join
value F, and serializes the join token. These are functions of the merge
leaf that no estimate covers.

======================================================  ==========
Part                                                    LUT sites
======================================================  ==========
beat assembly of four formats, window parity check      about 200
bound select (F, head key, heartbeat key)               102
late test, 53-bit compare of F with the head key        about 54
heartbeat key load and infinite bound                   about 53
join token nibble select                                48
window length, words left, ring address                 about 90
mode, handshakes, counter pulses and chain ends         about 135
======================================================  ==========

5.2 Node
--------

A node takes 619 cells against 450. Its four 53-bit compares take 224 of
them: the two candidate tests, the smaller child bound and the sending key
against it. Three 53-bit selects take 159 more (the two bound selects and
the highest released key), and the forward select of the 67-bit beat takes
67. Two parts were added after the estimate was made: the skid buffer of the
registered ready (70 cells, architecture section 19.4) and the nibble-wise
raise of the join token (about 65 cells, review finding R2). Without them a
node is close to 480 cells, so the excess is function.

5.3 Lane
--------

A lane takes up to 1,255 cells against 1,050. Synthesized alone with every
submodule kept, its parts are shown below (1,295 cells, because nothing is
optimized across the submodule boundaries).

=====================================================  =====
Submodule                                              Cells
=====================================================  =====
capture (ring write, record positions, FIFO rows)      399
training (eye scan and alignment)                      257
parser (8b/10b decode, CRC-16, CRC-8)                  196
core side (FIFO head, ring read, returned counts)      190
Gray crossings of written, rows, released, consumed    101
lane counters and status                               78
front end (gearbox and comma)                          51
handshakes, synchronizers, reset stages                23
=====================================================  =====

The excess comes from functions added by review findings after the estimate.
The record queue of 32 with its positions table (R1, R9) takes 6 DPR16X4 and
their read select, 47 cells. The held heartbeat with its room rule (R8), the
short clamp (R4) and the released-row and consumed-count crossings take most
of the rest of the capture and the core side. The FIFO row writer alone
takes about 160 cells, because row 1 and the heartbeat's second row place
their fields at other bit positions than rows 2 and 3. The 72-bit swap of
the ring word pair takes 72.

5.4 MAC
-------

The MAC takes 2,876 cells, 376 above its estimate. The transmit path takes
1,457 cells alone, and 209 of them select the header word from the 384-bit
ARP and IPv4 header images. The nine Gray count crossings take about 190 and
the two asynchronous FIFOs 158. The header images hold mostly constants and
the card and destination addresses, which change only between sessions.

6. Proposals
============

The changes below keep every function. Each was measured on a changed copy
of one unit synthesized alone, except the MAC template, which is estimated
from the fan-in counts. None is made in the RTL of this run.

========================================  =========  =====  ===========
Change                                    Each       Count  LUT sites
========================================  =========  =====  ===========
lane positions table in block RAM         32         24     768
lane FIFO rows aligned                    18         24     432
leaf distance from a held written count   16         24     384
plain link stage at group nodes 8 and 9   70         4      280
MAC header template in block RAM          about 150  1      about 150
lane first-level counters narrowed        29         24     696
========================================  =========  =====  ===========

The positions table of a lane moves from six DPR16X4 into a block RAM with
a registered read, so the oldest position lags by one more lane cycle. It
costs 24 block RAMs, which brings the design to 116 of 208 and the
requirement's total of 119.

The FIFO rows are aligned by writing row 1 and the heartbeat's second row
with their fields at the bit positions of rows 2 and 3. This changes the row
format of specification section 5.4. The leaf only rewires its field
decode, and the lane testbench reads the new positions.

The leaf takes the window distance from a copy of the written count that
stops while the leaf drains, in place of the select between the count and
its stop value. A capture is then seen closed one core cycle later.

Nodes 8 and 9 of each side have nodes on both inputs, whose ready is
registered, so their own link stage can be plain. Their ready then runs
combinationally through two nodes inside one side strip, which the merge
timing run must confirm.

The MAC's header images hold mostly constants and the card and destination
addresses. A template in one block RAM (5 of the MAC's 6) leaves only the
lengths, the identification and the checksum to select in fabric, but the
address updates must then write the template.

The lane's first-level counters need only count the pulses of one statistics
poll, 3 bits for records, lost records, CRC errors and losses and 5 bits for
the rest. This rests on the pulse spacing of README open item 16 and changes
the decode widths of the statistics. It was measured with the upper bits of
each counter held at zero.

Together they remove about 2,700 cells, which brings the design to about
71,300 cells (85.2 percent). The 80 percent aim is about 4,400 cells further.
The table shows that the function needs more than the estimates, mainly in
the leaves (16,565 cells with no estimate), the nodes and the lanes, so
closure goes on at about 85 percent unless the merge tree itself is
changed. Each change needs its unit testbench, and those that move a cycle
also need the merge testbench.

7. Changes Tried and Dropped
============================

Three further changes were measured. Two are not proposed, and the third
was later made in a safer form.

- Taking the leaf's infinite bound from its dropped mode instead of loading
  the heartbeat key with ones added 6 cells, as the RTL comment expects.
- Holding a node's published bound while a non-late event is sent removes
  the sending-key compare and its select (108 cells). It was first dropped
  on the argument that a rejoining lane's first heartbeat would not lower
  the bound until the event ends. Commit 2096d56 makes the same change: a
  rejoining leaf's lowered bound reaches the node beside its join token,
  and the token copies the node's highest key, which already holds the key
  in flight, so every record of that lane below the key is late. The
  pipeline model passes with the rule and fails with an infinite bound in
  flight (TRC Merge Protocol Models, section 6.3).
- Copying a node's highest key from the forward select one cycle after the
  selection removes 53 cells. A token arriving in that cycle would miss the
  key, which is the late copy that the node checks do not catch (README
  open item 17).

8. Not Checked
==============

The proposals were measured out of context on single units and were not
run through any testbench, model or place and route. The MAC figure is an
estimate. The per-part figures of the leaf and lane come from fan-in counts
whose shared cells were assigned by judgement, so they are good to about 10
cells each. The clock and top row was not analysed, and the netlist with the
hierarchy kept was packed but not placed or routed.

9. Proposals Made
=================

Three proposals of section 6 are now in the RTL: the lane positions table in
block RAM, the leaf distance from a held written count, and the aligned lane
FIFO rows. The figures below come from the working tree based on 2da698e.
The baseline is 2da698e itself, whose nodes are already smaller than in the
table of section 3 (560 cells each after the in-flight bound rule), so it
totals 72,620 cells rather than 73,975.

9.1 Each Change
---------------

Each change was measured on the lane or leaf synthesized alone with
``synth_ecp5 -nowidelut``, as in section 5, and counted by the rule of
section 2. The changes were applied in the order of the table below, and
each row gives the unit after its change.

==================================  ======  =====  ===  ===  ===  =====  =======
Unit after the change               LUT4    CCU2C  DPR  EBR  FF   Cells  Removed
==================================  ======  =====  ===  ===  ===  =====  =======
Lane, 2da698e                       1,042   52     8    3    892  1,242  --
Lane, positions table in block RAM  1,021   52     2    4    892  1,185  57
Lane, FIFO rows aligned             1,011   52     2    4    892  1,175  10
Leaf, 2da698e                       530     60     0    0    503  682    --
Leaf, distance from held count      515     60     0    0    503  667    15
Leaf, FIFO rows aligned             516     60     0    0    503  668    -1
==================================  ======  =====  ===  ===  ===  =====  =======

The positions table leaves six ``TRELLIS_DPR16X4`` and their read select
for one ``DP16KD``, whose read register takes the first of the two
registers. The table carries ``no_rw_check``, because its read and write
meet on one place only when the read is unused or no write can happen.
Without it synthesis added 34 flip-flops and a LUT on every read bit to
keep the old data on a collision. That first version removed 37 cells, not
57, and its lane reached only 131.9 MHz on seed 2 of ``make lane-timing``
against 133, on a path from the block RAM output through that LUT::

    Info:   clk-to-q  5.05  5.05 Source capture.positions.0.0.DOB3
    Info:    routing  2.20  7.25 Net capture.positions.0.0_DOB15[3] (69,22) -> (55,5)

The held count removes the 16-bit select between the written count and its
stop value, and its enable costs one LUT. The aligned rows take the record
words in bits 31:0 of rows 0 to 3 from one term. The heartbeat's low
timestamp was placed in bits 15:0 rather than 31:16, because that removed
20 lane cells against 12 on the first version of the table. In the leaf it
costs one cell, where bits 31:16 would have saved one.

9.2 Whole Design
----------------

The whole design was synthesized and packed with ``make BUILD=<folder>
synth unit-table pack`` on 2da698e and on the working tree, with the
hierarchy of every unit kept. The result is shown in the table below. The
packed counts equal the rule of section 2 plus four on both netlists.

========================  ==========  ============  =======
Figure                    2da698e     Working tree  Change
========================  ==========  ============  =======
LUT4                      56,370      54,898        -1,472
CCU2C                     5,760       5,760         0
TRELLIS_DPR16X4           313         169           -144
Logic cells (rule)        72,620      70,284        -2,336
Logic cells (packed)      72,624      70,288        -2,336
Lane, each                1,254.6     1,173.6       -81.0
Leaf, each                690.2       673.9         -16.3
Flip-flops (packed)       54,561      54,561        0
Block RAMs                92          116           +24
Fill                      86.8 %      84.0 %        -2.8 %
========================  ==========  ============  =======

The 24 lanes now range from 1,173 to 1,188 cells and the leaves from 664 to
679. The three changes remove 2,336 cells in context, 392 more than the
1,944 of the units alone, most of it in the lanes. The unit table and
the packer report::

    Lane, each                   1,017.6     50      11  1,173.6     892    2         12    4
    Leaf, each                     518.5   61.7       8    673.9     503    0          0    0
    Total                         54,898  5,760     713   70,284  54,681  169      1,014  116

    Info:               DP16KD:     116/    208    55%
    Info:           TRELLIS_FF:   54561/  83640    65%
    Info:         TRELLIS_COMB:   70288/  83640    84%

The lane alone meets both clocks out of context with ``make lane-timing`` on
seeds 1 and 2: ``lane_clk`` 142.7 and 148.0 MHz against 133, ``core_clk``
141.4 and 143.0 MHz against 100. Neither worst path passes the block RAM.

9.3 Checks
----------

The lane testbench (``make lane-test``) passed its 45 runs with the first
version of the positions table alone, with all three changes, and again
after ``no_rw_check`` was added. Its phase runs now also keep a shadow of
the positions table and check in every lane cycle with a record outstanding
that the oldest position in use is not younger than that of the oldest
outstanding record. A copy that reads the table one place ahead fails that
check in 75,648 of 90,457 cycles of phase 0, together with three older
checks of XOFF and ring overruns. The merge testbench (``make merge-test
merge-node-checks``) passed its 15 cases and caught its 16 wrong
expectations with the held count alone and with both leaf changes. The
equivalence check (``make merge-equivalence``) gives the reference leaf the
held count and the aligned row decode by two guarded edits. It proves both
leaves equal by induction of length 2 and catches its planted changes. With
either edit left out, a counterexample is found in the base case, and each
guard was seen to stop the check when its edit did not apply to a changed
reference. The top-level short case (``make sim-short sim-selfcheck``)
logged and matched 48 of 48 events with every counter as expected, and the
decoder rejected both corrupted logs. The lane and merge lint and the lane's
crossing check pass.

The merge pipeline model (TRC Merge Protocol Models) was not run for the
held count, because the model leaves captures out and a record reaches its
leaf's head already closed. The change moves the close by one core cycle and
leaves the leaf's bound, join token and handshakes as they were.

9.4 Not Checked
---------------

The whole design with the changes was not placed or routed, so the timing
of the held count in the leaf and of the block RAM read across a full
device is not known. Only seeds 1 and 2 of ``make lane-timing`` were run.
The netlist smoke test and the four-state run
were not repeated. The floorplan's lane regions must now hold four block
RAMs per lane, 48 per side, which fits the 68 and 64 sites of the regions in
the floorplan document but was not run.

10. Merged Design
=================

After the lane register slices, the reset stages and the area changes were
merged, the design packs to 71,510 of 83,640 logic cells (85.5 percent),
60,986 flip-flops and 116 of 208 EBR (``make synth unit-table pack``,
23a62e3). The table below gives the main rows. The register slice raises a
lane from 1,174 to about 1,262 cells and 1,214 flip-flops, because each lane
now holds its status, counters and settings, and the register bus and statistics fall
from 3,398 to 2,277 cells.

===========================  =======  ===========  ==========  ========
Unit                         Cells    Flip-flops   Estimate    Ratio
===========================  =======  ===========  ==========  ========
Lane x 24                    30,282   29,136       25,200      1.20
Leaves and nodes             29,244   20,492       10,350      2.83
Encoder and slot builder     3,224    1,909        3,500       0.92
Spill manager                2,544    2,585        2,500       1.02
SDRAM controller             248      195          1,500       0.17
MAC                          2,920    3,980        2,500       1.17
Register bus and statistics  2,277    1,103        3,000       0.76
Clock and top logic          767      1,594        --          --
Total                        71,506   60,994       48,550      1.47
===========================  =======  ===========  ==========  ========

The total is the rule's count, to which the packer adds four cells.

11. Leaf and Node Area
======================

The figures of sections 5.1 and 5.2 were measured before later changes. At
18d878d a leaf took 647.8 cells and a node 556.0 in the unit table. Three
mapping faults of the leaf and node were then removed without a change of
function, which brings a leaf to 591.5 cells, a node to 504.0 and the whole
design to 68,318 packed cells, 81.7 percent (5675bbd, Merge Leaf and Node
Area Run Record).

12. Release Netlist
===================

The netlist that ``make release`` synthesized at 0db6087 (RTL of 49c20bd)
was tabulated by ``scripts/unit_table.py``, the script behind ``make
unit-table``. The table below gives the main rows next to those of section
10. The whole design counts 68,782 cells by the rule of section 2, and the
packer reports 68,617 for the flattened netlist, because flattening drops
logic that a kept module drives only into an unused output.

===========================  =======  ===========  ==========  ========  ==============
Unit                         Cells    Flip-flops   Estimate    Ratio     Cells, 23a62e3
===========================  =======  ===========  ==========  ========  ==============
Lane x 24                    30,604   27,072       25,200      1.21      30,282
Leaves and nodes             25,844   19,248       10,350      2.50      29,244
Encoder and slot builder     3,423    1,916        3,500       0.98      3,224
Spill manager                2,404    2,219        2,500       0.96      2,544
SDRAM controller             253      195          1,500       0.17      248
MAC                          3,125    4,014        2,500       1.25      2,920
Register bus and statistics  2,292    1,165        3,000       0.76      2,277
Clock and top logic          837      1,733        --          --        767
Total                        68,782   57,562       48,550      1.42      71,506
===========================  =======  ===========  ==========  ========  ==============

The lanes range from 1,265 to 1,282 cells, the leaves from 585 to 599 and
the nodes from 504 to 505. Three units stay more than 15 percent above
their estimates. The causes of the lane and of the leaves and nodes are
those of sections 5.1 to 5.3 and 10. The MAC rose from 2,920 to 3,125
cells since section 10, when its receive takes and its transmit item ready
became registers (MAC Enable Paths Run Record), on top of the causes of
section 5.4. The leaves and nodes fell from 29,244 to 25,844 cells, most of
it through the mapping fixes of section 11.
