#!/usr/bin/env python3
"""Seal ring and density fill on the flow's rdm_chip GDS."""

import argparse
import multiprocessing
import os
import subprocess
import sys
import time
from pathlib import Path

import klayout.db as db

TOP = "rdm_chip"
DIE_OUTLINE = (189, 4)
SEAL_DRAWN = (39, 0)
SEAL_BOUNDARY = (39, 4)
FILL_DATATYPE = 22
NOFILL_DATATYPE = 23

# Fill stays this far inside the seal ring's inner edge, which covers Seal.b
# (4.9 um from seal ring metal to Activ).
SEAL_MARGIN = 5.0

# Spacing from the fill's footprint to instance outlines for Activ and
# GatPoly fill (AFil.c, AFil.d, GFil.d, GFil.e), and to macro outlines on
# the layers they draw.
FEOL_SPACE = 1.1
BLOCK_SPACE = 1.0

TILE = 200.0
METAL_TARGET = 0.50
METAL_CEILING = 0.55
METAL_FLOOR = 0.45


def box(x1, y1, x2, y2):
    return db.DBox(x1, y1, x2, y2)


# Fill cells, each one footprint with its shapes placed inside it. GatPoly
# fill covers the Activ fill with 0.3 um to spare on every side (GFil.j asks
# for 0.18), because cells leave so little room outside them that GatPoly
# reaches its 15% only this way.
ACTIV_FILL = (1, FILL_DATATYPE)
GATPOLY_FILL = (5, FILL_DATATYPE)
FEOL_PATTERNS = [
    ("rdm_fill_feol_l", 5.8, 5.8,
     [(ACTIV_FILL, box(0.75, 0.75, 5.05, 5.05)), (GATPOLY_FILL, box(0.45, 0.45, 5.35, 5.35))]),
    ("rdm_fill_feol_s", 3.3, 3.3,
     [(ACTIV_FILL, box(0.75, 0.75, 2.55, 2.55)), (GATPOLY_FILL, box(0.45, 0.45, 2.85, 2.85))]),
]

# Routing direction of each metal from the technology LEF, true if vertical
METALS = {
    "metal1": (8, False),
    "metal2": (10, True),
    "metal3": (30, False),
    "metal4": (50, True),
    "metal5": (67, False),
}
TOP_METALS = {
    "topmetal1": 126,
    "topmetal2": 134,
}
ALL_METALS = [layer for layer, _ in METALS.values()] + list(TOP_METALS.values())


def metal_patterns(name, layer, vertical):
    """Coarse squares in falling density, then fine bars and squares."""
    key = (layer, FILL_DATATYPE)
    coarse = []
    for size in (4.0, 3.5, 3.0, 2.5, 2.0):
        margin = (5.0 - size) / 2
        coarse.append((f"rdm_fill_{name}_{int(size * 10)}", 5.0, 5.0,
                       [(key, box(margin, margin, margin + size, margin + size))]))

    # Bars run along the routing tracks, where most of the free room is.
    if vertical:
        bar = (f"rdm_fill_{name}_bar", 1.44, 3.04, [(key, box(0.22, 0.22, 1.22, 2.82))])
    else:
        bar = (f"rdm_fill_{name}_bar", 3.04, 1.44, [(key, box(0.22, 0.22, 2.82, 1.22))])
    square = (f"rdm_fill_{name}_10", 1.44, 1.44, [(key, box(0.22, 0.22, 1.22, 1.22))])
    return coarse, [bar, square]


def top_metal_pattern(name, layer):
    return (f"rdm_fill_{name}", 8.1, 13.1, [((layer, FILL_DATATYPE), box(1.55, 1.55, 6.55, 11.55))])


def fail(message):
    print(f"gds_finish: error: {message}", file=sys.stderr)
    sys.exit(1)


def log(message):
    print(f"gds_finish: {message}", flush=True)


