#!/usr/bin/env python3
"""Compare wire capacitance and resistance of the placement estimate, the
global-route estimate and the extraction, per net class, from the SPEF files
that scripts/rc_calibration.tcl writes."""

import re
import statistics
import sys
from pathlib import Path


def read_spef(path):
    """Total capacitance (pF) and summed resistance (kohm) per net."""
    text = path.read_text()
    if "*D_NET" not in text:
        sys.exit(f"FAIL {path} has no *D_NET")
    names = dict(re.findall(r"^\*(\d+) (\S+)$", text.split("*PORTS")[0].split("*NAME_MAP")[-1], re.M))
    c_unit = float(re.search(r"^\*C_UNIT ([\d.eE+-]+) (\w+)", text, re.M).group(1))
    r_scale = {"OHM": 1e-3, "KOHM": 1.0}[re.search(r"^\*R_UNIT [\d.eE+-]+ (\w+)", text, re.M).group(1)]
    r_unit = float(re.search(r"^\*R_UNIT ([\d.eE+-]+)", text, re.M).group(1)) * r_scale
    nets = {}
    for block in text.split("*D_NET ")[1:]:
        head, _, body = block.partition("\n")
        token, cap = head.split()[:2]
        name = names.get(token.lstrip("*"), token).replace("\\", "")
        res = body.split("*RES", 1)
        ohms = 0.0
        if len(res) == 2:
            for line in res[1].split("*END")[0].strip().splitlines():
                fields = line.split()
                if len(fields) >= 4:
                    ohms += float(fields[3])
        nets[name] = (float(cap) * c_unit, ohms * r_unit)
    return nets


def main():
    folder = Path(sys.argv[1])
    clocks = {line.strip().replace("\\", "") for line in (folder / "clock_nets.txt").read_text().splitlines() if line.strip()}
    if not clocks:
        sys.exit("FAIL no clock net listed")
    extracted = read_spef(folder / "extracted.spef")
    print(f"{'estimate':<13} {'class':<7} {'nets':>6} {'C ext/est':>10} {'R ext/est':>10}   (medians of per-net ratios; nets over 50 um-equivalent)")
    for label in ("placement", "global_route"):
        estimate = read_spef(folder / f"{label}.spef")
        for kind in ("signal", "clock"):
            c_ratios, r_ratios = [], []
            for name, (cap, ohms) in estimate.items():
                if (name in clocks) != (kind == "clock") or name not in extracted:
                    continue
                ext_cap, ext_ohms = extracted[name]
                if cap > 0.01 and ext_cap > 0:
                    c_ratios.append(ext_cap / cap)
                if ohms > 0.02 and ext_ohms > 0:
                    r_ratios.append(ext_ohms / ohms)
            if not c_ratios:
                sys.exit(f"FAIL no {kind} net in both {label}.spef and extracted.spef")
            r_text = f"{statistics.median(r_ratios):10.3f}" if r_ratios else f"{'-':>10}"
            print(f"{label:<13} {kind:<7} {len(c_ratios):>6} {statistics.median(c_ratios):10.3f} {r_text}")


if __name__ == "__main__":
    main()
