#!/usr/bin/env python3
# ============================================================================
# mutants.py
# Planted-fault draw and detection run
# ============================================================================

import argparse
import hashlib
import random
import re
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TABLE = ROOT / "tests" / "mutants.tsv"
COLUMNS = ["id", "file", "anchor", "operator", "check", "status"]

# Operators
# Each operator is a pattern on one source line and its replacement. The
# list is fixed; new operators are only ever appended, so that the rows
# already drawn keep their meaning.
OPERATORS = {
    "equal_to_not_equal":  (r"==", "!="),
    "not_equal_to_equal":  (r"!=", "=="),
    "less_to_less_equal":  (r"(?<![<=])<(?![<=])", "<="),
    "greater_equal_to_greater": (r">=", ">"),
    "logical_and_to_or":   (r"&&", "||"),
    "logical_or_to_and":   (r"\|\|", "&&"),
    "increment_to_two":    (r"\+ 1'b1", "+ 2'd2"),
    "negate_condition":    (r"if \(", "if (!"),
    "site_to_neighbour":   (r'SITE "([A-Z]+)(\d+)"', None),
    "io_type_to_lvcmos25": (r"IO_TYPE=LVCMOS33", "IO_TYPE=LVCMOS25"),
    "frequency_halved":    (r"FREQUENCY (PORT|NET) (\S+) (\d+(\.\d+)?) MHz", None),
}

# Files and the make target that must catch a fault in them
SCOPES = [
    ("rtl/lane/*.sv",           "lane-test"),
    ("rtl/encoder/*.sv",        "test-encoder"),
    ("rtl/spill/*.sv",          "spill-test"),
    ("rtl/sdram/*.sv",          "spill-test"),
    ("rtl/mac/*.sv",            "mac-test"),
    ("rtl/regs/*.sv",           "mac-test"),
    ("constraints/trc_top.lpf", "check-pins"),
]


def read_table():
    if not TABLE.exists():
        return []
    rows = []
    for line in TABLE.read_text().splitlines():
        if not line or line.startswith("#"):
            continue
        fields = line.split("\t")
        if fields[0] == "id":
            continue
        if len(fields) != len(COLUMNS):
            sys.exit(f"mutants: unparsed table line: {line!r}")
        rows.append(dict(zip(COLUMNS, fields)))
    return rows


def write_table(rows):
    lines = ["# Planted faults, drawn by scripts/mutants.py draw; rows are only added",
             "\t".join(COLUMNS)]
    lines += ["\t".join(row[column] for column in COLUMNS) for row in rows]
    TABLE.write_text("\n".join(lines) + "\n")


def code_part(line):
    return line.split("//")[0]


def applicable(operator, line):
    pattern, _ = OPERATORS[operator]
    return re.search(pattern, code_part(line)) is not None


def mutate(operator, line):
    pattern, replacement = OPERATORS[operator]
    code, _, comment = line.partition("//")
    if operator == "site_to_neighbour":
        def neighbour(match):
            return f'SITE "{match.group(1)}{int(match.group(2)) + 1}"'
        mutated = re.sub(pattern, neighbour, code, count=1)
    elif operator == "frequency_halved":
        def halve(match):
            return f"FREQUENCY {match.group(1)} {match.group(2)} {float(match.group(3)) / 2:g} MHz"
        mutated = re.sub(pattern, halve, code, count=1)
    else:
        mutated = re.sub(pattern, replacement, code, count=1)
    return mutated + (("//" + comment) if comment else "")


def anchor_of(line):
    return hashlib.sha1(" ".join(line.split()).encode()).hexdigest()[:12]


def find_anchor(path, anchor):
    for number, line in enumerate(path.read_text().splitlines()):
        if anchor_of(line) == anchor:
            return number
    return None


