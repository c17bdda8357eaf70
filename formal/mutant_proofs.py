#!/usr/bin/env python3
"""Equivalence proofs of the mutants that the bench cannot catch."""

import argparse
import json
import re
import shutil
import subprocess
import sys
import time
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FORMAL = ROOT / "formal"

FLOP_TYPES = {"$dff", "$dffe", "$adff", "$adffe", "$aldff", "$aldffe", "$dffsr", "$dffsre",
              "$sdff", "$sdffe", "$sdffce"}
ENABLED = {"$dff": "$dffe", "$adff": "$adffe", "$aldff": "$aldffe", "$dffsr": "$dffsre"}
SRAM_MACROS = ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_512x32_c2_bm_bist",
               "RM_IHPSG13_1P_256x32_c2_bm_bist"]


def run(command, log, cwd=ROOT, timeout=None):
    with open(log, "w") as out:
        result = subprocess.run(command, cwd=cwd, stdout=out, stderr=subprocess.STDOUT, timeout=timeout)
    if result.returncode != 0:
        sys.exit(f"{' '.join(map(str, command))} failed, see {log}")


class Netlist:
    """One module of a Yosys JSON netlist, with helpers to add cells."""

    def __init__(self, path, name):
        self.path = path
        self.data = json.loads(Path(path).read_text())
        self.module = self.data["modules"][name]
        bits = [0]
        for wire in self.module["netnames"].values():
            bits += [b for b in wire["bits"] if isinstance(b, int)]
        for port in self.module["ports"].values():
            bits += [b for b in port["bits"] if isinstance(b, int)]
        self.next_bit = max(bits) + 1
        self.serial = 0

    def new_bits(self, width):
        bits = list(range(self.next_bit, self.next_bit + width))
        self.next_bit += width
        return bits

    def add_cell(self, kind, parameters, directions, connections):
        self.serial += 1
        name = f"$mutant_proofs${kind[1:]}${self.serial}"
        self.module["cells"][name] = {
            "hide_name": 1, "type": kind, "attributes": {},
            "parameters": {key: format(value, "032b") for key, value in parameters.items()},
            "port_directions": directions, "connections": connections,
        }
        return name

    def gate2(self, kind, a, b):
        y = self.new_bits(1)
        self.add_cell(kind, {"A_SIGNED": 0, "B_SIGNED": 0, "A_WIDTH": 1, "B_WIDTH": 1, "Y_WIDTH": 1},
                      {"A": "input", "B": "input", "Y": "output"}, {"A": [a], "B": [b], "Y": y})
        return y[0]

    def invert(self, a):
        y = self.new_bits(1)
        self.add_cell("$not", {"A_SIGNED": 0, "A_WIDTH": 1, "Y_WIDTH": 1},
                      {"A": "input", "Y": "output"}, {"A": [a], "Y": y})
        return y[0]

    def initstate(self):
        y = self.new_bits(1)
        self.add_cell("$initstate", {}, {"Y": "output"}, {"Y": y})
        return y[0]

    def write(self, path):
        Path(path).write_text(json.dumps(self.data))


def bit_names(module):
    """Public name of each bit, as 'wire[index]'."""
    names = {}
    for name, wire in sorted(module["netnames"].items(), key=lambda item: (item[1].get("hide_name", 0), len(item[0]))):
        if wire.get("hide_name", 0):
            continue
        for index, bit in enumerate(wire["bits"]):
            if isinstance(bit, int) and bit not in names:
                names[bit] = f"{name}[{index}]"
    return names


