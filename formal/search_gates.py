#!/usr/bin/env python3
"""Equivalence proof of the search with its clock gates against release 1.4.2."""

import argparse
import json
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import mutant_proofs as proofs  # noqa: E402

ROOT = proofs.ROOT
RELEASE = "9acd7f7"
SEARCH_FILES = ["rdm_search.sv", "rdm_lane.sv", "rdm_bin_rotator.sv", "rdm_pn_gen.sv"]

CASE = {
    "name": "search_gates",
    "top": "rdm_search",
    "engine": "smtbmc yices",
    "depth": 3,
    "differ": [],
    "lemmas": "lemmas/search_gates.sv",
}

# Faults for the runs that must fail: file, text, replacement, and whether
# the engine finds a trace from reset or only the induction step fails
BAD = {
    "lane_prime_short": ("rdm_search.sv", "(!lane_primed[1])", "(!lane_primed[0])", "counterexample"),
    "lane_no_abs_flag": ("rdm_lane.sv", " || abs_flag[1] ||", " ||", "induction"),
    "walk_no_past": ("rdm_search.sv", "(!stream_past || stream_pos == stream_last)", "stream_pos == stream_last",
                     "induction"),
}


def release_copy(rtl, folder):
    """The working RTL with the search files of the release.

    Release 1.4 names the gates' test input test_mode, which later became
    scan_en, and has no start request, so its search gets that port unused.
    """
    shutil.copytree(rtl, folder)
    for name in SEARCH_FILES:
        text = subprocess.run(["git", "show", f"{RELEASE}:rtl/{name}"], cwd=ROOT, check=True,
                              capture_output=True, text=True).stdout
        if name == "rdm_search.sv":
            text, renamed = re.subn(r"\btest_mode\b", "scan_en", text)
            port = "  input  logic         start,\n"
            if renamed != 2 or text.count(port) != 1:
                sys.exit(f"{RELEASE}:rtl/{name} does not have the expected ports")
            text = text.replace(port, port + "  input  logic         start_req,\n")
        (folder / name).write_text(text)


def faulty_copy(rtl, folder, fault):
    shutil.copytree(rtl, folder)
    name, old, new, _ = BAD[fault]
    path = folder / name
    text = path.read_text()
    if text.count(old) != 1:
        sys.exit(f"fault {fault}: '{old}' is not found exactly once in {name}")
    path.write_text(text.replace(old, new))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--bad", choices=sorted(BAD), help="prove a copy with this fault, which must fail")
    parser.add_argument("--timeout", type=int, default=900, help="seconds for sby")
    parser.add_argument("--depth", type=int, help="induction length in place of the case's own")
    parser.add_argument("--rtl", type=Path, default=ROOT / "rtl", help="folder with the RTL to prove")
    arguments = parser.parse_args()

    case = dict(CASE)
    # A trace from reset through the lanes' two priming edges needs more
    # steps than the induction, so a fault expected to show one gets 8.
    if arguments.bad and BAD[arguments.bad][3] == "counterexample":
        case["depth"] = 8
    if arguments.depth:
        case["depth"] = arguments.depth
    work = ROOT / "build" / "formal" / (case["name"] + (f"_{arguments.bad}" if arguments.bad else ""))
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    rtl = arguments.rtl.resolve()
    files = json.loads((ROOT / "design.json").read_text())["files"]

    started = time.time()
    release_copy(rtl, work / "gold_rtl")
    if arguments.bad:
        faulty_copy(rtl, work / "gate_rtl", arguments.bad)
    else:
        shutil.copytree(rtl, work / "gate_rtl")
    proofs.build_side(case, "gold", work / "gold_rtl", work, files)
    proofs.build_side(case, "gate", work / "gate_rtl", work, files)
    paired, unpaired = proofs.build_miter(case, work)
    proofs.write_sby(case, work, arguments.timeout)
    result = subprocess.run(["sby", "-f", "proof.sby"], cwd=work, stdout=subprocess.PIPE,
                            stderr=subprocess.STDOUT, text=True)
    (work / "sby.log").write_text(result.stdout)
    status_file = work / "proof" / "status"
    status = status_file.read_text().split()[0] if status_file.exists() else "ERROR"
    detail = proofs.method_detail(case, work, result.stdout)

    print(f"{case['top']} against {RELEASE}{', fault ' + arguments.bad if arguments.bad else ''}: {case['engine']}")
    print(f"  {status} in {time.time() - started:.0f} s, {paired} flop bits paired at the start, {unpaired} unpaired")
    if detail:
        print(f"  {detail}")
    if status != "PASS":
        proofs.show_counterexample(work)
        for place in sorted(set(re.findall(r"failed assertion \S+ at (\S+)", result.stdout))):
            print(f"  failed assertion at {place}")

    if arguments.bad:
        expected = BAD[arguments.bad][3]
        refuted = proofs.refutes({"expect": expected}, status, work)
        print(f"  fault {'refuted' if refuted else 'NOT refuted'} ({expected} expected)")
        sys.exit(0 if refuted else 1)
    sys.exit(0 if status == "PASS" else 1)


if __name__ == "__main__":
    main()
