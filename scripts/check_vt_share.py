#!/usr/bin/env python3
# ============================================================================
# check_vt_share.py : SLVT share of a netlist's cell instances
# ============================================================================
"""Fails when more than 28% of the standard-cell instances are SLVT.

Usage: check_vt_share.py NETLIST.v [LIMIT_PERCENT]
Physical-only cells (taps, fillers, decaps) are not counted.
"""

import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*_ASAP7_75t_(L|R|SL|SRAM))\s+\S+\s*\(")
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def main(argv):
    if len(argv) not in (2, 3):
        print("usage: check_vt_share.py NETLIST.v [LIMIT_PERCENT]")
        return 2
    limit = float(argv[2]) if len(argv) == 3 else 28.0
    try:
        lines = open(argv[1]).read().splitlines()
    except OSError as error:
        print(f"FAIL vt_share: {error}")
        return 1

    counts = {"L": 0, "R": 0, "SL": 0, "SRAM": 0}
    for line in lines:
        match = INSTANCE.match(line)
        if not match or match.group(1).startswith(PHYSICAL):
            continue
        counts[match.group(2)] += 1

    total = sum(counts.values())
    if total == 0:
        print(f"FAIL vt_share: no ASAP7 cell instance found in {argv[1]}")
        return 1
    share = 100.0 * counts["SL"] / total
    print(f"  LVT {counts['L']}  RVT {counts['R']}  SLVT {counts['SL']}  SRAM-Vt {counts['SRAM']}  total {total}")
    verdict = "PASS" if share <= limit else "FAIL"
    print(f"{verdict} vt_share: SLVT {share:.1f}% of instances (limit {limit:.0f}%)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv))
