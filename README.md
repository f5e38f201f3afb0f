# TRC Mismatch Logger

The TRC card logs emulator checker mismatches. It receives 24 LVDS lanes at
400 Mb/s, keeps a 1,024-word pre-trigger ring per lane, merges mismatch events
from all lanes in timestamp order, delta encodes them, spills them through a
64 MiB SDR SDRAM and sends them to a host as a credit-controlled UDP log
stream over RGMII. The host reads and writes registers over the same port.
The device is the Lattice LFE5U-85F, speed grade 7, in the CABGA554 package.

## Documents

| Document | Content |
|---|---|
| `doc/specification.rst` | lane format, capture, merge, log format, slots, credits, registers, resets, rate budget |
| `doc/interface.rst` | unit ports and the outcome wherever requests meet |
| `doc/design_review.rst` | review findings with their fixes and covers |
| `doc/pin_plan.rst` | every port with its ball, bank and I/O standard (generated) |
| `doc/clocks_resets.rst` | clock and reset plan |
| `doc/crossings.rst` | clock-domain crossings |
| `doc/io_timing.rst` | external interface timing budgets, assumed figures marked |
| `doc/flash_image.rst` | update and golden bitstreams, flash image assembly and its check |
| `doc/formal.rst`, `doc/formal_credit.rst` | the Rumur models of the merge and the credit protocol |
| `model/README.rst` | the bit-exact reference model and decoder |
| `doc/host_guide.rst` | the host program: capture, decode, counters and registers |
| `runs/` | records of the runs that decided something |
| `runs/rate_runs.rst` | the full-length rate runs and the simulator speed |
| `runs/lane_area.rst` | the lane receiver area cut and its whole-design figures |
| `runs/release_1_0.rst` | the release 1.0 run: every check of `make release` with its result |
| `runs/full_device_thirteenth.rst` | the routings of the lane and transmit enable changes and of the receive pin stage |
| `runs/full_device_fourteenth.rst` | the reset mends, their cases, their layout and every release check run on it |
| `runs/full_device_fifteenth.rst` | the step, resend and MAC timing mends, their cases, their layout and every release check run on it |
| `runs/full_device_sixteenth.rst` | the held data enable and disparity mends, their cases, sixteen seeds and every release check run on the new layout |
| `runs/full_device_seventeenth.rst` | the held data enable, wide reset net, destination load and lane freeze mends, the seeds of two netlists and the release checks run on the new layout |
| `runs/full_device_eighteenth.rst` | the request stage, header read, copy and bus read mends, the seeds of their netlist and the release checks run on the new layout |
| `runs/mac_timing_restore.rst` | the MAC's out-of-context paths after the reset mends and their fix |
| `runs/threshold_limits_and_counts.rst` | the threshold limits and the counts kept across domain resets, unit by unit |

## Layout

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog of every unit, one folder each, and `rtl/top` |
| `constraints/` | the pin and clock constraints |
| `flow/` | synthesis and place-and-route scripts |
| `formal/` | Murphi models, run by `make model` |
| `model/` | Python reference model, stimulus generator and decoder |
| `host/` | host program `trc_host`, built on the model's decoder |
| `sim/` | primitive models, testbench models, unit and top-level testbenches, rate runs |
| `tests/` | model tests, host program tests, generated stimulus cases, planted-fault table |
| `scripts/` | pin, crossing and planted-fault checks, case generator |

## Build and test

The test command, which CI runs through `.ci/run`, is

    make -j3 test

It runs the Verilator lint of every unit, the model tests, the host program
tests against a model of the card's ports, the floorplan's region checks,
the self-tests of the control set count and of the routed report comparison,
the pin check, the unit testbenches, the merge tree testbench and node
checks, the crossing cell testbench, the XOFF release testbench, the checker
self-tests, the planted faults of `tests/mutants.tsv`, the short top-level
case with the decoder's self-check, the four-state testbench on the RTL (its
traffic only, since Verilator has no unknown value), the flash image set of
the flash controller routed alone with its bad copies, whole-design
synthesis and packing, the control set count of the synthesized netlist,
which fails on a flip-flop cleared through an inverter LUT, the reset
fan-out check, the check that no final reset stage is a synchronous reset and
the check that synthesis keeps every bit of each bounded clock crossing.
From a clean clone with an empty HOME it took 36 minutes 49 seconds at
66891a1 beside the release's rate and four-state runs and twelve
place-and-route runs, 14 minutes 28 seconds at 3360970 beside a rate run, a four-state run and four place-and-route runs,
23 minutes 17 seconds at 7ed81a1 beside two rate runs and a four-state run, and 30 minutes 46 seconds
at b7c645d with no other run on the host (open item 36), 24 minutes 34 seconds
at fe5897e beside six place-and-route runs and three simulations, and 10 to
13 minutes on an earlier host. It needs yosys, nextpnr-ecp5,
ecppack, ecpmulti, ecpunpack, Verilator and Icarus Verilog on the path, and
Python 3 with pytest. The other entry points are shown below.

| Command | What it does |
|---|---|
| `make model` | the three Rumur models (not in CI) |
| `make synth`, `make pack` | whole-design synthesis and packing |
| `make unit-table` | resources of every unit against the requirement's estimates (`runs/unit_table.rst`) |
| `make control-sets` | flip-flop control sets and the logic tiles they hold, from the flattened netlist |
| `make check-resets` | asynchronous clears on each reset net of the synthesized netlist |
| `make check-stage-resets` | no final reset stage used as a synchronous reset, on the flattened netlist |
| `make check-netlist-crossings` | every bit of each bounded clock crossing kept in the flattened netlist |
| `make check-routed-crossings` | routed delay of each bounded clock crossing against its bound, on the committed seed's routed design |
| `make pnr`, `make pnr-seeds` | full-device place and route of the flattened netlist, committed seed and three others; the route step runs on one CPU under the real-time policy (`taskset`, `chrt -f 1`, which needs the right to raise the scheduling policy) |
| `make pnr-repeat` | the committed seed placed and routed a second time, and both timing reports compared value for value |
| `make flash-image` | update and golden bitstreams and the 16 MiB flash image of the committed seed, checked |
| `make flash-small` | the same image set and check on the flash controller routed alone |
| `make sim-short`, `make sim-case CASE=name` | top-level testbench cases |
| `make sim-netlist`, `make sim-four-state` | smoke case on the synthesized netlist in Verilator, and the four-state run of the netlist in Icarus under traffic (not in CI) |
| `make sim-four-state-plant` | the four-state run with an unknown planted on the PHY reset flip-flop, which passes only when the run fails (not in CI) |
| `make -j3 sim-review`, `make -j3 sim-coverage` | review and reset cases, and line coverage of all cases; each fails on a failed case |
| `make sim-coverage-plant` | the coverage target on the short case with a slot dropped from its log, which passes only when the target fails on that case (not in CI) |
| `PYTHONPATH=host:model python3 -m trc_host --help` | the host program's commands, run from the repository root |
| `make -j3 rate-runs` | the three full-length rate runs of `trc_top` in Verilator (not in CI) |
| `make release` | every release check, each in a make of its own, with a summary in `build/release/summary.txt` (not in CI) |
| `make merge-equivalence` | proof that the merge leaf and node match commit 8330cb4 outside rejoins (needs the git history) |

Build products go to `build/`, which is best made a link to a cache folder.
Stages are redone when the content of their inputs changes.

The rate runs drive every lane at the word level. Their build defines
`TRC_RATE_WORDS`, which puts `sim/rate/trc_rate_words.sv` in place of each
lane's front end, so the parser receives the four 8b/10b codes of each lane
word straight from a stream. `sim/rate/run_rate.py` generates that stream at
run time from a seed (`trc_model.rate`), pipes it into the testbench and
keeps the events it must produce for the check. The serializer models,
DELAYF, IDDRX2F, gearbox and comma snap are therefore not in these runs. They
are covered by the lane unit tests and the top-level cases. Eye training,
parser, capture, merge, encoder, spill ring, SDRAM controller and MAC run as
shipped, and synthesis never sets the define. Each run writes its report to
`build/rate/<run>/report.txt`.

## Status

The figures below come from the commits named in each row and the command
given. A figure marked "X on Y" was made on the change of commit X applied
to commit Y, before it was merged with the other changes of the same day.
The RTL of the current tree is that of af15abf, and the committed seed is
15 (66891a1). No seed meets every clock on its netlist (open item 1).

### Request stage, header read and copy mends and their layout

The worst paths of seeds 2, 6 and 7 of 8250a0a were read and their causes
mended in the RTL (cc634de, af15abf; Eighteenth Full-Device Runs Record,
section 1). The register requests pass a two-word stage with a registered
ready before the register unit, the transmit header is read in three
registered steps, the lane freeze copies are cleared by a sibling of the
link clock unit's final stage, the credit crossing's source takes a hold
stage of its own, each 16 bits of `reply_data` and of the frame address
take a kept copy of their enable or select, and the register unit's bus
read value is registered. Each copy is checked against what it copies in
simulation, and each new stage by a planted fault. No ECO or metal change
was made.

