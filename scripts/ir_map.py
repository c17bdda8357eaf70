"""Static IR drop map and worst instances of a sign-off run, at 1.25 times its power.

Usage: $PYTHON_EXE scripts/ir_map.py SIGNOFF_DIR ODB PNG [--run NAME] [--supply VOLTS]
"""
import argparse
import csv
import json
import os
import subprocess
import sys
import tempfile

import numpy as np
import klayout.db as kdb
import klayout.lay as klay

SCALE = 1.25
NOMINAL_V = 1.2
RAIL_LIMIT_MV = 24.0
CLOCK_LIMIT_MV = 18.0
BIN_UM = 10.0
TILES = 6
PHYSICAL_ONLY = ("sg13g2_fill", "sg13g2_decap", "sg13g2_antennanp")
HERE = os.path.dirname(os.path.abspath(__file__))


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def need(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"{path} is missing or empty")
    return path


def read_geometry(odb):
    with tempfile.TemporaryDirectory() as scratch:
        dump = os.path.join(scratch, "geometry.txt")
        environment = dict(os.environ, IR_MAP_ODB=odb, IR_MAP_GEOMETRY=dump)
        result = subprocess.run(
            ["openroad", "-exit", "-no_splash", os.path.join(HERE, "ir_map_geometry.tcl")],
            env=environment, capture_output=True, text=True)
        if result.returncode != 0 or not os.path.isfile(dump):
            fail(f"geometry dump of {odb} failed:\n{result.stdout[-2000:]}{result.stderr[-2000:]}")
        geometry = {"pads": [], "macros": [], "insts": {}}
        with open(dump) as handle:
            for line in handle:
                fields = line.split()
                if fields[0] in ("die", "core", "reserved"):
                    geometry[fields[0]] = [float(value) for value in fields[1:5]]
                elif fields[0] == "pad":
                    net, name, side = fields[1:4]
                    geometry["pads"].append((net, name, side, [float(value) for value in fields[4:8]]))
                elif fields[0] == "macro":
                    name, master, orient = fields[1:4]
                    geometry["macros"].append((name, master, orient, [float(value) for value in fields[4:8]]))
                elif fields[0] == "inst":
                    name, master, x, y, supplies, kind = fields[1:7]
                    geometry["insts"][name.replace("\\", "")] = {
                        "master": master, "x": float(x), "y": float(y),
                        "supplies": supplies.split(","), "clock": kind}
    for key in ("die", "core", "reserved"):
        if key not in geometry:
            fail(f"the database gave no {key}")
    pads = {net: [pad for pad in geometry["pads"] if pad[0] == net] for net in ("VDD", "VSS")}
    if len(pads["VDD"]) != 5 or len(pads["VSS"]) != 5:
        fail(f"{len(pads['VDD'])} VDD and {len(pads['VSS'])} VSS core pads in the database, 5 and 5 expected")
    if len(geometry["macros"]) != 9:
        fail(f"{len(geometry['macros'])} SRAMs in the database, 9 expected")
    return geometry


# Worst pin of each instance on one rail, and every pin for the map. Ground
# voltages are a rise, supply voltages a drop below the supply.
def read_rail(path, net, geometry, supply):
    columns = ("Instance", "X location", "Y location", "Voltage")
    die = geometry["die"]
    worst = {}
    points = []
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        if reader.fieldnames is None or any(column not in reader.fieldnames for column in columns):
            fail(f"{path} has no columns {', '.join(columns)} (header {reader.fieldnames})")
        for number, row in enumerate(reader, start=2):
            try:
                x = float(row["X location"])
                y = float(row["Y location"])
                volts = float(row["Voltage"])
            except (TypeError, ValueError):
                fail(f"{path} line {number} does not parse: {row}")
            if not (die[0] <= x <= die[2] and die[1] <= y <= die[3]):
                fail(f"{path} line {number} lies outside the die at ({x}, {y})")
            drop = supply - volts if net == "VDD" else volts
            if drop < -1e-6 or drop > supply / 2:
                fail(f"{path} line {number}: {volts} V is not a plausible {net} voltage")
            name = row["Instance"].replace("\\", "")
            points.append((x, y, drop))
            if name not in worst or drop > worst[name][0]:
                worst[name] = (drop, x, y)
    if not points:
        fail(f"{path} holds no voltages")

    # Every placed instance with a pin on this rail must be there, or the file is cut short
    expected = {name for name, inst in geometry["insts"].items() if net in inst["supplies"]}
    missing = sorted(expected - set(worst))
    if missing:
        fail(f"{path} lacks {len(missing)} of {len(expected)} instances on {net} (first {missing[0]})")
    return worst, np.array(points)


