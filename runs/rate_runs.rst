.. ===========================================================================
.. rate_runs.rst
.. Run record of the full-length rate runs
.. ===========================================================================

==================
Rate Runs Record
==================

1. Question
===========

No run had yet shown the requirement's rates on the RTL: 60,000
incompressible full-window events a second on all 24 lanes, a one-second
burst of 120,000 a second while the host drains at line rate, and XOFF past
the spill mark with the emulator halting within 64 lane words. The runs had
to show that every injected event is logged once, in order and bit exact,
and how fast the whole design simulates.

2. Set-up
=========

``make -j3 rate-runs`` builds ``trc_rate_tb`` with ``TRC_RATE_WORDS`` and runs
the three runs side by side. Each lane takes coded words from the pipe in
place of its front end, as the README describes, so eye training, parser,
capture, merge, encoder, spill ring, SDRAM controller and MAC run as shipped.
Every lane opens with the 3,186-word training preamble and then sends
34-word periods of a heartbeat and 32 words. A record takes the first six
words of a period when it is due. Each lane's records are spread evenly over
the traffic, each moved at random by up to a quarter of the spacing, and
together they give exactly the run's rate times its length. Probe words are
random 32-bit values, so every window goes out raw and an event encodes to
about 1,302 bytes. The runs are shown in the table below.

=======  =================  =========  ================  =============================
Run      Total rate         Traffic    Host              Spill marks (slots)
=======  =================  =========  ================  =============================
steady   60,000 events/s    100 ms     line rate         61,440 raise, 49,152 release
burst    120,000 events/s   100 ms     line rate         61,440 raise, 49,152 release
xoff     120,000 events/s   20 ms      100 MB/s, paced   512 raise, 384 release
=======  =================  =========  ================  =============================

The burst was cut from 1 s to 100 ms to fit the time available (section 3).
The XOFF run lowers ``SPILL_RAISE`` so that the ring reaches its mark within
10 ms, and paces the host credits at the requirement's 100 MB/s. The emulator
model counts XOFF in lane words and halts after 54 of them at the next probe
word, so it halts at most 63 words after XOFF. The expected events come from
``trc_model.rate`` with seed 1. Its events match those of the model's own
capture and merge on a 1.5 ms burst (``tests/model/test_rate.py``).

Each run passes only if the testbench ends with its PASS line, every event
decodes and matches with ``trc_model.decoder.compare``, the sums of
``EVENTS_SEEN`` and ``EVENTS_LOGGED`` over the lanes equal the injected count
with ``EVENTS_LOST`` at zero, the peak ring fill stays under 56 MB and no
lane halts more than 64 words after XOFF. The XOFF run must also see the spill
XOFF raised.

The clocks run at fixed phases. Side B's link clock rises 2.4 ns after side
A's, and each link clock falls with the other's rising edge. The crystal's
half period is written as 20.0004 ns, but Verilator and Icarus round every
delay to the 1 ps precision, so the crystal and its PLL outputs run at exactly
25 MHz times their ratios. The phases of all clocks against each other repeat
every 40 ns, and the runs show no drift between the link clocks and the core.
A standalone test of ``#(20.0004)`` counted its 25,000th rising edge at
999,980 ns in both simulators, which is exact 25 MHz. The top-level testbench
writes its crystal the same way. The SDRAM model takes the controller's pins
without the board's 3.5 ns pin delay and passes read data on at the falling
edge of ``sdram_clk``, which gives the controller the same captured words as
the 9 ns round trip.

3. Simulator Speed
==================

3.1 Cause
---------

The old build spent most of its time in Verilator's scheduler rather than in
the design. Callgrind on the first simulated ms of a burst counted 60.8 G
instructions in 1.96 M time steps. Each time step took 3.9 evaluations of the
trigger expressions and 1.8 passes of the active region, and each pass tested
the trigger bits of about 1,600 blocks one after another. Trigger evaluation
took 29 percent of the instructions and the active region's own code 33
percent, nearly all of it in those tests. The DPI lane source took 0.16
percent and the timing scheduler about 3.5 percent. The stimulus generator
runs in its own process and used 0.05 s of its core per ms of traffic. The
RGMII host, SDRAM and primitive models are compiled into the same functions as
the design, so their share of the work could not be separated, but they set
the number of time steps.