`make release` ran at af15abf from a clean clone into an empty build
folder, with seed 2 committed. Seed 2 diverged, so `pnr` and the routed
checks failed within it, and they ran afterwards at 66891a1 on seed 15 in a
clean clone. Of 23 seeds placed on the netlist of af15abf, 8 routed and 15
diverged. Seed 15 meets every clock but `rx_clk`, which it misses at 123.7
MHz against 125. The results are shown below.

| Check | Result | Time (s) | Figures |
|---|---|---|---|
| shared inputs | pass | 334 | 68,756 logic cells (82 percent) and 57,694 flip-flops after packing, 116 of 208 EBR |
| `rate-runs` | pass | 13,230 | steady 6,000 of 6,000 events, peak fill 19 slots, in 1,650 s; burst 120,000 of 120,000, peak fill 40,538 slots (41.51 MB) against 56 MB, 155,094 slots sent and none resent, 1,354.7 ms simulated in 12,390 s; XOFF run 2,400 of 2,400, worst halt 55 words after XOFF against 64, in 421 s |
| `sim-four-state` | pass | 9,288 | 621,391 samples, none unknown |
| `pnr` | FAIL | 8,813 | seed 2 stopped while its routing diverged |
| `pnr-seeds` | FAIL | 8,813 | seed 6 stopped while its routing diverged; seeds 15 and 12 miss one and four clocks |
| `sim-netlist` | pass | 3,728 | smoke case on the netlist, seen equal to logged, lost and discarded on every lane |
| `sim-coverage` | pass | 4,527 | 40 of 40 cases passed, line coverage 98.6 percent, 3,712 of 3,763 lines |
| `sim-coverage-plant` | pass | 189 | the coverage target fails on the short case with a slot dropped |
| `sim-review` | pass | 1,391 | 37 of 37 review and reset cases |
| `lane-timing` | pass | 55 | `lane_clk` 167.3, 171.1, 156.5 and 169.1 MHz, `core_clk` 155.1, 149.2, 153.1 and 152.8 MHz, seeds 1 to 4 |
| `merge-timing` | FAIL | 3,727 | leaf 143.7, 142.1 and node 158.4, 147.9 MHz pass; the whole tree did not finish routing within 3,600 s (open item 3) |
| `timing-encoder` | pass | 56 | encoder 132.8, slot builder 116.2 MHz |
| `spill-timing` | pass | 84 | spill manager `sdram_clk` 150.4, 147.3 and 144.9 MHz, controller 159.7, 153.1 and 171.3 MHz |
| `mac-timing` | pass | 86 | seed 1: `tx_clk` 183.52 and `rx_clk` 182.78 MHz against 166.67 |
| `regs-timing` | pass | 52 | 105.29 MHz |
| `pnr-repeat`, `check-routed-crossings`, `check-io-registers`, `flash-image`, `bitstream` | FAIL | 10 to 20 | stopped, since seed 2 had no routed design |
| `make pnr`, 66891a1 | FAIL | | seed 15 meets `core_clk` 81.3, `tx_clk` 129.8, `sdram_clk` 111.4, `lane_a_clk` 105.3 and `lane_b_clk` 111.1 MHz with no hold violation, and misses `rx_clk` at 123.7 against 125 |
| `make pnr-seeds`, 66891a1 | FAIL | | seed 10 misses `lane_a_clk` (97.9) and `rx_clk` (111.8); seeds 3 and 12 miss four clocks each |
| `make pnr-repeat`, 66891a1 | pass | | seed 15 routed again, all 1,071,401 values equal |
| `make check-routed-crossings`, 66891a1 | pass | | all 168 bounded crossings within their bounds on seed 15 |
| `make check-io-registers`, 66891a1 | pass | | 92 pins |
| `make flash-image`, 66891a1 | pass | | update and golden images checked, every bad copy rejected |
| `make bitstream`, 66891a1 | pass | | 1,689,753 bytes from seed 15 |

The bitstream and flash image of seed 15 miss `rx_clk` and are for
bring-up only. Its worst path runs from the RGMII receive registers at the
pins to the receive logic 26 columns away (open item 1).

### Release 1.0

Release 1.0 is commit 0db6087, tagged `v1.0`, with the RTL of 49c20bd. It
was cut with `make release` from a clean clone into an empty build folder
in 2 hours 50 minutes. Every check passed except three: `pnr` and
`pnr-seeds`, because no seed met every clock on that netlist, and
`merge-timing`, whose run of the whole merge tree did not route within its
limit (open item 3). Its bitstream and flash image are therefore for
bring-up only. The results of the checks are shown below; their figures
are in the Release 1.0 Record (`runs/release_1_0.rst`).

| Check | Result | Time (s) | Figures |
|---|---|---|---|
| shared inputs | pass | 316 | netlists and flow stamps made once |
| `rate-runs` | pass | 8,784 | steady 6,000 of 6,000, burst 120,000 of 120,000 with peak fill 41.51 MB, XOFF run 2,400 of 2,400 with worst halt 55 words |
| `sim-four-state` | pass | 8,496 | 8 of 8 events, 621,391 samples, none unknown |
| `pnr` | FAIL | 1,247 | seed 3: `tx_clk` 114.7, `lane_a_clk` 96.6, `lane_b_clk` 92.9 MHz missed |
| `pnr-seeds` | FAIL | 1,243 | seeds 4, 5 and 6 each miss at least three clocks |
| `sim-netlist` | pass | 1,814 | 16 of 16 events in 11 log datagrams |
| `sim-coverage` | pass | 1,837 | 32 cases, 98.7 percent of lines |
| `lane-timing` | pass | not kept | `lane_clk` 157.0 to 165.3 MHz |
| `merge-timing` | FAIL | 3,723 | leaf and node pass; the whole tree did not route within 3,600 s |
| `timing-encoder` | pass | not kept | 132.8 MHz |
| `spill-timing`, `mac-timing`, `regs-timing` | pass | not kept | |
| `pnr-repeat` | pass | 1,046 | 1,065,043 values equal |
| `check-routed-crossings` | pass | not kept | 144 crossings |
| `check-io-registers` | pass | not kept | 92 pins |
| `flash-image` | pass | not kept | update 0x000000, golden 0x700100, bad copies rejected |
| `bitstream` | pass | not kept | 1,691,587 bytes | The lane enable and transmit field changes
and the committed seed 4 came after it (93bf0f7) and are not in release
1.0, and `make release` has not been run on them.

### Met