def read_def_floorplan(path):
    """Die, core corner and placement blockages from the DEF."""
    dbu = None
    die = None
    row_right = None
    row_levels = set()
    placement = []
    in_blockages = False
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                dbu = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
                die = db.Box(*numbers[:4])
            elif words[0] == "ROW":
                x, y = int(words[3]), int(words[4])
                count_x = int(words[7])
                step_x = int(words[11])
                right = x + count_x * step_x
                row_right = right if row_right is None else max(row_right, right)
                row_levels.add(y)
            elif words[0] == "BLOCKAGES":
                in_blockages = True
            elif in_blockages and words[0] == "END":
                break
            elif in_blockages and words[0] == "-":
                numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
                if words[1] == "PLACEMENT" and "RECT" in words and len(numbers) >= 4:
                    placement.append(db.Box(*numbers[:4]))
    if dbu is None or die is None or len(row_levels) < 2:
        fail(f"{path} has no UNITS, DIEAREA or rows")

    # Rows abut, so the smallest step between row origins is the row height.
    levels = sorted(row_levels)
    row_height = min(upper - lower for lower, upper in zip(levels, levels[1:]))
    return dbu, die, (row_right, levels[-1] + row_height), placement


def cell_layers(layout, cell):
    drawn = set()
    for index in layout.layer_indexes():
        if not cell.bbox_per_layer(index).empty():
            info = layout.get_info(index)
            drawn.add((info.layer, info.datatype))
    return drawn


def make_seal_ring(die_width, die_height, work, dbu):
    kit = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2"
    script = kit / "libs.tech/klayout/tech/scripts/sealring.py"
    output = work / "sealring.gds"
    if output.exists():
        output.unlink()
    environment = dict(os.environ, PDK="ihp-sg13g2", KLAYOUT_PATH=str(kit / "libs.tech/klayout"))
    command = ["klayout", "-n", "sg13g2", "-zz", "-r", str(script),
               "-rd", f"width={die_width * dbu:.3f}", "-rd", f"height={die_height * dbu:.3f}",
               "-rd", f"output={output}"]
    result = subprocess.run(command, env=environment, capture_output=True, text=True, cwd=work)
    if result.returncode != 0 or not output.exists():
        sys.stderr.write(result.stdout + result.stderr)
        fail("the kit's sealring.py did not write a seal ring")
    seal = db.Layout()
    seal.read(str(output))
    return seal


def place_fill(allowed, pattern, dbu, origin):
    """Footprint positions of one pattern inside a region, and what is left."""
    name, width, height, _ = pattern
    scratch = db.Layout()
    scratch.dbu = dbu
    holder = scratch.create_cell("holder")
    cell = scratch.create_cell(name)
    footprint = db.DBox(0, 0, width, height).to_itype(dbu)
    remaining = db.Region()
    untouched = db.Region()
    allowed.fill(holder, cell.cell_index(), footprint, origin, remaining, db.Vector(), untouched)
    remaining += untouched
    positions = []
    for instance in holder.each_inst():
        for trans in instance.cell_inst.each_trans():
            positions.append((trans.disp.x, trans.disp.y))
    return positions, remaining


def shape_area(pattern, layer, dbu):
    total = 0
    for key, shape in pattern[3]:
        if key == layer:
            total += shape.to_itype(dbu).area()
    return total


# Worker state, set before the pool forks
CONTEXT = {}


