#!/usr/bin/env python3
"""Flow against sign-off on one database: worst setup and hold slack per mode
and corner, and the ten worst endpoints side by side.

Usage: compare_timing.py FLOW_DIR SIGNOFF_DIR [--limit-ps 30]

FLOW_DIR holds scripts/flow_timing.tcl's CSV files (one run per mode), and
SIGNOFF_DIR is a sign-off run's output folder, whose timing/MODE/CORNER/
sessions list every endpoint's slack. Exits 1 when a figure is missing or the
two differ by more than the limit anywhere.
"""

import argparse
import csv
import sys
from pathlib import Path

CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
MODES = ("func", "bist", "shift")
CHECKS = {"setup": "max", "hold": "min"}


def clean(name):
    return name.replace("\\", "")


def signoff_slacks(folder, mode, corner):
    """{check: {endpoint: slack}} from the session's facts."""
    found = {check: {} for check in CHECKS}
    files = sorted((folder / "timing" / mode / corner).glob("*.tsv"))
    if not files:
        sys.exit(f"FAIL no sign-off session in {folder / 'timing' / mode / corner}")
    for path in files:
        for row in csv.reader(path.open(), delimiter="\t"):
            if row and row[0] == "slack" and row[2] in ("setup", "hold", "output setup", "output hold"):
                check = "setup" if row[1] == "max" else "hold"
                endpoint = clean(row[5])
                slack = float(row[4])
                found[check][endpoint] = min(slack, found[check].get(endpoint, slack))
    for check, ends in found.items():
        if not ends:
            sys.exit(f"FAIL no {check} slack in the sign-off session {mode} {corner}")
    return found


def flow_slacks(folder, mode, corner, check):
    path = folder / f"{mode}_{corner}_{check}.csv"
    if not path.exists():
        sys.exit(f"FAIL {path} is missing")
    rows = list(csv.DictReader(path.open()))
    if not rows:
        sys.exit(f"FAIL {path} is empty")
    return [(clean(row["endpoint"]), float(row["slack_ns"])) for row in rows]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("flow", type=Path)
    parser.add_argument("signoff", type=Path)
    parser.add_argument("--limit-ps", type=float, default=30.0)
    args = parser.parse_args()

    worst_gap = 0.0
    print(f"{'mode':<6} {'corner':<5} {'check':<6} {'flow':>8} {'sign-off':>9} {'gap ps':>7}")
    endpoint_tables = []
    for mode in MODES:
        for corner, signoff_corner in CORNERS.items():
            signoff = signoff_slacks(args.signoff, mode, signoff_corner)
            for check in CHECKS:
                flow = flow_slacks(args.flow, mode, corner, check)
                flow_worst = flow[0][1]
                signoff_worst = min(signoff[check].values())
                gap = 1000 * (flow_worst - signoff_worst)
                worst_gap = max(worst_gap, abs(gap))
                print(f"{mode:<6} {corner:<5} {check:<6} {flow_worst:8.3f} {signoff_worst:9.3f} {gap:7.0f}")
                if (check, corner) in (("setup", "slow"), ("hold", "fast")):
                    ranked = sorted(signoff[check].items(), key=lambda item: item[1])[:10]
                    flow_by_end = dict(flow)
                    lines = [f"{mode} {corner} {check}: ten worst sign-off endpoints"]
                    for endpoint, slack in ranked:
                        flow_text = f"{flow_by_end[endpoint]:8.3f}" if endpoint in flow_by_end else f"{'-':>8}"
                        lines.append(f"  {slack:8.3f} {flow_text}  {endpoint}")
                    endpoint_tables.append("\n".join(lines))
    print()
    print("\n\n".join(endpoint_tables))
    print()
    print(f"largest gap of the worst slacks: {worst_gap:.0f} ps (limit {args.limit_ps:.0f})")
    if worst_gap > args.limit_ps:
        sys.exit(1)


if __name__ == "__main__":
    main()