| Item | Figure | Command, commit |
|---|---|---|
| Reference model tests | 390 passed | `make test-model`, 23a62e3 |
| Merge message model | 3,438,999 states in 172 s on two threads, pass | `make model MODEL_THREADS=2`, dbafa01 on f194fe7 |
| Merge pipeline model | 1,281,698 states in 284 s on two threads, pass, with the node's in-flight bound rule; a copy that publishes an infinite bound in flight fails after 3,790 states; fails as it must without the join token, and with a highest key that counts late selections (0e5b1c6) | `make model MODEL_THREADS=2`, 8e804fb |
| Credit model | 13,171,893 states in 166 s, pass; fails as it must without sessions | `make model`, eae980d |
| Lane unit | 45 runs pass, 37 of them against the model; every phase run stalls the leaf into the held-heartbeat path and checks the oldest protected position in every cycle, and its lane reset drains and flushes the FIFO with seen equal to logged and lost; a record that fails to discard the held heartbeat and a positions table read one place ahead are caught (e47564e) | `make lane-test`, 72729bd |
| Lane enable paths | the enables of the FIFO write, the written count and the snap loaded from flip-flops that equal the signals they replace in every cycle, each checked in simulation; 45 lane runs pass and none of the new checks fires; each register made one cycle late in a copy is stopped by its check (copies run by hand, `runs/lane_enable_paths.rst`) | `make lane-test`, 45e8f54 |
| Transmit frame fields | loaded outside the transmit hold, and checked against copies in 53 frames, 19 after a transmit reset; a copy without the `frame_ip` load of fetch slot 2 fails (`runs/transmit_field_enables.rst`) | `make mac-test`, 1c9f03d |
| Test command and review cases on the enable changes | `make -j6 test sim-review` passes, with the 29 review and reset cases and the 8 planted faults (P6 follows the rewritten capture line); the same RTL with a receive pin stage passes `make mac-test` and `make -j5 sim-review`, 29 of 29 (4334fa6) ; `make -j3 test` passes again at 93bf0f7 (RTL of 472c9ec) in 1,975 s beside a place-and-route run | `make -j6 test sim-review`, 872b0be (RTL of 472c9ec and the pin stage of 6e67b6e); `make -j3 test`, 93bf0f7 |
| Encoder and slot builder | 6 cases bit exact with the model | `make test-encoder`, 8e804fb on f194fe7 |
| Spill manager and SDRAM controller | all unit cases pass, among them an SDRAM reset by request and an unannounced one that cuts a slot at beat 60; the slot port moves only on `core_clk` edges (the RTL of f194fe7 fails this check); acknowledging credits placed beside a resend tick, with the replay position and resend decision checked in every cycle against their direct compares; three planted faults in the early tests caught | `make spill-test spill-negative spill-planted`, d979660 |
| MAC and register unit | both unit testbenches pass; a status of session 0 goes to the sender of the latest credit (the RTL of f194fe7 fails this), also after a receive reset, as does an ARP reply waiting behind a log datagram (both fail with `DATA_CLEAR` on); every early receive take is decided once as its waiting entry leaves and once as it stays, and a fill completes as the other bank is freed, four planted faults stopped by their checks (design review P30, P33); lane answers within 22 core cycles, a side in reset answered in 3 with status 3; a planted run with drops 3 cycles apart stopped by the spacing check | `make mac-test`, 3d82291 |
| Merge tree | 22 cases pass, among them rejoins under load and below full-window events in flight, drop causes during the join grant wait, a core reset with an event in the tree and short enable pulses; 21 wrong expectations caught; `rejoin_wait` fails on the leaf of f194fe7 | `make merge-test`, 3cb397a, again on 5675bbd |
| Merge leaf and node against 8330cb4 | node equal at every port while no join token enters and its children keep the link rules, for 48 cycles from reset (induction no longer closes); leaf equal up to its first join request, proved by induction of length 2 on lanes 0 and 23; a planted change in each caught; the check stopped at elaboration from 0549f75 to 18d878d, and the leaf of 18d878d fails it | `make merge-equivalence`, 6698f6e (RTL of 5675bbd), 23 minutes; the same results with the delayed bad-word count given to the reference leaf, fa02bf0 |
| Merge node checks | release order, late head and the nibble-wise token raise as expected; two tokens at once stopped; a planted wrong raise caught | `make merge-node-checks`, 3cb397a, again on 5675bbd |
| Top-level short case | 48 of 48 events logged and matched, every counter as expected; both corrupted logs rejected | `make sim-selfcheck`, 23a62e3 |
| Top-level cases and coverage | 40 of 40 cases pass with line coverage within `make release` at 8250a0a (98.6 percent, 3,669 of 3,720 lines), at 127aeda and again at c22556b (98.6 percent, 3,660 of 3,711 lines) and at ceea001, among them `threshold_step` and `resend_timeout`; 38 of 38 at dad8f60 and 32 of 32 at 0db6087 | `make release`, 8250a0a, 127aeda, c22556b, ceea001, dad8f60 and 0db6087 |
| Line coverage of the RTL | 98.6 percent, 3,653 of 3,704 lines; lowest units `trc_lane_training` 92.8, `trc_stats` 95.1 and `trc_regs` 95.9 percent (98.6 percent at dad8f60) | `make release`, ceea001 |
| Reset cases at each port's own release | the six reset cases pass; no port of the reset domain is ready in the cycle before its own final stage releases, and those that must accept at once are ready in the cycle after it; a planted ready that ignores its stage fails `reset_core` | `make sim-case-reset_*`, 8e804fb on f194fe7 |
| XOFF across a side reset | held through the reset with the link clock present in 461 of 461 samples of each lane reset case; held across four side releases at five clock phases (`make test-xoff`), which the driver of 8e804fb fails | `make test-xoff`, 3cb397a |
| Review and reset cases on the split reset | 26 of 26 pass, the twelve review cases and the fourteen reset cases, with every first-cycle port check, no stage falling without its clear, no lane reset released before its edge clock restart, no FIFO row offered between a flush and its drop done, and seen equal to logged, lost and discarded on every lane; among them `stop_core_reset`, a core reset during a link clock B stop, whose lane counters a branch with lane counters kept through the stop failed with 64 phantom counts, `reset_lane_a_open` with open captures drained and a retraining lane that rejoins (lane 7 fails on e9321fa), and `reset_lane_a_twice` (fails on bed2a17); 13 minutes | `make -j6 sim-review`, 77651be (RTL of fe9b77a); e8ce749 in 17 minutes with `-j5` |
| Review and reset cases with the new covers | 29 of 29 pass, the 26 above and `reset_sdram_counts`, `reset_lane_a_flush` and `reset_lane_a_drain`, and every case now ends with `SLOTS_WRITTEN` and `SLOTS_RESENT` equal to the requests at the SDRAM controller; 11 minutes 51 seconds | `make -j6 sim-review`, 5a0f0ed |
| Review and reset cases after the area changes | 29 of 29 pass on the lane change with its decode table (18 minutes 48 seconds, f18b0af) and on the leaf and node change (22 minutes 59 seconds, 5675bbd), each run apart | `make -j4 sim-review`, f18b0af and 5675bbd |
| Review and reset cases on the merged area changes | 29 of 29 pass, in about 25 minutes beside the place-and-route runs | `make -j5 sim-review`, 46918c1 |
| Review and reset cases on the boundary registers | 29 of 29 pass, with `reset_lane_a_flush` aimed 8 core cycles after lane 0's last window beat (design review P25); 20 minutes 17 seconds beside the place-and-route runs | `make -j4 sim-review`, fa02bf0 |
| Unit tests on the boundary registers | lane (45 runs), merge (22 cases, 21 wrong expectations failing as they must), node checks, MAC and register unit, spill manager and SDRAM controller pass | `make lane-test merge-test merge-node-checks mac-test spill-test`, fa02bf0 |
| Path fixes, unit and review tests | `make -j4 test` passes at 04b6472 (937 s) and at 49c20bd (1,077 s) beside the place-and-route runs; `make -j4 sim-review` 29 of 29 at 04b6472 and at 49c20bd; `make merge-equivalence` at 04b6472: leaves by induction of length 2, node equal for 48 cycles, all three planted changes caught, with the reference leaf given the two-stage ring read | `make test sim-review merge-equivalence`, 04b6472 and 49c20bd |
| Slot counters across an SDRAM reset | `reset_sdram_counts`: `SLOTS_WRITTEN` 6 before the cluster, 6 after the reset that cuts a slot and 25 at the end, `SLOTS_RESENT` 4 throughout after a repeated credit, each equal to the requests at the SDRAM controller; with `spill.count_reset` cleared by the SDRAM stage both read 256 after the reset (design review P10) | `make sim-case CASE=reset_sdram_counts`, 1f45d2c |
| Reset stages as synchronous resets | none of the 137 stages of the flattened netlist; a slot builder reset synchronously by its stage fails on 83 synchronous LSR and 13 data inputs; a clean, two bad and a stageless netlist case (design review P17) | `make check-stage-resets test-flow`, 17bfc29 |
| Second lane reset after a flush | `reset_lane_a_flush`: lane 0 frozen 2 core cycles after its flush, with no FIFO row offered before its drop done; forces aimed 70 to 160 window words earlier miss the window and fail (design review P19) | `make sim-case CASE=reset_lane_a_flush`, c7fdfbb |
| Lane drain longer than the retraining | `reset_lane_a_drain`: lanes 0 and 5 flushed 404 and 407 us after their freeze, 153 and 156 us after they aligned again, 20 code errors on lane 0 meanwhile, seen equal to logged, lost and discarded; with the count thaw at the flush the lane 0 slice stops the run on a count that moved 20 between polls (design review P22) | `make sim-case CASE=reset_lane_a_drain`, 5a0f0ed |
| Flip-flop control sets | 90 tile sets, 26 of four flip-flops or fewer, no LSR from an inverter LUT, one lane clock set in each lane; 142 and 24 at a632d7b, 485 and 242 at 1dd7ff4 | `make synth control-sets`, 68caacd |
| SDRAM resets with events in flight | `reset_sdram_cut` (slot cut at beat 40), `reset_sdram_held` (events held in the encoder) and `reset_sdram_credit` (credit 167 ns before the reset) pass, with the lost slots and events counted | `make sim-case-reset_sdram_cut` and the two others, 94a1697 on f194fe7 |
| Old-session credit after a card restart | answered by a status datagram of session 0 in `session_restart` and `reset_core`; the RTL of f194fe7 sends none and fails `session_restart` | `make sim-case-session_restart`, 94a1697 on f194fe7 |
| Register requests with link clock B stopped | `register_side_stop`: lanes 14, 20 and 3 answered with status 3, 3 and 0 after 3, 3 and 22 core cycles, within the bounds of specification 12.1 | `make sim-case-register_side_stop`, b4f8376 on f194fe7 |
| Flash image set | flash controller routed alone: update at 0x000000, golden at 0x700100, every CRC-16 checked, next boot address 0 in both; corrupted, misplaced, wrong-jump and ecpmulti-update copies rejected | `make flash-small`, b3d36ee on e47564e |
| Top-level flash update | 2 sector erases, 3 pages programmed and read back, golden region and jump table refused, a write while busy flagged, PROGRAMN low for 1.000 us after the RELOAD response reached the host; a copy with three planted faults fails with 9 errors | `make sim-case CASE=flash_update`, b3d36ee on e47564e |
| Host program | 88 tests against a model of the card's ports pass: capture with lost, duplicated and reordered datagrams and card restarts, decode of every committed case's stream and of corrupted and cut logs, register commands with lost responses, the decoded `LANE_STATE` of every lane and of a lane in reset; the 70 tests of 7444e1f were written from the specification apart from the program | `make test-host`, 2e3db44 |
| Rate run at 60,000 events a second | 6,000 of 6,000 events logged and matched within `make release` at 8250a0a (608 s), c22556b (577 s), 127aeda (602 s), ceea001 (1,227 s) and dad8f60, peak ring fill 19 slots; 6,000 full events in 100 ms on 24 lanes, every one logged and matched, seen and logged equal on every lane, peak ring fill 19 slots, XOFF only for under 1 us while the lanes were in reset at start; 100.9 ms simulated in 794 s, and in 666 s within `make release` at 0db6087 | `make release`, 8250a0a, c22556b, 127aeda, ceea001 and dad8f60; `make -j3 rate-runs`, 49c20bd (`runs/rate_runs.rst`, section 5); `make release`, 0db6087 |
| Rate run at 120,000 events a second | 120,000 of 120,000 events logged and matched within `make release` at 8250a0a, c22556b and 127aeda, peak ring fill 40,538 slots (41.51 MB), 1,354.7 ms simulated in 7,917, 7,268 and 7,852 s; at ceea001 the same in 15,524 s; at dad8f60 peak ring fill 40,538 slots (41.51 MB), no spill XOFF, 1,354.7 ms simulated in 10,367 s; the one-second burst: 120,000 full events in 1 s with the host at line rate, every one logged and matched, 5,000 on each lane, peak ring fill 40,538 slots (41.5 MB) against 56 MB, no spill XOFF, 155,094 slots sent; 1,354.7 ms simulated in 8,132 s on one thread at 0db6087 (RTL of 49c20bd), and in 9,820 s at 04b6472 with none resent | `make release`, 8250a0a, c22556b, 127aeda, ceea001 and dad8f60; `make release`, 0db6087; `make -j3 rate-runs`, 04b6472 (`runs/rate_runs.rst`, section 5) |
| Rate run past the spill mark | 2,400 of 2,400 within `make release` at 8250a0a (192 s), c22556b (171 s), 127aeda (182 s), ceea001 (394 s) and dad8f60, spill XOFF raised 6 times, worst halt 55 words after XOFF against 64, in 434 s; 2,400 events at 120,000 a second, `SPILL_RAISE` lowered to 512 slots, host paced at 100 MB/s: spill XOFF raised 6 times, the emulator held 5 times, worst halt 55 words after XOFF against 64, every event logged and matched; 206 s at 0db6087 | `make release`, 8250a0a, c22556b, 127aeda, ceea001 and dad8f60; `make -j3 rate-runs`, 49c20bd; `make release`, 0db6087 |
| Unit table | every unit against its estimate from the netlist with kept hierarchy | `make synth unit-table`, 23a62e3 |
| Full-device routing of the enable changes | the flattened netlist of 472c9ec, 68,487 logic cells (81 percent), routed on seeds 3, 4 and 5 with no hold violation: both lane clocks met on seeds 3 and 4 (103.3 to 107.3 MHz), seed 4 misses only `rx_clk`, 120.7 MHz against 125, and every seed repeats its figures from another build folder on another host; seed 6 stopped (open item 1); at 93bf0f7 the flattened netlist is the same file (sha256) and `make pnr` of seed 4 gives the same placement checksum (0x0b96f71f) and a timing report equal in all 1,066,664 values to that of 472c9ec from another build folder (`scripts/compare_routings.py`) | `make` of the seed summaries, 472c9ec (Thirteenth Full-Device Runs Record, section 4); `make pnr`, 93bf0f7 |
| Routed checks of the committed seed 4 | all 144 bounded crossings within their bounds; 92 timed pins with their register at the pin; bitstream of 1,691,996 bytes; flash image set with update at 0x000000 and golden at 0x700100, every frame CRC checked, and the corrupted, misplaced, wrong-jump and reload copies rejected | `make check-routed-crossings check-io-registers bitstream flash-image`, 93bf0f7 |
| Full-device routing | the flattened netlist of 49c20bd, 68,617 logic cells (82.0 percent), placed by wire length (445,682 to 458,946) and routed by the committed flow on seeds 5, 3, 4 and 6 in 779 to 827 s of router2, no hold violation; `core_clk` 75.6 and 77.8 MHz on seeds 3 and 6; no seed meets every clock (open item 1) | `make pnr` and seeds, 58d6c56 (Twelfth Full-Device Runs Record, section 7) |
| Repeatable routing | `make pnr-repeat` passes on seed 3 at 0db6087, all 1,065,043 values equal; seed 5 placed and routed a second time gives a timing report equal in all 1,065,000 values, and `make pnr` of seed 5 from a second checkout in a differently named folder gives the same; before the route step ran inside its run folder, routings whose file names differed in length differed from the first iteration, and `make pnr-repeat` failed on 292,248 values at 04b6472, as it must (design review P5) | `make release`, 0db6087; `make pnr pnr-repeat`, fea50d4 (flow and RTL of 58d6c56); `make pnr-repeat`, 04b6472 |
| Flash image of the whole design | update at 0x000000 and golden at 0x700100 from the routed design of seed 5, every frame CRC checked; corrupted, misplaced, wrong-jump and reload copies rejected; the bitstream packs to 1,662,561 bytes | `make flash-image bitstream`, de56309 |
| I/O registers on the routed design | 92 timed pins with their register at the pin on the clock that their budget assumes (registers only, no delays), on seed 3 at 0db6087 and seed 5 at 58d6c56 | `make release`, 0db6087; `make check-io-registers`, 58d6c56 |
| Routed crossings | all 144 bounded crossings within their bounds (net delay plus 1.0 ns), every bit found, on seed 3 at 0db6087 and seed 5 at 58d6c56; the other seeds not checked | `make release`, 0db6087; `make check-routed-crossings`, 58d6c56 |
| Bitstream and flash image set | 1,691,587 bytes from seed 3 at 0db6087 and 1,699,550 from seed 5 at 58d6c56; update at 0x000000 and golden at 0x700100 with every frame CRC checked, and the corrupted, misplaced, wrong-jump and reload copies rejected | `make release`, 0db6087; `make bitstream flash-image`, 58d6c56 |
| Packed design | 68,617 of 83,640 logic cells (82.0 percent) in the flattened netlist that is placed, 57,205 flip-flops, 116 of 208 EBR; 67,641 at 04b6472, 67,545 at fa02bf0, 66,532 at de56309, 70,861 at 18d878d before the lane, leaf and node area changes (`runs/lane_area.rst`, `runs/merge_area.rst`), 72,307 with abc9 at 14dafde | `make pnr`, 49c20bd |
| Unit cells | lane 1,192 to 1,203 (1,271.5 on average at 18d878d), leaf 582 to 599, node 504 to 505 | `make synth unit-table`, de56309 |
| Region check | the floorplan stops on an oversized tree strip, a region outside the die and two overlapping regions | `make test-flow`, f0b70c9 |
| Crossing cells | 14 runs at unrelated jittered clocks pass, among them the handshake with its source reset on its own clock and a clock stopped across a reset of the other side, the handshake without `DATA_CLEAR`, the event-only handshake and the synchronizer without reset; 9 planted faults caught | `make test-common`, 3d82291 |
| Planted faults | 8 of 8 caught, after a clean baseline | `make planted-faults`, ae65e5f |
| Four-state testbench on the RTL | the `four_state` case on lanes 0, 5, 12 and 23 with the other lanes held low, the host configuring and crediting, the SDRAM model answering reads: 8 of 8 events logged in 5 log datagrams, 621,363 samples of 12 control output groups from 8.1 to 451.7 us, in 21 s; Verilator has no unknown value, so this shows the traffic only; the smoke case on all 24 lanes ended at 541.2 us in 55 s (e3e7c65) | `make sim-four-state-rtl`, 64165ff |
| Four-state run of the netlist | the netlist of 8250a0a within `make release`: 8 of 8 events, 621,391 samples, none unknown, build about 3,140 s and run about 3,990 s; the netlist of dad8f60 within `make release`: 8 of 8 events, 621,391 samples, none unknown, build 3,594 s and run 5,924 s; the same traffic on the synthesized netlist of 49c20bd in Icarus: 8 of 8 events logged in 5 log datagrams, 621,391 samples from 8.1 to 451.7 us, none unknown and no change to an unknown value, in 5,223 s after a build of 3,272 s within `make release` at 0db6087, and in 6,324 s after 3,056 s at 49c20bd; the same on the netlist of fa02bf0 | `make release`, 8250a0a and dad8f60; `make release`, 0db6087; `make sim-four-state`, 49c20bd |
| Four-state run of the netlist, earlier | the same traffic on the synthesized netlist in Icarus: 8 of 8 events logged in 5 log datagrams, 621,391 samples from 8.1 to 451.7 us, none unknown and no change to an unknown value, in 4,275 s after a build of 1,957 s; the smoke case on all 24 lanes logs 16 of 16 events in 11 datagrams with 747,072 samples to 541.2 us, none unknown, in 5,861 s; an unknown planted on the PHY reset flip-flop at 40 us fails it on 7 samples of `phy_reset_n` in 405 s, and a copy of the netlist in which `phy_reset_active` is only an alias stops at 29.1 us (`runs/four_state_phy_reset.rst`) | `make sim-four-state`, `make sim-four-state-plant`, 64165ff |
| Netlist smoke test | the netlist of 8250a0a within `make release`: 16 of 16 events, seen equal to logged, lost and discarded on every lane, in 2,383 s with its build; the netlist of dad8f60 within `make release`: 16 of 16 events, build 2,276 s, run 459 s; smoke case on the synthesized netlist of 49c20bd, 16 of 16 events logged in 11 log datagrams, seen equal to logged, lost and discarded on every lane, PASS at 979.7 us after a Verilator build of 1,999 s, and again within `make release` at 0db6087 after a build of 1,526 s; earlier passes on the netlists of fa02bf0, the area changes (d63bb14), 8b09747 and 337e983; the netlist of 166046b failed with four domain reset names left undriven by synthesis (`runs/netlist_reset_names.rst`) | `make release`, 8250a0a and dad8f60; `make sim-netlist`, 49c20bd |
| Crossing bits after synthesis | all bits of the 144 bounded crossings kept in the flattened netlist; the netlist of 5b6c89e fails on the same 50 crossings that the routed check of seed 5 at de56309 found incomplete, each missing bit named; a clean case with one synchronizer bit removed fails (`runs/routed_crossing_bits.rst`) | `make synth check-netlist-crossings check-routed-crossings-case`, 8cbf34d |
| Crossing bounds by instance | the 24 lane counter crossings (`registers.counts_to_core`, 28 bits each) and the written count bounded at one core period, 168 bounded crossings with 3,300 bits against 144 with 2,628, every bit kept in the flattened netlist; the old bound table fails on `*lane_sync*`, which matches no instance, and so does the `unmatched_bound` case; the routed check, run by hand on a report made from the flattened netlist's flip-flop names with no routing, finds all 168 and fails on a counter bus of lane 7 or a written count of lane 15 at 21 ns and on a counter bus with one bit removed, where the old list passes the first two | `make check-netlist-crossings check-routed-crossings-case`, 5ec8063 |
| Review and reset cases on the current RTL | 37 of 37 pass within `make release` at 8250a0a in 883 s, at 127aeda in 1,891 s and again at c22556b in 663 s, and at ceea001 in 1,622 s, the 35 before and `threshold_step` and `resend_timeout`; 35 of 35 at dad8f60 | `make release`, 8250a0a, 127aeda, c22556b, ceea001 and dad8f60 |
| Step and resend mends at the pins | `threshold_step` (ring stage) and `resend_timeout` fail on the RTL of 431b645 with the testbench of ceea001 and pass on 983787f; the spill manager testbench finds 8 resends below the timeout on 431b645 and none after; the register testbench expects 697 (Fifteenth Full-Device Runs Record, section 1) | `make sim-case CASE=<name>`, `make spill-test mac-test`, 983787f and 431b645 |
| Reset mends at the pins | `reset_rx_then_tx`, `reset_rx_cut_request`, `threshold_release`, `counts_rx_reset`, `counts_tx_reset` and `counts_credits_ignored` each fail on the RTL of a69dfee with the testbench of dad8f60 and pass on dad8f60, as do `reset_rx`, `reset_tx`, `smoke`, `halt` and `reset_sdram_counts` (Fourteenth Full-Device Runs Record, section 1) | `make sim-case CASE=<name>`, dad8f60 and a69dfee |
| Test command on the step and resend mends | `make -j3 test` passes at ceea001 from a clean clone with an empty HOME beside `make release`, at its third start in the same build folder: the first stopped when the baseline `lane-test` of `make planted-faults` passed its 1,800 s limit, the second when `test_stalled_host_answers_every_status` saw no status datagram in its 100 ms stall, which passes alone in 1.3 s (open item 46); the third, which ran every target not yet passed, took 1,887 s | `make -j3 test`, ceea001 |
| Routed checks of seed 3 at ceea001 | all 168 bounded crossings within their bounds; 92 timed pins with their register at the pin; bitstream of 1,686,177 bytes; flash image set with update at 0x000000 and golden at 0x700100, every bad copy rejected; seed 3 routed a second time equal in all 1,067,052 values | `make release`, ceea001 |
| Lane disparity from two-form codes | `neutral_bit_error:5` passes with 277 checks among 46 lane runs; built with the lane package of 0a11f33 it fails with `CODE_ERRORS` 16 and `ALIGNMENT_LOSSES` 1 against 1 and 0; 408 model tests pass, and the new decode tests fail on the model of 0a11f33 (Sixteenth Full-Device Runs Record, section 2) | `make lane-test test-model` (`.ci/run`), c22556b; `tb_lane_case` by hand, 127aeda and 0a11f33 |
| Held data and destination enables | 14 clock pairs pass with each held data group enable compared with `!request && source_rst_n`, and each acknowledge copy with the acknowledge, at every edge, and with `source_clr_n` never low while `source_rst_n` is high; a group enable without the source hold is caught (`handshake_open_load`), 10 of 10 mutants in all | `make test-common`, 8250a0a |
| Lane freeze and reset stage copies | `top_short` passes with each lane's freeze copy compared with the freeze at every core edge; the flattened netlist keeps 34 held enable copies, 34 acknowledge copies, 24 freeze copies, 24 lane stages and the second receive root, and `make check-resets` and `make check-stage-resets` pass | `make sim-short check-resets check-stage-resets`, 8250a0a |
| Request stage | the skid stage bench of `tb_common` passes 14 clock pairs with its own scoreboard, throughput, capacity, reset and combinational-path checks; 5 planted faults of the stage caught by the bench, 15 of 15 mutants in all; `tb_trc_mac` fills the request FIFO to 512 words behind the stage's two | `make test-common mac-test`, cc634de |
| Header read, reply and select copies, bus read value | `tb_trc_mac` passes with every header byte compared with the frame fields, each reply load copy with `is_credit` and each reply select copy with the bank's reply flag; `tb_trc_regs` passes; a copy with the two-byte header lead and a copy that registers the bus read value with the operation word each fail | `make mac-test`, af15abf |
| Freeze copy clear and credit source stage | `top_short` passes with the freeze copies compared with the freeze and their reset stage with the final stage at every edge; 40 of 40 top-level cases pass within the release at af15abf with the reset stage checks on | `make sim-short`, RTL of cc634de with the header read of af15abf; `make release`, af15abf |
| Routed checks of seed 2 at 3360970 | all 168 bounded crossings within their bounds; 92 timed pins with their register at the pin; bitstream of 1,686,763 bytes; flash image set with update at 0x000000 and golden at 0x700100, every bad copy rejected; seed 2 routed a second time equal in all 1,069,048 values, and seeds 2, 6, 12 and 15 equal in every value to their routings at 8250a0a | `make pnr pnr-seeds pnr-repeat check-routed-crossings check-io-registers bitstream flash-image`, 3360970 |
| Routed checks of seed 20 at c22556b | all 168 bounded crossings within their bounds; 92 timed pins with their register at the pin; bitstream of 1,689,811 bytes; flash image set with update at 0x000000 and golden at 0x700100, every bad copy rejected; seed 20 routed a second time equal in all 1,067,586 values, and seeds 1, 8, 20 and 22 equal in every value to their routings in another clone | `make release`, c22556b |
| Coverage target on a failed case | the short case with a slot dropped from its log writes its data and covers 93.1 percent of the lines, above the target, and the target fails with `coverage: case top_short failed` on the decoder's sequence gap; 3 minutes 15 seconds after the coverage build | `make sim-coverage-plant`, f18e47e |
| Lane tap report | the tap read in `LANE_STATE` bits 11:5 equals the tap chosen by training in the 45 lane runs and for lane 3 in `register_side_stop` (tap 49); a slice that reports the tap one higher fails both | `make lane-test`, `make sim-case CASE=register_side_stop`, 24e1fc9 |
| Pin check | 113 ports on 113 balls, 12 broken files rejected; each flash port on the ball of its configuration function, `flash_cs_n` on AA2 (CSSPIN); the constraint file of a69dfee fails with `wrong-function` on AB2 (SN/CSN) | `make check-pins`, ab06f49 |
| Clean-checkout test command | passed in 36 minutes 49 seconds (2,209 s) from a clean clone with an empty HOME at 66891a1 beside the release's rate and four-state runs and twelve routings; in 14 minutes 28 seconds (868 s) at 3360970 beside the release's burst rate run, its four-state run and four routings; in 14 minutes 41 seconds (881 s) at f63b18a with no other run on the host, and in 15 minutes 49 seconds (949 s) at c22556b beside the release's rate runs, coverage cases and eight routings; 38 minutes 10 seconds (2,290 s) at 87f4673 beside the burst rate run, niced; 23 minutes 17 seconds (1,397 s) at 7ed81a1 beside two rate runs and a four-state run; 30 minutes 46 seconds at b7c645d with no other run on the host; 24 minutes 34 seconds at fe5897e beside six place-and-route runs and three simulations, 13 minutes 10 seconds at 60a3475, 10 minutes 50 seconds at 9d50daf (open item 36); at 127aeda it failed on `make check-stage-resets`, which took the held data enable copies for synchronous resets | `.ci/run`, 66891a1, 3360970, f63b18a, c22556b, 127aeda, 87f4673, 7ed81a1, b7c645d and fe5897e |