def gated_clocks_to_enables(path, top, reclock=()):
    """Turn every flop behind a clock gate cell into a flop with an enable.

    The latch of sg13g2_slgcp_1 is open while CLK is low, so a rising CLK edge
    passes exactly when GATE or SCE is high in the cycle before it. A flop on
    GCLK is therefore a flop on CLK that loads when GATE | SCE.
    """
    netlist = Netlist(path, top)
    cells = netlist.module["cells"]
    gates = {name: cell for name, cell in cells.items() if cell["type"] == "sg13g2_slgcp_1"}
    enable_of = {}
    for name, cell in gates.items():
        connections = cell["connections"]
        enable = netlist.gate2("$or", connections["GATE"][0], connections["SCE"][0])
        enable_of[connections["GCLK"][0]] = (connections["CLK"][0], enable)
    for name in gates:
        del cells[name]

    names = bit_names(netlist.module)
    clock_bit = netlist.module["ports"]["clk"]["bits"][0]
    for name, cell in list(cells.items()):
        kind = cell["type"]
        if kind.startswith("$") and kind not in FLOP_TYPES and "CLK" in cell["connections"]:
            sys.exit(f"{path}: unexpected clocked cell {name} of type {kind}")
        if kind not in FLOP_TYPES:
            continue
        connections = cell["connections"]
        enables = []
        while connections["CLK"][0] in enable_of:
            if cell["parameters"]["CLK_POLARITY"][-1] != "1":
                sys.exit(f"{path}: flop {name} on the falling edge of a gated clock")
            clock, enable = enable_of[connections["CLK"][0]]
            connections["CLK"] = [clock]
            enables.append(enable)
        if enables:
            enable = enables[0]
            for more in enables[1:]:
                enable = netlist.gate2("$and", enable, more)
            if kind not in ENABLED:
                sys.exit(f"{path}: gated flop {name} of type {kind} left after dffunmap")
            cell["type"] = ENABLED[kind]
            cell["parameters"]["EN_POLARITY"] = format(1, "032b")
            cell["port_directions"]["EN"] = "input"
            connections["EN"] = [enable]
        # The flop's own name travels with the cell, so that the two designs'
        # copies can be paired after async2sync has renamed their outputs.
        tags = [names.get(bit, "") for bit in connections["Q"]]
        cell["attributes"]["mutant_proofs_q"] = " ".join(tags)

        # Flops of another clock domain whose outputs only feed cut units
        # are stepped with clk, the one clock of the proof
        if connections["CLK"][0] != clock_bit:
            if any(tag.startswith(prefix) for tag in tags for prefix in reclock):
                connections["CLK"] = [clock_bit]
            else:
                sys.exit(f"{path}: flop {name} ({tags[0]}) is not clocked by clk")

    # A cut unit on a gated clock gets the gate's enable on its clock pin,
    # so that the enables of the two designs are compared like its inputs
    for name, cell in cells.items():
        if cell["type"].startswith("$"):
            continue
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) == "input" and any(b in enable_of for b in bits):
                if any(enable_of[b][0] in enable_of for b in bits if b in enable_of):
                    sys.exit(f"{path}: cut unit {name} sits behind two clock gates")
                cell["connections"][port] = [enable_of[b][1] if b in enable_of else b for b in bits]

    used = set()
    for cell in cells.values():
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) == "input":
                used.update(b for b in bits if isinstance(b, int))
    left = [bit for bit in enable_of if bit in used]
    if left:
        sys.exit(f"{path}: a gated clock also drives logic: bits {left}")
    netlist.write(path)


