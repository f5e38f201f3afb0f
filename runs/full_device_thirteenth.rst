.. ===========================================================================
.. full_device_thirteenth.rst
.. Run record of the thirteenth routings: field enables, lane enables and
.. the receive pin stage
.. ===========================================================================

==================================
Thirteenth Full-Device Runs Record
==================================

1. Question
===========

At 58d6c56 seed 3 met ``core_clk``, ``sdram_clk`` and ``rx_clk`` and missed
``tx_clk`` by 0.7 ns on the transmit header field enables and the lane
clocks by 0.1 to 0.7 ns (Twelfth Full-Device Runs Record, section 7). Three
changes were aimed at those paths, each timed alone out of context first:

* the frame fields, card address and checksum sums of ``trc_mac_tx`` taken
  out of the transmit reset hold (``runs/transmit_field_enables.rst``),
* the lane enables registered from their next state in the front end,
  training, parser and capture (``runs/lane_enable_paths.rst``),
* the received byte registered twice between the pins and the receiver in
  ``trc_rgmii_rx``, for the one ``rx_clk`` path left after the first two.

These runs asked whether each change holds its out-of-context gain on the
full device. Every run below used the committed flow (``flow/pnr.sh``,
placer ``static``, router2, route step pinned under the real-time policy)
with the seed named, and ``make`` of the run's summary file. Frequencies are
in MHz against the constraint in the header. No run had a hold violation.

2. Release Routings
===================

``make release`` at 0db6087 routed the netlist of 49c20bd on seeds 3 to 6 to
the figures of the twelfth record on every clock, and ``make pnr-repeat``
routed seed 3 a second time to a timing report equal in all 1,065,043
values (Release 1.0 Record, section 2). Seed 3 stays the reference below.

=======  ========  ========  ==========  ==========  ==========  ========
Seed     core 75   tx 125    sdram 100   lane_a 100  lane_b 100  rx 125
=======  ========  ========  ==========  ==========  ==========  ========
3        75.6      114.7     111.4       96.6        92.9        127.6
=======  ========  ========  ==========  ==========  ==========  ========

3. Transmit Field Enables
=========================

Commit 996d087, the transmit change alone on d670697 (RTL of 49c20bd
otherwise), packed to 68,543 cells. Out of context the MAC had reached
``tx_clk`` 181.7, 185.7 and 177.1 MHz on seeds 1 to 3.

=======  ========  ========  ==========  ==========  ==========  ========  ========  =======
Seed     core 75   tx 125    sdram 100   lane_a 100  lane_b 100  rx 125    Wire      router2
=======  ========  ========  ==========  ==========  ==========  ========  ========  =======
3        54.5      115.4     107.6       94.1        99.1        114.6     441,405   987 s
4        73.9      113.9     95.8        94.0        92.9        105.3     456,550   752 s
5        72.8      129.9     106.2       101.8       96.3        116.2     449,948   984 s
6        63.2      108.5     101.1       87.1        70.7        120.9     457,041   1,238 s
=======  ========  ========  ==========  ==========  ==========  ========  ========  =======

Seed 5 met ``tx_clk``. On the other seeds ``tx_clk`` stayed 8 to 15 percent
short. The change moved every placement, and seed 3 lost ``core_clk`` and
``rx_clk`` that it had met, so these figures show the spread of a changed
netlist more than the change itself.

4. Lane Enable Paths
====================

Commit 472c9ec joins the lane change to 996d087. It packed to 68,487 cells
(81 percent), and the stage reset, control set and netlist crossing checks
passed. Out of context a lane reached ``lane_clk`` 156.2, 157.0, 164.2 and
158.1 MHz on seeds 1 to 4.

=======  ========  ========  ==========  ==========  ==========  ========  ========  =======
Seed     core 75   tx 125    sdram 100   lane_a 100  lane_b 100  rx 125    Wire      router2
=======  ========  ========  ==========  ==========  ==========  ========  ========  =======
3        74.5      112.9     104.6       103.3       104.8       111.6     440,386   736 s
4        75.1      128.6     102.8       106.1       107.3       120.7     445,036   601 s
5        70.5      131.3     110.3       106.2       99.5        129.0     447,510   555 s
6        --        --        --          --          --          --        --        stopped
=======  ========  ========  ==========  ==========  ==========  ========  ========  =======

Both lane clocks were met on seeds 3 and 4, for the first time on any seed,
and missed by 0.5 percent on ``lane_b_clk`` of seed 5. Seed 4 missed only
``rx_clk``, on one endpoint: 8.28 ns from ``rgmii_rx.rx_valid`` to the
data input of ``mac.receive.staging_address_q``, 2.75 ns of it route. On
seed 3 the worst ``rx_clk`` path ended on the clock enable of
``mac.address_to_rx.destination_data``, 8.96 ns with 6.28 ns of route to 66
flip-flops, and the one failing ``core_clk`` endpoint was the data input of
``regs.operation_data`` at 13.42 ns. On seed 5 ``core_clk`` failed on the
clock enable of a lane's ``receiver.core.holding`` at 14.18 ns. Seed 6
stood at 6,455 overused wires after 107 iterations and rising, and was
stopped.

The same netlist and seeds were placed and routed again from another build
folder on a host that had replaced the first: all three seeds gave the same
placement, the same iteration count and the same figures on every clock,
with router2 times of 1,180, 909 and 846 s beside other runs.