The out-of-context timing of the units is shown below. Each unit is held a
third above its clock.

| Unit | Clock, target | Achieved | Command, commit |
|---|---|---|---|
| Lane | `lane_clk` 133 MHz | 167.3, 171.1, 156.5 and 169.1 MHz, seeds 1 to 4, at af15abf and at 8250a0a; 165.1, 157.1, 164.5 and 153.5 MHz at 127aeda; 150.1, 154.1, 154.3 and 160.3 MHz at ceea001; 156.2, 157.0, 164.2 and 158.1 MHz at 45e8f54 with the enable change; 164.5, 158.0, 157.0 and 165.3 MHz at 2a41578, with the ring block RAMs as primitives (147.0 to 134.7 MHz at 8c0c5d1, 145.7 to 159.1 MHz at fa02bf0) | `make lane-timing`, af15abf, 8250a0a, 127aeda and ceea001 within `make release`, 45e8f54 and 2a41578 |
| Lane | `core_clk` 100 MHz | 155.1, 149.2, 153.1 and 152.8 MHz at af15abf and at 8250a0a; 138.5, 136.6, 125.1 and 130.7 MHz at 127aeda; 151.0, 149.9, 149.9 and 147.3 MHz at ceea001 (149.1 to 153.9 MHz at fa02bf0) | the same runs |
| Leaf | `core_clk` 100 MHz | 143.7, 142.1 MHz (141.9, 152.2 MHz at fa02bf0) | `make merge-timing`, 218eb30 |
| Node | `core_clk` 100 MHz | 158.4, 147.9 MHz | `make merge-timing`, fa02bf0 |
| Encoder, slot builder | `core_clk` 100 MHz | 132.8, 116.2 MHz, seed 1 (124.4 to 127.5, 113.7 to 117.1 MHz at 88e5066) | `make timing-encoder`, 5d39899 |
| SDRAM controller | `sdram_clk` 133 MHz | 159.7, 153.1, 171.3 MHz, seeds 1 to 3 | `make spill-timing`, fa02bf0 |
| Spill manager | `sdram_clk` 133 MHz, `tx_clk` 166 MHz, `core_clk` 100 MHz | `sdram_clk` 150.4, 147.3 and 144.9 MHz, seeds 1 to 3, at 8250a0a; 145.8, 150.3 and 151.5 MHz at 127aeda; 150.4, 147.3 and 144.9 MHz at ceea001 (155.3, 153.9 and 157.5 MHz at dad8f60); 158.5 to 165.3, 208.4 to 218.0, 144.3 to 156.3 MHz, seeds 1 to 3 (Spill Manager Paths Run Record) | `make spill-timing`, 8250a0a, 127aeda, ceea001 and dad8f60 within `make release`; `make spill-timing`, d979660 |
| MAC | `tx_clk`, `rx_clk` 166 MHz | `tx_clk` 183.5 and `rx_clk` 182.8 MHz on seed 1 at af15abf, with the request stage, the three-step header read and the reply copies, and 168.2 and 179.1 MHz on seed 2, 163.6 (missed) and 190.8 MHz on seed 3 (Eighteenth Full-Device Runs Record, section 2); 168.1 and 197.9 MHz on seed 1 at 8250a0a, with the acknowledge copies, its worst path in the transmit UDP length carry chain; 178.6 and 182.2 MHz on seed 1 at 0ff538b; 188.2 and 191.2 MHz on seed 1, 183.8 and 191.8 on seed 2, 187.7 and 195.1 on seed 3, at 127aeda with the registered held data enable; 181.2 and 182.7 MHz on seed 1, 169.4 and 189.0 on seed 2, 190.7 and 184.6 on seed 3, at 7d969b8 (156.3 and 161.8 MHz on seed 1 at dad8f60, `runs/mac_timing_restore.rst`); 177.1 to 185.7, 177.5 to 197.8 MHz, seeds 1 to 3, with the transmit field change at aaa4cdf | `make mac-timing`, af15abf, 8250a0a, 127aeda and ceea001 within `make release`, 0ff538b; `make mac-seeds`, af15abf; `make mac-seeds`, 127aeda and 7d969b8; `make mac-timing mac-seeds`, aaa4cdf |
| Register unit | `core_clk` 100 MHz | 105.3 MHz, seed 1, at af15abf, with the registered bus read value; 106.2 MHz, seed 1, at 127aeda and at ceea001; 105.9, 103.3 and 104.5 MHz, seeds 1 to 3, at dad8f60; 102.8, 104.2 and 103.9 MHz routed, seeds 1 to 3 (105.2 MHz at fa02bf0, 111.4 to 112.0 MHz at b4f8376 on f194fe7); the limit is the counter RAM's output into the statistics delta | `make regs-timing`, af15abf, 127aeda and ceea001 within `make release`; `make regs-timing mac-seeds`, dad8f60 and aacd0d0; `make regs-timing`, ca924b0 |

