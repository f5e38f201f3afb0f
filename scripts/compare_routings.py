#!/usr/bin/env python3
# ============================================================================
# compare_routings.py
# Two routed timing reports of one placement must match
# ============================================================================

import argparse
import json
import sys


def flatten(value, path, out):
    if isinstance(value, dict):
        for key in sorted(value):
            flatten(value[key], f"{path}/{key}", out)
    elif isinstance(value, list):
        for index, item in enumerate(value):
            flatten(item, f"{path}[{index}]", out)
    else:
        out[path] = value


def load(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, json.JSONDecodeError) as error:
        sys.exit(f"compare_routings: cannot read {path}: {error}")
    for section in ("fmax", "critical_paths", "detailed_net_timings"):
        if section not in report:
            sys.exit(f"compare_routings: {path} has no {section} section")
    return report


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--show", type=int, default=10)
    arguments = parser.parse_args()

    first = load(arguments.first)
    second = load(arguments.second)

    # Clock figures
    for clock in sorted(set(first["fmax"]) | set(second["fmax"])):
        one = first["fmax"].get(clock, {}).get("achieved")
        two = second["fmax"].get(clock, {}).get("achieved")
        mark = "" if one == two else "  DIFFERS"
        print(f"{clock:28s} {one if one is None else f'{one:8.2f}'} "
              f"{two if two is None else f'{two:8.2f}'} MHz{mark}")

    # Every timed value
    values = ({}, {})
    for report, out in zip((first, second), values):
        for section in ("fmax", "critical_paths", "detailed_net_timings"):
            flatten(report[section], section, out)
    differing = [key for key in sorted(set(values[0]) | set(values[1]))
                 if values[0].get(key) != values[1].get(key)]
    if not values[0]:
        sys.exit("compare_routings: no timed values in the reports")
    if differing:
        print(f"compare_routings: FAIL, {len(differing)} of {len(values[0])} values differ")
        for key in differing[:arguments.show]:
            print(f"  {key}: {values[0].get(key)} against {values[1].get(key)}")
        return 1
    print(f"compare_routings: PASS, all {len(values[0])} values equal")
    return 0


if __name__ == "__main__":
    sys.exit(main())
