.. ===========================================================================
.. io_timing.rst
.. Timing budgets of the external interfaces
.. ===========================================================================

=============================================
TRC Mismatch Logger External Interface Timing
=============================================

1. Design
=========

Every external interface of ``trc_top`` is budgeted below from the clocking
actually built in ``trc_clocks`` and the pin cells of each unit. nextpnr-ecp5
times only the fabric side of these paths, so each budget is a hand
calculation. A figure marked (A) is assumed. It is a typical value that must
be confirmed against the document named beside it, or against the board,
before the budget is closed. Unmarked figures follow from the design or from
a cited document. Margins are the worst case of the assumed extremes, added
linearly.

The interfaces and their results are shown in the table below.

=====================  =========  ===================================  ======================================
Interface              Rate       Capture                              Worst margin
=====================  =========  ===================================  ======================================
LVDS lanes             400 Mb/s   IDDRX2F, trained DELAYF tap          467 ps each side, -13 ps at a 16-tap span
SDRAM commands, write  100 MHz    SDRAM clock 180 degrees late         3.0 ns setup, 3.7 ns hold
SDRAM read             100 MHz    PIO input register, ``sdram_clk``    3.0 ns setup, 0.0 ns hold (section 3.3)
RGMII transmit         125 MHz    PHY, TXC from the 90 degree clock    0.4 ns setup and hold
RGMII receive          125 MHz    IDDRX1F on RXC, PHY adds the delay   0.3 ns setup and hold
SPI flash              18.75 MHz  fabric register on ``core_clk``      2.7 ns read setup
MDC and MDIO           --         not used                             --
XOFF outputs           level      lane clock register                  about 30 words of the 32-word allowance
=====================  =========  ===================================  ======================================

2. LVDS Lanes
=============

2.1 Sampling
------------

Each lane bit lasts 2.5 ns. The DELAYF of the lane is set by training to the
middle of the widest error-free span of taps (TRC Mismatch Logger
Specification, section 4.2), so the static phase between a lane and its link
clock drops out of the budget. What remains must fit inside the trained span.
The eye budget is shown in the table below.

=========================================  ========  ==================================================================
Item                                       Value     Source
=========================================  ========  ==================================================================
bit period                                 2500 ps   400 Mb/s
transmitter and channel jitter, peak       500 ps    (A) emulator board and backplane, to be measured
IDDRX2F setup plus hold                    640 ps    (A) ECP5 and ECP5-5G High-Speed I/O Interface, GDDRX2 receive
error-free eye                             1360 ps   bit less jitter and window
tap step                                   25 ps     (A) ECP5 and ECP5-5G Family Data Sheet, DELAYF
eye in taps                                54        1360 ps / 25 ps
centring error                             13 ps     half a tap
phase drift after training                 200 ps    (A) temperature drift of board, cable and link clock
margin each side                           467 ps    (1360 / 2) - 13 - 200
=========================================  ========  ==================================================================

The training accepts a span of 16 taps (400 ps), so a lane may train onto an
eye much narrower than the one above. At that minimum the margin each side is
200 - 13 = 187 ps before drift, and 187 - 200 = -13 ps after the assumed
drift.
The drift figure is therefore the one that decides whether the 16-tap limit
is safe. A lane that drifts out of its eye shows code errors and retrains
(section 4.3 of the specification), so the failure is bounded and counted,
but it costs the lane its alignment.

2.2 Tap range
-------------

128 taps of 25 ps (A) cover 3.2 ns, which is more than one bit, so every scan
contains at least one whole eye. Note that the taps then do not close a
circle over one bit. Tap 127 lies 0.7 ns into the next bit from tap 0, and a
span counted across the wrap from tap 127 to tap 0 joins two points that are
not neighbours. The proposed specification change in section 8 removes the
wrap.

2.3 Link clock
--------------

The 200 MHz link clock enters on a PCLK pin and reaches the IDDRX2F cells of
its bank through ECLKSYNCB, and the lane clock is the CLKDIVF output of the
same edge clock, so the gearing needs no further budget. Clock jitter of the
link clock adds to the jitter of the table above and is included in its
500 ps (A).

3. SDRAM
========

3.1 Clocking
------------

The controller runs on ``sdram_clk`` (100 MHz, PLL 2 CLKOP). The SDRAM clock
pin is driven by an ODDRX1F on ``sdram_clk_shifted`` (CLKOS, 180 degrees, so
5.0 ns late), so that the SDRAM samples commands and write data half a cycle
after they leave. The controller uses CAS latency 2. The budget below holds
only when every command, address, DQM and DQ output and the DQ input use the
I/O registers of their PIO (ODDRX1F with equal inputs for an output, IDDRX1F
for the input), because a fabric register at a pin adds 1 ns to 3 ns of
unconstrained routing. ``trc_sdram``, which drives the pins, must be written
that way.

