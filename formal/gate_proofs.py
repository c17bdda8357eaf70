#!/usr/bin/env python3
"""Equivalence of the clock-gated tracking, NCO and front end with release 1.4.2."""

import argparse
import json
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

import mutant_proofs as proofs

ROOT = proofs.ROOT
RELEASE = "9acd7f7"

# Each unit is proved alone against its release file, from reset, with every
# register of the release paired with its copy
UNITS = {
    "track": {
        "top": "rdm_track",
        "files": ["rtl/rdm_track.sv"],
        "ports": {"rtl/rdm_track.sv": ("rename", "test_mode", "scan_en")},
        # rst_state_n comes from rst_core_n, which never falls without the
        # datapath reset, so both sides see rst_n low whenever it is low
        "derive": ("rtl/rdm_track.sv", "  input  logic         rst_n,\n", "rst_datapath_n",
                   "  wire rst_n = rst_datapath_n & rst_state_n;\n"),
        "reset": ["rst_datapath_n", "rst_state_n"],
        "lemmas": "lemmas/gates_track.sv",
        "depth": 4,
    },
    "nco": {
        "top": "rdm_nco",
        "files": ["rtl/rdm_nco.sv"],
        "ports": {"rtl/rdm_nco.sv": ("add", "  input  logic        rst_n,\n")},
        "reset": ["rst_n"],
        "depth": 3,
    },
    # The write side runs on adc_clk, which the proof steps with clk
    "frontend": {
        "top": "rdm_frontend",
        "files": ["rtl/rdm_frontend.sv", "rtl/rdm_async_fifo.sv"],
        "ports": {"rtl/rdm_frontend.sv": ("add", "  input  logic        rst_n,\n")},
        "reset": ["rst_n", "rst_adc_n"],
        "reclock": [""],
        # The rise count's start after a reset, mended on main after the
        # release, goes into the release copy too, so the proof still
        # compares the gates alone
        "mends": [("rtl/rdm_frontend.sv",
                   "  assign seen_next = (realign ? counted : seen_count) + {7'd0, strobe_rise};\n",
                   "  always_comb begin\n"
                   "    if (fresh)\n"
                   "      seen_next = pop_valid ? entry_rise + {7'd0, strobe_rise} : '0;\n"
                   "    else\n"
                   "      seen_next = (realign ? counted : seen_count) + {7'd0, strobe_rise};\n"
                   "  end\n")],
        "pairs": (r"u_fifo\.storage\[(\d+)\]\[(\d+)\]", lambda m: f"u_fifo.storage[{33 * int(m[1]) + int(m[2])}]"),
        "depth": 10,
    },
}

# Enables with one term dropped, which the proofs must refute
BAD = {
    "track": [("rtl/rdm_track.sv", "feed || start_load[0] || phase_step_load", "feed || phase_step_load"),
              ("rtl/rdm_track.sv", "step_first || (step != '0) || operand_stale", "step_first || (step != '0)"),
              ("rtl/rdm_track.sv", "freq_loaded || (peak_hyp != peak_copy)", "(peak_hyp != peak_copy)")],
    "nco": [("rtl/rdm_nco.sv", ".enable      (restore || in_valid)", ".enable      (in_valid)")],
    "frontend": [("rtl/rdm_frontend.sv", ".enable      (pop_valid),", ".enable      (pop_valid && group_last),")],
}


def release_copy(unit, rtl_dir, work):
    """The RTL folder with the unit's files as released, and the new test port."""
    gold = work / "gold_rtl"
    shutil.copytree(rtl_dir, gold)
    for name in unit["files"]:
        text = subprocess.run(["git", "show", f"{RELEASE}:{name}"], cwd=ROOT, check=True,
                              capture_output=True, text=True).stdout
        change = unit["ports"].get(name)
        if change and change[0] == "rename":
            text = text.replace(change[1], change[2])
        elif change:
            if text.count(change[1]) != 1:
                sys.exit(f"{name} at {RELEASE}: no single line to add scan_en after")
            text = text.replace(change[1], change[1] + "  input  logic        scan_en,\n")
        for path, before, after in unit.get("mends", []):
            if path == name:
                if text.count(before) != 1:
                    sys.exit(f"{name} at {RELEASE}: the line to mend is not there once")
                text = text.replace(before, after)
        (gold / Path(name).name).write_text(text)
    return gold


def rename_flops(path, pattern, name):
    """Give the release's flops the names that they have in the new design."""
    netlist = json.loads(path.read_text())
    for module in netlist["modules"].values():
        for cell in module["cells"].values():
            tags = cell["attributes"].get("mutant_proofs_q")
            if tags:
                cell["attributes"]["mutant_proofs_q"] = " ".join(re.sub(f"^{pattern}$", name, tag)
                                                                 for tag in tags.split(" "))
    path.write_text(json.dumps(netlist))