### Open

The known issues are listed below. Each stays listed until it is closed by a
run.

1. No seed meets every clock on the netlist of af15abf (68,756 cells, 82
    percent). Seed 15, which is committed (66891a1), meets `core_clk` at
    81.3 and `tx_clk` at 129.8 MHz and every other clock but `rx_clk`,
    which it misses at 123.7 MHz against 125, with no hold violation. Of 23
    seeds placed, 8 routed, each missing one to five clocks, and 15 were
    stopped while their routing diverged, two of them after falling to 11
    and 1 overused wires (Eighteenth Full-Device Runs Record, section 3).
    The request stage, the three-step header read, the freeze copy clear,
    the credit source hold stage, the reply and select copies and the
    registered bus read value removed the worst paths read on 8250a0a, and
    `core_clk` is now met on two seeds and `tx_clk` on four. The worst
    paths left run from the RGMII receive registers at the pins to the
    receive logic 25 to 30 columns away (seeds 15 and 12), from the request
    stage through the register unit's decode into the response FIFO (seeds
    3, 7 and 12), from held data and acknowledge group enables to bits
    spread over 20 rows (seeds 10 and 7) and from a lane's alignment into
    its capture (`lane_a_clk`, seeds 10, 3 and 12). None of these has been
    changed. A receive pin stage was tried at 472c9ec and did not raise
    `rx_clk` on any seed (Thirteenth Full-Device Runs Record, sections 5
    and 6). The worst path of the merge, a bound of one node into its
    parent, met `core_clk` where it was read. Every netlist change moves
    every placement, and registers that split a lane's enables or the leaf
    links left most seeds unroutable at 82 percent fill (Eleventh
    Full-Device Runs Record, section 4), so routability at this fill limits
    every further register. The MAC reaches `tx_clk` 183.5 MHz out of
    context on seed 1, but 163.6 MHz on seed 3 of `make mac-seeds`.