The device and part figures used in sections 3.2 and 3.3 are shown in the
table below.

===============================  ===============  ============================================================
Figure                           Value            Source
===============================  ===============  ============================================================
PIO output register to pad       2.5 to 4.5 ns    (A) ECP5 and ECP5-5G Family Data Sheet, external switching
                                                  characteristics, LVCMOS33 fast slew
output skew between PIO pins     0.5 ns           (A) same table, and equal trace lengths
PIO input register setup         0.5 ns           (A) same table, primary clock
PIO input register hold          1.0 ns           (A) same table, primary clock
board delay, each way            0.5 ns           (A) about 75 mm of trace
SDRAM input setup (tIS)          1.5 ns           (A) typical 64 MiB x32 SDR SDRAM, -7 speed grade
SDRAM input hold (tIH)           0.8 ns           (A) the same part
access time, CL 2 (tAC)          6.0 ns           (A) the same part
output hold (tOH)                2.5 ns           (A) the same part
===============================  ===============  ============================================================

3.2 Commands and write data
---------------------------

A command or write word leaves its PIO register at a ``sdram_clk`` edge and
the SDRAM clock edge that samples it leaves its own ODDRX1F 5.0 ns later.
Both paths have the same cell and board delay, so only their skew (0.5 ns A)
counts. The setup margin is 5.0 - 1.5 - 0.5 = 3.0 ns and the hold margin,
with the next word launched 10 ns after the first, is 5.0 - 0.8 - 0.5 =
3.7 ns.

3.3 Read capture
----------------

Times below are counted from the ``sdram_clk`` edge that launches the read
command. The SDRAM clock edge n reaches the SDRAM at 10 n + 5.0 + 3.0 ns on
average (clock-to-out 2.5 to 4.5 ns plus 0.5 ns of board). Data of CAS
latency 2 is driven from edge 2 and held past edge 3, so at the FPGA pins it
is valid within the window shown in the table below.

========================================  =============================================  ========
Limit                                     Arithmetic                                     Time
========================================  =============================================  ========
data valid, latest                        20 + 5.0 + 4.5 + 0.5 + 6.0 + 0.5               36.5 ns
data held, earliest                       30 + 5.0 + 2.5 + 0.5 + 2.5 + 0.5               41.0 ns
capture edge                              CAS latency plus two cycles                    40.0 ns
setup margin                              40.0 - 36.5 - 0.5                              3.0 ns
hold margin                               41.0 - 40.0 - 1.0                              0.0 ns
========================================  =============================================  ========

The window is 4.5 ns wide and sits late against the capture edge. Moving the
SDRAM clock to 225 degrees (6.25 ns) moves the window 1.25 ns later and gives
1.75 ns of setup and 1.25 ns of hold on the read, while the command setup
becomes 6.25 - 1.5 - 0.5 = 4.25 ns and the command hold 10 - 6.25 - 0.8 - 0.5
= 2.45 ns. 225 degrees is 3.75 cycles of the 1.667 ns VCO, which CPHASE and
FPHASE can set (CPHASE 5 + 3, FPHASE 6). The phase should be chosen once the
part and the board are fixed, because the assumed figures decide it.

4. RGMII
========

4.1 Transmit
------------

TXD and TX_CTL leave ODDRX1F cells on ``tx_clk``, and TXC leaves an ODDRX1F
on ``tx_clk_90``, which PLL 1 places 2.0 ns after ``tx_clk``. The clock edge
therefore sits in the middle of each 4.0 ns data half cycle, the delay that
the RGMII specification otherwise expects from the board or from the PHY, so
the PHY transmit delay must be off. The budget is shown in the table below.

===============================  ========  =============================================================
Item                             Value     Source
===============================  ========  =============================================================
data half cycle                  4.0 ns    125 MHz DDR
clock offset                     2.0 ns    PLL 1 CLKOS2, clock and reset plan, section 2
ODDRX1F pin-to-pin skew, board   0.3 ns    (A) ECP5 and ECP5-5G Family Data Sheet, GDDRX1 transmit
PLL phase error                  0.1 ns    (A) the same data sheet, sysCLOCK PLL
duty cycle distortion            0.2 ns    (A) the same data sheet
setup and hold at the PHY pins   1.4 ns    2.0 - 0.3 - 0.1 - 0.2
PHY setup and hold needed        1.0 ns    Reduced Gigabit Media Independent Interface, version 2.0,
                                           section 3.3 (TsetupR, TholdR)
