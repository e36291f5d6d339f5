#!/usr/bin/env python3
# ============================================================================
# leaf_summary.py : earliest and latest leaf nets of a clock tree
# ============================================================================
# Usage: python3 scripts/leaf_summary.py ARRIVALS [COUNT]
# Reads the output of scripts/clock_leaf_arrivals.tcl and prints the spread
# over all flops, then the COUNT (default 10) earliest and latest leaf nets
# with their arrival range, flop count, driver, upper driver and places.
# An analysis aid for run records; not a check.
import collections
import sys

if len(sys.argv) not in (2, 3):
    sys.exit("usage: leaf_summary.py ARRIVALS [COUNT]")
count = int(sys.argv[2]) if len(sys.argv) == 3 else 10
leaves = collections.defaultdict(list)
info = {}
arrivals = []
with open(sys.argv[1]) as lines:
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if len(fields) != 10:
            sys.exit(f"{sys.argv[1]}:{number}: expected 10 fields, found {len(fields)}")
        arrival = float(fields[0])
        arrivals.append(arrival)
        leaves[fields[2]].append(arrival)
        info[fields[2]] = fields[3:]
if not arrivals:
    sys.exit(f"{sys.argv[1]}: no flops")
arrivals.sort()
n = len(arrivals)
print(f"{n} flops, {arrivals[0]:.1f} to {arrivals[-1]:.1f} ps (spread {arrivals[-1] - arrivals[0]:.1f}), "
      f"98% within {arrivals[n // 100]:.1f} to {arrivals[99 * n // 100]:.1f}")
print("earliest leaf nets: first, last (ps), flops, net, driver, cell, upper driver, flop x y, driver x y")
for net, values in sorted(leaves.items(), key=lambda item: min(item[1]))[:count]:
    print(f"  {min(values):6.1f} {max(values):6.1f} {len(values):4d} {net} {' '.join(info[net])}")
print("latest leaf nets")
for net, values in sorted(leaves.items(), key=lambda item: -max(item[1]))[:count]:
    print(f"  {min(values):6.1f} {max(values):6.1f} {len(values):4d} {net} {' '.join(info[net])}")