def tile_job(job):
    kind, name, tile = job
    layout = CONTEXT["layout"]
    dbu = layout.dbu
    # Large patterns sit on one grid for the whole die. Small ones are fitted
    # to each free polygon, which gets them into the gaps between the Metal1
    # rails of filler cells.
    origin = db.Point(0, 0)
    tile_region = db.Region(tile) & CONTEXT["boundary"]
    if tile_region.is_empty():
        return name, []
    placed = []

    if kind == "feol":
        allowed = tile_region - CONTEXT["feol_keep"]
        large, small = FEOL_PATTERNS
        positions, allowed = place_fill(allowed, large, dbu, origin)
        placed += [(large[0], x, y) for x, y in positions]
        positions, _ = place_fill(allowed, small, dbu, None)
        placed += [(small[0], x, y) for x, y in positions]
        return name, placed

    if kind == "top_metal":
        layer = TOP_METALS[name]
        pattern = top_metal_pattern(name, layer)
        drawn = shapes_in(layout, layer, tile, 5.0)
        allowed = tile_region - CONTEXT["keep"][layer] - drawn.sized(int(round(1.5 / dbu)))
        positions, _ = place_fill(allowed, pattern, dbu, origin)
        return name, [(pattern[0], x, y) for x, y in positions]

    # Each tile is aimed at METAL_TARGET density over its whole area. Macros
    # count with their own mean density, so the open part of a tile beside a
    # sparse macro or the reserved square gets denser fill.
    layer, vertical = METALS[name]
    coarse, fine = metal_patterns(name, layer, vertical)
    tile_area = tile_region.area()
    open_area_region = tile_region - CONTEXT["keep"][layer]
    if open_area_region.is_empty():
        return name, []
    block_area = 0.0
    for outline, densities in CONTEXT["block_densities"]:
        block_area += (outline & tile).area() * densities.get(layer, 0.0)
    drawn = shapes_in(layout, layer, tile, 1.0)
    metal_area = (drawn & open_area_region).area() + block_area
    allowed = open_area_region - drawn
    fine_allowed = allowed - drawn.sized(int(round(0.22 / dbu)))
    free_area = allowed.area()
    density = metal_area / tile_area
    fill_key = (layer, FILL_DATATYPE)

    # The densest coarse pattern that stays under the ceiling is taken. Its
    # yield is put at 85% of the free area, since footprints are lost along
    # the edges of the free polygons.
    for pattern in coarse:
        pattern_density = shape_area(pattern, fill_key, dbu) / (pattern[1] * pattern[2] / dbu / dbu)
        if density + 0.85 * pattern_density * free_area / tile_area <= METAL_CEILING:
            positions, remaining = place_fill(allowed, pattern, dbu, origin)
            placed += [(pattern[0], x, y) for x, y in positions]
            density += len(positions) * shape_area(pattern, fill_key, dbu) / tile_area
            fine_allowed &= remaining
            break

    if density < METAL_FLOOR:
        for pattern in fine:
            positions, fine_allowed = place_fill(fine_allowed, pattern, dbu, None)
            area = shape_area(pattern, fill_key, dbu)
            wanted = int(max(0.0, METAL_TARGET - density) * tile_area / area)
            if wanted < len(positions):
                positions = [positions[round(k * len(positions) / wanted)] for k in range(wanted)]
            placed += [(pattern[0], x, y) for x, y in positions]
            density += len(positions) * area / tile_area
    return name, placed


def shapes_in(layout, layer, tile, halo):
    top = layout.cell(TOP)
    found = db.Region()
    for datatype in (0, 2):
        index = layout.find_layer(layer, datatype)
        if index is None:
            continue
        search = tile.enlarged(int(round(halo / layout.dbu)), int(round(halo / layout.dbu)))
        iterator = top.begin_shapes_rec_overlapping(index, search)
        iterator.unselect_cells(CONTEXT["blocks"])
        found += db.Region(iterator)
    found.merge()
    return found