def read_power(path):
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        fields = reader.fieldnames or []
        power_column = next((field for field in fields if field.lower().startswith("total")), None)
        if "instance" not in [field.lower() for field in fields] or power_column is None:
            fail(f"{path} has no instance and total power columns (header {fields})")
        instance_column = next(field for field in fields if field.lower() == "instance")
        power = {}
        for number, row in enumerate(reader, start=2):
            try:
                power[row[instance_column].replace("\\", "")] = float(row[power_column])
            except (TypeError, ValueError):
                fail(f"{path} line {number} does not parse: {row}")
    if not power:
        fail(f"{path} holds no instances")
    return power, power_column


def unit_of(name):
    parts = name.split("/")
    if parts[0] == "u_core" and len(parts) > 2:
        if parts[1] == "u_search" and parts[2].startswith("g_lane"):
            return "u_search lanes"
        return parts[1]
    return "top-level buffers"


# Tables

def instance_table(title, rows):
    print(title)
    print(f"  {'instance':58s} {'cell':32s} {'x um':>8s} {'y um':>8s} {'mV':>7s}")
    for name, master, x, y, millivolts in rows:
        print(f"  {name:58s} {master:32s} {x:8.1f} {y:8.1f} {millivolts:7.2f}")


def rail_rows(worst, geometry):
    rows = []
    for name, (drop, x, y) in worst.items():
        inst = geometry["insts"].get(name)
        if inst is None or inst["master"].startswith(PHYSICAL_ONLY):
            continue
        rows.append((name, inst["master"], x, y, 1e3 * SCALE * drop))
    rows.sort(key=lambda row: -row[4])
    return rows


def clock_rows(vdd, vss, geometry):
    rows = []
    for name, inst in geometry["insts"].items():
        if inst["clock"] == "-":
            continue
        if name not in vdd or name not in vss:
            fail(f"clock cell {name} has no voltage on both rails")
        drop, x, y = vdd[name]
        rise = vss[name][0]
        rows.append((name, inst["master"], inst["clock"], x, y,
                     1e3 * SCALE * drop, 1e3 * SCALE * rise, 1e3 * SCALE * (drop + rise)))
    rows.sort(key=lambda row: -row[7])
    return rows


def tile_currents(power, geometry, supply):
    core = geometry["core"]
    width = (core[2] - core[0]) / TILES
    height = (core[3] - core[1]) / TILES
    current = np.zeros((TILES, TILES))
    units = {}
    for name, watts in power.items():
        inst = geometry["insts"].get(name)
        if inst is None:
            continue
        column = min(TILES - 1, max(0, int((inst["x"] - core[0]) / width)))
        row = min(TILES - 1, max(0, int((inst["y"] - core[1]) / height)))
        current[row, column] += 1e3 * SCALE * watts / supply
        unit = "clock tree" if inst["clock"] != "-" else unit_of(name)
        units[unit] = units.get(unit, 0.0) + 1e3 * SCALE * watts
    return current, width, height, units


# Picture

def colour(level, levels):
    stops = [(0.0, 0x440154), (0.25, 0x3b528b), (0.5, 0x21918c), (0.75, 0x5ec962), (1.0, 0xfde725)]
    position = level / max(1, levels - 1)
    for (p0, c0), (p1, c1) in zip(stops, stops[1:]):
        if position <= p1:
            share = (position - p0) / (p1 - p0)
            channels = [round(((c0 >> shift) & 255) * (1 - share) + ((c1 >> shift) & 255) * share)
                        for shift in (16, 8, 0)]
            return (channels[0] << 16) | (channels[1] << 8) | channels[2]
    return stops[-1][1]