5. Receive Pin Stage
====================

Commit 6e67b6e adds to 472c9ec a second register between the IDDRX1F
outputs and the receiver, in the clear and hold of the receive reset stage
like the first. It packed to 68,484 cells.

=======  ========  ========  ==========  ==========  ==========  ========  ========  =======
Seed     core 75   tx 125    sdram 100   lane_a 100  lane_b 100  rx 125    Wire      router2
=======  ========  ========  ==========  ==========  ==========  ========  ========  =======
3        76.0      119.4     92.3        105.2       108.0       102.4     438,948   880 s
4        70.9      87.3      109.4       93.4        91.3        103.1     461,752   1,456 s
5        70.5      109.8     109.6       96.3        104.5       97.4      446,807   1,167 s
6        --        --        --          --          --          --        446,735   stopped
=======  ========  ========  ==========  ==========  ==========  ========  ========  =======

``rx_clk`` fell on every seed, and on every seed its worst path was the
same net: the output of ``rx_top_stage`` to the clear inputs of the
receiver, 8.95, 8.88 and 9.45 ns of route from about column 110 to 116,
beside the RGMII bank, to the receiver at columns 72 to 85. The first register of the pin stage also
takes its clear from that stage, and its place at the pins is the likely
pull; the placement of those registers was not read. Seed 6 stood at 32,834 overused wires after
437 iterations and rising, and was stopped.

6. Receive Pin Stage Without Clear
==================================

Commit 4334fa6 takes the clear and hold off the first register of the pin
stage. It runs free on the IDDRX1F outputs, which the receive reset
clears. It packed to 68,495 cells. ``make mac-test`` and ``make -j5
sim-review`` (29 of 29) passed on it. Out of context the MAC reached
``rx_clk`` 195.05 MHz on seed 1, but ``tx_clk`` fell to 158.98 MHz
against the 166.67 MHz aim, on a path from ``transmit.send_bank`` through
four LUTs to a clock enable at the response FIFO's output, so ``make
mac-timing`` failed.

=======  ========  ========  ==========  ==========  ==========  ========  ========  =======
Seed     core 75   tx 125    sdram 100   lane_a 100  lane_b 100  rx 125    Wire      router2
=======  ========  ========  ==========  ==========  ==========  ========  ========  =======
3        73.8      136.3     99.0        90.8        85.7        129.3     441,657   1,002 s
4        69.1      100.2     108.2       111.8       100.7       123.2     443,581   1,060 s
5        65.8      116.5     100.3       93.1        104.6       121.6     445,817   923 s
6        --        --        --          --          --          --        451,686   stopped
=======  ========  ========  ==========  ==========  ==========  ========  ========  =======

``rx_clk`` was met on seed 3 and missed by 1.5 and 2.8 percent on seeds 4
and 5. On seed 4 its worst path ran 5.18 ns from ``at_byte_44`` to the
staging word, and on seed 5 it was the receive reset stage again, 7.41 ns
of route to the clear of ``rgmii_rx.rx_byte``. No seed met more than three
clocks. Seed 6 stood at 2,706 overused wires after 114 iterations and
rising, and was stopped.

7. Outcome
==========

The lane enable change is the first to meet both lane clocks on the full
device, on seeds 3 and 4 of 472c9ec, and keeps them within 0.5 percent on
seed 5. Neither pin stage version gave a seed that met more clocks than
seed 4 of 472c9ec, and each moved every placement, so the pin stage was
taken out again and the RTL is that of 472c9ec. The committed seed is now
4, which misses only ``rx_clk`` by 0.28 ns on one endpoint, and the other
seeds of ``make pnr-seeds`` are 3, 5 and 6. The placement of seed 4 of
472c9ec is shown in ``full_device_thirteenth_seed4_placed.png``, that of
seed 3 of 6e67b6e in ``full_device_thirteenth_pin_stage_seed3_placed.png``
and that of seed 3 of 4334fa6 in
``full_device_thirteenth_free_pin_stage_seed3_placed.png``.

8. Not Checked
==============

- The build folder of the section 3 runs was lost with the build host
  that ran them, so their placements are not pictured, and their figures
  are those read from their summaries at the time.
- Seed 6 was stopped in sections 4 to 6 and seeds 1 and 2 were not run.
- The figures of the routed designs rest on the flow's timing model. No
  interface budget was checked against routed delays, and nothing was
  loaded into a device.
- The spread of a changed netlist is as large as any change here, so no
  figure above shows by itself that a change helps on the full device.

9. Committed Seed at 93bf0f7
============================

The merge of 93bf0f7 synthesizes to a flattened netlist equal to that of
472c9ec (sha256). ``make pnr`` of seed 4 gave the same placement checksum
(0x0b96f71f) and a timing report equal in all 1,066,664 values to the
seed 4 run of section 4 from another build folder
(``scripts/compare_routings.py``)::

    $glbnet$rx_clk                 120.73   120.73 MHz
    compare_routings: PASS, all 1066664 values equal

On that routing ``make check-routed-crossings`` found all 144 bounded
crossings within their bounds, ``make check-io-registers`` passed on 92
pins, and ``make bitstream flash-image`` wrote a 1,691,996-byte bitstream
and an image set whose bad copies were all rejected.