Of the 1.96 M time steps, 0.80 M were link clock edges, and 0.60 M of these
clocked nothing but the ECLKSYNCB gate and CLKDIVF. The SDRAM board delays
added the delayed device clock, the delayed command pins and the returned
data, each on a time step of its own.

3.2 Fix
-------

The testbench now takes 1.29 M time steps a ms (section 2). Each link clock
falls with the other's rising edge, the SDRAM model takes the pins directly
and read data return at the falling edge of ``sdram_clk``. No edge that the
design samples moved. The model is verilated and compiled at ``-O3`` and
compiled a second time with gcc profile feedback from a 1 ms burst of an
instrumented build (``mk/rate.mk``). The profile lays out the trigger tests
for the branches that are taken, which halves the wall time and leaves the
model's behaviour unchanged. The build takes about 6 minutes. Verilator's
``--x-assign fast`` and ``--x-initial fast`` saved nothing (31.5 G
instructions with them, 31.0 G without) and were left out.

3.3 Measurements
----------------

The instruction and time-step counts come from Callgrind on the first
simulated ms of a burst. They are shown in the table below.

=============================  =====================  ==================
Build                          Time steps in 1st ms   Instructions
=============================  =====================  ==================
old testbench, ``-O2``         1.96 M                 60.8 G
old testbench, ``-O3``         1.93 M                 40.7 G
new testbench, ``-O3``         1.29 M                 31.5 G
=============================  =====================  ==================

The ``-O3`` build of the old testbench also took the XOFF level into the lane
model as an argument, which on its own saved 0.6 percent at ``-O2`` and was
not kept.

The wall times come from runs side by side on the shared machine with 15
cores, one thread each, and are those of the busy part of each run from
``run_rate.py``'s report. Each pair in the table below ran at the same time.

======================  =============================  ============  ===============
Run                     Build                          Load average  Wall time per
                                                                     simulated ms
======================  =============================  ============  ===============
steady, 10 ms           old, ``-O2``                   7 to 10       18.2 s
steady, 10 ms           new, ``-O3`` with profile      7 to 10       5.5 s
xoff, 20 ms             old, ``-O2``                   7 to 10       18.6 s
xoff, 20 ms             new, ``-O3`` with profile      7 to 10       6.1 s
burst, 5 ms             new testbench, ``-O3``         14            12.6 s
burst, 5 ms             new, ``-O3`` with profile      14            6.1 s
burst, 5 ms             old, ``-O2``                   15            19.1 s
burst, 5 ms             new, ``-O3`` with profile      8             6.2 s
======================  =============================  ============  ===============

The old runs used ``python3 sim/rate/run_rate.py --run <run> --binary <old
model> --out <folder>``, with ``--duration-ms`` for the steady run and the
burst. The new steady and XOFF runs used ``make -j2 RATE_STEADY_MS=10
rate-steady rate-xoff``. Runs of 2 ms from a stimulus file, three at a time
at a load average of 14, took 45 to 49 s with the old build, 26 to 30 s with
the new testbench at ``-O3`` and 13 to 16 s with the profile. A build of the
new testbench with ``--threads 2 --threads-dpi none`` took 25 to 28 s for the
same 2 ms against 26 to 27 s on one thread, so it gains nothing for its
second core.

A one-second burst with its drain is about 1.36 s of simulated time. At 5.5 to
6.2 s per ms it takes 2.1 to 2.3 hours. Under the load of the earlier
measurements below, which slowed the old build by a factor of 1.6 to 2.1, it
would take 3.3 to 4.9 hours.