2. The design is above the requirement's estimate of 48,550 LUTs. It
    packs to 68,557 of 83,640 logic cells, 81 percent, with 57,306
    flip-flops and 116 of 208 EBR at dad8f60, to 68,487 at 472c9ec, and to
    68,617 with 57,205 flip-flops in the packing of `make pnr` at 49c20bd,
    after the lane write port change added 976 cells to the 67,641 of
    04b6472 and the boundary registers of the eleventh record about 1,000 to
    the 66,532 of de56309 (`make synth unit-table pack`). LUTs are mapped by
    abc in place of abc9 (72,307 before), and the lane, leaf and node area
    changes removed 4,329 cells (`runs/lane_area.rst`,
    `runs/merge_area.rst`). In the unit table of de56309 a lane takes about
    1,197 cells against 1,050, a node 504 against 450 and a leaf about 592
    with no estimate, and the unit table was not made again since. The causes are function, not overhead
    (`runs/unit_table.rst`). A lane decode table in block RAM saved 61
    cells more per lane, but with its 24 block RAMs the placements were
    longer and routed worse, so it was taken out (Tenth Full-Device Runs
    Record, section 5). Moving the statistics engine's and the encoder
    FIFOs' storage into 17 more block RAMs was taken out for the same
    reason (`runs/full_device_ninth.rst`). Removing every hold of the reset
    split would save at most 1,303 cells.
