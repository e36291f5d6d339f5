#!/usr/bin/env python3
# ============================================================================
# check_gds_layers.py : no shape above M7 in a GDS file
# ============================================================================
"""Fails when a GDS holds any shape on V7, M8, V8 or M9 (any datatype).

Usage: check_gds_layers.py FILE.gds
"""

import sys

import klayout.db as kdb

# ASAP7 stream layer numbers, from the flow's KLayout layer map
FORBIDDEN = {75: "V7", 80: "M8", 85: "V8", 90: "M9"}


def main(argv):
    if len(argv) != 2:
        print("usage: check_gds_layers.py FILE.gds")
        return 2

    layout = kdb.Layout()
    try:
        layout.read(argv[1])
    except Exception as error:  # a file that can't be read is a failure
        print(f"FAIL gds_layers: cannot read {argv[1]}: {error}")
        return 1

    tops = layout.top_cells()
    if len(tops) != 1:
        print(f"FAIL gds_layers: expected one top cell, found {len(tops)}")
        return 1
    top = tops[0]

    found = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer not in FORBIDDEN:
            continue
        count = 0
        shapes = top.begin_shapes_rec(index)
        while not shapes.at_end():
            count += 1
            shapes.next()
        if count:
            name = f"{FORBIDDEN[info.layer]} ({info.layer}/{info.datatype})"
            found[name] = count

    for name, count in sorted(found.items()):
        print(f"  {name}: {count} shapes")
    if found:
        print(f"FAIL gds_layers: shapes above M7 in {argv[1]}")
        return 1
    print(f"PASS gds_layers: no shape on V7, M8, V8 or M9 in {top.name}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