The earlier measurements of the old build, at a load average of 22 to 27, are
shown in the table below.

=====================================================  =====================
Testbench and build                                    Wall time per
                                                       simulated ms
=====================================================  =====================
``trc_top_tb``, serial lanes, one thread (top_short)   234 s
``trc_rate_tb``, word-level lanes, four threads        76 s
``trc_rate_tb``, word-level lanes, one thread          29 to 39 s
=====================================================  =====================

The four-thread build spent 28 percent of its time waiting for work and ran
2.5 times slower than one thread, so ``RATE_THREADS`` defaults to 1.

3.4 Equivalence
---------------

The new build must log the same events as the old one. Each run of the table
in section 3.3 ran on both builds with seed 1, and ``sim/rate/compare_rate.py
<old folder> <new folder>`` compared the decoded events one by one, the lane
counters and every report figure other than wall time. The results are shown
in the table below.

==============  ========  ========  =========  ===========  ==================
Run             Injected  Decoded   Counters   Report       Datagram logs
==============  ========  ========  =========  ===========  ==================
steady, 10 ms   600       600       same       same         identical
xoff, 20 ms     2,400     2,400     same       same         identical
burst, 5 ms     600       600       same       same         identical
==============  ========  ========  =========  ===========  ==================

Every run passed its own checks on both builds, and the two ``sim.log`` files
of each run differed only in Verilator's closing lines. The XOFF run's report
reads the same on both::

    Events           injected 2400 (120000 a second of traffic), seen 2400, logged 2400, decoded 2400, lost 0
    Peak ring fill   517 slots (0.53 MB) against 56 MB, growing 54.3 slots/ms, 55.6 MB after 1 s at that rate
    XOFF             raised 6 times for 6768 us in all, spill XOFF raised
    Emulator halt    5 halts per lane at most, worst 55 words after XOFF (limit 64)

Both builds count six raises where the run of section 4, on an earlier
commit, gave five. The first of the six is at 8.4 us, while the card is still
in reset (``tb: XOFF raised 8367``).

The comparison failed as it should on a copy of the new burst with one log
datagram removed (``sequence gap, slot 387 never received but slot 388 was``)
and on one with lane 7's ``EVENTS_SEEN`` lowered by one.

3.5 Save and Restore
--------------------

Verilator 5.046 rejects ``--savable`` together with ``--timing`` (``Unsupported:
--timing and --savable not supported together``), and the testbench needs
``--timing`` for its clocks, delays and waits. Splitting the burst across
sessions would need a testbench driven from C++ without ``--timing``, which
was not attempted.

4. Results
==========

The figures come from the working tree based on f194fe7 and
``make -j3 BUILD=... RATE_BUILD=.../rate2 RATE_BURST_MS=100 rate-runs``. They
are shown in the table below, with the ring fill in 1 KiB slots and the wall
time on one thread each.

=======  ========  ======  ======  =======  ====  =========  =====  =========  ======
Run      Injected  Seen    Logged  Decoded  Lost  Peak fill  XOFF   Simulated  Wall
=======  ========  ======  ======  =======  ====  =========  =====  =========  ======
steady   6,000     6,000   6,000   6,000    0     19         none   100.9 ms   3,283 s
burst    12,000    12,000  12,000  12,000   0     4,072      none   136.4 ms   4,369 s
xoff     2,400     2,400   2,400   2,400    0     517        5      32.0 ms    960 s
=======  ========  ======  ======  =======  ====  =========  =====  =========  ======

Every lane's seen and logged counters equal its injected count, and every
event decodes bit exact and in key order. No SDRAM timing violation, FCS
error, resent or lost slot was seen. The steady run never raised XOFF, which
also covers review item R9. The burst's ring grew 40.6 slots a ms with the
host at line rate (41.6 MB over a second) and drained within 37 ms of the
end of the traffic.

