#!/usr/bin/env python3
# ============================================================================
# coverage_report.py
# RTL line coverage of the testbench cases
# ============================================================================

import argparse
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
TARGET = 90.0


def main() -> int:
    parser = argparse.ArgumentParser(description="Merge Verilator coverage data and report RTL line coverage")
    parser.add_argument("--output", required=True, type=Path)
    parser.add_argument("--rtl", nargs="+", required=True, help="RTL files whose lines count")
    parser.add_argument("--data", nargs="+", required=True, help="coverage data files, one per case")
    parser.add_argument("--results", nargs="+", required=True, help="result files of the cases, PASS or FAIL and name")
    arguments = parser.parse_args()

    # Case results
    if sorted(Path(item).stem for item in arguments.results) != sorted(Path(item).stem for item in arguments.data):
        print("coverage: FAIL, the result files and the data files name different cases")
        return 1
    failed = []
    for item in map(Path, arguments.results):
        words = item.read_text().split() if item.exists() else []
        if len(words) != 2 or words[0] not in ("PASS", "FAIL") or words[1] != item.stem:
            print(f"coverage: case {item.stem} has no result")
            failed.append(item.stem)
        elif words[0] == "FAIL":
            print(f"coverage: case {item.stem} failed, see run-{item.stem}.txt")
            failed.append(item.stem)

    present = [Path(item) for item in arguments.data if Path(item).exists()]
    missing = [Path(item).stem for item in arguments.data if not Path(item).exists()]
    for name in missing:
        print(f"coverage: case {name} wrote no coverage data")
    if not present:
        print("coverage: FAIL, no coverage data at all")
        return 1

    info = arguments.output / "merged.info"
    subprocess.run(["verilator_coverage", "--write-info", str(info)] + [str(item) for item in present], check=True)

    # lcov records, one per source file
    wanted = {str((ROOT / item).resolve()) for item in arguments.rtl}
    lines = {}
    current = None
    for line in info.read_text().splitlines():
        if line.startswith("SF:"):
            current = str((ROOT / line[3:]).resolve())
            lines.setdefault(current, {})
        elif line.startswith("DA:") and current in wanted:
            number, hits = line[3:].split(",")[:2]
            lines[current][int(number)] = max(lines[current].get(int(number), 0), int(hits))

    total = hit = 0
    print(f"{'file':<44} {'lines':>6} {'hit':>6} {'percent':>8}")
    for path in sorted(wanted):
        entries = lines.get(path, {})
        count = len(entries)
        covered = sum(1 for value in entries.values() if value > 0)
        total += count
        hit += covered
        name = str(Path(path).relative_to(ROOT))
        percent = f"{100.0 * covered / count:7.1f}%" if count else "  no data"
        print(f"{name:<44} {count:>6} {covered:>6} {percent:>8}")

    if total == 0:
        print("coverage: FAIL, no RTL lines in the coverage data")
        return 1
    overall = 100.0 * hit / total
    print(f"{'all RTL':<44} {total:>6} {hit:>6} {overall:7.1f}%")
    print(f"cases with data: {', '.join(item.stem for item in present)}")
    print(f"cases passed: {len(arguments.results) - len(failed)} of {len(arguments.results)}")
    if missing or failed or overall < TARGET:
        print(f"coverage: FAIL, {overall:.1f}% against the {TARGET:.0f}% target"
              + (f", {len(missing)} cases without data" if missing else "")
              + (f", {len(failed)} cases failed or without a result" if failed else ""))
        return 1
    print(f"coverage: PASS, {overall:.1f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