def miter_init_and_reset(path, resets, allowed_to_differ, correspondence, lemmas):
    """Start both designs from one state and assert the reset in cycle 0.

    Each pair of flops, one from each design, reads one shared free value in
    the initial cycle, so flops without a reset start equal but arbitrary and
    keep that value until they are written. Behind that multiplexer every flop
    starts at zero, which the initial cycle never reads. The listed resets are
    forced active in the initial cycle.
    """
    netlist = Netlist(path, "miter")
    cells = netlist.module["cells"]
    init = netlist.initstate()

    flops = {}
    for name, cell in cells.items():
        if cell["type"] not in FLOP_TYPES:
            continue
        side = "gold" if name.startswith("$flatten\\gold.") else "gate" if name.startswith("$flatten\\gate.") else None
        if side is None:
            sys.exit(f"{path}: flop {name} outside both designs")
        tags = cell["attributes"].get("mutant_proofs_q", "").split(" ")
        flops[name] = (side, tags)

    shared = {}
    seen = {"gold": {}, "gate": {}}
    paired = unpaired = 0
    for name, (side, tags) in flops.items():
        cell = cells[name]
        output = cell["connections"]["Q"]
        raw = netlist.new_bits(len(output))
        start = []
        for tag, bit in zip(tags, output):
            if tag:
                seen[side][tag] = bit
        for tag in tags:
            key = tag if tag else None
            if key is not None and key in shared:
                start.append(shared.pop(key))
                paired += 1
            else:
                bit = netlist.new_bits(1)[0]
                netlist.add_cell("$anyseq", {"WIDTH": 1}, {"Y": "output"}, {"Y": [bit]})
                if key is not None:
                    shared[key] = bit
                start.append(bit)
        cell["connections"]["Q"] = raw
        netlist.module["netnames"][f"$mutant_proofs$raw${name}"] = {
            "hide_name": 1, "bits": raw, "attributes": {"init": "0" * len(raw)}}
        netlist.add_cell("$mux", {"WIDTH": len(output)}, {"A": "input", "B": "input", "S": "input", "Y": "output"},
                         {"A": raw, "B": start, "S": [init], "Y": output})
    unpaired = len(shared)
    for name, wire in netlist.module["netnames"].items():
        if wire.get("attributes", {}).get("init", "0").strip("0x") and not name.startswith("$mutant_proofs$"):
            sys.exit(f"{path}: {name} has an initial value of its own")

    # Register correspondence: every flop pair not listed as allowed to
    # differ must hold equal values, which makes the property inductive
    # A flop bit may carry several names (state[0] is also chip), and any
    # one of them may be listed
    differ = [re.compile(pattern) for pattern in allowed_to_differ]
    aliases = {}
    for wire, info in netlist.module["netnames"].items():
        if wire.startswith(("gold.", "gate.")) and not info.get("hide_name", 0):
            for bit in info["bits"]:
                aliases.setdefault(bit, []).append(wire[5:])
    gold_bits, gate_bits = [], []
    for tag, bit in seen["gold"].items():
        names = aliases.get(bit, []) + aliases.get(seen["gate"].get(tag), []) + [tag.rsplit("[", 1)[0]]
        if tag in seen["gate"] and not any(pattern.fullmatch(name) for pattern in differ for name in names):
            gold_bits.append(bit)
            gate_bits.append(seen["gate"][tag])
    if correspondence and gold_bits:
        same = netlist.new_bits(1)
        netlist.add_cell("$eq", {"A_SIGNED": 0, "B_SIGNED": 0, "A_WIDTH": len(gold_bits), "B_WIDTH": len(gate_bits),
                                 "Y_WIDTH": 1}, {"A": "input", "B": "input", "Y": "output"},
                         {"A": gold_bits, "B": gate_bits, "Y": same})
        netlist.add_cell("$assert", {}, {"A": "input", "EN": "input"}, {"A": same, "EN": ["1"]})
        netlist.module["netnames"]["registers_correspond"] = {"hide_name": 0, "bits": same, "attributes": {}}

    # Lemmas of the proof, a module whose ports name the miter's wires
    for lemma_name, lemma in lemmas.items():
        connections, directions = {}, {}
        for port, (wires, width) in lemma.items():
            # A port may read several wires, the first one at its lowest bits
            bits = []
            for wire in wires.split():
                if wire not in netlist.module["netnames"]:
                    sys.exit(f"{path}: lemma port {port} names {wire}, which the miter does not have")
                bits += netlist.module["netnames"][wire]["bits"]
            if len(bits) != width:
                sys.exit(f"{path}: lemma port {port} is {width} bits wide, {wires} {len(bits)}")
            connections[port] = bits
            directions[port] = "input"
        netlist.module["cells"]["lemmas"] = {"hide_name": 0, "type": lemma_name, "attributes": {},
                                             "parameters": {}, "port_directions": directions,
                                             "connections": connections}

    ports = netlist.module["ports"]
    for reset in resets:
        name, active = reset.split(":") if ":" in reset else (reset, "low")
        bits = ports[f"in_{name}"]["bits"]
        forced = {}
        for bit in bits:
            if active == "low":
                forced[bit] = netlist.gate2("$and", bit, netlist.invert(init))
            else:
                forced[bit] = netlist.gate2("$or", bit, init)
        for cell in cells.values():
            if cell["type"] in ("$and", "$or") and cell["connections"]["Y"][0] in forced.values():
                continue
            for port, connection in cell["connections"].items():
                if cell["port_directions"].get(port) == "input":
                    cell["connections"][port] = [forced.get(b, b) for b in connection]
    netlist.write(path)
    return paired, unpaired


