.. ===========================================================================
.. four_state_phy_reset.rst
.. Run record of the four-state netlist run
.. ===========================================================================

==================================
Four-State PHY Reset Run Record
==================================

1. Cause
========

``make sim-four-state`` plays lane traffic into the synthesized netlist in
Icarus while a host model configures the card and credits the log. On the
netlist of 092eed7 it sampled the control outputs to 550 us with none
unknown, but the host never received a frame and no event was logged. The
same testbench on the RTL in Verilator logged 16 of 16 events.

The host model starts when ``rx_rst_n`` and ``tx_rst_n`` are both high, and
the receive reset is held while ``phy_reset_active`` is set. The testbench
cuts the 10 ms PHY reset to 20 us with a force on ``dut.phy_reset_active``.
In the simulation netlist of 092eed7 that name was only an alias of the net
that the flip-flop drives::

    ) phy_reset_active_TRELLIS_FF_Q (
      ...
      .Q(phy_reset_active_TRELLIS_FF_Q_DI_LUT4_Z_D[0])
    ...
    assign phy_reset_active = phy_reset_active_TRELLIS_FF_Q_DI_LUT4_Z_D[0];

Every load, the ``rx_hold_n`` LUT and the ``phy_reset_n`` pad LUT among
them, reads the flip-flop net. Icarus applies a force to the forced net
alone and not through the continuous assignment to its driver, so the
logic kept seeing the PHY reset and the receive reset would have lasted the
full 10 ms. A two-net example in Icarus 13.0 shows the same. Verilator
merges such aliases, which is why the netlist smoke test in Verilator
passed with the same force. The netlist of 64165ff happens to put the
flip-flop output on the named net itself, so the fault does not show there
unless the alias comes back.

2. Fix
======

``sim/netlist/write_netlist.tcl`` finds the ``TRELLIS_FF`` behind
``phy_reset_active``. When its Q pin drives another net, the script moves
Q onto the named net and assigns the old net from it, then asserts that
the named net is driven straight by the flip-flop. The logic is unchanged.

The four-state testbench now stops with an error when ``phy_reset_n`` is
still low 1 us after the cut, instead of running on without a host.

3. Results
==========

The fault was shown on a copy of the netlist of 64165ff in which the
flip-flop output was moved by hand to a new net and ``phy_reset_active``
assigned from it, as in 092eed7. That copy was built by the ``iverilog``
command of ``mk/sim.mk`` and run with the plusargs of ``make
sim-four-state``. It stops at the new check::

    four-state: core, SDRAM and transmit resets released at 8.130 us
    ERROR phy_reset_n is 0 1 us after the PHY reset was cut
    TB RESULT: FAIL

The forced-net step of the netlist writer, run on the same copy, found Q on
the new net, moved it back and passed its assertion. The runs of the
fixed netlist are compared with the faulty ones in the table below. The
first column is taken from the run of 092eed7, which played the smoke
case on all lanes, and the others play the ``four_state`` case with lanes
0, 5, 12 and 23.

==============================  ==============  ==============  ==============
Figure                          092eed7         alias copy      64165ff
==============================  ==============  ==============  ==============
``phy_reset_n`` after the cut   not recorded    low             high
Card configured                 never           never           32.408 us
Log datagrams at the host       0               0               5
Events logged                   0 of 16         0 of 8          8 of 8
Control output samples          758,967         29,310          621,391
Unknown samples                 0               0               0
Run ends                        cut at 550 us   29.1 us         451.7 us
Result                          FAIL            FAIL            PASS
==============================  ==============  ==============  ==============

The passing run ends as follows, after an Icarus build of 1,957 s and
4,275 s of wall time (``make sim-four-state``)::

    four-state: traffic 5 log datagrams, 0 status datagrams, 2 register responses, 7 credits, events logged 8 of 8, lost 0
    four-state: samples from 8.130 us to 451.736 us
    four-state: 621391 samples, 0 unknown, 0 changes to an unknown value
    TB RESULT: PASS

``make sim-four-state-plant`` forces the PHY reset flip-flop unknown for
100 ns at 40 us. The run fails on 7 unknown samples of ``phy_reset_n``
from 40,013 ns, which the target requires, in 405 s.

4. Run Length
=============

The run was shortened in two ways. The ``four_state`` case puts two events
on each of lanes 0, 5, 12 and 23 straight after the preamble, so its lanes
finish at word 3,628 where the smoke case runs to word 4,054, and the host
credits every 10 us and ends the drain after 25 us without a datagram. The
other 20 lanes are held low by default, because they carry no event. The
lengths are given in the table below.

Every run below passed on the netlist of 64165ff, with no unknown sample.
The smoke run used the testbench's default host settings.

============================  ==========  ============  ==========  ==========
Case and lanes played         Events      Run ends      Wall time   Per us
============================  ==========  ============  ==========  ==========
``smoke``, all 24             16 of 16    541.2 us      5,861 s     10.8 s
``four_state``, all 24        8 of 8      451.7 us      5,054 s     11.2 s
``four_state``, 4 (default)   8 of 8      451.7 us      4,275 s     9.5 s
============================  ==========  ============  ==========  ==========

The two ``four_state`` runs logged the same datagrams and took 621,391
samples each. The smoke run took 747,072 samples and logged 11 datagrams.
Together the changes take 27 percent off the wall time. The preamble was
left at 3,000 words, because eye training takes about 2,500 of them.

The three runs overlapped, and the machine was shared with place-and-route
jobs, so the wall times are only a rough comparison.

5. Not Checked
==============

The netlist of 092eed7 was not rebuilt with the fixed writer, and the
fault on it is inferred from its listing and from the alias copy. The
netlist smoke test in Verilator (``make sim-netlist``) was repeated with
the new writer and passed, 16 of 16 events in 11 log datagrams at 979.7
us after a build of 1,891 s. No other netlist case was run.
The planted fault forces an unknown from the testbench. No flip-flop left
without reset was planted, because every flip-flop starts at its REGSET
value and such a fault cannot show as an unknown. The run has no XOFF, lane
fault, mid-run reset or flash access.
