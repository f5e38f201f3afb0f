.. ===========================================================================
.. link_clock_probe.rst
.. Run record of the link clock and pin probe
.. ===========================================================================

================================
Link Clock and Pin Probe Record
================================

1. Question
===========

The bank plan places each link clock on the PCLKT ball of the C/D pair at
row 47 (PCLKT3_0 and PCLKT6_0) and feeds it to the ECLKSYNCB of its bank. The
fallback was the A/B PCLK pair, which would have cost one lane ball in each
12-group bank. The probe had to show whether nextpnr-ecp5 routes the C/D ball
to the edge clock, and whether the full pin set places with the real I/O
cells.

2. Runs
=======

A small design (LVDS25 input, ECLKSYNCB, CLKDIVF divide by 2 and a DELAYF with
IDDRX2F on a lane ball) was synthesized with ``synth_ecp5 -nowidelut`` and
routed with ``nextpnr-ecp5 --85k --package CABGA554 --speed 7`` for three
placements. The results are shown in the table below.

==================  =========  ============  ======
Link clock ball     Lane ball  Edge clock    Result
==================  =========  ============  ======
H25 (PCLKT3_0, C)   K25 (A)    bank 3 ECLK0  routed
H24 (PCLKT3_1, A)   K25 (A)    bank 3 ECLK0  routed
H25 (PCLKT3_0, C)   K24 (C)    bank 3 ECLK0  routed
==================  =========  ============  ======

The configuration shows the dedicated arc from the C/D ball into the edge
clock synchronizer::

    arc: S1E2_JECLKI0 G_JPCLKT30

The probe design ``flow/probe/trc_frame.sv`` then carried every pin of
``trc_top`` with ``trc_clocks``, ``trc_xoff``, ``trc_board`` and a DELAYF and
IDDRX2F on each of the 24 lanes. It was placed and routed on the committed
seed by ``make pnr FLOW_TOP=trc_frame``::

    Info: Promoted 'lane_a_eclk' to bank 3 ECLK0.
    Info: Promoted 'lane_b_eclk' to bank 6 ECLK0.
    Info: placed PLL 'clocks.sdram_pll' at bel 'X1/Y4/EHXPLL_UL'
    Info: placed PLL 'clocks.core_pll' at bel 'X2/Y94/EHXPLL_LL'

The summary written by ``flow/summary.py`` for seed 1 is shown in the table
below. The probe logic is small, so these figures show legality and clock
structure, not the timing of the full design.

================  ==========  ==========
Clock             Constraint  Achieved
================  ==========  ==========
``core_clk``      75 MHz      143.1 MHz
``tx_clk``        125 MHz     226.2 MHz
``sdram_clk``     100 MHz     159.6 MHz
``lane_a_clk``    100 MHz     227.0 MHz
``lane_b_clk``    100 MHz     176.5 MHz
``rgmii_rxc``     125 MHz     253.3 MHz
================  ==========  ==========

No hold violation was reported. Seeds 2, 3 and 4 (``make pnr-seeds
FLOW_TOP=trc_frame``) also passed, with ``core_clk`` at 161.1, 132.3 and
154.5 MHz. The placement of seed 1 is in ``link_clock_probe_placed.png``. The run used 113 I/O, 2 PLLs, 8 global
clocks, 2 ECLKSYNCB, 2 edge clock buffers and 2 CLKDIVF.

3. Decision
===========

The link clocks stay on PCLKT3_0 (H25) and PCLKT6_0 (H2), as in the bank
plan. The fallback is not needed, and all twelve lanes of each side keep A/B
balls in the 12-group bank.

4. Faults Found on the Way
==========================

The first frame run constrained ``FREQUENCY NET "sdram_clk"``, which was then
the name of the SDRAM clock pin, while the internal clock was called
``sdram_clk_core``. The summary failed it::

    FAIL: sdram_clk is constrained but missing from the timing report
    FAIL: sdram_clk_core is timed but has no FREQUENCY constraint

The pin was renamed ``sdram_clk_pin`` so that ``sdram_clk`` names the domain,
as in the specification. The effect is shown in the table below.

======================  =========================  ======================
Run                     ``sdram_clk`` constraint   Summary
======================  =========================  ======================
before the rename       derived by nextpnr only    fail, 3 findings
after the rename        100 MHz from the LPF       pass
======================  =========================  ======================

``IO_TYPE=LVDS25`` is accepted by nextpnr without an error, but the
configuration then holds ``BASE_TYPE INPUT_LVDS25`` with hysteresis on and no
complement setting. The constraint file writes ``IO_TYPE=LVDS``, and
``check_pins.py`` rejects LVDS25 (case ``tests/cases/pins/lvds25_name.lpf``).

With ``read_slang``, ``assign mdio = 1'bz`` on an inout port turned the port
into an output driven with x. MDIO is now an unused input with a pull-up.

5. Not Checked
==============

The out-of-context runs of ``trc_clocks`` and ``trc_link_clock`` do not route,
because ECLKSYNCB and CLKDIVF need their bank's pins (nextpnr reports that
``link_clk`` cannot reach ``ECLKI`` over dedicated routing). Their timing is
taken from the frame run above. The lane units, merge tree and the rest of the
design were not in the probe, and the 200 MHz edge clock path into the
IDDRX2F has no fabric timing in nextpnr.