def build_side(case, side, rtl_dir, work, files):
    top = case["top"]
    cut = case.get("cut", [])
    slang = "-j 1 --single-unit --compat vcs --timescale 1ns/1ps --ignore-timing --ignore-assertions --unroll-limit 100000"
    paths = " ".join(str(rtl_dir / Path(f).name) for f in files)

    # read_slang flattens every instance, so a cut unit is named to it
    boxed = " ".join(f"--blackboxed-module {module}" for module in cut)
    script = work / f"{side}_read.ys"
    script.write_text(f"""read_verilog -sv {FORMAL / 'kit_cells.v'}
read_slang --top {top} {slang} {boxed} -I{rtl_dir} {paths}
hierarchy -top {top}
proc
flatten
memory_map
opt_clean
dffunmap
opt_clean
write_json {work / (side + '_flat.json')}
""")
    run(["yosys", "-q", "-l", work / f"{side}_read.log", "-s", script], work / f"{side}_read.stdout")
    gated_clocks_to_enables(work / f"{side}_flat.json", top, case.get("reclock", []))
    # expose -evert turns every SRAM macro and cut unit into ports: its
    # inputs become outputs and its outputs become inputs.
    boxes = " ".join(f"t:{module}" for module in SRAM_MACROS + cut)
    script = work / f"{side}_cut.ys"
    script.write_text(f"""read_json {work / (side + '_flat.json')}
hierarchy -top {top}
expose -evert {boxes}
async2sync
dffunmap
opt_clean
rename {top} {side}
write_json {work / (side + '.json')}
""")
    run(["yosys", "-q", "-l", work / f"{side}_cut.log", "-s", script], work / f"{side}_cut.stdout")
    netlist = json.loads((work / f"{side}.json").read_text())
    netlist["modules"] = {side: netlist["modules"][side]}
    (work / f"{side}.json").write_text(json.dumps(netlist))


