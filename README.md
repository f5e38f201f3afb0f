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
cell testbench and the checker self-tests. It needs yosys, nextpnr-ecp5,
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

This section is rewritten with every landing.