def share_multipliers(path):
    """Give each multiplier of the new design the release's product on equal operands.

    Two copies of a multiplier are very hard for the solver to prove equal.
    Where both operands equal those of the release's multiplier, the product
    is taken from it, and it is left free otherwise, which only adds
    behaviour to the new design, so a pass still holds for the real one.
    """
    netlist = proofs.Netlist(path, "miter")
    cells = netlist.module["cells"]
    names = proofs.bit_names(netlist.module)
    # The miter's own cells and bits are numbered past those of its wires
    netlist.serial = len(cells) + 1000000
    for cell in cells.values():
        for bits in cell["connections"].values():
            netlist.next_bit = max([netlist.next_bit] + [b + 1 for b in bits if isinstance(b, int)])

    def operands(cell):
        return tuple(" ".join(names.get(b, "?").split(".", 1)[-1] for b in cell["connections"][port])
                     for port in ("A", "B"))

    gold = {}
    for name, cell in cells.items():
        if cell["type"] == "$mul" and name.startswith("$flatten\\gold."):
            gold[operands(cell) + (cell["parameters"]["Y_WIDTH"],)] = cell
    shared = 0
    for name, cell in list(cells.items()):
        if cell["type"] != "$mul" or not name.startswith("$flatten\\gate."):
            continue
        twin = gold.get(operands(cell) + (cell["parameters"]["Y_WIDTH"],))
        if twin is None:
            continue
        a_width = len(cell["connections"]["A"] + cell["connections"]["B"])
        equal = netlist.new_bits(1)
        netlist.add_cell("$eq", {"A_SIGNED": 0, "B_SIGNED": 0, "A_WIDTH": a_width, "B_WIDTH": a_width, "Y_WIDTH": 1},
                         {"A": "input", "B": "input", "Y": "output"},
                         {"A": cell["connections"]["A"] + cell["connections"]["B"],
                          "B": twin["connections"]["A"] + twin["connections"]["B"], "Y": equal})
        free = netlist.new_bits(len(cell["connections"]["Y"]))
        netlist.add_cell("$anyseq", {"WIDTH": len(free)}, {"Y": "output"}, {"Y": free})
        netlist.add_cell("$mux", {"WIDTH": len(free)}, {"A": "input", "B": "input", "S": "input", "Y": "output"},
                         {"A": free, "B": twin["connections"]["Y"], "S": equal, "Y": cell["connections"]["Y"]})
        del cells[name]
        shared += 1
    netlist.write(path)
    return shared


def prove(name, unit, rtl_dir, results, files, bad, timeout, depth):
    """Prove one unit, or with bad = (file, text, replacement) refute a broken copy."""
    work = results / (name + (f"_bad{BAD[name].index(bad)}" if bad else ""))
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    gold = release_copy(unit, rtl_dir, work)
    gate = work / "gate_rtl"
    shutil.copytree(rtl_dir, gate)
    if "derive" in unit:
        path, port_line, port, wire_line = unit["derive"]
        for side in (gold, gate):
            text = (side / Path(path).name).read_text()
            if text.count(port_line) != 1 or text.count("\n);\n") < 1:
                sys.exit(f"{side.name}/{path}: no single port line {port_line.strip()}")
            text = text.replace(port_line, port_line.replace("rst_n", port))
            head, tail = text.split("\n);\n", 1)
            (side / Path(path).name).write_text(head + "\n);\n" + wire_line + tail)
    if bad:
        path, old, new = bad
        text = (gate / Path(path).name).read_text()
        if text.count(old) != 1:
            sys.exit(f"{path}: the enable to break is not there once")
        (gate / Path(path).name).write_text(text.replace(old, new))

    case = {"name": name, "top": unit["top"], "engine": "smtbmc yices", "depth": depth or unit["depth"],
            "reset": unit["reset"], "reclock": unit.get("reclock", []),
            "lemmas": None if bad else unit.get("lemmas")}
    started = time.time()
    proofs.build_side(case, "gold", gold, work, files)
    if "pairs" in unit:
        rename_flops(work / "gold.json", *unit["pairs"])
    proofs.build_side(case, "gate", gate, work, files)
    paired, unpaired = proofs.build_miter(case, work)
    shared = share_multipliers(work / "miter.json")
    proofs.write_sby(case, work, timeout)
    result = subprocess.run(["sby", "-f", "proof.sby"], cwd=work, stdout=subprocess.PIPE,
                            stderr=subprocess.STDOUT, text=True)
    (work / "sby.log").write_text(result.stdout)
    status_file = work / "proof" / "status"
    status = status_file.read_text().split()[0] if status_file.exists() else "ERROR"
    detail = proofs.method_detail(case, work, result.stdout)
    print(f"{name} ({unit['top']}{', broken to ' + bad[2] if bad else ''}): {status} in "
          f"{time.time() - started:.0f} s, {paired} flop bits paired, {unpaired} unpaired, "
          f"{shared} multipliers shared", flush=True)
    if detail:
        print(f"  {detail}")
    if status != "PASS":
        proofs.show_counterexample(work)
    return status


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("units", nargs="*", help=f"units to prove, of {', '.join(UNITS)} (default: all)")
    parser.add_argument("--bad", action="store_true", help="drop one enable term; each proof must then fail")
    parser.add_argument("--timeout", type=int, default=600, help="seconds per proof")
    parser.add_argument("--depth", type=int, help="induction length in place of the unit's own")
    parser.add_argument("--rtl", type=Path, default=ROOT / "rtl", help="folder with the RTL to prove")
    arguments = parser.parse_args()

    unknown = [name for name in arguments.units if name not in UNITS]
    if unknown:
        sys.exit(f"no unit {', '.join(unknown)}")
    files = json.loads((ROOT / "design.json").read_text())["files"]
    results = ROOT / "build" / "formal" / "gates"
    results.mkdir(parents=True, exist_ok=True)
    failed = 0
    for name in arguments.units or list(UNITS):
        for bad in BAD[name] if arguments.bad else [None]:
            status = prove(name, UNITS[name], arguments.rtl.resolve(), results, files, bad,
                           arguments.timeout, arguments.depth)
            if status != ("FAIL" if bad else "PASS"):
                failed += 1
    if failed:
        sys.exit(f"{failed} {'refutations' if arguments.bad else 'proofs'} did not come out as required")
    print("every bad enable refuted" if arguments.bad else "every unit proved equivalent")


if __name__ == "__main__":
    main()
