#!/usr/bin/env python3
# ============================================================================
# code_table.py
# 8b/10b decode table from the reference model
# ============================================================================

import argparse
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

from trc_model.coding import decode_8b10b  # noqa: E402


def main() -> int:
    parser = argparse.ArgumentParser(description="Write decode_8b10b for every code at both disparities")
    parser.add_argument("--out", required=True, type=Path)
    arguments = parser.parse_args()

    # One line per code: RD in, code, byte, K, error, RD out, with RD as 0
    # for negative and 1 for positive
    lines = []
    for rd in (-1, 1):
        for code in range(1024):
            byte, k, after, code_error, disparity_error = decode_8b10b(code, rd)
            lines.append(f"{int(rd > 0)} {code:03x} {byte:02x} {int(k)} {int(code_error or disparity_error)} "
                         f"{int(after > 0)}")
    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    arguments.out.write_text("\n".join(lines) + "\n")
    valid = sum(1 for line in lines if line.split()[4] == "0")
    print(f"code_table: {len(lines)} codes, {valid} valid")
    return 0


if __name__ == "__main__":
    sys.exit(main())
