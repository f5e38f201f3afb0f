#!/usr/bin/env python3
# ============================================================================
# make_cases.py
# Regenerate the stimulus case folders
# ============================================================================

import argparse
import shutil
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

from trc_model.stimulus import CASE_NAMES, make_case, write_case  # noqa: E402


def main() -> int:
    parser = argparse.ArgumentParser(description="Write tests/cases/<name>/ for every named case")
    parser.add_argument("names", nargs="*", help="cases to write, all when none are given")
    parser.add_argument("--out", type=Path, default=ROOT / "tests" / "cases")
    parser.add_argument("--scale", type=int, default=1, help="repeat each case's traffic, for runs outside CI")
    arguments = parser.parse_args()

    for name in arguments.names or CASE_NAMES:
        if name not in CASE_NAMES:
            parser.error(f"unknown case {name}")
        directory = arguments.out / name
        if directory.exists():
            shutil.rmtree(directory)
        write_case(make_case(name, arguments.scale), directory)
        size = sum(path.stat().st_size for path in directory.iterdir())
        print(f"{name:20s} {size / 1e6:6.2f} MB  {directory}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
