#!/usr/bin/env python3
"""Equivalence of the gated sequencer, record queue, capture ring, SPI and
SRAM wrappers with their ungated versions of release 1.4.2, from reset, by
k-induction."""

import argparse
import json
import shutil
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import mutant_proofs as proofs  # noqa: E402

ROOT = proofs.ROOT
FORMAL = proofs.FORMAL
RELEASE = "9acd7f7"

# The SPI flops on spi_sclk are stepped with clk. Their values reach the
# gated registers only through the request handshake, whose load conditions
# the gates keep as they are.
SPI_SCLK_FLOPS = ["bit_count", "shift_in", "shift_out", "command", "frame_addr", "req[", "hold_we",
                  "hold_addr", "hold_wdata", "u_ack_sync.", "ack_sync"]

CASES = {
    "queue": {"top": "rdm_record_queue", "rename": {"test_mode": "scan_en"}, "packed": {"entry_word": 32}, "depth": 4},
    "state_sram": {"top": "sram_512x64", "add": {"rst_n": 1, "scan_en": 1}, "drop": ["dout_load"],
                   "lemmas": "lemmas/gates_sram_512x64.sv", "depth": 3},
    "ring_sram": {"top": "sram_512x32", "add": {"rst_n": 1, "scan_en": 1},
                  "lemmas": "lemmas/gates_sram_x32.sv", "depth": 3},
    "sums_sram": {"top": "sram_256x32", "add": {"rst_n": 1, "scan_en": 1},
                  "lemmas": "lemmas/gates_sram_x32.sv", "depth": 3},
    "spi": {"top": "rdm_spi", "add": {"scan_en": 1}, "reclock": SPI_SCLK_FLOPS, "reset": ["rst_n", "rst_spi_n"],
            "depth": 4},
    "sequencer": {"top": "rdm_sequencer", "rename": {"test_mode": "scan_en"}, "add": {"st_dout_load": 4},
                  "packed": {"u_queue.entry_word": 32, "host_macro_word": 32},
                  "lemmas": "lemmas/gates_sequencer.sv", "depth": 4},
    "ring": {"top": "rdm_ring", "add": {"scan_en": 1}, "depth": 3},
}

# Inputs that must fail: one term dropped from an enable each
BAD = {
    "sram_no_bist": ("state_sram", "sram_512x64.sv", "dout_load <= men | bist_men;", "dout_load <= men;"),
    "queue_no_select": ("queue", "rdm_record_queue.sv", " || (read_word != word_select);", ";"),
    "sequencer_no_issue": ("sequencer", "rdm_sequencer.sv", "host_word_load[m] <= st_dout_load[m] || host_issue;",
                           "host_word_load[m] <= st_dout_load[m];"),
    "ring_no_write": ("ring", "rdm_ring.sv", ".enable      (wr_valid || write),", ".enable      (wr_valid),"),
}


def edit_ports(path, side, rename=None, add=None, drop=None):
    """Bring one side's ports to the other's: rename, add unused inputs, or
    turn an output into a plain wire."""
    netlist = proofs.Netlist(path, side)
    ports = netlist.module["ports"]
    for old, new in (rename or {}).items():
        if old in ports:
            ports[new] = ports.pop(old)
            netlist.module["netnames"][new] = netlist.module["netnames"].pop(old)
    for name, width in (add or {}).items():
        if name not in ports:
            bits = netlist.new_bits(width)
            ports[name] = {"direction": "input", "bits": bits}
            netlist.module["netnames"][name] = {"hide_name": 0, "bits": bits, "attributes": {}}
    for name in drop or []:
        ports.pop(name, None)
    netlist.write(path)


def split_packed(path, side, packed):
    """Name the flops of a packed two-dimensional array as the release named
    its unpacked array, word index first, so that the two sides pair."""
    netlist = proofs.Netlist(path, side)
    for cell in netlist.module["cells"].values():
        tags = cell["attributes"].get("mutant_proofs_q")
        if not tags:
            continue
        renamed = []
        for tag in tags.split(" "):
            for name, width in packed.items():
                if tag.startswith(name + "[") and tag.count("[") == name.count("[") + 1:
                    index = int(tag[len(name) + 1:-1])
                    tag = f"{name}[{index // width}][{index % width}]"
            renamed.append(tag)
        cell["attributes"]["mutant_proofs_q"] = " ".join(renamed)
    netlist.write(path)


