#!/usr/bin/env python3
# ============================================================================
# make_gds_layer_cases.py : writes the GDS cases of the layer check
# ============================================================================
"""Writes gds_m8_shape.gds (one M8 shape, must fail) and gds_m7_only.gds."""

import os
import sys

import klayout.db as kdb


def write(path, layer):
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("case")
    top.shapes(layout.layer(layer, 0)).insert(kdb.Box(0, 0, 1000, 1000))
    layout.write(path)


folder = sys.argv[1] if len(sys.argv) > 1 else os.path.dirname(os.path.abspath(__file__))
write(os.path.join(folder, "gds_m8_shape.gds"), 80)
write(os.path.join(folder, "gds_m7_only.gds"), 70)
