.. ===========================================================================
.. full_device_fourteenth.rst
.. Run record of the reset mends, their layout and release checks
.. ===========================================================================

==================================
Fourteenth Full-Device Runs Record
==================================

1. Defects and Mends
====================

Five defects of the design at a69dfee (RTL of 472c9ec) were each shown at
the pins by a new top-level case, and mended in one change of RTL and
constraints. The mends were merged at dad8f60, synthesized, placed and
routed again, and every release check was run on the result. No ECO or
metal change was made, so none is kept in the tree.

* A receive reset cleared the MAC's kept log destination, so a later
  transmit reset left the open session without one and every slot and
  status item of the session was discarded. The kept copy is now cleared
  only by the SDRAM reset, which ends the session and which the core reset
  also asserts, and it is offered again after every reset of either side of
  its crossing once the transmit side is seen open.
* A far reset reached each crossing of ``trc_mac`` through a level
  synchronizer, so the side that did not reset went on moving words for up
  to three cycles, and the register unit took the first words of a request
  whose tail the receive reset had cut. Each far reset now enters the near
  domain through a reset synchronizer that it clears, so both sides of a
  crossing close as either reset asserts. The register unit sees the
  request FIFO's flush and drops a cut request whole, and the response FIFO
  takes back the words of its response.
* ``RING_THRESHOLD`` and ``QUEUE_THRESHOLD`` stored any value in 10 and 6
  bits, and a value above 705 words or 14 places held XOFF with a capture
  open for good. Both are now stored at most at those limits, derived in
  the TRC Mismatch Logger Specification, section 11.
* The receive, transmit and ignored-credit counts restarted with their own
  domain reset, which the statistics engine took as a wrap, and the status
  datagram carried the ``sdram_clk`` count of ignored credits. These counts
  and the sources of their crossings now follow only the core reset.
* ``flash_cs_n`` was placed on AB2 (SN/CSN, the slave SPI select). It is now
  on AA2 (CSSPIN), and ``check_pins.py`` fails on a flash port placed on a
  ball of another function.

Each case was run with ``make sim-case CASE=<name>`` on the RTL of a69dfee
with the merged testbench of dad8f60, where it fails, and on dad8f60, where
it passes. The first failing lines are shown below, one for each case.

==========================  ========================================================================
Case                        First failing line on the RTL of a69dfee
==========================  ========================================================================
``reset_rx_then_tx``        no log datagram within 100 us of the transmit reset while slots wait,
                            0 status datagrams since, the host holds slots 0 to 5 of session 1
``reset_rx_cut_request``    step 2: ID and FLASH_ADDRESS read 20 us after RXC returned, bound
                            10 us, and a 38,928-byte datagram sent from port 21076 to
                            MAC 02:00:00:00:02:00, IP 0.16.156.64
``threshold_release``       XOFF 1 asserted with QUEUE_THRESHOLD 32 (reads 32) and still asserted
                            100 us later, 24 of 24 lane sources halted, and 11 more errors for
                            63, 0xFFFFFFFF, and ``RING_THRESHOLD`` 1000, 1023 and 0xFFFFFFFF
``counts_rx_reset``         FRAMES_DROPPED read 2 before and 256 after receive reset 1, expected 2
``counts_tx_reset``         SLOTS_SENT read 2 before and 256 after a transmit reset in one request,
                            expected 2
``counts_credits_ignored``  status datagram after SDRAM reset 2 and a credit of the old session
                            gives 1 credits ignored, expected 2
==========================  ========================================================================

The pin check fails on the constraint file of a69dfee with::

    check_pins: [wrong-function] flash_cs_n on AB2 (SN/CSN) is not the CSSPIN ball

The unit testbenches gained one check for each mend, each failing on the
RTL before it (Threshold Limits and Domain Counts Record, section 2, and
design review P31 and P32).
