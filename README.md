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
| `doc/formal.rst`, `doc/formal_credit.rst` | the Rumur models of the merge and the credit protocol |
| `model/README.rst` | the bit-exact reference model and decoder |
| `runs/` | records of the runs that decided something |

## Layout

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog of every unit, one folder each, and `rtl/top` |
| `constraints/` | the pin and clock constraints |
| `flow/` | synthesis and place-and-route scripts |
| `formal/` | Murphi models, run by `make model` |
| `model/` | Python reference model, stimulus generator and decoder |
| `sim/` | primitive models, testbench models, unit and top-level testbenches |
| `tests/` | model tests, generated stimulus cases, planted-fault table |
| `scripts/` | pin, crossing and planted-fault checks, case generator |

## Build and test

The test command, which CI runs through `.ci/run`, is

    make test

It runs the model tests, the pin check, the unit testbenches, the crossing
cell testbench, the checker self-tests, the planted faults of
`tests/mutants.tsv` and whole-design synthesis. A clean run took 27 minutes
on a loaded machine, against an aim of twenty. It needs yosys, nextpnr-ecp5,
ecppack, Verilator and Icarus Verilog on the path, and Python 3 with pytest.
The other entry points are shown below.

| Command | What it does |
|---|---|
| `make model` | the three Rumur models (not in CI) |
| `make synth`, `make pack` | whole-design synthesis and packing |
| `make pnr`, `make pnr-seeds` | full-device place and route, committed seed and three others |
| `make sim-short`, `make sim-case CASE=name` | top-level testbench cases |

Build products go to `build/`, which is best made a link to a cache folder.
Stages are redone when the content of their inputs changes.

## Status

The figures below come from the commits named in each row and the command
given. Where a row names no commit it was run on the landing commit.

### Met

| Item | Figure | Command, commit |
|---|---|---|
| Reference model tests | 370 passed | `make test-model`, d3dc647 |
| Merge message model | 3,438,999 states in 31 s, pass | `make model`, 3712988 |
| Merge pipeline model | 2,706,655 states in 118 s, pass; fails as it must without the join token | `make model`, 3712988 |
| Credit model | 13,171,893 states in 166 s, pass; fails as it must without sessions | `make model`, eae980d |
| Lane unit | 45 runs pass, 37 of them against the model | `make lane-test`, 8e39d80 |
| Encoder and slot builder | 6 cases bit exact with the model | `make test-encoder`, 88e5066 |
| Spill manager and SDRAM controller | all unit cases pass | `make spill-test`, eae980d |
| MAC and register bus | both unit testbenches pass | `make mac-test`, ea209a6 |
| Merge tree | 11 cases of the independent testbench pass | `sim/units/merge/run_merge.sh` by hand, 8330cb4 |
| Crossing cells | 14 runs at unrelated jittered clocks pass, 5 planted faults caught | `make test-common`, 7c51a89 |
| Planted faults | 8 of 8 caught, after a clean baseline | `make planted-faults`, f0b8bf1 |
| Pin check | 113 ports on 113 balls, 11 broken files rejected | `make check-pins` |

The out-of-context timing of the units is shown below. Each unit is held a
third above its clock.

| Unit | Clock, target | Achieved | Command, commit |
|---|---|---|---|
| Lane | `lane_clk` 133 MHz | 154.5 to 173.2 MHz, seeds 1 to 4 | `make lane-timing`, 8e39d80 |
| Lane | `core_clk` 100 MHz | 134.3 to 146.9 MHz | `make lane-timing`, 8e39d80 |
| Leaf, node | `core_clk` 100 MHz | 127.5 to 140.1 MHz | `make merge-timing`, 8330cb4 |
| Encoder, slot builder | `core_clk` 100 MHz | 124.4 to 127.5, 113.7 to 117.1 MHz | `make timing-encoder`, 88e5066 |
| SDRAM controller | `sdram_clk` 133 MHz | 164.8 to 165.5 MHz | `make spill-timing`, eae980d |
| Register bus | `core_clk` 100 MHz | 114.8, 115.5 MHz (seeds 2, 3) | `make regs-timing`, ea209a6 |

### Open

The known issues are listed below. Each stays listed until it is closed by a
run.

1. The whole design does not fit. Packing needs 94,138 of the 83,640 logic
   cells (112 percent); the merge tree takes about 46,800 of them
   (`runs/full_device_first.rst`, run B).
2. No full-device run has routed. Without the merge tree the design packs to
   70 percent and every clock misses after placement: `core_clk` 59.4 MHz,
   lane clocks 88.4 and 75.2 MHz, `sdram_clk` 88.9 MHz, `tx_clk` 94.3 MHz,
   `rx_clk` 93.2 MHz (run A). Routing did not converge with either router.
3. Out-of-context margins not met: MAC `tx_clk` 141.5 to 147.3 MHz and
   `rx_clk` 130.5 to 141.0 MHz against 166 (3d3c40d); spill manager
   `sdram_clk` 117.8 to 130.0 MHz against 133 and `tx_clk` 154.5 to 157.8 MHz
   against 166 (99b407d); the whole merge tree 45.3 MHz after placement
   (8330cb4). The register bus seed 1 did not finish routing.
4. The merge tree testbench is not yet a make target of the test command.
   The top-level testbench has not run end to end with the real merge tree,
   so the short top-level case is not in CI, and the review cases, the
   single-domain reset cases, line coverage, the netlist smoke test and the
   four-state run have no result yet.
5. CI does not pack the design, because it does not fit (item 1).
6. The full-length rate runs, the routed crossing-delay check
   (`make check-routed-crossings`), the other three seeds and the bitstream
   need a routed design and have not run.
7. Unit sizes against the requirement's estimates: lane 1,431 packed cells
   against 1,050 LUTs, register bus 4,836 against 3,000, leaf 926 and node
   1,050 against 450, MAC 3,111 against 2,500. They were neither padded nor
   cut to match.
8. The SDRAM pin clock at 225 degrees rests on the assumed figures of the
   interface budget and is not checked on a routed design.
9. The merge models check the XOFF rule only scaled down, leave out ring
   space, the silent drop and the enable bit, and detect deadlock by
   stuttering only. The credit model does not reorder datagrams, and its
   liveness is reachability of a drained ring, not fairness.
10. The reference model adds no merge latency, so the join value F of a
    rejoin is taken from word indices; the testbench checks late flags by
    rule. Its parity flag is always clear.
11. The spill manager detects a whole slot in its input FIFO from a slot
    count delayed three cycles behind the data pointer, a synchronizer-skew
    argument that is not proved.
12. The lane testbench never exercises the held-heartbeat path.
13. XOFF outputs of a side are deasserted while that side's lane domain is
    in reset.
14. Encoder, lane and merge RTL is read only by `read_slang`; plain
    `read_verilog -sv` and Icarus reject parts of it, so the four-state run
    must use the synthesized netlist.
15. The committed stimulus cases take 17 MB, most of it the 3,000-word
    training preamble of every lane.
