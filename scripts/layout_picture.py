# ============================================================================
# layout_picture.py : PNG of a placed tpe database, cells by unit
# ============================================================================
# Usage: ODB=placed.odb PNG=out.png openroad -python -exit scripts/layout_picture.py

import os
import struct
import zlib

import odb

UNITS = [
    ("u_parser", (230, 120, 30)),
    ("u_ctx_mem", (200, 60, 160)),
    ("u_ingress", (240, 200, 40)),
    ("g_lane", (240, 200, 40)),
    ("u_cuckoo_table", (40, 110, 220)),
    ("u_msg_queue", (90, 190, 230)),
    ("u_matcher", (40, 170, 80)),
    ("u_aging_scan", (40, 170, 80)),
    ("u_event_out", (120, 200, 60)),
    ("u_time_window", (120, 200, 60)),
    ("u_apb_regs", (150, 80, 200)),
]
OTHER = (170, 170, 170)
SCALE = float(os.environ.get("SCALE", "4"))

db = odb.dbDatabase.create()
odb.read_db(db, os.environ["ODB"])
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
width = int(die.xMax() / dbu * SCALE) + 1
height = int(die.yMax() / dbu * SCALE) + 1
image = [[(255, 255, 255)] * width for _ in range(height)]


def fill(box, colour):
    x0 = max(int(box.xMin() / dbu * SCALE), 0)
    x1 = min(int(box.xMax() / dbu * SCALE), width - 1)
    y0 = max(int(box.yMin() / dbu * SCALE), 0)
    y1 = min(int(box.yMax() / dbu * SCALE), height - 1)
    for y in range(y0, y1 + 1):
        row = image[height - 1 - y]
        for x in range(x0, x1 + 1):
            row[x] = colour


# Cells by unit, macros dark, pins red
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        fill(inst.getBBox(), (60, 60, 60))
        continue
    if master.getName().startswith(("TAPCELL", "FILLER", "DECAP")):
        continue
    name = inst.getName()
    colour = next((c for prefix, c in UNITS if prefix in name), OTHER)
    fill(inst.getBBox(), colour)

for term in block.getBTerms():
    if term.getSigType() in ("POWER", "GROUND"):
        continue
    for pin in term.getBPins():
        fill(pin.getBBox(), (220, 0, 0))


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


raw = b"".join(b"\x00" + bytes(v for pixel in row for v in pixel) for row in image)
header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
with open(os.environ["PNG"], "wb") as out:
    out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))
print(f"layout_picture: {width} x {height} px written to {os.environ['PNG']}")