3. Out of context the whole merge tree reaches 64.6 and 54.4 MHz after
    placement on seeds 1 and 2 against 100 MHz (86355e3), and 70.6 MHz
    routed on seed 2 at 5675bbd, where seed 1 was stopped while routing.
    At fa02bf0 it routes to 72.1 MHz on seed 1, and seed 2 had not finished
    routing at the end of the run. Within `make release` at 0db6087 the tree
    placed at estimates of 46.6 and 48.6 MHz and did not finish routing
    within the 3,600 s limit. Within `make release` at c22556b it routed to
    68.6 and 75.2 MHz on seeds 1 and 2, and at 8250a0a it placed at
    estimates of 46.6 and 48.6 MHz and again did not finish routing within
    3,600 s, as at af15abf, so `make merge-timing` fails. It has not been placed in its
    regions. Its worst path at 86355e3 ran from one node's bound
    register through 7 ns of route and two 53-bit compares into its parent.
    One of the compares is gone (2096d56). The worst path of the 5675bbd run
    crosses the logic of five leaves, which synthesis shares between leaves
    when it flattens the tree alone. Tree links that leave a region have no
    pass stage yet, so the pipeline model has not been run with a deeper
    stage count.
4. The four-state run of the netlist (`make sim-four-state`) passes on
    the netlist of af15abf within `make release` in 9,288 s, and on that of
    8250a0a: 8 of 8 events logged in 5
    log datagrams, 621,391 samples of the control outputs up to 451.7 us,
    none unknown, after an Icarus build of about 3,140 s and a run of about
    3,990 s beside the other release checks (2,257 s and 4,683 s at 127aeda,
    3,792 s and 9,219 s at ceea001),
    against the run's limit of 14,400 s (`FOUR_STATE_S`). It
    shows less than its name suggests. Every flip-flop starts at its
    REGSET value, because configuration loads that value into every
    TRELLIS_FF whatever its GSR parameter, and the design has no GSR
    primitive. So no four-state run can find one of the flip-flops without
    reset (13,514 at 18d878d, and the 1,723 MAC data registers since),
    and after a domain reset such a flip-flop keeps an old but known value,
    which no four-state run can show. Block RAM arrays and read latches and the SDRAM model start unknown, the 169 distributed RAMs
    at their INITVAL. The run plays the `four_state` case with 20 lanes held
    low, so those lanes never train, and it has no XOFF, lane faults,
    mid-run resets or flash access, so XOFF, the flash pins and PROGRAMN
    are seen only at rest. The planted fault is an unknown forced onto one
    flip-flop, not a fault of the design, and the PDPW16KD output register
    enable is checked by no test. The build takes 2,000 to 3,600 s and the
    run 9.5 to 14 s per simulated us, which makes it, with the rate runs,
    the longest check of `make release`. Training takes about 2,500 words of the 3,000-word preamble, so
    the preamble was not shortened.
5. The one-second burst took 12,390 s on one thread within `make release`
    at af15abf beside up to twelve routings, 7,917 s at 8250a0a, 7,268 s at c22556b and 7,852 s at 127aeda, 15,524 s at ceea001, 10,367 s at dad8f60 and 8,132 s at
    0db6087, so the rate runs lead `make release`. The
    rate runs replace the lane front end, use one seed, never lose
    alignment and never reach the 56 MB ceiling or the 60 MiB mark, and the
    lane-side XOFF causes are not reached (Rate Runs Record, section 6).
6. The SDRAM pin clock at 225 degrees rests on the assumed figures of the
    interface budget, and no interface budget is checked against routed
    delays. `make check-io-registers` passes on the routed designs of seed 3
    at 0db6087 and seed 4 at 93bf0f7, with 92 timed pins that have their register at the pin on
    the clock that their budget assumes, but it does not check delays.
7. The merge models check the XOFF rule only scaled down, leave out ring
    space, the silent drop and the enable bit, and detect deadlock by
    stuttering only. The credit model does not reorder datagrams, and its
    liveness is reachability of a drained ring, not fairness. The pipeline
    model sends the join token as one word where the RTL sends 16 nibbles,
    has one node under the root and events of at most two beats, and does
    not model the join grants (`doc/formal.rst`, section 4.2). The node's
    in-flight bound rule is checked in a deeper tree only by the merge
    testbench.
8. The reference model adds no merge latency, so the join value F of a
    rejoin is taken from word indices, and the testbench checks late flags
    by rule. Its parity flag is always clear. For the same reason it cannot
    place the cut of an SDRAM reset that meets events in the encoder or the
    slot path, so the decoder accepts any cut at which the old session keeps
    a prefix and the new session a suffix of the expected events, and the
    lost events are checked only in number.
9. The three SDRAM reset cases with events in flight also pass on the RTL
    before their fix, because a `CONTROL` reset is asserted on a core clock
    edge, so only the spill unit testbench fails on the old `slot_ready`. The
    whole-slot detection from bits 9:7 of the input FIFO's synchronized write
    pointer has no failing case before the fix, because simulation has no
    synchronizer skew.
10. The lane testbench drives the held-heartbeat path only with the leaf
    stalled from an empty FIFO and no record outstanding.
11. XOFF of a side is asserted from the start of a lane reset while the
    side's link clock is present. While the link clock is absent it is not
    asserted, so records that the emulator sends to that side meanwhile are
    lost and show only as drops. After a side reset XOFF is released while
    the side's lanes still train for about 2,500 words, so records sent in
    that time are lost and only the lane drop is counted (design review
    P7).
12. Encoder, lane and merge RTL is read only by `read_slang`; plain
    `read_verilog -sv` and Icarus reject parts of it, so the four-state run
    must use the synthesized netlist.
13. The lane register slices count core-domain pulses in first-level
    counters whose widths rely on the pulse spacing (late and truncated
    pulses at least 3 cycles apart, drops 4, discarded entries 5) and on a
    sample every 24 cycles. Each slice checks both rules in simulation, and
    a planted run with drops 3 cycles apart stops. The seven counts that a
    lane keeps in its own clock are 2 to 6 bits wide, from the pulses one
    poll of 192 core cycles can see (specification section 13). They
    restart from zero with a lane reset, which the register slice marks
    for the statistics engine. Good and lost records get 3 bits, which
    holds only while the emulator keeps records at least 10 words apart, as
    the lane format does. The lane and the slice stop the simulation when a
    rule is broken, and planted runs with good records 6 words apart and
    with the count stepping on every record word stop. Nothing checks them
    in hardware.
14. `make merge-equivalence` needs the git history that holds 8330cb4, so it
    is not part of the test command. It proves the node equal only while no
    join token enters and the leaf only up to its first join request, and
    the reference is given the current link stages, reset stage and node
    rules, so it does not compare those. The node is now proved only for
    48 cycles from reset and only while its children keep the link rules.
    The node checks do not pin the cycle in which a node copies its
    highest key.
15. The committed stimulus cases take 25 MB. The preambles that follow an
    alignment loss, a clock stop or a restart stay in the files.
16. A disabled lane that keeps sending records keeps its leaf draining
    without a fixed bound (specification section 7.5).
17. The host program has run only against a model of the card's ports and
    against logs of the top-level testbench, never at the full rate. It
    decodes about 2 ms per event, a write retried after a lost response is
    carried out twice (which matters for `FLASH_CONTROL` and `RELOAD`), and
    `lanes` reads and writes `LANE_ENABLE` in two requests.
18. In the flash image set golden and update are the same design, built
    from the routed design of seed 3 at ceea001, which misses `rx_clk`
    (item 1). `ecpmulti` cannot build the layout of specification section 14
    by itself, so the flow writes the jump table
    (`runs/flash_image_assembly.rst`). The CRC rule of the check
    was worked out from `ecppack` output, and nothing was loaded into a
    device.
19. Specification section 15 says both that a crossing port accepts nothing
    while either side is in reset and that the side released first may
    accept for up to three far-clock cycles.
20. `trc_merge`'s tree-shape function, which runs only at elaboration, is
    kept out of line coverage by pragmas.
21. The merge testbench runs `MERGE_JOBS` simulations at once, 8 by default,
    whatever `SIM_JOBS` says.
22. Release 1.0 (0db6087) was cut with `pnr`, `pnr-seeds` and
    `merge-timing` failed (items 1 and 3). Its image misses `tx_clk` and
    both lane clocks, and is for bring-up only. `make release` takes about
    three hours, led by the rate runs and the four-state run. Until f18e47e `make sim-coverage` passed
    with failed cases, and until 985975c `make release` ran no
    `sim-review`, so the `sim-coverage` pass of release 1.0 did not depend
    on the cases' own checks.
