.. ===========================================================================
.. full_device_seventh.rst
.. Run record of the side clear placements
.. ===========================================================================

================================
Seventh Full-Device Runs Record
================================

1. Question
===========

The netlists of 0549f75, with 142 tile control sets, did not finish
legalizing, while the same logic with one LSR net per clock and region placed
in 19 minutes (Sixth Full-Device Runs Record, section 3). These runs had to
find which arrangement of LSR nets around a lane legalizes, and whether the
reset tree can be brought to it with correct resets. Every placement is one
``nextpnr-ecp5 --no-route --placer static`` with ``constraints/trc_top.lpf``,
started by hand, on seed 2 unless stated. A run counted as stuck when its
strict legalization had not ended 25 minutes after it began, because every
run that placed in this record and the last one legalized in under 5
minutes.

2. Diagnostic Netlists
======================

Runs p1 to p6 start from a flattened netlist and move LSR nets in it, so
they do not reset the design correctly and are diagnostic only. The
transforms were run by hand and are described in the table, and their
scripts are not kept. The sets that the flip-flops of lane 7 use are given
for each, as clock, LSR net and flip-flop count.

====  ==========================================  ==========================================  ===================
Run   Netlist                                     Lane 7 flip-flops by set                    Placement
====  ==========================================  ==========================================  ===================
p1    0549f75, LSR taken off every flip-flop of   lane none 649, core group 183, pointer 80,  stuck, stopped
      the lanes, leaves, nodes and chain stages   core none 185, lane group 50, crossing 38   after 50 minutes
      except the crossing cells (30,644 moved)
p2    p1 with every remaining clear moved to one  lane none 649, core side 223, lane side     placed in about
      net per clock, inversion and side (12,838   132, core none 185. Leaves and nodes have   38 minutes
      moved, 10 nets)                             no LSR
p3    0549f75 with the pointer clears on one net  lane side 567, core side 366, pointer side  stuck, stopped
      per side (4,488), the crossing clears       187, core none 39
      taken off (1,008) and every other clear on
      one net per clock, inversion and side
p4    synthesis of the side clears of section 3   lane side 567, core side 366, lane none     stuck on seeds 1
                                                  240, core none 39, lane core clear 29,      to 4 after 55
                                                  crossing side 3                             minutes. HeAP,
                                                                                              seeds 1 and 2:
                                                                                              stuck after 20
                                                                                              minutes
p5    p4 without the lane clock's core clear      lane side 567, lane none 269, core side     stuck, stopped
      (29 a lane) and with the crossing           369, core none 39                           after 35 minutes
      synchronizers on the core side clear
p6    p5 with every core flip-flop without reset  lane side 567, lane none 269, core side     stuck, stopped
      in the lanes, leaves and nodes on its       408                                         after 27 minutes
      side's core clear (11,078 moved)
p7    p4 with every lane clock flip-flop of the   lane side 836, core side 366, core none 39  placed in about
      lanes on the side's lane clear (5,760                                                   18 minutes
      moved)
====  ==========================================  ==========================================  ===================

Runs p2 and p7 placed, and their pictures are
``full_device_seventh_p2_placed.png`` and ``full_device_seventh_p7_placed.png``
(lanes orange, merge tree blue). The estimates of p2, for scale only::

    Info: Max frequency for clock   '$glbnet$core_clk': 46.62 MHz (FAIL at 75.00 MHz)
    Info: Max frequency for clock '$glbnet$lane_a_clk': 62.86 MHz (FAIL at 100.00 MHz)
    Info: Max frequency for clock '$glbnet$lane_b_clk': 90.63 MHz (FAIL at 100.00 MHz)
    Info: Max frequency for clock  '$glbnet$sdram_clk': 94.64 MHz (FAIL at 100.00 MHz)
    Info: Max frequency for clock     '$glbnet$tx_clk': 111.94 MHz (FAIL at 125.00 MHz)
    Info: Max frequency for clock     '$glbnet$rx_clk': 90.09 MHz (FAIL at 125.00 MHz)

The runs give no rule by set count alone. Run p2 places with four sets in a
lane's area, and p6 stalls with three, one fewer than p2 in the core clock.
In p2 and in run x7 of the last record, which also placed, one set of each
clock in the lanes holds most of the lane's flip-flops and the other is
small, or the leaves and nodes hold one set. In p4 to p6 the lane clock has
a large clear set and a no-reset set of 240 to 269 flip-flops a lane, and
none of them placed. The static legalizer never rips up a cell that belongs
to a cluster, and 28,760 flip-flops of p4 are packed with their LUT, so a
second substantial set of one clock in a lane's area can leave it without a
legal tile. Run p7 tested this reading. It is p4 with only the lane clock
set to one per side, at the same fill, and it legalized in minutes and
placed. Its estimates are ``core_clk`` 48.71, ``lane_a_clk`` 69.95,
``lane_b_clk`` 88.35, ``sdram_clk`` 94.95, ``tx_clk`` 67.60 and ``rx_clk``
52.52 MHz.

