#!/usr/bin/env python3
"""Fit per-layer wire capacitance and resistance for the flow's global-route
estimates to the extraction of the same netlist after detailed routing.

Usage: layer_fit.py ROUTE_GUIDE EXTRACTED_SPEF [MIN_LENGTH_UM]

The global route's length of a net on a layer is taken from its guides: a
guide that spans several gcells along one axis carries a segment as long as
the span less one gcell. The extraction's total wire capacitance and summed
resistance per net are fitted, by least squares on relative error, as a
per-layer value times that length plus a per-net constant (pin access and
vias). Nets shorter than MIN_LENGTH_UM (default 100) are left out, since
the estimates matter for long nets."""

import re
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
from rc_calibration import read_spef  # noqa: E402

LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]


def read_guides(path):
    nets = {}
    text = Path(path).read_text()
    rects = re.findall(r"^(\S+)\n\(\n(.*?)^\)", text, re.M | re.S)
    if not rects:
        sys.exit(f"FAIL no guide read from {path}")
    for name, body in rects:
        boxes = []
        for line in body.strip().splitlines():
            f = line.split()
            if len(f) != 5:
                sys.exit(f"FAIL unparsed guide line for {name}: {line}")
            boxes.append((int(f[0]), int(f[1]), int(f[2]), int(f[3]), f[4]))
        gcell = min(min(b[2] - b[0], b[3] - b[1]) for b in boxes)
        length = dict.fromkeys(LAYERS, 0.0)
        for x0, y0, x1, y1, layer in boxes:
            if layer in length:
                length[layer] += (max(x1 - x0, y1 - y0) - gcell) / 1000.0
        nets[name.replace("\\", "")] = length
    return nets


def fit(rows, values):
    a = np.array(rows)
    b = np.array(values)
    w = 1.0 / b  # relative error
    coef, *_ = np.linalg.lstsq(a * w[:, None], b * w, rcond=None)
    pred = a @ coef
    return coef, pred


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: layer_fit.py ROUTE_GUIDE EXTRACTED_SPEF [MIN_LENGTH_UM]")
    guides = read_guides(sys.argv[1])
    extracted = read_spef(Path(sys.argv[2]))
    min_length = float(sys.argv[3]) if len(sys.argv) > 3 else 100.0
    rows, caps, ress, lengths = [], [], [], []
    for name, length in guides.items():
        if name not in extracted:
            continue
        total = sum(length.values())
        cap, res = extracted[name]
        if total < min_length or cap <= 0 or res <= 0:
            continue
        rows.append([length[l] for l in LAYERS] + [1.0])
        caps.append(cap)
        ress.append(res)
        lengths.append(total)
    if len(rows) < 50:
        sys.exit(f"FAIL only {len(rows)} nets of {min_length} um or more in both files")
    print(f"{len(rows)} nets of {min_length:.0f} um or more in the guides and the extraction")
    for label, values, unit, scale in (("capacitance", caps, "fF/um", 1e3), ("resistance", ress, "ohm/um", 1e3)):
        coef, pred = fit(rows, values)
        ratio = np.array(values) / pred
        print(f"{label}: " + "  ".join(f"{l} {c * scale:.4f}" for l, c in zip(LAYERS, coef[:-1]))
              + f"  per net {coef[-1] * scale:.3f} ({unit}; per net in fF or ohm)")
        print(f"  extracted over fitted: median {np.median(ratio):.3f}, 10% {np.percentile(ratio, 10):.3f}, 90% {np.percentile(ratio, 90):.3f}")
        order = np.argsort(lengths)
        for part, idx in (("shortest third", order[: len(order) // 3]), ("longest third", order[-len(order) // 3:])):
            print(f"  {part}: median {np.median(ratio[idx]):.3f}")
        for l, c in zip(LAYERS, coef[:-1]):
            print(f"FIT {label} {l} {c:.6e}")
        print(f"FIT {label} per_net {coef[-1]:.6e}")


if __name__ == "__main__":
    main()
