# Text tables from the TSV files of scripts/power_breakdown.tcl
# Usage: python3 scripts/power_breakdown.py POWER_OUT
import collections
import csv
import re
import sys
from pathlib import Path

CLASSES = [
    ("buffer", "clock buffers and inverters"),
    ("gate", "clock gates"),
    ("mux", "clock muxes"),
    ("register_clock", "register clock pins"),
    ("register_data", "register data"),
    ("combinational", "combinational cells"),
    ("sram", "SRAM macros"),
    ("pad", "pads"),
    ("physical", "fill and other cells without power"),
]
CLOCK_CLASSES = ("buffer", "gate", "mux")
LOAD_BINS_FF = [10, 20, 30, 40, 50, 60, 80, 100, 150]


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read(folder, name):
    path = folder / name
    if not path.is_file():
        fail(f"{path} does not exist")
    with path.open(newline="") as stream:
        rows = list(csv.DictReader(stream, delimiter="\t", quoting=csv.QUOTE_NONE))
    if not rows:
        fail(f"{path} holds no rows")
    return rows


def number(row, key, path):
    try:
        return float(row[key])
    except (TypeError, ValueError):
        fail(f"unparsed {key} in {path}: {row}")


def table(title, header, rows, lines):
    if not rows:
        fail(f"table '{title}' is empty")
    cells = [[str(cell) for cell in row] for row in [header, *rows]]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    lines.append(title)
    lines.append("")
    for index, row in enumerate(cells):
        text = [row[0].ljust(widths[0])] + [cell.rjust(width) for cell, width in zip(row[1:], widths[1:])]
        lines.append("  " + "  ".join(text).rstrip())
        if index == 0:
            lines.append("  " + "  ".join("-" * width for width in widths))
    lines.append("")


def mw(watts):
    return f"{1e3 * watts:.3f}"


def percent(part, whole):
    return f"{100 * part / whole:.1f}" if whole else "-"


def group_of(name):
    """Register name with its bit indices and the synthesis suffix taken out."""
    *path, leaf = name.split("/")
    leaf = re.sub(r"\$.*", "", leaf)
    return "/".join(re.sub(r"\[\d+\]", "[*]", part) for part in [*path, leaf])


