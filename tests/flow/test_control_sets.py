# ============================================================================
# test_control_sets.py
# Control set counts of scripts/control_sets.py
# ============================================================================

import json
import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parents[2] / "scripts" / "control_sets.py"


def flip_flop(clock, reset, enable="1", mode="ASYNC"):
    return {"type": "TRELLIS_FF", "parameters": {"SRMODE": mode},
            "connections": {"CLK": [clock], "LSR": [reset], "CE": [enable], "DI": [9], "Q": [10]}}


def inverter(source, output):
    return {"type": "LUT4", "parameters": {"INIT": "0000000011111111"},
            "connections": {"A": ["0"], "B": ["0"], "C": ["0"], "D": [source], "Z": [output]}}


def run(tmp_path, cells, top="top", *options):
    netlist = {"modules": {"top": {"cells": cells, "netnames": {
        "core_clk": {"bits": [2]}, "lane_clk": {"bits": [3]}, "core_reset": {"bits": [4]},
        "stage_reset": {"bits": [5]}, "enable": {"bits": [6]}}}}}
    path = tmp_path / "flat.json"
    path.write_text(json.dumps(netlist))
    return subprocess.run([sys.executable, str(SCRIPT), "--netlist", str(path), "--top", top, *options],
                          capture_output=True, text=True)


# Counts
def test_sets_slices_and_tiles(tmp_path):
    cells = {f"data{i}": flip_flop(2, 4) for i in range(9)}
    cells.update({f"enabled{i}": flip_flop(2, 4, enable=6) for i in range(3)})
    cells["stage"] = flip_flop(2, 5)
    cells["lane"] = flip_flop(3, "0", mode="LSR_OVER_CE")
    result = run(tmp_path, cells)
    assert result.returncode == 0, result.stderr
    total = next(line for line in result.stdout.splitlines() if line.startswith("total"))
    # 9 + 3 flip-flops in 5 + 2 slices and 2 tiles, one small async set, one lane set
    assert total.split()[1:] == ["3", "2", "14", "9", "4"]
    assert "stage_reset" in result.stdout


# Resets through a LUT
def test_lut_reset_counted_and_limited(tmp_path):
    cells = {f"data{i}": flip_flop(2, 5) for i in range(3)}
    cells["plain"] = flip_flop(2, 4)
    cells["invert"] = inverter(4, 5)
    result = run(tmp_path, cells, "top", "--max-lut-resets", "3")
    assert result.returncode == 0, result.stderr
    assert "LUT of one input: 3" in result.stdout
    result = run(tmp_path, cells, "top", "--max-lut-resets", "0")
    assert result.returncode == 1
    assert "3 flip-flops take their LSR from a LUT" in result.stderr


def test_lut_of_two_inputs_is_not_counted(tmp_path):
    cells = {"data": flip_flop(2, 5), "gate": inverter(4, 5)}
    cells["gate"]["connections"]["C"] = [6]
    result = run(tmp_path, cells, "top", "--max-lut-resets", "0")
    assert result.returncode == 0, result.stderr


# Bad inputs
def test_missing_top_fails(tmp_path):
    result = run(tmp_path, {"data": flip_flop(2, 4)}, top="other")
    assert result.returncode == 1
    assert "top module other" in result.stderr


def test_no_flip_flops_fails(tmp_path):
    result = run(tmp_path, {})
    assert result.returncode == 1


def test_unconnected_clock_fails(tmp_path):
    cell = flip_flop(2, 4)
    del cell["connections"]["CLK"]
    result = run(tmp_path, {"data": cell})
    assert result.returncode == 1
    assert "no CLK" in result.stderr


def test_kept_hierarchy_fails(tmp_path):
    netlist = {"modules": {"top": {"cells": {"unit": {"type": "unit", "connections": {}}}, "netnames": {}},
                           "unit": {"cells": {"data": flip_flop(2, 4)}, "netnames": {}}}}
    path = tmp_path / "kept.json"
    path.write_text(json.dumps(netlist))
    result = subprocess.run([sys.executable, str(SCRIPT), "--netlist", str(path), "--top", "top"],
                            capture_output=True, text=True)
    assert result.returncode == 1
    assert "flatten" in result.stderr