def tiles(area, pitch_x, pitch_y, dbu):
    step_x = int(round(pitch_x * max(1, round(TILE / pitch_x)) / dbu))
    step_y = int(round(pitch_y * max(1, round(TILE / pitch_y)) / dbu))
    result = []
    x = (area.left // step_x) * step_x
    while x < area.right:
        y = (area.bottom // step_y) * step_y
        while y < area.top:
            result.append(db.Box(x, y, x + step_x, y + step_y))
            y += step_y
        x += step_x
    return result


def finish(arguments):
    started = time.time()
    source = Path(arguments.gds)
    def_path = Path(arguments.floorplan)
    for path in (source, def_path):
        if not path.is_file():
            fail(f"input {path} is missing")
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)

    # Floorplan from the DEF
    def_dbu, die, corner, placement = read_def_floorplan(def_path)
    side = int(round(arguments.reserved * def_dbu))
    reserved = db.Box(corner[0] - side, corner[1] - side, corner[0], corner[1])
    if reserved not in placement:
        fail(f"reserved square {reserved} ({arguments.reserved} um at the core corner {corner}) "
             f"is not a placement blockage of the database ({placement})")
    log(f"die {die}, reserved square {reserved}")

    # Flow GDS
    layout = db.Layout()
    layout.read(str(source))
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [TOP]:
        fail(f"expected the single top cell {TOP}, found {tops}")
    top = layout.cell(TOP)
    dbu = layout.dbu
    if abs(dbu * def_dbu - 1.0) > 1e-9:
        fail(f"GDS unit {dbu} um does not match the DEF's {def_dbu} per um")
    outline_index = layout.find_layer(*DIE_OUTLINE)
    if outline_index is None or top.shapes(outline_index).is_empty():
        fail(f"no die outline on {DIE_OUTLINE} in {TOP}")
    outline = db.Region(top.shapes(outline_index)).bbox()
    if outline != die:
        fail(f"die outline {outline} differs from the DEF's {die}")
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype == FILL_DATATYPE and not db.Region(top.begin_shapes_rec(index)).is_empty():
            fail(f"{TOP} already holds fill on {info}")
    log(f"read {source} ({time.time() - started:.0f} s)")

    # Seal ring from the kit, checked against the design
    seal = make_seal_ring(die.width(), die.height(), work, dbu)
    seal_top = seal.top_cell()
    seal_shapes = {}
    for index in seal.layer_indexes():
        info = seal.get_info(index)
        region = db.Region(seal_top.begin_shapes_rec(index))
        if not region.is_empty():
            seal_shapes[(info.layer, info.datatype)] = region.moved(die.left, die.bottom)
    if SEAL_DRAWN not in seal_shapes or SEAL_BOUNDARY not in seal_shapes:
        fail("the seal ring has no EdgeSeal ring or boundary")
    ring = db.Region()
    for key, region in seal_shapes.items():
        if key != SEAL_BOUNDARY:
            ring += region
    ring.merge()
    if not ring.bbox().inside(die):
        fail(f"seal ring {ring.bbox()} leaves the die {die}")

    # The inner edge is stepped at the corners, so the fill boundary follows
    # the ring's innermost hole and not its bounding box. The Passiv ring
    # outside leaves a second hole.
    holes = ring.holes()
    if holes.is_empty():
        fail("the seal ring is not closed")
    inner = db.Region(min(holes.each(), key=lambda polygon: polygon.area()))
    clearance = int(round(SEAL_MARGIN / dbu))
    boundary = inner.sized(-clearance)
    design_extent = db.Box()
    for index in layout.layer_indexes():
        if index != outline_index:
            design_extent += top.bbox_per_layer(index)
    if not (db.Region(design_extent) - boundary).is_empty():
        fail(f"the design {design_extent} reaches into the seal ring, whose inner edge is {inner.bbox()}")
    log(f"seal ring inner edge {inner.bbox()}, design extent {design_extent}")

    reserved_region = db.Region(reserved)

    # Every instance outline keeps out Activ and GatPoly fill. Macros with
    # empty cells inside (the SRAMs' bit cells, which the foundry puts in)
    # also keep metal fill off every layer they draw. Other cells, pads
    # included, get metal fill around their shapes at the rules' spacing.
    outlines = db.Region()
    blocks = {}
    for instance in top.each_inst():
        cell = instance.cell
        if cell.name.startswith("VIA_"):
            continue
        outlines.insert(instance.bbox())
        if any(layout.cell(index).is_empty() for index in cell.called_cells()):
            blocks.setdefault(cell.cell_index(), []).append(instance.bbox())
    layer_keep = {}
    block_densities = []
    store = db.DeepShapeStore()
    for cell_index, boxes in blocks.items():
        cell = layout.cell(cell_index)
        drawn = cell_layers(layout, cell)
        densities = {}
        for layer in ALL_METALS:
            index = layout.find_layer(layer, 0)
            if index is not None and (layer, 0) in drawn:
                shapes = db.Region(cell.begin_shapes_rec(index), store)
                densities[layer] = shapes.area() / cell.bbox().area()
        block_densities += [(item, densities) for item in boxes]
        region = db.Region()
        for item in boxes:
            region.insert(item)
        region = region.sized(int(round(BLOCK_SPACE / dbu)))
        for layer, datatype in drawn:
            if datatype == 0:
                layer_keep[layer] = layer_keep.get(layer, db.Region()) + region
    keep = {}
    for layer in ALL_METALS:
        keep[layer] = (layer_keep.get(layer, db.Region()) + reserved_region).merged()
    feol_keep = (outlines.sized(int(round(FEOL_SPACE / dbu))) + reserved_region).merged()
    log(f"{len(blocks)} macro masters, {outlines.count()} outlines ({time.time() - started:.0f} s)")

    # Fill in tiles, shared out over the workers
    CONTEXT.update(layout=layout, boundary=boundary, feol_keep=feol_keep, keep=keep,
                   blocks=list(blocks.keys()), block_densities=block_densities)
    jobs = [("feol", "feol", tile) for tile in tiles(boundary.bbox(), 5.8, 5.8, dbu)]
    for name in METALS:
        jobs += [("metal", name, tile) for tile in tiles(boundary.bbox(), 5.0, 5.0, dbu)]
    for name in TOP_METALS:
        jobs += [("top_metal", name, tile) for tile in tiles(boundary.bbox(), 8.1, 13.1, dbu)]
    fill_started = time.time()
    with multiprocessing.get_context("fork").Pool(arguments.jobs) as pool:
        results = pool.map(tile_job, jobs, chunksize=4)
    log(f"{len(jobs)} tiles filled in {time.time() - fill_started:.0f} s")

    # Fill cells and their instances in the top cell
    patterns = list(FEOL_PATTERNS)
    for name, (layer, vertical) in METALS.items():
        coarse, fine = metal_patterns(name, layer, vertical)
        patterns += coarse + fine
    for name, layer in TOP_METALS.items():
        patterns.append(top_metal_pattern(name, layer))
    fill_cells = {}
    for name, _, _, shapes in patterns:
        cell = layout.create_cell(name)
        for (layer, datatype), shape in shapes:
            cell.shapes(layout.layer(layer, datatype)).insert(shape)
        fill_cells[name] = cell.cell_index()
    counts = {}
    for _, placed in results:
        for name, x, y in placed:
            top.insert(db.CellInstArray(fill_cells[name], db.Trans(db.Vector(x, y))))
            counts[name] = counts.get(name, 0) + 1
    for cell_name in list(fill_cells):
        if cell_name not in counts:
            layout.delete_cell(fill_cells[cell_name])

    # Fill must keep out of the reserved square and inside the seal ring
    fill_indexes = set(fill_cells.values())
    intruders = sum(1 for instance in top.each_overlapping_inst(reserved)
                    if instance.cell_index in fill_indexes)
    fill_boxes = db.Region()
    for instance in top.each_inst():
        if instance.cell_index in fill_indexes:
            fill_boxes.insert(instance.bbox())
    fill_boxes.merged_semantics = False
    outside = fill_boxes.not_inside(boundary).count()
    if intruders or outside:
        fail(f"{intruders} fill shapes in the reserved square, {outside} outside the seal ring")
    for name in sorted(counts):
        log(f"{name:24s} {counts[name]:9d}")

    # Seal ring into the top cell, without its text notes
    for (layer, datatype), region in seal_shapes.items():
        top.shapes(layout.layer(layer, datatype)).insert(region)

    # No-fill marks over the reserved square, so later fill keeps out too
    for layer in [1, 5] + ALL_METALS:
        top.shapes(layout.layer(layer, NOFILL_DATATYPE)).insert(reserved)

    output = Path(arguments.out)
    partial = output.with_name(output.name + ".partial")
    options = db.SaveLayoutOptions()
    options.write_context_info = False
    layout.write(str(partial), options)
    partial.replace(output)
    log(f"wrote {output} in {time.time() - started:.0f} s")


def check(arguments):
    """Fill inside the seal ring and out of the reserved square, flow's GDS kept."""
    started = time.time()
    for path in (Path(arguments.out), Path(arguments.gds), Path(arguments.floorplan)):
        if not path.is_file():
            fail(f"input {path} is missing")
    def_dbu, _, corner, _ = read_def_floorplan(Path(arguments.floorplan))
    side = int(round(arguments.reserved * def_dbu))
    reserved = db.Box(corner[0] - side, corner[1] - side, corner[0], corner[1])

    finished = db.Layout()
    finished.read(arguments.out)
    top = finished.cell(TOP)
    if top is None or len(finished.top_cells()) != 1:
        fail(f"{arguments.out} must hold the single top cell {TOP}")

    seal_index = finished.find_layer(*SEAL_DRAWN)
    if seal_index is None:
        fail("no seal ring in the finished GDS")
    inside = db.Region(top.shapes(seal_index)).merged().holes()
    if inside.count() != 1:
        fail("the seal ring is not a single closed ring in the top cell")

    problems = 0
    print(f"{'layer':>8s} {'fill shapes':>12s} {'in reserved':>12s} {'outside ring':>13s}")
    for index in finished.layer_indexes():
        info = finished.get_info(index)
        if info.datatype != FILL_DATATYPE:
            continue
        fill = db.Region(top.begin_shapes_rec(index))
        fill.merged_semantics = False
        in_reserved = fill.overlapping(db.Region(reserved)).count()
        outside = fill.not_inside(inside).count()
        problems += in_reserved + outside
        print(f"{info.layer:>5d}/{info.datatype:<2d} {fill.count():12d} {in_reserved:12d} {outside:13d}")

    # Everything of the flow's GDS is still there
    original = db.Layout()
    original.read(arguments.gds)
    for cell in original.each_cell():
        twin = finished.cell(cell.name)
        if twin is None:
            print(f"cell {cell.name} is missing")
            problems += 1
            continue
        for index in original.layer_indexes():
            info = original.get_info(index)
            twin_index = finished.find_layer(info)
            before = cell.shapes(index).size()
            after = 0 if twin_index is None else twin.shapes(twin_index).size()
            if (after != before and cell.name != TOP) or after < before:
                print(f"cell {cell.name} layer {info}: {before} shapes before, {after} after")
                problems += 1
    kept = sum(1 for instance in top.each_inst() if not instance.cell.name.startswith("rdm_fill_"))
    if kept != original.cell(TOP).child_instances():
        print(f"{TOP} has {kept} design instances, the flow's GDS {original.cell(TOP).child_instances()}")
        problems += 1

    if problems:
        fail(f"{problems} problems in {arguments.out}")
    log(f"check passed in {time.time() - started:.0f} s")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True, help="the flow's 6_final.gds")
    parser.add_argument("--def", dest="floorplan", required=True, help="the flow's 6_final.def")
    parser.add_argument("--out", required=True, help="finished GDS")
    parser.add_argument("--reserved", type=float, required=True, help="reserved square edge in um")
    parser.add_argument("--work", default="/tmp/gds_finish", help="folder for the seal ring")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--check", action="store_true", help="check a finished GDS only")
    arguments = parser.parse_args()
    if arguments.check:
        check(arguments)
    else:
        finish(arguments)


if __name__ == "__main__":
    main()
