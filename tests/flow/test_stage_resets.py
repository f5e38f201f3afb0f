# ============================================================================
# test_stage_resets.py
# Reset stage netlist cases of scripts/stage_resets.py
# ============================================================================

import json
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "stage_resets.py"
CASES = sorted((ROOT / "tests" / "cases" / "stage_resets").glob("*.json"))


def run(netlist, top="top"):
    return subprocess.run([sys.executable, str(SCRIPT), "--netlist", str(netlist), "--top", top],
                          capture_output=True, text=True)


def test_cases_present():
    assert len(CASES) >= 4


# Each case passes or fails with its expected line
@pytest.mark.parametrize("case", CASES, ids=[case.stem for case in CASES])
def test_case(case):
    expect = json.loads(case.read_text())["expect"]
    result = run(case)
    assert expect in result.stdout, result.stdout
    if expect.startswith("no reset stage"):
        assert result.returncode == 0, result.stdout
    else:
        assert result.returncode == 1, result.stdout
        assert "FAIL" in result.stdout


# Inputs the check cannot read
def test_missing_netlist_fails(tmp_path):
    result = run(tmp_path / "missing.json")
    assert result.returncode == 1
    assert "cannot read" in result.stdout


def test_missing_top_fails():
    result = run(CASES[0], top="other")
    assert result.returncode == 1
    assert "top module other" in result.stdout


def test_kept_hierarchy_fails(tmp_path):
    netlist = {"modules": {"top": {"cells": {"unit": {"type": "unit", "connections": {}}}, "netnames": {}},
                           "unit": {"cells": {}, "netnames": {}}}}
    path = tmp_path / "kept.json"
    path.write_text(json.dumps(netlist))
    result = run(path)
    assert result.returncode == 1
    assert "flatten" in result.stdout


def test_stage_without_output_fails(tmp_path):
    netlist = json.loads((ROOT / "tests" / "cases" / "stage_resets" / "clean.json").read_text())
    del netlist["modules"]["top"]["netnames"]["unit.stage.rst_n"]
    path = tmp_path / "unnamed.json"
    path.write_text(json.dumps(netlist))
    result = run(path)
    assert result.returncode == 1
    assert "no driven rst_n" in result.stdout