def gold_rtl(work, files):
    folder = work / "gold_rtl"
    folder.mkdir(parents=True, exist_ok=True)
    for name in files:
        text = subprocess.run(["git", "show", f"{RELEASE}:{name}"], cwd=ROOT, check=True,
                              capture_output=True, text=True).stdout
        (folder / Path(name).name).write_text(text)
    return folder


def prove(name, case, gold_dir, gate_dir, files, results, timeout):
    work = results / name
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    case = dict(case, engine="smtbmc yices", name=name)
    started = time.time()
    proofs.build_side(case, "gold", gold_dir, work, files)
    proofs.build_side(case, "gate", gate_dir, work, files)
    edit_ports(work / "gold.json", "gold", case.get("rename"), case.get("add"))
    edit_ports(work / "gate.json", "gate", drop=case.get("drop"))
    split_packed(work / "gate.json", "gate", case.get("packed", {}))
    paired, unpaired = proofs.build_miter(case, work)
    proofs.write_sby(case, work, timeout)
    result = subprocess.run(["sby", "-f", "proof.sby"], cwd=work, stdout=subprocess.PIPE,
                            stderr=subprocess.STDOUT, text=True)
    (work / "sby.log").write_text(result.stdout)
    status_file = work / "proof" / "status"
    status = status_file.read_text().split()[0] if status_file.exists() else "ERROR"
    detail = proofs.method_detail(case, work, result.stdout)
    return status, time.time() - started, detail, paired, unpaired, work


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("cases", nargs="*", help=f"cases of {', '.join(CASES)} (default: all)")
    parser.add_argument("--bad", action="store_true", help=f"run the inputs that must fail ({', '.join(BAD)})")
    parser.add_argument("--timeout", type=int, default=600, help="seconds per proof")
    arguments = parser.parse_args()

    files = json.loads((ROOT / "design.json").read_text())["files"]
    results = ROOT / "build" / "formal" / "gates_seq"
    results.mkdir(parents=True, exist_ok=True)
    gold_dir = gold_rtl(results, files)
    gate_dir = ROOT / "rtl"

    table = BAD if arguments.bad else CASES
    names = arguments.cases or list(table)
    failed = 0
    for name in names:
        if arguments.bad:
            base, file, old, new = BAD[name]
            case = CASES[base]
            bad_dir = results / f"{name}_rtl"
            if bad_dir.exists():
                shutil.rmtree(bad_dir)
            shutil.copytree(gate_dir, bad_dir)
            text = (bad_dir / file).read_text()
            if text.count(old) != 1:
                sys.exit(f"{name}: the line to change is not in {file} exactly once")
            (bad_dir / file).write_text(text.replace(old, new))
            # A counterexample from reset needs a few more steps than the
            # induction, for the access that the dropped term misses
            case = dict(case, depth=8)
            status, elapsed, detail, paired, unpaired, work = prove(name, case, gold_dir, bad_dir, files,
                                                                    results, arguments.timeout)
            good = status == "FAIL"
        else:
            case = CASES[name]
            status, elapsed, detail, paired, unpaired, work = prove(name, case, gold_dir, gate_dir, files,
                                                                    results, arguments.timeout)
            good = status == "PASS"
        print(f"{name} ({case['top']}): {status} in {elapsed:.0f} s, {paired} flop bits paired, "
              f"{unpaired} only on one side", flush=True)
        if detail:
            print(f"  {detail}")
        if status != "PASS":
            proofs.show_counterexample(work)
        if not good:
            failed += 1
    if arguments.bad:
        print(f"{len(names) - failed} of {len(names)} inputs that must fail do fail")
    else:
        print(f"{len(names) - failed} of {len(names)} proofs pass")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
