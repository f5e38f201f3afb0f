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
| `doc/specification.rst` | lane format, capture, merge, log format, slots, credits, registers, rate budget |
| `doc/interface.rst` | top-level and unit ports, contention outcomes |
| `doc/design_review.rst` | review findings with their fixes and covers |

## Build and test

The test command, which CI runs through `.ci/run`, is

    make test

It needs yosys, nextpnr-ecp5, ecppack, Verilator and Icarus Verilog on the
path, and Python 3 with pytest.

## Status

Work has started. Nothing is met yet.
