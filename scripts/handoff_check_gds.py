#!/usr/bin/env python3
"""Reads the hand-off GDS in KLayout and holds it to the abstract's die."""

import argparse
import re
import sys

import klayout.db as db

TOP = "rdm_chip"
SEAL_DRAWN = (39, 0)

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--lef", required=True, help="abstract whose SIZE is the die")
args = parser.parse_args()

with open(args.lef) as stream:
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", stream.read(), re.MULTILINE)
if not size:
    sys.exit(f"FAIL {args.lef} gives no SIZE")
die = db.DBox(0, 0, float(size.group(1)), float(size.group(2)))

layout = db.Layout()
try:
    layout.read(args.gds)
except RuntimeError as error:
    sys.exit(f"FAIL {args.gds} cannot be read: {error}")

tops = [cell.name for cell in layout.top_cells()]
if TOP not in tops:
    sys.exit(f"FAIL {TOP} is not a top cell of {args.gds} (top cells {tops[:5]})")
top = layout.cell(TOP)
others = [name for name in tops if name != TOP]

bbox = top.dbbox()
if bbox != die:
    sys.exit(f"FAIL bounding box {bbox} differs from the die {die}")

seal = layout.find_layer(*SEAL_DRAWN)
if seal is None or top.bbox_per_layer(seal).empty():
    sys.exit(f"FAIL no seal ring on layer {SEAL_DRAWN[0]}/{SEAL_DRAWN[1]}")

print(f"handoff_check_gds: {args.gds} read, top cell {TOP}, bounding box {bbox} equals the die, "
      f"seal ring present, {layout.cells()} cells, other top cells: {', '.join(others) or 'none'}")