The XOFF run's report and log show the spill mark at work::

    Events           injected 2400 (120000 a second of traffic), seen 2400, logged 2400, decoded 2400, lost 0
    Peak ring fill   517 slots (0.53 MB) against 56 MB, growing 54.3 slots/ms, 55.6 MB after 1 s at that rate
    XOFF             raised 5 times for 6768 us in all, spill XOFF raised
    Emulator halt    5 halts per lane at most, worst 55 words after XOFF (limit 64)
    tb: XOFF raised 9887621, ring fill 512 slots, spill XOFF 1

The ring grew 54.3 slots a ms with the host at 100 MB/s, which over a full
second gives the 55.1 MiB of the rate budget. XOFF held the emulator five
times for 6.8 ms in all, and each lane halted at most 55 words after XOFF.
An earlier XOFF run, whose paced host still answered status datagrams with a
full window, gave the same result with a worst halt of 62 words.

The first burst ran 150 ms with an earlier schedule that drew each record gap
from the previous record. It fell about 1 percent short of the rate (17,791
events, 118,600 a second) and was replaced by the even spread above, but it
passed every check: peak fill 5,813 slots (5.95 MB), ring growth 38.7 slots a
ms (39.7 MB over a second at line rate), 201.6 ms simulated in 6,780 s.

5. Runs of the Path Fixes
=========================

The three runs were made again with the faster build on the RTL of the
path fixes of the Twelfth Full-Device Runs Record, the burst for its full
second. They ran beside place-and-route and simulation jobs at a load
average of 15 to 30. The results are shown in the table below, with the
ring fill in 1 KiB slots.

=======  ========  =======  =======  =======  ====  =========  =========  ==========  =======
Run      RTL       Seen     Logged   Decoded  Lost  Peak fill  Simulated  Wall        Per ms
=======  ========  =======  =======  =======  ====  =========  =========  ==========  =======
steady   49c20bd   6,000    6,000    6,000    0     19         100.9 ms   794 s       7.9 s
xoff     49c20bd   2,400    2,400    2,400    0     517        32.0 ms    256 s       8.0 s
burst    04b6472   120,000  120,000  120,000  0     40,538     1,354.7 ms  9,820 s    7.2 s
=======  ========  =======  =======  =======  ====  =========  =========  ==========  =======

The one-second burst logged every one of its 120,000 full-window events,
5,000 on each lane, in key order and bit exact, with 155,094 slots written
and sent and none resent or lost. Its report reads::

    Events           injected 120000 (120000 a second of traffic), seen 120000, logged 120000, decoded 120000, lost 0
    Peak ring fill   40538 slots (41.51 MB) against 56 MB, growing 40.5 slots/ms, 41.5 MB after 1 s at that rate
    Simulated        1354.7 ms, 101601516 core_clk cycles
    Real time        9820 s, 10346 core cycles/s overall, busy 10347 core cycles/s, 7.2 s a simulated ms

The ring peaked at 41.5 MB, as the 100 ms burst of section 4 had
projected, and drained within 354 ms of the end of the traffic. The spill
mark was not reached, so the burst raised no spill XOFF. Every run raised
XOFF once for less than a microsecond at 8.4 us, while the lanes were
still in reset and before the card was configured, which the steady run of
section 4, on the RTL of f194fe7, did not. The XOFF run again held the
emulator five times, each lane halting at most 55 words after XOFF. The
burst ran on 04b6472, before the lane write port and register read
changes of 49c20bd, and was not run again on 49c20bd.

6. Not Shown
============

The lane-side XOFF causes (ring, lane FIFO and capture table) were not
reached by these runs, and neither the 56 MB ceiling nor the default 60 MiB
mark was reached. Each run used one seed, the lanes never lost alignment,
and the front-end cells were replaced as described in section 2.

The clocks keep fixed phases (section 2), so no run shows the core
drifting against the link clocks. The link clocks' duty and the SDRAM board
delays are simplified as section 2 describes, and the equivalence of
section 3.4 rests on three runs of one seed.