def share_multipliers(path):
    """Give each multiplier of the mutant the original's product on equal operands.

    Two copies of a multiplier are very hard for the solver to prove equal.
    Where both operands equal those of the original's multiplier of the same
    operand names, the product is taken from it, and it is left free
    otherwise. That only adds behaviour to the mutant, so a pass still holds.
    """
    netlist = Netlist(path, "miter")
    cells = netlist.module["cells"]
    names = bit_names(netlist.module)
    # The miter already holds cells of this script, numbered from 1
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
        width = len(cell["connections"]["A"] + cell["connections"]["B"])
        equal = netlist.new_bits(1)
        netlist.add_cell("$eq", {"A_SIGNED": 0, "B_SIGNED": 0, "A_WIDTH": width, "B_WIDTH": width, "Y_WIDTH": 1},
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


def build_miter(case, work):
    script = work / "miter.ys"
    script.write_text(f"""read_json {work / 'gold.json'}
read_json {work / 'gate.json'}
miter -equiv -flatten -make_assert -make_outputs gold gate miter
hierarchy -top miter
write_json {work / 'miter.json'}
""")
    run(["yosys", "-q", "-l", work / "miter.log", "-s", script], work / "miter.stdout")

    # The lemma module's ports carry the miter wire that each one reads
    lemmas = {}
    lemma_file = case.get("lemmas")
    if lemma_file:
        script = work / "lemmas.ys"
        script.write_text(f"read_verilog -sv -formal {FORMAL / lemma_file}\nproc\nwrite_json {work / 'lemmas.json'}\n")
        run(["yosys", "-q", "-l", work / "lemmas.log", "-s", script], work / "lemmas.stdout")
        for name, module in json.loads((work / "lemmas.json").read_text())["modules"].items():
            lemmas[name] = {}
            for port, info in module["ports"].items():
                wire = module["netnames"][port]["attributes"].get("net", "in_clk" if port == "clk" else None)
                if wire is None:
                    sys.exit(f"{lemma_file}: port {port} has no net attribute")
                lemmas[name][port] = (wire, len(info["bits"]))
    counts = miter_init_and_reset(work / "miter.json", case.get("reset", ["rst_n"]), case.get("differ", []),
                                  case.get("correspondence", True), lemmas)
    if lemma_file:
        script = work / "final.ys"
        script.write_text(f"""read_json {work / 'miter.json'}
read_verilog -sv -formal {FORMAL / lemma_file}
hierarchy -top miter
proc
flatten
opt_clean
write_json {work / 'miter.json'}
""")
        run(["yosys", "-q", "-l", work / "final.log", "-s", script], work / "final.stdout")
    return counts


def write_sby(case, work, timeout):
    engine = case.get("engine", "abc pdr")
    depth = case.get("depth", 20)
    options = [f"mode prove", f"timeout {timeout}"]
    if engine.startswith("smtbmc"):
        options.append(f"depth {depth}")
    text = "[options]\n" + "\n".join(options) + f"""

[engines]
{engine}

[script]
read_json miter.json
prep -top miter
{case.get('script', '')}

[files]
{work / 'miter.json'}
"""
    (work / "proof.sby").write_text(text)


def read_vcd(path):
    """Signal values per step from a VCD trace: {name: [value per step]}."""
    codes, widths, values, steps = {}, {}, {}, []
    scope = []
    current = {}
    time_index = -1
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "$scope":
            scope.append(words[2])
        elif words[0] == "$upscope":
            scope.pop()
        elif words[0] == "$var":
            code, name = words[3], words[4]
            full = ".".join(scope[1:] + [name])
            codes.setdefault(code, []).append(full)
            widths[full] = int(words[2])
        elif words[0].startswith("#"):
            if time_index >= 0:
                steps.append(dict(current))
            time_index += 1
        elif words[0][0] in "01xz" and len(words) == 1:
            for full in codes.get(words[0][1:], []):
                current[full] = words[0][0]
        elif words[0][0] == "b":
            for full in codes.get(words[1], []):
                current[full] = words[0][1:]
    steps.append(dict(current))
    for step in steps:
        for name, value in step.items():
            values.setdefault(name, []).append(value)
    return values, widths


def show_counterexample(work):
    traces = sorted(work.glob("proof/engine_*/trace.vcd")) + sorted(work.glob("proof/engine_*/trace[0-9_]*.vcd"))
    note = "counterexample"
    if not traces:
        traces = sorted(work.glob("proof/engine_*/trace_induct.vcd"))
        note = "induction step that fails, from a state that need not be reachable"
    if not traces:
        print("  no trace written")
        return
    values, widths = read_vcd(traces[0])
    print(f"  {note}: {traces[0].relative_to(ROOT)}")

    def value(name, step):
        series = values.get(name, [])
        raw = series[step] if step < len(series) else "x"
        try:
            return hex(int(raw, 2))
        except ValueError:
            return raw

    # The trace holds two samples per clock cycle, one on each clock level
    clock = values.get("in_clk", [])
    samples = [i for i, level in enumerate(clock) if level == "1"] or list(range(len(values.get("trigger", []))))
    for name in list(values):
        values[name] = [values[name][i] for i in samples if i < len(values[name])]
    steps = len(samples)
    inputs = sorted(n for n in values if n.startswith("in_") and n != "in_clk")
    for step in range(steps):
        changed = [n for n in inputs if step == 0 or values[n][step] != values[n][step - 1]]
        shown = ", ".join(f"{n[3:]}={value(n, step)}" for n in changed)
        print(f"  step {step}: inputs {shown if shown else '(unchanged)'}")
        for name in sorted(n for n in values if n.startswith("gold_")):
            other = "gate_" + name[5:]
            if other in values and value(name, step) != value(other, step):
                print(f"          output {name[5:]}: original {value(name, step)}, mutant {value(other, step)}")
        if step == steps - 1:
            differ = [n for n in sorted(values) if n.startswith("gold.") and "gate." + n[5:] in values
                      and value(n, step) != value("gate." + n[5:], step)]
            for name in differ[:12]:
                print(f"          signal {name[5:]}: original {value(name, step)}, mutant {value('gate.' + name[5:], step)}")
            if len(differ) > 12:
                print(f"          and {len(differ) - 12} more signals that differ")


def method_detail(case, work, log):
    """Method and depth of a finished proof, from the engine's own lines."""
    engine = case["engine"]
    if engine.startswith("smtbmc"):
        if "BMC failed" in log:
            checked = re.findall(r"basecase: .*Checking assertions in step (\d+)", log)
            return f"base case from reset fails at step {checked[-1] if checked else '?'}"
        steps = [int(m.group(1)) for m in re.finditer(r"induction: .*Trying induction in step (\d+)", log)]
        if "Temporal induction successful" in log and steps:
            return f"k-induction of length {len(steps)} (steps {steps[-1]} to {steps[0]}), base case to depth {case.get('depth', 20)}"
        if steps:
            return f"induction tried down to step {steps[-1]} of {steps[0]}, base case to depth {case.get('depth', 20)}"
        return ""
    engine_log = work / "proof" / "engine_0" / "logfile.txt"
    text = engine_log.read_text() if engine_log.exists() else ""
    frames = re.findall(r"^(\d+) :", text, re.M)
    proved = re.findall(r"Proved output \d+ in frame (\d+)", text)
    if "Property proved" in log and proved:
        return f"PDR, inductive invariant at frame {max(map(int, proved))}"
    if frames:
        return f"PDR, reached frame {frames[-1]}"
    return ""


def prove(case, timeout, files, rtl_dir, results):
    name = case["name"]
    work = results / (name + case.get("work_suffix", ""))
    if work.exists():
        shutil.rmtree(work)
    gate_rtl = work / "gate_rtl"
    shutil.copytree(rtl_dir, gate_rtl)
    patch = FORMAL / case["patch"]
    # A hunk that lands by offset or fuzz may mutate another line than the
    # draw did, so the patch must match the RTL exactly
    applied = subprocess.run(["patch", "-p2", "--fuzz=0", "-d", str(gate_rtl), "-i", str(patch)],
                             stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if applied.returncode != 0 or re.search(r"offset|fuzz", applied.stdout):
        sys.exit(f"formal/{case['patch']} does not apply exactly to {rtl_dir}:\n{applied.stdout}")

    started = time.time()
    build_side(case, "gold", rtl_dir, work, files)
    build_side(case, "gate", gate_rtl, work, files)
    paired, unpaired = build_miter(case, work)
    if case.get("share_multipliers"):
        shared = share_multipliers(work / "miter.json")
        print(f"  {shared} multipliers of the mutant share the original's product", flush=True)
    write_sby(case, work, timeout)
    if timeout == 0:
        return "BUILT", time.time() - started, "", paired, unpaired, work
    result = subprocess.run(["sby", "-f", "proof.sby"], cwd=work, stdout=subprocess.PIPE,
                            stderr=subprocess.STDOUT, text=True)
    elapsed = time.time() - started
    (work / "sby.log").write_text(result.stdout)
    status = "ERROR"
    status_file = work / "proof" / "status"
    if status_file.exists():
        status = status_file.read_text().split()[0]
    detail = method_detail(case, work, result.stdout)
    return status, elapsed, detail, paired, unpaired, work


def refutes(case, status, work):
    """Whether a case that must fail failed in the way that it expects."""
    if case.get("expect", "counterexample") == "counterexample":
        return status == "FAIL"
    log = (work / "sby.log").read_text() if (work / "sby.log").exists() else ""
    return (status == "UNKNOWN" and "returned pass for basecase" in log
            and "returned FAIL for induction" in log)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("cases", nargs="*", help="proof names from formal/mutants.toml (default: all proofs)")
    parser.add_argument("--bad", action="store_true", help="run the cases that must fail")
    parser.add_argument("--unresolved", action="store_true",
                        help="run the survivors without a proof that name a module, each expected to be refuted")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds per proof; 0 only builds the miter")
    parser.add_argument("--engine", help="engine line for sby in place of the case's own")
    parser.add_argument("--depth", type=int, help="induction length for an smtbmc engine")
    parser.add_argument("--rtl", type=Path, default=ROOT / "rtl",
                        help="folder with the RTL to prove on, holding every file of design.json by name")
    parser.add_argument("--copy", default="rtl",
                        help="name of that RTL copy, for the work folders and the copies key of a case")
    arguments = parser.parse_args()

    config = tomllib.loads((FORMAL / "mutants.toml").read_text())
    files = json.loads((ROOT / "design.json").read_text())["files"]
    rtl_dir = arguments.rtl.resolve()
    missing = [f for f in files if not (rtl_dir / Path(f).name).is_file()]
    if missing:
        sys.exit(f"{rtl_dir} lacks {', '.join(Path(f).name for f in missing)}")
    results = ROOT / "build" / "formal"
    if arguments.copy != "rtl":
        results = results / arguments.copy
    results.mkdir(parents=True, exist_ok=True)

    # Survivors without a proof are refuted like caught mutants, which shows
    # the difference that the bench misses
    refuting = arguments.bad or arguments.unresolved
    table = "bad" if arguments.bad else "unresolved" if arguments.unresolved else "proof"
    selected = [c for c in config.get(table, []) if not arguments.cases or c["name"] in arguments.cases]
    if arguments.unresolved:
        selected = [c for c in selected if "top" in c]

    # A case with a copies key holds only on those copies of the RTL
    cases = [c for c in selected if arguments.copy in c.get("copies", [arguments.copy])]
    elsewhere = [c for c in selected if c not in cases]
    if not cases:
        sys.exit("no proof selected")

    failed = 0
    rows = []
    for case in cases:
        if arguments.engine:
            case["engine"] = arguments.engine
        if arguments.depth:
            case["depth"] = arguments.depth
        if arguments.engine or arguments.depth:
            case["work_suffix"] = "_" + re.sub(r"\W+", "_", case["engine"]).strip("_")
        print(f"mutant {case['mutant']} ({case['name']}): {case['top']}, {case['engine']}", flush=True)
        status, elapsed, detail, paired, unpaired, work = prove(case, arguments.timeout, files, rtl_dir, results)
        print(f"  {status} in {elapsed:.0f} s, {paired} flop bits paired at the start, {unpaired} unpaired")
        if detail:
            print(f"  {detail}")
        if status != "PASS":
            failed += 1
            show_counterexample(work)
            log = (work / "sby.log").read_text() if (work / "sby.log").exists() else ""
            for place in sorted(set(re.findall(r"failed assertion \S+ at (\S+)", log))):
                print(f"  failed assertion at {Path(place).relative_to(ROOT) if place.startswith(str(ROOT)) else place}")
        rows.append((case["mutant"], case["name"], case["top"], case["engine"], status, f"{elapsed:.0f}", detail,
                     refutes(case, status, work)))

    # A case that must fail counts only when the engine refutes it with a
    # counterexample, or, for a case that expects it, when the base case holds
    # and the induction step fails; an error, a timeout or a pass is a
    # failure of this run
    if refuting:
        refuted = sum(1 for row in rows if row[7])
        failed = len(rows) - refuted

    lines = ["", f"RTL {rtl_dir} ({arguments.copy})",
             f"{'mutant':>6}  {'proof':26} {'module':11} {'engine':13} {'status':8} {'seconds':>7}  method"]
    for row in rows:
        lines.append(f"{row[0]:>6}  {row[1]:26} {row[2]:11} {row[3]:13} {row[4]:8} {row[5]:>7}  {row[6]}")
    for case in elsewhere:
        lines.append(f"{case['mutant']:>6}  {case['name']:26} not run, holds only on {', '.join(case['copies'])}"
                     f"{'' if refuting else ', so a survivor here'}")
    survivors = [] if refuting or arguments.cases else config.get("unresolved", [])
    for case in survivors:
        lines.append(f"{case['mutant']:>6}  {case['name']:26} no proof, a survivor (see formal/mutants.toml)")
    if arguments.bad:
        lines.append(f"{len(rows) - failed} of {len(rows)} cases that must fail do fail")
    elif arguments.unresolved:
        lines.append(f"{len(rows) - failed} of {len(rows)} survivors without a proof are refuted")
    elif failed:
        lines.append(f"{failed} of {len(rows)} proofs did not pass")
    else:
        lines.append(f"all {len(rows)} proofs pass")
    if survivors:
        lines.append(f"{len(survivors)} survivors have no proof")
    print("\n".join(lines))
    (results / f"results{'_' + table if table != 'proof' else ''}.txt").write_text("\n".join(lines[1:]) + "\n")
    if failed or survivors:
        sys.exit(1)

if __name__ == "__main__":
    main()