def main():
    if len(sys.argv) != 2:
        fail("usage: power_breakdown.py POWER_OUT")
    folder = Path(sys.argv[1])
    summary = {row["key"]: row["value"] for row in read(folder, "summary.tsv")}
    instances = read(folder, "instances.tsv")
    registers = read(folder, "registers.tsv")
    clock_pins = {row["instance"]: number(row, "clock_internal_w", "register_clock.tsv") for row in read(folder, "register_clock.tsv")}
    cells = read(folder, "clock_cells.tsv")
    nets = read(folder, "clock_nets.tsv")
    sinks = read(folder, "clock_sinks.tsv")
    gates = read(folder, "clock_gates.tsv")
    supply = float(summary["supply_v"])
    total = float(summary["total_w"])
    lines = []

    lines.append(f"Power breakdown of {summary['database']}")
    lines.append(f"activity and port loads from {summary['signoff_dir']}, typical corner typ_1p20V_25C")
    lines.append(f"{summary['parasitics']}, {summary['annotated_pins']} pins annotated")
    if summary["estimated"] == "1":
        lines.append("ESTIMATED PARASITICS: the wire capacitance is a placement estimate")
    lines.append(f"instance total {mw(total)} mW" + (f", sign-off's instance total {mw(float(summary['signoff_total_w']))} mW"
                                                     if summary["signoff_total_w"] else ""))
    lines.append("")

    # Power by class
    power = {}
    for row in instances:
        power[row["instance"]] = [number(row, key, "instances.tsv") for key in ("internal_w", "switching_w", "leakage_w", "total_w")]
    by_class = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    by_unit = collections.defaultdict(lambda: collections.defaultdict(float))
    unit_cells = collections.Counter()
    for row in instances:
        internal, switching, leakage, watts = power[row["instance"]]
        kind = row["class"]
        unit = row["unit"]
        unit_cells[unit] += 1
        if kind == "register":
            clock = clock_pins[row["instance"]]
            by_class["register_clock"][0] += 1
            by_class["register_clock"][1] += clock
            by_class["register_clock"][4] += clock
            by_unit[unit]["register_clock"] += clock
            internal -= clock
            watts -= clock
            kind = "register_data"
        entry = by_class[kind]
        entry[0] += kind != "register_data"
        entry[1] += internal
        entry[2] += switching
        entry[3] += leakage
        entry[4] += watts
        by_unit[unit]["clock" if kind in CLOCK_CLASSES else kind] += watts
        by_unit[unit]["total"] += watts + (clock if row["class"] == "register" else 0.0)
    rows = [[label, by_class[key][0] or "", mw(by_class[key][1]), mw(by_class[key][2]), mw(by_class[key][3]), mw(by_class[key][4]),
             percent(by_class[key][4], total)] for key, label in CLASSES if key in by_class]
    classified = sum(entry[4] for entry in by_class.values())
    if abs(classified - total) > 1e-6 * total:
        fail(f"the classes add up to {mw(classified)} mW, not {mw(total)} mW")
    rows.append(["total", len(instances), mw(sum(e[1] for e in by_class.values())), mw(sum(e[2] for e in by_class.values())),
                 mw(sum(e[3] for e in by_class.values())), mw(classified), "100.0"])
    table("Power by class (mW)", ["class", "cells", "internal", "switching", "leakage", "total", "%"], rows, lines)
    lines.append("  Register clock pins: the registers' internal power in a second evaluation in which each register's")
    lines.append("  data, scan, reset and output pins keep their duty but do not toggle while the clock pin keeps its")
    lines.append("  activity. Register data is the rest of the registers' power, their switching and leakage included.")
    lines.append("")

    rows = []
    for unit, parts in sorted(by_unit.items(), key=lambda item: -item[1]["total"]):
        rows.append([unit, unit_cells[unit], mw(parts["clock"]), mw(parts["register_clock"]), mw(parts["register_data"]),
                     mw(parts["combinational"]), mw(parts["sram"] + parts["pad"] + parts["physical"]), mw(parts["total"]), percent(parts["total"], total)])
    table("Power by unit (mW)", ["unit", "cells", "clock cells", "reg clock", "reg data", "comb", "SRAM/pad", "total", "%"], rows, lines)

    # Clock network
    frequency = {key[len("clock_hz_"):]: float(value) for key, value in summary.items() if key.startswith("clock_hz_")}
    cell_of = {row["instance"]: row for row in cells}
    register_domain = {}
    register_gate = {}
    sink_counts = collections.defaultdict(collections.Counter)
    gate_sinks = collections.defaultdict(collections.Counter)
    for row in sinks:
        sink_counts[row["domain"]][row["kind"]] += 1
        if row["kind"] != "gate":
            gate_sinks[row["gate"] or f"(ungated {row['domain']})"][row["kind"]] += 1
        if row["kind"] == "register":
            instance = row["pin"].rsplit("/", 1)[0]
            register_domain[instance] = row["domain"]
            register_gate[instance] = row["gate"]
    rows = []
    for domain in frequency:
        domain_cells = [row for row in cells if row["domain"] == domain]
        cell_power = sum(power[row["instance"]][3] for row in domain_cells)
        pin_power = sum(watts for name, watts in clock_pins.items() if register_domain.get(name) == domain)
        counts = sink_counts[domain]
        rows.append([domain, f"{frequency[domain] / 1e6:.2f}", counts["register"], counts["sram"], counts["gate"], counts["other"],
                     len(domain_cells), mw(cell_power), mw(pin_power)])
    table("Clock domains", ["clock", "MHz", "registers", "SRAM pins", "gate pins", "other", "clock cells", "cells mW", "reg clock mW"], rows, lines)

    rows = []
    for row in gates:
        name = row["gate"]
        clock_rate = number(row, "clk_toggles_per_s", "clock_gates.tsv")
        enabled = number(row, "gclk_toggles_per_s", "clock_gates.tsv") / clock_rate if clock_rate else 0.0
        below = [cell["instance"] for cell in cells if cell["gate"] == name]
        below_power = sum(power[instance][3] for instance in below)
        pin_power = sum(watts for instance, watts in clock_pins.items() if register_gate.get(instance) == name)
        rows.append([name, row["domain"], row["level"], gate_sinks[name]["register"], gate_sinks[name]["sram"], len(below),
                     f"{enabled:.3f}", mw(power[name][3]), mw(below_power), mw(pin_power)])
    for domain in frequency:
        name = f"(ungated {domain})"
        below_power = sum(power[cell["instance"]][3] for cell in cells if cell["domain"] == domain and not cell["gate"])
        pin_power = sum(watts for instance, watts in clock_pins.items() if register_domain.get(instance) == domain and not register_gate.get(instance))
        rows.append([name, domain, "", gate_sinks[name]["register"], gate_sinks[name]["sram"],
                     sum(1 for cell in cells if cell["domain"] == domain and not cell["gate"]), "1.000", "", mw(below_power), mw(pin_power)])
    table("Sinks per clock gate (enabled: GCLK toggles over CLK toggles; buffers: clock cells below the gate)",
          ["gate", "clock", "level", "registers", "SRAM pins", "buffers", "enabled", "gate mW", "buffers mW", "reg clock mW"], rows, lines)

    by_master = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for row in cells:
        entry = by_master[(row["domain"], row["master"])]
        entry[0] += 1
        for index, value in enumerate(power[row["instance"]]):
            entry[index + 1] += value
    rows = [[domain, master, entry[0], mw(entry[1]), mw(entry[2]), mw(entry[3]), mw(entry[4])]
            for (domain, master), entry in sorted(by_master.items(), key=lambda item: (list(frequency).index(item[0][0]), -item[1][4]))]
    table("Clock cells by master (mW)", ["clock", "master", "cells", "internal", "switching", "leakage", "total"], rows, lines)

    # Level of a net: the clock cells between the pad and the net's loads
    lengths = collections.defaultdict(lambda: collections.defaultdict(float))
    layers = set()
    net_level = collections.defaultdict(lambda: [0, 0.0, 0.0])
    for row in nets:
        level = int(row["level"])
        entry = net_level[(row["domain"], level)]
        entry[0] += 1
        entry[2] += number(row, "wire_f", "clock_nets.tsv")
        for item in filter(None, row["layer_um"].split(",")):
            layer, length = item.split("=")
            lengths[(row["domain"], level)][layer] += float(length)
            entry[1] += float(length)
            layers.add(layer)
    by_level = collections.defaultdict(lambda: [0, collections.Counter(), 0.0, 0.0])
    for row in cells:
        entry = by_level[(row["domain"], int(row["level"]))]
        entry[0] += 1
        entry[1][row["master"].replace("sg13g2_", "")] += 1
        entry[2] += power[row["instance"]][0]
        entry[3] += power[row["instance"]][3]
    rows = []
    for key in sorted(set(by_level) | set(net_level), key=lambda key: (list(frequency).index(key[0]), key[1])):
        domain, level = key
        entry = by_level[key]
        masters = ", ".join(f"{master} x{count}" for master, count in entry[1].most_common(3)) + (" ..." if len(entry[1]) > 3 else "")
        nets_here = net_level[key]
        rows.append([domain, level, entry[0], masters, mw(entry[2]), mw(entry[3]), nets_here[0], f"{nets_here[1]:.0f}", f"{1e12 * nets_here[2]:.3f}"])
    table("Clock cells and nets by level (level: clock cells between the pad and the cell, or the net's loads)",
          ["clock", "level", "cells", "main masters", "internal mW", "total mW", "nets", "wire um", "wire pF"], rows, lines)

    layer_order = sorted(layers, key=lambda name: (not name.startswith("Metal"), name))
    rows = []
    for key in sorted(lengths, key=lambda key: (list(frequency).index(key[0]), key[1])):
        rows.append([key[0], key[1], *(f"{lengths[key].get(layer, 0.0):.0f}" for layer in layer_order), f"{sum(lengths[key].values()):.0f}"])
    for domain in frequency:
        rows.append([domain, "all", *(f"{sum(lengths[key].get(layer, 0.0) for key in lengths if key[0] == domain):.0f}" for layer in layer_order),
                     f"{sum(sum(lengths[key].values()) for key in lengths if key[0] == domain):.0f}"])
    title = "Clock wire length by level and layer (um)"
    if "unrouted" in layers:
        title += "; unrouted nets are measured by their pins' bounding box"
    table(title, ["clock", "level", *layer_order, "total"], rows, lines)

    # Leaf nets: nets that reach a register, SRAM or gate clock pin
    leaves = [row for row in nets if int(row["sinks"]) > 0]
    load_bins = collections.defaultdict(collections.Counter)
    fanout_bins = collections.defaultdict(collections.Counter)
    by_driver = collections.defaultdict(list)
    for row in leaves:
        load = 1e15 * (number(row, "wire_f", "clock_nets.tsv") + number(row, "sink_pin_f", "clock_nets.tsv") + number(row, "cell_pin_f", "clock_nets.tsv"))
        label = next((f"<{bound}" for bound in LOAD_BINS_FF if load < bound), f">={LOAD_BINS_FF[-1]}")
        load_bins[row["domain"]][label] += 1
        fanout_bins[row["domain"]][int(row["loads"])] += 1
        by_driver[(row["domain"], row["master"])].append((load, int(row["loads"]), 1e15 * number(row, "wire_f", "clock_nets.tsv")))
    labels = [f"<{bound}" for bound in LOAD_BINS_FF] + [f">={LOAD_BINS_FF[-1]}"]
    rows = [[domain, *(load_bins[domain][label] for label in labels), sum(load_bins[domain].values())] for domain in frequency if load_bins[domain]]
    table("Leaf clock nets by load (pin and wire capacitance, fF)", ["clock", *labels, "nets"], rows, lines)
    fanouts = sorted({fanout for counts in fanout_bins.values() for fanout in counts})
    rows = [[domain, *(fanout_bins[domain][fanout] for fanout in fanouts)] for domain in frequency if fanout_bins[domain]]
    table("Leaf clock nets by fanout", ["clock", *fanouts], rows, lines)
    rows = []
    for (domain, master), items in sorted(by_driver.items(), key=lambda item: (list(frequency).index(item[0][0]), -len(item[1]))):
        rows.append([domain, master, len(items), f"{sum(item[1] for item in items) / len(items):.1f}", max(item[1] for item in items),
                     f"{sum(item[0] for item in items) / len(items):.1f}", f"{max(item[0] for item in items):.1f}",
                     f"{sum(item[2] for item in items) / len(items):.1f}"])
    table("Leaf clock nets by driver", ["clock", "driver", "nets", "mean fanout", "max fanout", "mean load fF", "max load fF", "mean wire fF"], rows, lines)

    # Switched capacitance: P = C V^2 f a, with a = toggles / (2 f)
    rows = []
    for domain in frequency:
        parts = {"wire": [0.0, 0.0, 0.0], "sink pins": [0.0, 0.0, 0.0], "clock-cell inputs": [0.0, 0.0, 0.0]}
        drivers = set()
        for row in nets:
            if row["domain"] != domain:
                continue
            toggles = number(row, "toggles_per_s", "clock_nets.tsv")
            drivers.add(row["driver"])
            for part, key in (("wire", "wire_f"), ("sink pins", "sink_pin_f"), ("clock-cell inputs", "cell_pin_f")):
                capacitance = number(row, key, "clock_nets.tsv")
                parts[part][0] += capacitance
                parts[part][1] += capacitance * toggles / (2 * frequency[domain]) if frequency[domain] else 0.0
                parts[part][2] += 0.5 * capacitance * supply ** 2 * toggles
        for part, (capacitance, switched, watts) in parts.items():
            rows.append([domain, part, f"{1e12 * capacitance:.2f}", f"{1e12 * switched:.2f}", mw(watts)])
        switching = sum(entry[2] for entry in parts.values())
        internal = sum(power[row["instance"]][0] for row in cells if row["domain"] == domain)
        timer = sum(power[name][1] for name in drivers if name in power)
        rows.append([domain, "all nets", f"{1e12 * sum(entry[0] for entry in parts.values()):.2f}", f"{1e12 * sum(entry[1] for entry in parts.values()):.2f}",
                     mw(switching)])
        rows.append([domain, "timer's switching power of the drivers", "", "", mw(timer)])
        rows.append([domain, "clock cells' internal power", "", "", mw(internal)])
    table(f"Switched capacitance of the clock networks (V = {supply} V, f from the pad's activity, a = toggles / 2f)",
          ["clock", "part", "C pF", "C x a pF", "mW"], rows, lines)

    # Registers clocked while they hold their value
    units = collections.defaultdict(lambda: {"flops": 0, "clock": 0.0, "held": 0.0, "mux": 0, "mux_share": 0.0, "mux_clock": 0.0, "q": 0, "q_rate": 0.0, "q_clock": 0.0})
    groups = collections.defaultdict(lambda: {"flops": 0, "clock": 0.0, "held": 0.0, "methods": collections.Counter(), "share": 0.0, "unit": ""})
    for row in registers:
        name = row["instance"]
        clock = clock_pins[name]
        cycles = number(row, "clock_toggles_per_s", "registers.tsv") / 2
        if row["method"] == "mux_select":
            share = number(row, "enabled_share", "registers.tsv")
        elif row["method"] == "q_toggle":
            share = min(1.0, number(row, "q_toggles_per_s", "registers.tsv") / cycles) if cycles else 0.0
        else:
            fail(f"unknown method in registers.tsv: {row}")
        unit = units[row["unit"] or "top"]
        unit["flops"] += 1
        unit["clock"] += clock
        unit["held"] += clock * (1 - share)
        if row["method"] == "mux_select":
            unit["mux"] += 1
            unit["mux_share"] += share * clock
            unit["mux_clock"] += clock
        else:
            unit["q"] += 1
            unit["q_rate"] += share * clock
            unit["q_clock"] += clock
        group = groups[group_of(name)]
        group["flops"] += 1
        group["clock"] += clock
        group["held"] += clock * (1 - share)
        group["share"] += share * clock
        group["methods"][row["method"]] += 1
        group["unit"] = row["unit"]
    rows = []
    for name, unit in sorted(units.items(), key=lambda item: -item[1]["held"]):
        rows.append([name, unit["flops"], mw(unit["clock"]), unit["mux"],
                     f"{unit['mux_share'] / unit['mux_clock']:.3f}" if unit["mux_clock"] else "-", unit["q"],
                     f"{unit['q_rate'] / unit['q_clock']:.3f}" if unit["q_clock"] else "-", mw(unit["held"]), percent(unit["held"], unit["clock"])])
    table("Registers clocked while they hold, per unit (shares weighted by clock pin power)",
          ["unit", "flops", "clock mW", "by mux", "enabled", "by Q", "Q changes/cycle", "held mW", "held %"], rows, lines)
    lines.append("  by mux: D comes from a mux2 with the flop's own Q on one input, and the select's duty is the share of")
    lines.append("  cycles enabled. by Q: no such mux was found, and the Q toggles per clock cycle bound the share of")
    lines.append("  cycles in which the flop changes. held mW is the clock pin power times one minus that share, so for")
    lines.append("  the rows by Q it is a lower bound.")
    lines.append("")
    rows = []
    for name, group in sorted(groups.items(), key=lambda item: -item[1]["held"])[:25]:
        method = "mux" if group["methods"]["mux_select"] == group["flops"] else ("Q" if not group["methods"]["mux_select"] else "mux and Q")
        rows.append([name, group["flops"], method, f"{group['share'] / group['clock']:.3f}" if group["clock"] else "-",
                     mw(group["clock"]), mw(group["held"])])
    table("Register groups with the most clock power while they hold (25 largest)",
          ["group", "flops", "method", "enabled or bound", "clock mW", "held mW"], rows, lines)

    # Gate candidates: each group with the leaf buffers that clock it
    sink_net = {}
    for row in sinks:
        if row["kind"] == "register":
            sink_net[row["pin"].rsplit("/", 1)[0]] = row["net"]
    net_of = {row["net"]: row for row in nets}
    members = collections.defaultdict(collections.Counter)
    selects = collections.defaultdict(collections.Counter)
    group_gates = collections.defaultdict(collections.Counter)
    for row in registers:
        name = row["instance"]
        if name in sink_net:
            members[group_of(name)][sink_net[name]] += 1
        if row["method"] == "mux_select" and row["select"]:
            selects[group_of(name)][row["select"]] += 1
        group_gates[group_of(name)][register_gate.get(name, "")] += 1
    rows = []
    candidates = []
    for name, group in groups.items():
        share = group["share"] / group["clock"] if group["clock"] else 0.0
        leaf_power = 0.0
        leaf_nets = 0.0
        for net, count in members[name].items():
            leaf = net_of.get(net)
            if leaf is None or not int(leaf["sinks"]):
                fail(f"register net {net} of group {name} is not a leaf clock net")
            fraction = count / int(leaf["sinks"])
            leaf_nets += fraction
            if leaf["driver"] in power:
                leaf_power += fraction * power[leaf["driver"]][3]
        gate = group_gates[name]
        saving = (group["clock"] + leaf_power) * (1 - share)
        select = selects[name].most_common(1)[0][0] if selects[name] else ""
        candidates.append([name, group["unit"], group["flops"], f"{share:.4f}", mw(group["clock"]), f"{leaf_nets:.1f}", mw(leaf_power),
                           mw(saving), (gate.most_common(1)[0][0] if gate else ""), select])
    candidates.sort(key=lambda row: -float(row[7]))
    with (folder / "gate_candidates.tsv").open("w") as stream:
        stream.write("\t".join(["group", "unit", "flops", "enabled_or_bound", "clock_mw", "leaf_nets", "leaf_buffers_mw", "held_mw",
                                "gate_above", "select"]) + "\n")
        for row in candidates:
            stream.write("\t".join(str(cell) for cell in row) + "\n")
    rows = [[row[0], row[2], row[3], row[4], row[5], row[6], row[7], row[8].rsplit("/", 2)[-2] if row[8] else "-"]
            for row in candidates if row[2] >= 16 and float(row[3]) < 0.5][:40]
    table("Gate candidates: groups of 16 or more flops that hold at least half the cycles (40 largest; all groups in gate_candidates.tsv)",
          ["group", "flops", "enabled", "clock mW", "leaf nets", "leaf bufs mW", "held mW", "gate above"], rows, lines)
    lines.append("  leaf nets: the group's share of the leaf nets that clock it, counted by sinks. leaf bufs mW: the same")
    lines.append("  share of their drivers' power. held mW: clock pins and leaf buffers times one minus the enabled share,")
    lines.append("  the most that a gate on the group's own load condition could save before its own power.")
    lines.append("")

    # Trunk: clock nets that reach no register, SRAM or gate clock pin
    trunk = []
    for row in nets:
        if int(row["sinks"]):
            continue
        load = 1e15 * (number(row, "wire_f", "clock_nets.tsv") + number(row, "sink_pin_f", "clock_nets.tsv") + number(row, "cell_pin_f", "clock_nets.tsv"))
        length = sum(float(item.split("=")[1]) for item in filter(None, row["layer_um"].split(",")))
        watts = power[row["driver"]][3] if row["driver"] in power else 0.0
        trunk.append([row["domain"], row["net"], row["level"], row["driver"], row["master"], int(row["loads"]), f"{load:.1f}", f"{length:.0f}", mw(watts)])
    with (folder / "trunk_nets.tsv").open("w") as stream:
        stream.write("\t".join(["domain", "net", "level", "driver", "master", "fanout", "load_ff", "length_um", "driver_mw"]) + "\n")
        for row in trunk:
            stream.write("\t".join(str(cell) for cell in row) + "\n")
    by_trunk = collections.defaultdict(list)
    for row in trunk:
        by_trunk[(row[0], row[4])].append(row)
    rows = []
    for (domain, master), items in sorted(by_trunk.items(), key=lambda item: (list(frequency).index(item[0][0]), -len(item[1]))):
        loads = sorted(float(item[6]) for item in items)
        rows.append([domain, master.replace("sg13g2_", ""), len(items), f"{sum(item[5] for item in items) / len(items):.1f}",
                     f"{sum(loads) / len(loads):.1f}", f"{loads[len(loads) // 2]:.1f}", f"{loads[-1]:.1f}",
                     sum(1 for load in loads if load < 30), f"{sum(float(item[7]) for item in items) / len(items):.0f}",
                     mw(sum(float(item[8]) / 1e3 for item in items))])
    table("Trunk nets by driver (nets that reach no register, SRAM or gate clock pin; every net in trunk_nets.tsv)",
          ["clock", "driver", "nets", "mean fanout", "mean load fF", "median fF", "max fF", "under 30 fF", "mean um", "drivers mW"], rows, lines)

    text = "\n".join(lines)
    print(text)
    (folder / "breakdown.txt").write_text(text + "\n")
    print(f"power_breakdown: tables written to {folder / 'breakdown.txt'}")


main()