def draw(png, panels, geometry, top_mv, subtitle):
    levels = 16
    layout = kdb.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("ir_map")
    layer_specs = []

    def layer(name, fill, frame, dither=0, width=1):
        index = layout.layer(len(layer_specs) + 1, 0, name)
        layer_specs.append((len(layer_specs) + 1, fill, frame, dither, width))
        return index

    shade = [layer(f"level{level}", colour(level, levels), colour(level, levels)) for level in range(levels)]
    empty = layer("empty", 0xdddddd, 0xdddddd)
    outline = layer("outline", 0xffffff, 0x404040, dither=1, width=2)
    vdd_pad = layer("vdd_pad", 0xd62728, 0x800000)
    vss_pad = layer("vss_pad", 0x1f77b4, 0x0b3c5d)
    macro = layer("macro", 0xffffff, 0x202020, dither=1, width=2)
    reserved = layer("reserved", 0xffffff, 0xff7f0e, dither=5, width=3)
    marker = layer("marker", 0xffffff, 0xff0000, dither=1, width=3)
    text = layer("text", 0x000000, 0x000000)

    die = geometry["die"]
    core = geometry["core"]
    span = die[2] - die[0] + 300.0
    columns = int(np.ceil((core[2] - core[0]) / BIN_UM))
    rows = int(np.ceil((core[3] - core[1]) / BIN_UM))

    def label(string, x, y, size, centre=False):
        item = kdb.DText(string, kdb.DTrans(kdb.DVector(x, y)))
        item.size = size
        item.halign = kdb.HAlign.HAlignCenter if centre else kdb.HAlign.HAlignLeft
        item.valign = kdb.VAlign.VAlignBottom
        cell.shapes(text).insert(item)

    for number, (title, points) in enumerate(panels):
        shift = number * span
        inside = ((points[:, 0] >= core[0]) & (points[:, 0] <= core[2])
                  & (points[:, 1] >= core[1]) & (points[:, 1] <= core[3]))
        points = points[inside]
        grid = np.full((rows, columns), -1.0)
        column_index = np.clip(((points[:, 0] - core[0]) / BIN_UM).astype(int), 0, columns - 1)
        row_index = np.clip(((points[:, 1] - core[1]) / BIN_UM).astype(int), 0, rows - 1)
        np.maximum.at(grid, (row_index, column_index), 1e3 * SCALE * points[:, 2])

        # Bins between pins take their neighbours' worst value, so only
        # macros, the reserved square and empty rows stay grey.
        padded = np.pad(grid, 1, constant_values=-1.0)
        neighbours = np.max([padded[1 + dy:rows + 1 + dy, 1 + dx:columns + 1 + dx]
                             for dy in (-1, 0, 1) for dx in (-1, 0, 1)], axis=0)
        holes = (grid < 0) & (neighbours >= 0)
        grid[holes] = neighbours[holes]
        for row in range(rows):
            for column in range(columns):
                value = grid[row, column]
                target = empty if value < 0 else shade[min(levels - 1, int(value / top_mv * levels))]
                x0 = core[0] + column * BIN_UM + shift
                y0 = core[1] + row * BIN_UM
                cell.shapes(target).insert(kdb.DBox(x0, y0, min(x0 + BIN_UM, core[2] + shift),
                                                    min(y0 + BIN_UM, core[3])))
        cell.shapes(outline).insert(kdb.DBox(die[0] + shift, die[1], die[2] + shift, die[3]))
        cell.shapes(outline).insert(kdb.DBox(core[0] + shift, core[1], core[2] + shift, core[3]))
        for net, name, side, box in geometry["pads"]:
            cell.shapes(vdd_pad if net == "VDD" else vss_pad).insert(
                kdb.DBox(box[0] + shift, box[1], box[2] + shift, box[3]))
        for name, master, orient, box in geometry["macros"]:
            cell.shapes(macro).insert(kdb.DBox(box[0] + shift, box[1], box[2] + shift, box[3]))
            label(name.split("/")[1][2:], (box[0] + box[2]) / 2 + shift, (box[1] + box[3]) / 2 - 20, 40, centre=True)
        box = geometry["reserved"]
        cell.shapes(reserved).insert(kdb.DBox(box[0] + shift, box[1], box[2] + shift, box[3]))
        label("reserved", (box[0] + box[2]) / 2 + shift, (box[1] + box[3]) / 2 - 20, 40, centre=True)
        worst = points[np.argmax(points[:, 2])]
        cell.shapes(marker).insert(kdb.DBox(worst[0] - 25 + shift, worst[1] - 25, worst[0] + 25 + shift, worst[1] + 25))
        label(f"{title}, worst {1e3 * SCALE * worst[2]:.1f} mV", die[0] + shift, die[3] + 60, 80)

    # Colour bar
    bar_x = 2 * span - 100.0
    bar_height = core[3] - core[1]
    for level in range(levels):
        y0 = core[1] + level * bar_height / levels
        cell.shapes(shade[level]).insert(kdb.DBox(bar_x, y0, bar_x + 120, y0 + bar_height / levels))
    step = 2.0 if top_mv <= 16 else 4.0
    tick = 0.0
    while tick <= top_mv + 1e-9:
        y = core[1] + tick / top_mv * bar_height
        cell.shapes(outline).insert(kdb.DBox(bar_x + 120, y - 1, bar_x + 150, y + 1))
        label(f"{tick:g}", bar_x + 170, y - 25, 55)
        tick += step
    label("mV", bar_x, core[3] + 60, 60)
    label(subtitle, die[0], die[1] - 180, 70)

    # Legend
    for number, (target, words) in enumerate(((vdd_pad, "VDD pad"), (vss_pad, "VSS pad"),
                                               (marker, "worst point"), (empty, "no supply pin"))):
        x = die[0] + number * 700
        cell.shapes(target).insert(kdb.DBox(x, die[1] - 340, x + 70, die[1] - 270))
        label(words, x + 110, die[1] - 340, 60)

    view = klay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "2")
    view.set_config("apply-text-trans", "true")
    view.set_config("text-lazy-rendering", "false")
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.cellview(index).cell = view.cellview(index).layout().top_cell()
    for number, fill, frame, dither, width in layer_specs:
        props = klay.LayerPropertiesNode()
        props.source = f"{number}/0@1"
        props.fill_color = fill
        props.frame_color = frame
        props.dither_pattern = dither
        props.width = width
        view.insert_layer(view.end_layers(), props)
    view.max_hier()
    os.makedirs(os.path.dirname(os.path.abspath(png)), exist_ok=True)
    view.zoom_box(kdb.DBox(die[0] - 60, die[1] - 400, 2 * span + 200, die[3] + 200))
    view.save_image(png, 1500, 820)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("signoff")
    parser.add_argument("odb")
    parser.add_argument("png")
    parser.add_argument("--run")
    # The limits stay in mV of the 1.2 V nominal supply; a run at another
    # corner's power only needs its own supply to turn voltages into drops.
    parser.add_argument("--supply", type=float, default=1.2)
    arguments = parser.parse_args()
    signoff, odb, png = arguments.signoff, arguments.odb, arguments.png
    run = arguments.run or os.path.basename(odb)
    supply = arguments.supply
    vdd_path = need(os.path.join(signoff, "ir", "VDD.voltage.csv"))
    vss_path = need(os.path.join(signoff, "ir", "VSS.voltage.csv"))
    power_path = need(os.path.join(signoff, "power", "instances.tsv"))
    report_path = need(os.path.join(signoff, "report.json"))
    need(odb)

    with open(report_path) as handle:
        figures = json.load(handle).get("figures", {})
    if "power_mw" not in figures:
        fail(f"{report_path} has no power_mw: the power check did not finish")
    geometry = read_geometry(odb)
    vdd, vdd_points = read_rail(vdd_path, "VDD", geometry, supply)
    vss, vss_points = read_rail(vss_path, "VSS", geometry, supply)
    power, power_column = read_power(power_path)

    print(f"run {run}: {signoff}, {odb}")
    print(f"virus power {figures['power_mw']:.2f} mW; everything below at {SCALE} times that, "
          f"{SCALE * figures['power_mw']:.2f} mW, on a {supply} V supply; percentages of {NOMINAL_V} V")
    pads = ", ".join(f"{name} ({side})" for net, name, side, box in geometry["pads"])
    print(f"core pads: {pads}")
    print()

    # Current by region and power by unit
    current, width, height, units = tile_currents(power, geometry, supply)
    print(f"current drawn in {TILES} x {TILES} tiles of {width:.1f} x {height:.1f} um (mA, '{power_column}' "
          f"of power/instances.tsv), north at the top:")
    for row in range(TILES - 1, -1, -1):
        print("  " + " ".join(f"{value:7.2f}" for value in current[row]))
    print(f"  total {current.sum():.2f} mA")
    print("power by unit at the same scale (mW; clock buffers, gates and muxes under the clock tree):")
    for unit, milliwatts in sorted(units.items(), key=lambda item: -item[1]):
        print(f"  {unit:24s} {milliwatts:8.2f}")
    print()

    # Worst instances of each rail
    failed = False
    for net, worst in (("VDD", vdd), ("VSS", vss)):
        rows = rail_rows(worst, geometry)
        what = "drop" if net == "VDD" else "rise"
        instance_table(f"worst ten instances on {net} ({what}, fill and decap cells left out), "
                       f"limit {RAIL_LIMIT_MV:g} mV:", rows[:10])
        core = [drop for name, (drop, x, y) in worst.items() if name in geometry["insts"]]
        rail_mv = 1e3 * SCALE * max(core)
        verdict = "ok" if rail_mv <= RAIL_LIMIT_MV else "FAIL"
        failed |= verdict == "FAIL"
        print(f"{verdict:4s} {net} {what} {rail_mv:.2f} mV ({100 * rail_mv / 1e3 / NOMINAL_V:.2f}%) over "
              f"{len(core)} core instances, limit {RAIL_LIMIT_MV:g} mV")
        print()

    # Clock cells
    rows = clock_rows(vdd, vss, geometry)
    kinds = {}
    for row in rows:
        kinds[row[2]] = kinds.get(row[2], 0) + 1
    print(f"worst ten of {len(rows)} clock cells ({', '.join(f'{count} {kind}' for kind, count in sorted(kinds.items()))}); "
          f"the figure is the VDD drop plus the VSS rise at the cell, limit {CLOCK_LIMIT_MV:g} mV:")
    print(f"  {'instance':58s} {'cell':18s} {'kind':8s} {'x um':>8s} {'y um':>8s} {'VDD':>6s} {'VSS':>6s} {'sum':>6s}")
    for name, master, kind, x, y, drop, rise, total in rows[:10]:
        print(f"  {name:58s} {master:18s} {kind:8s} {x:8.1f} {y:8.1f} {drop:6.2f} {rise:6.2f} {total:6.2f}")
    verdict = "ok" if rows[0][7] <= CLOCK_LIMIT_MV else "FAIL"
    failed |= verdict == "FAIL"
    print(f"{verdict:4s} clock cells {rows[0][7]:.2f} mV ({100 * rows[0][7] / 1e3 / NOMINAL_V:.2f}%), "
          f"limit {CLOCK_LIMIT_MV:g} mV")

    top_mv = max(1e3 * SCALE * vdd_points[:, 2].max(), 1e3 * SCALE * vss_points[:, 2].max())
    top_mv = 4.0 * np.ceil(top_mv / 4.0)
    draw(png, [("VDD drop", vdd_points), ("VSS rise", vss_points)], geometry, top_mv,
         f"Static IR at {SCALE} x virus power ({SCALE * figures['power_mw']:.1f} mW), run {run}")
    print(f"map {png}")
    if failed:
        sys.exit(1)
    print("ir_map: passed")


if __name__ == "__main__":
    main()