23. `make check-resets` reads the netlist with kept hierarchy and counts
    only the flip-flops of `trc_top`, so its figure of 405 clears (23a62e3)
    says nothing of the units. On the flattened netlist of 0549f75 the
    largest clear net, the core pass stage of lanes 0 to 5, clears 5,029
    flip-flops, above the 4,096 of the check (design review P14). The clear
    nets have no routed timing figure (P11).
24. A record cut by a link clock stop while its entry is committed or
    published stays counted as seen and is neither logged nor lost
    (specification section 15, design review P24). No case stops the clock
    in that window.
25. `make check-stage-resets` evaluates only the LUTs between a stage and a
    flip-flop and takes their other inputs and any carry cell as free, so a
    reset folded through a carry chain, or one that only correlated inputs
    make constant, is not found. A stage read as a port ready by another
    unit and a synchronizer that samples a stage are not counted as resets.
26. `reset_lane_a_flush` forces its second reset 8 core cycles after the
    last window beat of lane 0, and lane 0 flushes about 40 core cycles
    after that beat, once the heartbeat entries behind its record are read.
    A change of that drain time moves the freeze out of the window, and the
    case then fails on its own check rather than passing without reaching
    it, as it did on 7891147 (design review P25).
27. `reset_lane_a_drain` sends no record on side A between the lanes'
    alignment and their drop done, because the reference model rejoins a
    lane at its first heartbeat after training and would expect such a
    record logged, where by specification section 7.6 the card loses it
    and counts it as lost.
28. `make check-routed-crossings` reads the committed seed only, so the
    crossings of the other seeds have no routed figure. Synthesis had removed
    bits of 50 of the 168 bounded crossings, all unread at their
    destination, until the tap was read in `LANE_STATE`, the drop done lost
    its data bit and the credit and spill snapshot crossed only the bits
    that are read (Routed Crossing Bits Record).
29. The merge pipeline model was not run again on the node that loads its
    highest key a cycle after the selection, and it does not model that
    cycle (`runs/merge_area.rst`).
30. A transmit reset from `CONTROL` bit 3 closes the response FIFO's write
    side at most one core cycle before the first response word that may
    follow the shortest pulse of the bit, and none when the synchronizer
    resolves late. No case sets and clears the bit four cycles apart with a
    datagram queued behind (design review P28). Since dad8f60 the transmit reset
    reaches the response FIFO's write side through a reset synchronizer
    that it clears, and no case has been aimed at that window since.
31. The register unit reaches 105.3 MHz out of context against its 100
    MHz aim at af15abf and 105.9 MHz at dad8f60 (seed 1), and 103.3 and 104.5 MHz on seeds 2 and 3
    (`make mac-seeds`, aacd0d0). Its limit is the statistics counter RAM,
    read without its output register, into the counter delta (Register Read
    Path Run Record). Taking the output register would add a stage to the
    counter pipeline and was not done.
32. No Verilator run shows the core drifting against the link clocks. The
    rate and top-level testbenches write the crystal's half period as
    20.0004 ns, 20 ppm long, but every delay is rounded to the 1 ps
    precision, so the crystal runs at exactly 25 MHz and each clock keeps
    one phase against the others (Rate Runs Record, section 2).
33. `make check-crossings-units`, which checks the crossings of each unit
    synthesized alone, fails on `trc_lane`, `trc_mac`, `trc_spill_manager`
    and `trc_xoff`, because the port list of a unit gives no clock to its
    clear inputs (`*_clr_n`), so every flip-flop that they clear is taken
    as an unsynchronized crossing. It failed the same way at e110501 and is
    not part of `make test`. `make check-crossings` on the whole design
    passes (571 crossings at dad8f60).
34. The frame field copies in `tb_trc_mac` cannot see a field loaded
    during the transmit hold, because the clear and hold of `trc_mac_tx`
    are equal at every edge in `trc_mac`. The equivalence of the RTL before
    and after the change with the hold tied to the clear was run by hand
    and is not a make target, and `make mac-test` builds without
    `TRC_RESET_CHECKS` (design review P36).
35. The one-cycle-late copies of the lane enable registers, and the
    transmit field copy without its `frame_ip` load, were built and run by
    hand, and no make target plants them (`runs/lane_enable_paths.rst`,
    section 4, `runs/transmit_field_enables.rst`, section 3). A copy of
    `trc_mac_tx` whose card address loads without `address_seen` passes
    `make mac-test`, because no frame of the testbench is sent before the
    address crossing delivers.
36. `.ci/run` took 2,209 s from a clean clone with an empty HOME at 66891a1
    beside the release's rate and four-state runs and twelve routings,
    above the twenty minutes that CI aims at, and 868 s at 3360970
    beside the release's burst rate run and four-state run and four
    routings, 881 s at f63b18a
    with no other run on the host and 949 s at c22556b beside the release's
    rate runs and coverage cases and eight routings, within the twenty
    minutes that CI aims at, but 2,290 s at 87f4673
    beside the burst rate run, 1,397 s at 7ed81a1 beside two rate runs and
    a four-state run, and 1,846 s at b7c645d with no other run on the
    host, against 650 to 790 s on an earlier host. The time of each stage
    was not measured, so the cause of the spread is not known.
37. Since dad8f60 a far reset clears the near side of each `trc_mac`
    crossing asynchronously, so a valid or ready that it clears can meet a
    setup window in logic that is not reset with it. The register unit
    recovers by aborting and taking back the response. The other cases are
    single-cycle pulses or are offered again, which rests on reading, not on
    a run. The side that reset alone still opens up to three far cycles
    before the other (item 19), and only the kept destination's offer waits
    for it.
38. The operations of a register request cut by a receive reset that ran
    before the cut stay done and get no response, so the host's retry
    carries out a write a second time (item 17).
39. `response_sent_count` of `trc_mac_tx` still restarts with a transmit
    reset. It feeds no counter, only the `RELOAD` wait of `trc_regs`, and no
    case resets the transmit path while a `RELOAD` waits.
40. The SDRAM read-to-write turnaround, the SDRAM's release of the data bus
    against the first write word, is in no interface budget
    (`doc/io_timing.rst`).
41. The receive path has no upper frame length, so a frame of 1,600 bytes
    that starts with a valid datagram is taken (specification section 10.1).
42. `tests/cases/flash_update` is not what `sim/tb/make_cases.py` writes
    today. Its `config.json` has no preamble entry and its lane files keep
    the opening preamble, from an earlier generator, and the case passes as
    it is.
43. Of the cases of the reset mends, `reset_rx_cut_request` hits its window
    only while the RXC monitor and the receive pipeline keep their present
    timing, and fails rather than passes when no step lands 60 to 150 ns
    after RXC returns. Its register check reads the registers only after each
    step and cannot see `COUNTER_CLEAR` or lane counter writes.
    `threshold_release` tests one record at a time and no queue threshold
    between 15 and 31, and the two `counts_tx_reset` rounds with the writes
    3 us apart also pass on the RTL before the mend.
44. The threshold limits rest on the lane step of 8 probe words of
    specification section 3.4, an assumed figure like the 64-word halt, which
    the card does not check. A lane that lags further can hold XOFF for good
    at the limits, and at the reset values once it lags by more than 12
    probe words in the queue or 609 in the ring. The 32-record lane queue
    sets the step, because every 4 probe words more take one place off the
    queue limit, so a wider step needs a deeper queue. `threshold_step` tries
    one lane pair at the whole step for each threshold, and its queue stage
    also passes on the RTL before the mend, since the queue limit did not
    change.
45. `resend_timeout` tries only a timeout of 1 ms after one credit, and the
    spill manager testbench tries 0, 1 and 3 at several tick phases. The
    status interval still counts a free-running microsecond, so the first
    status datagram of a wait can come up to 1 us early (specification
    section 10.3). No fault was planted in `mac.item_port_stage`, whose
    compare with `tx_core_clr_n` runs only in the top-level testbench.
46. Two checks of `make test` depend on the host's load. Beside `make
    release` at ceea001 the baseline `lane-test` of `make planted-faults` ran
    past its 1,800 s limit, and `test_stalled_host_answers_every_status`,
    whose model of the card runs in a thread of the test, saw no status
    datagram in its 100 ms stall. Both passed when run again, so CI on a
    loaded host can fail without a fault of the design.
47. When `pnr` ends without a routed design, each of the five routed checks
    of `make release` makes the committed seed's route itself, so five
    routes of one seed run at once into one folder, pinned to one CPU.
    Within the release at 127aeda, whose seed 3 route was stopped, they ran
    for about 20 minutes and were stopped, and within the release at
    8250a0a, whose seed 20 route was stopped, they were stopped at once.
    They should fail at once on a failed `pnr` instead.
48. `neutral_bit_error` runs on lane 5 in the lane unit testbench only, at
    one sampling phase, and no top-level case covers the two-form codes or
    a corrupted record start word (specification section 4.3). The checks
    that compare the held data enables, the acknowledge copies and the lane
    freeze copies with the signals they copy run in simulation only, and no
    proof covers them.