The placement of p7 was then routed with the router settings of
``flow/pnr.sh``, the clock targets as SDC and one thread. As with run x3 of
the last record, router2 did not converge, and the run was stopped after 14
iterations::

    Info:     iter=1 wires=1520051 overused=125934 overuse=153821 archfail=NA
    Info:     iter=10 wires=1652211 overused=34003 overuse=34742 archfail=NA
    Info:     iter=14 wires=1688091 overused=40986 overuse=41935 archfail=NA

At 86.6 percent of the LUTs the placements that legalize do not route with
these settings, so the fill must come down as well.

3. Side Clears
==============

The reset tree was changed in a branch to give each side one clear per
clock. Every flip-flop with a clear in a side's lanes, leaves, nodes, chain
stages and XOFF unit took the side's core region stage or the side's lane
synchronizer, and each unit kept its own final stage as its release. The
lane's pointers, record count, written count and lane counters, which
follow the core reset only, were reset synchronously by ``pointer_rst_n``,
with copies of the lane-to-core Gray codes and counts cleared at once by the
core, for a lane clock that is stopped. The crossing cells gained
synchronous-reset options for one side, with their own tests and five
planted faults in ``make test-common``. All synchronous resets went to the
LUT logic.

The branch's figures are shown in the table below (``make synth
control-sets``).

============================  ========  ============
Figure                        0549f75   side clears
============================  ========  ============
Tile control sets             142       52
Sets of four or fewer         24        18
LUT4                          57,448    59,948
Flip-flops                    60,802    61,546
============================  ========  ============

Its placements (run p4) did not legalize, and it costs 2,500 LUT4 where the
design is already above the 80 percent aim, so it was not merged. Its
review, by an engineer who had no part in it, worked a link clock stop with a
core reset inside it through the RTL and a top-level case. The first version
let the core see the old Gray code for one lane cycle when the clock
returned, and the lane counters of a lane whose clock was stopped added 64
phantom counts (``EVENTS_SEEN`` 66 where 2 was expected). Both were fixed in
the branch before it was set aside. The review also found that ``make
check-crossings`` rejects the core clear on the lane clock copies, and that
the side clear nets clear 10,145 and 6,813 flip-flops against the 4,096 of
the clock and reset plan.

The review's case, a core reset while link clock B is stopped, passes on the
committed tree and is now ``tests/cases/stop_core_reset``, written by
``sim/tb/make_cases.py`` and run with the review cases. That generator had
lost the names of the SDRAM reset cases and ``register_side_stop`` from its
list in a merge, so it could not write them again. It now writes all of them,
and ``register_side_stop``, ``reset_core`` and ``reset_sdram_cut`` came out
identical to the committed files.

4. Other Findings
=================

``make lint`` failed on 0549f75, because the MAC's ``sdram_clr_n`` and the
spill manager's ``tx_clr_n`` were left unused by the reset split, and the
test command did not run it. Every unit's final stage now takes the unit's
own clear port, which is the same net as its release input at every
instance, and ``make test`` runs ``make lint``. The merge testbench is built
with lint warnings not fatal, so a port that the testbench left unconnected
floated and every merge case failed without naming it. A missing port is now
an error in both merge builds, and a copy of the bench with one port removed
fails to build.

5. Next Step
============

A lane's area must hold one substantial set of the lane clock, as p7
shows. The lane cannot get there while the pointers and lane counters are
kept through a lane reset and the rest of the lane is cleared by it, because
the pointers then need a reset of their own in the lane clock, on the LSR
net or as a no-reset set with the reset in the LUTs. The way left is a lane
reset that also clears the pointers and lane counters, so that the side
clear of section 3 covers every lane clock flip-flop. The lane FIFO and ring
are then flushed on both sides, and the leaf and the register slice restart
with the lane. What the emulator and host see on a lane reset changes, so
the specification (section 15), the reference model and the reset cases
change with it. The routing of p7 shows that the fill must come down too,
toward the 80 percent of the closure aim. Neither was tried.

6. Not Run
==========

No placement of a correct netlist finished, so no clock has a routed
figure. Only the diagnostic placement p7 was routed, and that run was
stopped. Runs p1, p3 and p4 to p6 were stopped and did not
fail, so a longer run could still have legalized.
