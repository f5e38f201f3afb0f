# ============================================================================
# test_compare_routings.py
# Routed report comparison of scripts/compare_routings.py
# ============================================================================

import copy
import json
import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parents[2] / "scripts" / "compare_routings.py"

REPORT = {
    "fmax": {"$glbnet$core_clk": {"achieved": 64.7, "constraint": 75.0}},
    "critical_paths": [{"from": "core_clk", "to": "core_clk",
                        "path": [{"type": "clk-to-q", "delay": 0.5}, {"type": "routing", "delay": 1.2}]}],
    "detailed_net_timings": [{"driver": "a", "net": "n", "endpoints": [{"cell": "b", "delay": [0.4, 1.2]}]}],
    "utilization": {},
}


def run(tmp_path, first, second):
    paths = []
    for name, report in (("first.json", first), ("second.json", second)):
        path = tmp_path / name
        path.write_text(report if isinstance(report, str) else json.dumps(report))
        paths.append(str(path))
    return subprocess.run([sys.executable, str(SCRIPT), *paths], capture_output=True, text=True)


# Same routing
def test_equal_reports_pass(tmp_path):
    result = run(tmp_path, REPORT, copy.deepcopy(REPORT))
    assert result.returncode == 0, result.stdout + result.stderr
    assert "PASS" in result.stdout


# Different routings
def test_one_route_delay_fails(tmp_path):
    other = copy.deepcopy(REPORT)
    other["detailed_net_timings"][0]["endpoints"][0]["delay"][1] = 1.3
    result = run(tmp_path, REPORT, other)
    assert result.returncode == 1
    assert "detailed_net_timings[0]/endpoints[0]/delay[1]: 1.2 against 1.3" in result.stdout


def test_clock_figure_fails(tmp_path):
    other = copy.deepcopy(REPORT)
    other["fmax"]["$glbnet$core_clk"]["achieved"] = 60.8
    result = run(tmp_path, REPORT, other)
    assert result.returncode == 1
    assert "DIFFERS" in result.stdout


# Reports that cannot be compared
def test_missing_section_fails(tmp_path):
    other = copy.deepcopy(REPORT)
    del other["detailed_net_timings"]
    result = run(tmp_path, REPORT, other)
    assert result.returncode != 0
    assert "no detailed_net_timings section" in result.stderr


def test_unreadable_report_fails(tmp_path):
    result = run(tmp_path, REPORT, "{ cut")
    assert result.returncode != 0
    assert "cannot read" in result.stderr
