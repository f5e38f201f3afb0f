.. ===========================================================================
.. lane_area.rst
.. Run record of the lane receiver area cut
.. ===========================================================================

========================
Lane Area Run Record
========================

1. Question
===========

At 18d878d the whole design packed to 70,861 of 83,640 logic cells (84.7
percent) and did not route. LUT sites are the scarce resource, and the 24
lanes held 30,515 of the 71,179 cells that the unit table counts, 1,269 to
1,283 each against the requirement's 1,050. This run cuts the lane without
removing a function and without changing its ports or the format of
anything that it exchanges with the leaf, the register unit and the top
level (FIFO rows, ring words, chain slots, settings, counters and status).

2. Method
=========

Each change was measured on the lane synthesized alone with the read,
flip-flop mapping and ``abc`` steps of ``flow/synth.tcl``, with
``TRC_RAM_PRIMITIVES`` defined, and counted by the rule of the Unit
Utilization Run Record (section 2). Alone, the lane of 18d878d takes 1,275
cells, within 4 of its mean in the whole design. The LUT sites in the
fan-in of each register group were then counted as in section 5 of that
record. The largest groups of 18d878d are shown in the table below.

================================================  ==========
Group                                             LUT sites
================================================  ==========
FIFO row writer, data and address                 97
ring word pair swap (``ring_data``)               72
released-row count and heartbeat room sum         65
8b/10b decode after the symbol pick               62
chain stage fill (``chain_out``)                  60
tap target with the centre adder                  38
symbol pick, a 4:1 select of 10 bits              30
================================================  ==========

The swap, the chain stage and the row writer are selects whose sources are
fixed by the ring word, slot and row formats. The released-row count, the
decode and the symbol pick had cheaper forms. The tap target was left,
because a centre kept up to date during the scan costs about as much as
the adder.

3. Changes
==========

3.1 Heartbeat Room
------------------

The room rule of specification 5.3 summed the used rows and five rows per
free record place, and the core returned the released rows one toggle at a
time from a 10-bit count of rows owed. A record's five rows are released by
its consume, which also frees its place, so these two terms cancel and the
rule only limits the heartbeats in the FIFO, to 165. The lane now keeps an
8-bit count of committed heartbeats, and the core toggles the released
level once per heartbeat, on the take of its second row. The limit is that
of the old rule, so a stalled leaf still sees 166 heartbeats committed.

3.2 Symbol Pick
---------------

Symbol s of a word sits at bit 10s - 4t of the shifting front word, t
cycles after the word arrives. Picking symbols 0 and 2 at bit 0 (t = 0 and
5) and symbols 1 and 3 at bit 6 (t = 1 and 6) needs a 2:1 select, where
picking every symbol in the cycle after the last needed a 4:1. Symbol 3 is
then collected three cycles before the next word's symbol 0, which still
leaves the collected word in place for the heartbeat's second row. The
front end passes only the 16 bits that the parser reads.

3.3 Decode Table
----------------

The 8b/10b decode is a 1,024-entry table in one ``DP16KD``, addressed by
the picked symbol in its pick cycle. An entry holds the value, the K flag,
the byte parity and an error flag for each running disparity, because a
valid code decodes to the same value at either disparity (checked on all
1,024 codes). The table output goes straight into flip-flops, and only the
running disparity is left in the fabric. The table is built from the
package's decode functions, one parameter per entry. Built in an initial
block, ``read_slang`` took every case item of those functions as unmatched,
and 784 of the 1,024 entries of the synthesized table were wrong, although
every simulation passed. The netlist ``DP16KD`` model now loads
``INITVAL``, so the netlist runs read the table that synthesis built.

3.4 Per Change
--------------

The lane alone after each change is shown in the table below.