margin                           0.4 ns    1.4 - 1.0
===============================  ========  =============================================================

4.2 Receive
-----------

The PHY adds the receive delay, so RXC arrives centred in each RXD and
RX_CTL half cycle. The RGMII specification gives at least 1.2 ns of setup and
1.2 ns of hold at the PHY pins for a source that adds the delay (version 2.0,
section 3.3, TsetupT and TholdT). RXC enters on a PCLK pin and clocks the
IDDRX1F cells of the data pins over a primary clock, so the capture window of
the IDDRX1F with a centred clock applies, 0.7 ns setup and 0.7 ns hold (A)
(ECP5 and ECP5-5G Family Data Sheet, external switching characteristics,
GDDRX1 centred receive). With 0.2 ns of board skew (A), the margin is
1.2 - 0.7 - 0.2 = 0.3 ns on each side. The data sheet figure holds for the
Lattice reference clocking of a generic DDR input. The primary clock
insertion delay of this design has not been compared with it, and no DELAYG
is placed on the data pins, so this budget is the least certain of the card
and must be checked on the board.

5. SPI Flash
============

The flash controller runs in ``core_clk`` and makes SCK from a register that
toggles every two core cycles, 18.75 MHz, which reaches the CCLK pin through
USRMCLK. The interface is SPI mode 0. MOSI changes at the register edge that
lowers SCK, and MISO is sampled at the register edge that raises SCK, both
with fabric registers. The budget is shown in the table below.

=================================  ========  =========================================================
Item                               Value     Source
=================================  ========  =========================================================
SCK half period                    26.7 ns   two core cycles
SCK path, register to CCLK pin     10 ns     (A) ECP5 sysCONFIG Usage Guide, USRMCLK
flash clock to output valid (tV)   8 ns      (A) typical 128 Mbit SPI NOR flash
flash input setup (tSU)            2 ns      (A) the same part
board delay, each way              0.5 ns    (A)
MISO pin to fabric register        5 ns      (A) ECP5 and ECP5-5G Family Data Sheet, input buffer
read setup margin                  2.7 ns    26.7 - 10 - 0.5 - 8 - 0.5 - 5
MOSI setup margin at the flash     24.7 ns   26.7 - 2, less the skew of the SCK and MOSI paths
=================================  ========  =========================================================

The read margin runs from the register edge that lowers SCK to the register
edge that samples MISO half a period later, through the SCK path, the flash
and the MISO path in turn. Hold is not at risk on either pin, because each
sampling edge is half a period away from the edge that changes the data.

6. MDC and MDIO
===============

MDC is held low and MDIO is an unused input, so the PHY runs on its strap
settings. Neither pin has a timing budget.

7. XOFF Outputs
===============

XOFF is a level. Each side drives its two XOFF pairs from a register in its
lane clock (TRC Mismatch Logger Specification, section 11). The ring
threshold of 96 free words gives the emulator 64 words to halt, which is the
specification's assumed figure, and gives the card 32 words (3.2 us) from the
ring count to the pin. The card path is shown in the table below.

======================================  ===============  ==================================================
Step                                    Delay            Note
======================================  ===============  ==================================================
free ring count to ``xoff_request``     up to 2 cycles   lane clock registers
``xoff_request`` to the XOFF register   1 cycle          ``trc_xoff``
LVDS output buffer and board            under 10 ns      (A)
spill level to the lane clock           3 cycles         ``trc_sync``, only for the spill part
total, lane part                        under 0.1 word   40 ns of the 3.2 us allowance
======================================  ===============  ==================================================

The lane part leaves about 30 words of the 32-word allowance. The 64-word
halt is the emulator's figure and is not checked by the card.

8. Tap Wrap
===========

The eye training of the TRC Mismatch Logger Specification, section 4.2,
counts spans across the wrap from tap 127 to tap 0. That is right only when
128 taps equal one bit, and 128 taps of 25 ps (A) cover 3.2 ns against a
2.5 ns bit. Because the scan then always holds a whole eye, the wrap should be
dropped and spans counted from tap 0 to tap 127 only.

9. Not Checked
==============

No figure of this document comes from a measurement, and none of the device
figures has been read from the data sheet tables while writing it. The
nextpnr reports give the fabric side of every path but not the pin side, so
the margins above are hand figures only. ``trc_sdram`` does not exist yet, so
the requirement of section 3.1 on PIO registers is not yet met or checked.
