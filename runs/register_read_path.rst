.. ===========================================================================
.. register_read_path.rst
.. Run record of the lane answer data select
.. ===========================================================================

==================================
Register Read Path Runs Record
==================================

1. Cause
========

The integrated design of 85d75fd routed on the full device with seed 5 and
missed ``core_clk`` only at the read data of the register unit. The failing
endpoints, from ``scripts/failing_endpoints.py`` at 13.333 ns, are::

    core_clk: 7 of 90764 endpoints arrive after 13.33 ns
     worst ns   count  register.port
        14.47       7  regs.operation_data.DI

The worst path starts at ``held_address[10]``, which is the side of the lane
request, passes four LUTs of the lane answer (side select of the returning
slot, tag match, ``lane_sent``) and then two LUTs of the data select, with
3.4, 3.2 and 3.3 ns of routing on the long legs. Since 49f23c8 the
operation data is loaded in every cycle of the lane wait, and the time-out
in the same case statement zeroes it unless the answer has arrived. The tag
match therefore still reached the data input of every read data bit, in
front of a select that is spread over the 32 flip-flops.

2. Fix
======

When the operation word is taken, the side of a lane operation is decoded
into two registered one-hot pairs in ``trc_regs``: ``answer_side`` for the
request, the tag match and the status, and ``read_side`` for read data.
In the lane wait the read data is an AND-OR of the two chains' data fields
and ``read_side``, so its select sees only flip-flops. The tag match now
reaches only the state, ``lane_status`` and ``lane_pending``.

A time-out still answers status 3 in the cycle it occurs. Its read data is
cleared one cycle later, in the first cycle of ``ANSWER_OPERATION``, by the
flag ``lane_expired``. The data word is offered only in ``ANSWER_DATA``,
which follows at the earliest one cycle after that, so the answer is the
same as before. The register map, the lane answer latency, the counters and
the answers of a lane in reset are unchanged.

3. Results
==========

The register unit was synthesized alone as by ``make regs-timing`` at
85d75fd and after the change. The LUT levels from the returning chain slot
to the data input of ``operation_data`` were counted in the synthesized
netlist. The placed figures come from ``make regs-timing`` (seed 1) and from
the same ``nextpnr-ecp5 --out-of-context`` command with seeds 2 and 3. They
are shown in the table below, where the arrival at ``operation_data.DI`` is
that of seed 1.

===================================  =====================  =====================
Figure                               85d75fd                After
===================================  =====================  =====================
LUT4                                 1,612                  1,611
TRELLIS_FF                           1,160                  1,165
CCU2C                                146                    146
LUT levels, chain slot to data       8                      4
``operation_data.DI`` arrival, ns    7.36                   7.09
``core_clk`` seeds 1, 2, 3, MHz      103.9, 104.1, 104.9    102.8, 104.2, 103.9
===================================  =====================  =====================

The out-of-context figure is set by a path that the change does not touch,
from the output of the counter RAM of ``trc_stats`` into the Gray delta::

    clk-to-q  5.05  5.05 Source stats.lane_ram.0.0.DOB15
    routing   1.76  6.80 Net stats.lane_ram_c[33] (28,22) -> (28,5)

The RAM is read without its output register, so 5.05 ns of the 9.7 ns are
the read itself. Lifting the unit above 111 MHz needs that register and one
more stage in the counter pipeline, which would move the sweep timing of
every counter, so it was left out of this change.

4. Simulation
=============

``make mac-test`` passes, with the five lane answers of both chains at 22
cycles, the side B answers at 3 cycles and the slice answers of a lane in
reset at 22 cycles, as before. A new check in ``tb_trc_regs`` forces a
time-out in the cycle that the answer of lane 7 (``LANE_STATE`` 0x15) reaches
the tail, by holding off the tag match and setting the wait count to its
last value. The answer must be status 3 with data 0.

Two faults were planted to show that the testbench catches a wrong answer.
The testbench option ``+plant_side_fault`` forces ``read_side`` to the other
side in every lane wait, and a copy of ``trc_regs`` with the two bits of
``read_side`` swapped at the operation word was built and run by hand. Both
fail the same check, because lane 7 then reads the empty data of side B::

    FAIL LANE_STATE of both sides read through the chains, a lane write is read only
    tb_trc_regs: FAIL (1)

A copy without the clear by ``lane_expired`` fails the new time-out check::

    FAIL lane read that times out as its data arrives answers status 3 and data 0 (0x15)
    tb_trc_regs: FAIL (1)

The top-level cases ``register_side_stop``, ``stop_core_reset``,
``reset_lane_a``, ``reset_lane_b``, ``reset_core`` and ``clock_stop`` pass
(``make -j3`` on their review targets, 160 to 230 s each), and so does
``make sim-selfcheck``. In ``register_side_stop`` the answers are the same
as in the chain record::

    tb: lane registers answered statuses 3 3 0 after 3 3 22 core cycles, bounds 3 3 22 443684

``make lint`` is clean.

5. Not run
==========

The full device was not placed and routed with the change, so the seed 5
figure of ``operation_data.DI`` after the change is not known. The option
``+plant_side_fault`` is run by hand only, because ``make mac-test`` does
not yet call it. The other review and reset cases of ``mk/sim.mk`` were not
run.