=========  ===================  =====  =====  ======  ===  =====  =====  =======
Commit     Change               LUT4   CCU2C  Chains  EBR  FF     Cells  Removed
=========  ===================  =====  =====  ======  ===  =====  =====  =======
18d878d    --                   1,119  50     11      4    1,140  1,275  --
16a2593    heartbeat room       1,084  44     10      4    1,126  1,224  51
4a85cc2    symbol pick          1,056  44     10      4    1,112  1,196  28
f18b0af    decode table         995    44     10      5    1,098  1,135  61
=========  ===================  =====  =====  ======  ===  =====  =====  =======

3.5 Not Made
------------

Removing the clear and the hold from the parser's, front end's and record
words' datapath registers added 5 cells, because their enables are shared
and the hold costs no LUT there. A ring swap in block RAM needs two more
block RAMs per lane, which the lane regions of the floorplan cannot hold.

4. Whole Design
===============

The whole design was synthesized and packed with ``make BUILD=<folder>
synth unit-table pack`` at 18d878d and at f18b0af. The figures are shown
in the table below. Cells are the unit table's rule, and the packed counts
are those of the flattened netlist.

=======================  ==========  ==========  =======
Figure                   18d878d     f18b0af     Change
=======================  ==========  ==========  =======
Lane, each (mean)        1,271.5     1,131.8     -139.7
Lane, range              1,269-1283  1,126-1139  --
Lane x 24                30,515      27,163      -3,352
Total (rule)             71,179      67,819      -3,360
Logic cells (packed)     70,861      67,501      -3,360
Fill                     84.7 %      80.7 %      -4.0 %
Total LUT4s (packer)     67,969      64,705      -3,264
Flip-flops (packed)      58,077      57,069      -1,008
Block RAMs               116         140         +24
=======================  ==========  ==========  =======

The packer reports the following for f18b0af::

    Info:     Total LUT4s:     64705/83640    77%
    Info:         logic LUTs:  52389/83640    62%
    Info:         carry LUTs:  11302/83640    13%
    Info: 	              DP16KD:     140/    208    67%
    Info: 	          TRELLIS_FF:   57069/  83640    68%
    Info: 	        TRELLIS_COMB:   67501/  83640    80%

The ``INITVAL`` of each of the 24 decode tables in the netlist of f18b0af,
read in the layout of the netlist model, equals the package's decode on
all 1,024 codes.

5. Checks
=========

The lane alone meets both clocks out of context with ``make lane-timing
LANE_SEEDS="1 2"`` at f18b0af: ``lane_clk`` 149.7 and 142.7 MHz against
133, ``core_clk`` 143.0 and 151.4 MHz against 100. The worst ``lane_clk``
path of seed 1 runs from the positions table's block RAM to the register
behind it, 5.05 ns of clock-to-output in 6.68 ns, and no worst path passes
the decode table.
``make lane-test`` passed its 45 runs after each change. The other checks
are given in the README with their commits.

6. Decode Table Taken Out
=========================

The whole design was then synthesized, placed and routed by the committed
flow with and without the decode table, both on the other two changes.
Without the table it packs to 69,075 cells and 116 block RAMs. With it the
placements were longer and routed worse, as the table below shows (least
overused wires, with the iteration in brackets), so the table was taken out
again, and the netlist ``DP16KD`` model and writer went back with it.

======  ==========================  ==========================
Seed    Table, 67,501 cells, 140    No table, 69,075 cells,
        EBR                         116 EBR
======  ==========================  ==========================
1       520,932, 1,276 (33)         485,158, 52 (116)
2       549,296, 1,784 (29)         482,234, 524 (41)
5       574,992, 8,793 (17)         492,986, 649 (41)
======  ==========================  ==========================

Each entry gives the wire length after placement and the least overuse.
The block RAM rows are where the overuse gathers (Tenth Full-Device Runs
Record, section 3), and each table adds a block RAM beside the three of its
lane's ring and FIFO. The lane without the table takes 1,197 cells in the
whole design.

7. Not Checked
==============

The netlist smoke test, the four-state netlist run and the rate runs were
not repeated on the lane changes.