# Draw
def draw(count, seed):
    rows = read_table()
    taken = {(row["file"], row["anchor"], row["operator"]) for row in rows}
    generator = random.Random(seed)
    candidates = []
    for pattern, check in SCOPES:
        for path in sorted(ROOT.glob(pattern)):
            relative = str(path.relative_to(ROOT))
            for line in path.read_text().splitlines():
                for operator in OPERATORS:
                    if applicable(operator, line):
                        key = (relative, anchor_of(line), operator)
                        if key not in taken:
                            candidates.append((key, check))
    if not candidates:
        sys.exit("mutants: no line to draw from")
    next_id = 1 + max([int(row["id"][1:]) for row in rows] or [0])
    have_constraint = any(row["check"] == "check-pins" for row in rows)
    picks = []
    if not have_constraint:
        constraint = [item for item in candidates if item[1] == "check-pins"]
        if not constraint:
            sys.exit("mutants: no constraint line to draw from")
        picks.append(generator.choice(constraint))
    # A scope is chosen first, so that large files do not crowd out the rest
    scopes = sorted({check_of for _, check_of in candidates})
    while len(picks) < count:
        scope = generator.choice(scopes)
        pick = generator.choice([item for item in candidates if item[1] == scope])
        if pick not in picks:
            picks.append(pick)
    for (relative, anchor, operator), check in picks:
        rows.append({"id": f"P{next_id}", "file": relative, "anchor": anchor,
                     "operator": operator, "check": check, "status": "active"})
        next_id += 1
    write_table(rows)
    for row in rows[-len(picks):]:
        print("drawn", row["id"], row["file"], row["operator"], row["check"])


# Run
def tracked_files():
    listing = subprocess.run(["git", "ls-files", "-co", "--exclude-standard"], cwd=ROOT,
                             capture_output=True, text=True, check=True)
    return [line for line in listing.stdout.splitlines() if line]


def copy_tree(copy):
    if copy.exists():
        shutil.rmtree(copy)
    for name in tracked_files():
        source = ROOT / name
        if source.is_file():
            target = copy / name
            target.parent.mkdir(parents=True, exist_ok=True)
            shutil.copy2(source, target)


# Each copy builds in its own folder. BUILD is named on every make call,
# because a BUILD given to the calling make reaches these through MAKEFLAGS
# and would otherwise make the copies share one build folder.
def run(selected, work, jobs):
    rows = [row for row in read_table() if row["status"] == "active"]
    if selected:
        rows = [row for row in rows if row["id"] in selected]
    if not rows:
        sys.exit("mutants: no active rows")
    # Baseline
    # Every check must pass on an unchanged copy, or a fault it "catches"
    # proves nothing.
    baseline = work / "baseline"
    copy_tree(baseline)
    for check in sorted({row["check"] for row in rows}):
        result = subprocess.run(["make", "-C", str(baseline), f"BUILD={baseline / 'build'}", check],
                                capture_output=True, text=True, timeout=1800)
        if result.returncode != 0:
            print(result.stdout[-2000:], result.stderr[-2000:])
            sys.exit(f"mutants: check {check} fails on the unchanged design")
        print(f"baseline {check:14} passes")

    def attempt(row):
        copy = work / row["id"]
        copy_tree(copy)
        path = copy / row["file"]
        if not path.exists():
            return row, None, f"file {row['file']} is gone; mark the row deleted"
        number = find_anchor(path, row["anchor"])
        if number is None:
            return row, None, f"line not found in {row['file']}; follow it or mark it deleted"
        lines = path.read_text().splitlines()
        before = lines[number]
        lines[number] = mutate(row["operator"], before)
        if lines[number] == before:
            return row, None, f"operator {row['operator']} does not apply"
        path.write_text("\n".join(lines) + "\n")
        result = subprocess.run(["make", "-C", str(copy), f"BUILD={copy / 'build'}", row["check"]],
                                capture_output=True, text=True, timeout=1800)
        return row, number, result.returncode != 0

    missed = []
    with ThreadPoolExecutor(max_workers=jobs) as pool:
        for row, number, outcome in pool.map(attempt, rows):
            if number is None:
                sys.exit(f"mutants: {row['id']} {outcome}")
            print(f"{row['id']:5} {row['file']}:{number + 1} {row['operator']:26} "
                  f"{row['check']:14} {'caught' if outcome else 'MISSED'}")
            if not outcome:
                missed.append(row["id"])
    print(f"{len(rows) - len(missed)} passed, {len(missed)} failed")
    return 1 if missed else 0


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    draw_parser = sub.add_parser("draw")
    draw_parser.add_argument("--count", type=int, default=3)
    draw_parser.add_argument("--seed", type=int, required=True)
    run_parser = sub.add_parser("run")
    run_parser.add_argument("--work", type=Path, default=ROOT / "build" / "mutants")
    run_parser.add_argument("--jobs", type=int, default=4)
    run_parser.add_argument("ids", nargs="*")
    arguments = parser.parse_args()
    if arguments.command == "draw":
        draw(arguments.count, arguments.seed)
        return 0
    return run(set(arguments.ids), arguments.work, arguments.jobs)


if __name__ == "__main__":
    sys.exit(main())
