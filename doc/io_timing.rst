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
SDRAM commands, write  100 MHz    SDRAM clock 225 degrees late         4.25 ns setup, 2.45 ns hold
SDRAM read             100 MHz    PIO input register, ``sdram_clk``    1.75 ns setup, 1.25 ns hold
RGMII transmit         125 MHz    PHY, TXC from the 90 degree clock    0.4 ns setup and hold
RGMII receive          125 MHz    IDDRX1F on RXC, PHY adds the delay   0.3 ns setup and hold
SPI flash              18.75 MHz  fabric register on ``core_clk``      2.7 ns read setup
MDC and MDIO           --         not used                             --
XOFF outputs           level      ``core_clk`` register                about 29 words of the 32-word allowance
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
not neighbours. The training therefore counts spans from tap 0 to tap 127
only (TRC Mismatch Logger Specification, section 4.2).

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
pin is driven by an ODDRX1F on ``sdram_clk_shifted`` (CLKOS, 225 degrees, so
6.25 ns late), so that the SDRAM samples commands and write data 6.25 ns
after they leave. Every command, address, DQM and DQ output, every DQ output
enable and every DQ input has its register in the IOLOGIC of its own PIO
(``trc_sdram_io``), because a fabric register at a pin would add 1 ns to 3 ns
of unconstrained routing. The clock pin leaves through an IOLOGIC cell as
well, so the clock and the pins that it samples have the same cell delay.

The controller is built for the SDRAM timing shown in the table below, in
cycles of the 10 ns ``sdram_clk``. A part must meet every figure at 100 MHz.

===================================  ==========  =======================================================
Parameter                            Controller  Note
===================================  ==========  =======================================================
CAS latency                          2           set in the mode register
burst length                         8           sequential, burst writes
tRCD, ACTIVATE to READ or WRITE      2 cycles    20 ns
tRP, PRECHARGE to ACTIVATE           2 cycles    20 ns, auto precharge on the last column
tWR, last write data to PRECHARGE    2 cycles    20 ns
tRRD, ACTIVATE to ACTIVATE           2 cycles    20 ns, other bank
tMRD, mode register to command       2 cycles    most parts give it in cycles
tRFC, REFRESH to command             7 cycles    70 ns
refresh interval                     780 cycles  7.8 us, each refresh issued after the burst in progress
refreshes at initialisation          8           after 20,000 cycles (200 us) and a PRECHARGE of all banks
===================================  ==========  =======================================================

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
access time, CL 2 (tAC)          6.0 ns           (A) the same part, from clock edge CL - 1
output hold (tOH)                2.5 ns           (A) the same part, after clock edge CL
===============================  ===============  ============================================================

3.2 Commands and write data
---------------------------

A command or write word leaves its PIO register at a ``sdram_clk`` edge, and
the SDRAM clock edge that samples it leaves its own ODDRX1F 6.25 ns later.
Both paths have the same cell and board delay, so only their skew (0.5 ns A)
counts. The setup margin is 6.25 - 1.5 - 0.5 = 4.25 ns and the hold margin,
with the next word launched 10 ns after the first, is 10 - 6.25 - 0.8 - 0.5 =
2.45 ns.

3.3 Read capture
----------------

Times below are counted from the ``sdram_clk`` edge at which the PIO register
launches the read command. SDRAM clock edge n, where edge 0 samples the
command, reaches the SDRAM 10 n + 6.25 ns later plus 2.5 to 4.5 ns of
clock-to-out and 0.5 ns of board. At CAS latency 2 the SDRAM drives a word
tAC after edge 1 and holds it tOH after edge 2, as JEDEC SDR SDRAM does. The
PIO input register captures it CAS latency plus one cycle after the command
leaves, and ``trc_sdram_io`` delays the controller's read strobe by its two
pin register stages to meet it. The first word is therefore valid at the FPGA
pins within the window shown in the table below, and each later word of the
burst 10 ns after the one before, with the same margins.

========================================  =============================================  ========
Limit                                     Arithmetic                                     Time
========================================  =============================================  ========
data valid, latest                        10 + 6.25 + 4.5 + 0.5 + 6.0 + 0.5              27.75 ns
data held, earliest                       20 + 6.25 + 2.5 + 0.5 + 2.5 + 0.5              32.25 ns
capture edge                              CAS latency plus one cycle                     30.0 ns
setup margin                              30.0 - 27.75 - 0.5                             1.75 ns
hold margin                               32.25 - 30.0 - 1.0                             1.25 ns
========================================  =============================================  ========

The window is 4.5 ns wide. With the clock pin at 180 degrees it would lie
1.25 ns earlier and leave 3.0 ns of setup and no hold margin, so the design
uses 225 degrees (CPHASE 5 + 3, FPHASE 6). The assumed figures decide the
phase, which must be checked again once the part and the board are fixed.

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

XOFF is a level. Each side drives its two XOFF pairs from registers in
``core_clk`` (``trc_xoff``). The requests of the six lanes of a group are
combined in a lane clock register and reach ``core_clk`` through a two-flop
synchronizer (TRC Mismatch Logger Clock and Reset Plan, section 6). The ring
threshold of 96 free words gives the emulator 64 words to halt, which is the
specification's assumed figure, and gives the card 32 words (3.2 us) from
the ring count to the pin. The words that the lane receiver still holds when
the count is made come out of the card's share too. The card path is shown
in the table below, with a lane cycle of 10 ns, a core cycle of 13.3 ns and a
lane word every 100 ns.

==================================  ==============  =======  ============================================
Step                                Cycles          Time     Note
==================================  ==============  =======  ============================================
lane pin to ring write              about 17 lane   170 ns   IDDRX2F, gearbox, decode and parser registers
ring write to ``xoff_request``      2 lane          20 ns    free ring count and compare
group request register              1 lane          10 ns    OR of six lanes in ``trc_xoff``
route to the synchronizer           --              10 ns    (A) level crossing with no routed bound
wait for the sampling core edge     up to 2 core    26.7 ns  one more when the synchronizer resolves late
synchronizer output, XOFF register  2 core          26.7 ns  ``trc_sync``, ``trc_xoff``
route, LVDS output buffer, board    --              10 ns    (A)
total                               --              273 ns   2.7 words
==================================  ==============  =======  ============================================

The card takes 2.7 words and leaves about 29 words of the 32-word allowance.
The spill level reaches the XOFF register through the same synchronizer
within 4 core cycles. The 64-word halt and the step of 8 probe words between
lanes, from which the specification derives the threshold limits (sections
3.4 and 11), are the emulator's assumed figures and are not checked by the
card.

8. Not Checked
==============

No figure of this document comes from a measurement, and none of the device
figures has been read from the data sheet tables while writing it. The
nextpnr reports give the fabric side of every path but not the pin side, so
the margins above are hand figures only. ``make check-io-registers`` checks
that every SDRAM, RGMII and lane pin has its register in its own IOLOGIC on
the clock that its budget assumes, but it checks no delay.
