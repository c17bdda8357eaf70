#!/usr/bin/env python3
"""Writes the pinout tables of the integration notes from the pinout CSV."""

import argparse
import csv
import sys
from pathlib import Path

BEGIN = ".. pinout tables begin"
END = ".. pinout tables end"
SIDES = [
    ("west", "West side, from south to north"),
    ("south", "South side, from west to east"),
    ("east", "East side, from south to north"),
    ("north", "North side, from west to east"),
]

parser = argparse.ArgumentParser()
parser.add_argument("--csv", required=True, type=Path)
parser.add_argument("--doc", required=True, type=Path)
args = parser.parse_args()

with open(args.csv) as stream:
    pads = list(csv.DictReader(stream))

lines = [BEGIN, ""]
for side, title in SIDES:
    rows = [pad for pad in pads if pad["side"] == side]
    if not rows:
        sys.exit(f"FAIL no pads on the {side} side in {args.csv}")
    lines += [
        title,
        "-" * len(title),
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "   :widths: 7 17 24 22 15 15",
        "",
        "   * - Slot",
        "     - Port",
        "     - Pad instance",
        "     - Pad cell",
        "     - Bond pad x (um)",
        "     - Bond pad y (um)",
    ]
    for slot, pad in enumerate(rows, 1):
        port = pad["port"] if pad["direction"] in ("power", "ground") else f"``{pad['port']}``"
        lines += [
            f"   * - {slot}",
            f"     - {port}",
            f"     - ``{pad['pad']}``",
            f"     - {pad['pad_cell']}",
            f"     - {float(pad['bond_x_um']):.1f}",
            f"     - {float(pad['bond_y_um']):.1f}",
        ]
    lines.append("")
lines.append(END)

text = args.doc.read_text()
if text.count(BEGIN) != 1 or text.count(END) != 1:
    sys.exit(f"FAIL {args.doc} needs one '{BEGIN}' and one '{END}' line")
head, rest = text.split(BEGIN, 1)
_, tail = rest.split(END, 1)
args.doc.write_text(head + "\n".join(lines) + tail)
print(f"pinout_rst: {len(pads)} pads written into {args.doc}")
