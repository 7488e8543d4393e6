#!/usr/bin/env python3
# GDS fill

import json
import multiprocessing
import os
import sys
import time

import klayout.db as db

design = os.environ["GDS_TOP"]
in_file = os.environ["FILL_IN"]
out_file = os.environ["GDS_OUT"]
shapes_gds = os.environ["FILL_SHAPES_GDS"]
shapes_text = os.environ["FILL_SHAPES_TEXT"]
report_file = os.environ["FILL_REPORT"]
rule_files = os.environ["FILL_RULES"].split()
macro_names = set(os.environ.get("FILL_MACROS", "").split())
boundary_layer = tuple(int(number) for number in os.environ["FILL_BOUNDARY"].split("/"))
front_end_layers = [tuple(int(number) for number in entry.split("/")) for entry in os.environ["FILL_FRONT_END"].split()]
threads = max(1, int(os.environ.get("THREADS", "1")))
started = time.time()

# Density rules of the kit by layer
# Each layer names its global minimum and maximum and, where it has them, its window rules. The density
# counts extra datatypes (Activ's mask) and subtracts slits, as the kit's density deck does.
DENSITY_RULES = {
    "Activ": {"global": ("AFil.g", "AFil_g", "AFil.g1", "AFil_g1"), "window": ("AFil.g2", "AFil_g2", "AFil.g3", "AFil_g3", "AFil_g_w"),
              "extra": [20], "slit": None},
    "GatPoly": {"global": ("GFil.g", "GFil_g", None, None), "window": None, "extra": [], "slit": None},
    "Metal1": {"global": ("M1.j", "M1_j", "M1.k", "M1_k"), "window": ("M1Fil.h", "MFil_h", "M1Fil.k", "MFil_k", "MFil_h_w"),
               "extra": [], "slit": 24},
    "TopMetal1": {"global": ("TM1.c", "TM1_c", "TM1.d", "TM1_d"), "window": None, "extra": [], "slit": 24},
}
for number in range(2, 6):
    DENSITY_RULES[f"Metal{number}"] = {
        "global": (f"M{number}.j", "Mn_j", f"M{number}.k", "Mn_k"),
        "window": (f"M{number}Fil.h", "MFil_h", f"M{number}Fil.k", "MFil_k", "MFil_h_w"),
        "extra": [], "slit": 24}
PIN_DATATYPE = 2
NOFILL_DATATYPE = 23


def step(message):
    print(f"gds fill: {message} ({time.time() - started:.0f} s)", flush=True)


def fail(message):
    print(f"gds fill: FAIL, {message}", flush=True)
    sys.exit(1)


def parse_layers(text):
    # Read one line per layer: name, drawn and filler layer, box sizes, space, clearance and edge distance
    layers = []
    for line in text.strip().splitlines():
        fields = line.split()
        if len(fields) < 6:
            fail(f"cannot read the fill layer entry '{line}'")
        name, drawn, filler, space, clearance, edge = fields[0], fields[1], fields[2], *map(float, fields[3:6])
        boxes = []
        for size in fields[6:]:
            width, height = (float(value) for value in size.split("x"))
            boxes.append((width, height))
        if name not in DENSITY_RULES:
            fail(f"no density rules known for layer {name}")
        layers.append({"name": name, "drawn": tuple(int(n) for n in drawn.split("/")),
                       "filler": tuple(int(n) for n in filler.split("/")), "boxes": boxes,
                       "space": space, "clearance": clearance, "edge": edge})
    return layers


def rule_values():
    # Take the kit's defaults, overridden by its process values
    values = {}
    for path in rule_files:
        if not os.path.exists(path):
            fail(f"{path} does not exist")
        with open(path) as handle:
            values.update(json.load(handle).get("drc_rules", {}))
    return values


def window_origins(low, high, size):
    # Step by half a window from the low edge, and end with a window on the high edge
    origins = []
    origin = low
    while origin + size <= high:
        origins.append(origin)
        origin += size / 2
    if not origins:
        return [low]
    if origins[-1] + size < high:
        origins.append(high - size)
    return origins


def to_dbu(value):
    # Keep every fill coordinate on the kit's 5 nm grid
    dbu_value = int(round(value / layout.dbu))
    if dbu_value % 5:
        fail(f"{value} um is off the 5 nm grid")
    return dbu_value


def region_of(layer, datatype, area):
    # Collect a layer through the whole hierarchy, where it overlaps an area
    index = layout.find_layer(layer, datatype)
    if index is None:
        return db.Region()
    return db.Region(top.begin_shapes_rec_overlapping(index, area))


def fill_tile(task):
    # Fill one layer in one tile and measure it there, in a process of its own
    # Tiles split the die, so their areas add up, and boxes in neighbouring tiles keep the space because
    # every box's footprint stays inside its own tile.
    entry, tile = task
    name = entry["name"]
    layer, datatype = entry["drawn"]
    rules = DENSITY_RULES[name]
    begun = time.time()
    space = to_dbu(entry["space"])
    half_space = space // 2
    clearance = to_dbu(entry["clearance"])
    edge = to_dbu(entry["edge"])
    area = tile.enlarged(clearance + space, clearance + space)

    # Merge the layer as the density deck counts it
    drawn = region_of(layer, datatype, area) + region_of(*entry["filler"], area)
    for extra in rules["extra"]:
        drawn += region_of(layer, extra, area)
    drawn.merge()
    material = drawn - region_of(layer, rules["slit"], area) if rules["slit"] is not None else drawn
    before = material.area(tile)
    windows_before = [material.area(window & tile) if window.overlaps(tile) else 0 for window in windows]

    boxes = []
    if entry["boxes"]:
        # Keep clear of drawn shapes, pins, no-fill areas and the outlines that the layer may not cross
        # Every box grows by half the space, so boxes of one pass and of later passes keep the space.
        blocked = drawn + region_of(layer, PIN_DATATYPE, area) + region_of(layer, NOFILL_DATATYPE, area)
        if entry["front_end"]:
            blocked += cell_outlines.interacting(db.Region(area))
            for front_end in front_end_layers:
                index = layout.find_layer(*front_end)
                if index is not None:
                    blocked += db.Region(top.shapes(index))
        else:
            blocked += macro_outlines.get((layer, datatype), db.Region())
        room = db.Region(die.enlarged(-(edge - half_space), -(edge - half_space)) & tile)
        room -= blocked.sized(clearance - half_space, clearance - half_space, 4)

        # Fill the room pass by pass, largest box first
        # Each pass repeats with new pattern origins on what is left, so narrow strips between cell rails and
        # wires are filled too.
        scratch = db.Layout()
        scratch.dbu = layout.dbu
        scratch_top = scratch.create_cell("fill")
        scratch_layer = scratch.layer(*entry["filler"])
        for width_um, height_um in entry["boxes"]:
            width, height = to_dbu(width_um), to_dbu(height_um)
            box_cell = scratch.create_cell(f"box_{width}_{height}")
            box_cell.shapes(scratch_layer).insert(db.Box(0, 0, width, height))
            footprint = db.Box(-half_space, -half_space, width + half_space, height + half_space)
            scratch_top.fill_region_multi(room, box_cell.cell_index(), footprint, db.Vector(width + space, 0),
                                          db.Vector(0, height + space), db.Vector(0, 0), None)
            placed = db.Region()
            for instance in list(scratch_top.each_inst()):
                if instance.cell_index != box_cell.cell_index():
                    continue
                for array_member in instance.cell_inst.each_trans():
                    box = db.Box(0, 0, width, height).transformed(array_member)
                    boxes.append((box.left, box.bottom, box.right, box.top))
                    placed.insert(box.enlarged(half_space, half_space))
            room -= placed
    return {"name": name, "before": before, "windows_before": windows_before, "boxes": boxes,
            "seconds": time.time() - begun}


def partial_name(path):
    # Write each file beside its target and rename it, so that a hard-linked copy of a build is never written through
    return os.path.join(os.path.dirname(path), "partial_" + os.path.basename(path))


def box_area_in(boxes, window):
    # Sum the part of each box inside a window
    total = 0
    for left, bottom, right, top_edge in boxes:
        width = min(right, window.right) - max(left, window.left)
        height = min(top_edge, window.top) - max(bottom, window.bottom)
        if width > 0 and height > 0:
            total += width * height
    return total


# Read the merged layout
layers = parse_layers(os.environ["FILL_LAYERS"])
rules = rule_values()
step(f"reading {in_file}")
layout = db.Layout()
layout.read(in_file)
top = layout.cell(design)
if top is None:
    fail(f"{in_file} has no cell {design}")

# Take the die from the top cell's boundary
boundary_index = layout.find_layer(*boundary_layer)
if boundary_index is None or top.shapes(boundary_index).is_empty():
    fail(f"the top cell has no die boundary on {boundary_layer[0]}/{boundary_layer[1]}")
die = next(top.shapes(boundary_index).each()).bbox()
extent = top.bbox()
if extent != die:
    fail(f"the layout's extent {extent} differs from the die {die}, so the kit's density would not count the die")
die_area = die.area()

# Find cell outlines and macro outlines by layer
# Every placed cell has a boundary shape, vias have none. A macro keeps fill off each layer that it draws on.
cell_outlines = db.Region()
macro_outlines = {}
for instance in top.each_inst():
    cell = instance.cell
    if cell.bbox_per_layer(boundary_index).empty():
        continue
    cell_outlines.insert(instance.bbox())
    if cell.name in macro_names:
        for index in layout.layer_indexes():
            if not cell.bbox_per_layer(index).empty():
                info = layout.get_info(index)
                macro_outlines.setdefault((info.layer, info.datatype), db.Region()).insert(instance.bbox())
step(f"die {die.width() * layout.dbu:.2f} x {die.height() * layout.dbu:.2f} um, {cell_outlines.count()} cell outlines, "
     f"macros {' '.join(sorted(macro_names)) or 'none'}")
for entry in layers:
    entry["front_end"] = entry["drawn"] in front_end_layers
    entry["weight"] = db.Region(top.begin_shapes_rec(layout.layer(*entry["drawn"]))).count() * (1 + len(entry["boxes"]))

# Windows as the density deck places them
window_size = to_dbu(rules["MFil_h_w"])
windows = [db.Box(x, y, x + min(window_size, die.width()), y + min(window_size, die.height()))
           for x in window_origins(die.left, die.right, window_size)
           for y in window_origins(die.bottom, die.top, window_size)]
if rules["AFil_g_w"] != rules["MFil_h_w"]:
    fail("the Activ and metal density windows differ in size")

# Fill every layer tile by tile, one process per thread
# The densest layers go first, so that the last tasks are short.
tile_size = to_dbu(float(os.environ["FILL_TILE"]))
tiles = [db.Box(x, y, min(x + tile_size, die.right), min(y + tile_size, die.top))
         for x in range(die.left, die.right, tile_size) for y in range(die.bottom, die.top, tile_size)]
step(f"filling {' '.join(entry['name'] for entry in layers)} in {len(tiles)} tiles on {threads} threads")
existing = sum(not top.shapes(layout.layer(*entry["filler"])).is_empty() for entry in layers)
if existing:
    fail(f"{in_file} already holds fill on {existing} layers")
tasks = [(entry, tile) for entry in layers for tile in tiles]
tasks.sort(key=lambda task: -task[0]["weight"])
results = {entry["name"]: {"before": 0, "windows_before": [0] * len(windows), "boxes": [], "seconds": 0, "tiles": 0}
           for entry in layers}
context = multiprocessing.get_context("fork")
with context.Pool(threads) as pool:
    for part in pool.imap_unordered(fill_tile, tasks):
        result = results[part["name"]]
        result["before"] += part["before"]
        result["windows_before"] = [total + value for total, value in zip(result["windows_before"], part["windows_before"])]
        result["boxes"] += part["boxes"]
        result["seconds"] += part["seconds"]
        result["tiles"] += 1
        if result["tiles"] == len(tiles):
            step(f"{part['name']}: {len(result['boxes'])} boxes, {result['seconds']:.0f} s of work")

# Add the fill to the top cell and to the fill-only layout
fill_layout = db.Layout()
fill_layout.dbu = layout.dbu
fill_top = fill_layout.create_cell(design)
text_lines = [f"# fill rectangles of {design} in um: layer x1 y1 x2 y2"]
for entry in layers:
    boxes = results[entry["name"]]["boxes"]
    target = top.shapes(layout.layer(*entry["filler"]))
    copy = fill_top.shapes(fill_layout.layer(*entry["filler"]))
    for left, bottom, right, top_edge in boxes:
        box = db.Box(left, bottom, right, top_edge)
        target.insert(box)
        copy.insert(box)
        text_lines.append(f"{entry['name']} {left * layout.dbu:.3f} {bottom * layout.dbu:.3f} "
                          f"{right * layout.dbu:.3f} {top_edge * layout.dbu:.3f}")

# Check the fill against the die and the grid
for entry in layers:
    for left, bottom, right, top_edge in results[entry["name"]]["boxes"]:
        if any(value % 5 for value in (left, bottom, right, top_edge)):
            fail(f"{entry['name']} box at {left} {bottom} is off the 5 nm grid")
if top.bbox() != die:
    fail("the fill reaches outside the die")

# Report density before and after, and hold each layer to the kit's rules
lines = [f"Fill of {os.path.basename(out_file)} ({design}), die {die.width() * layout.dbu:.2f} x {die.height() * layout.dbu:.2f} um, "
         f"{len(windows)} windows of {window_size * layout.dbu:.0f} um",
         "",
         f"{'layer':10} {'boxes':>8} {'fill um2':>10} {'before':>8} {'after':>8}  {'global rule':28} {'window min':>10} "
         f"{'window max':>10}  {'window rule':24} result"]
misses = []
for entry in layers:
    result = results[entry["name"]]
    boxes = result["boxes"]
    fill_area = sum((right - left) * (top_edge - bottom) for left, bottom, right, top_edge in boxes)
    before = result["before"] / die_area
    after = (result["before"] + fill_area) / die_area
    low_name, low_key, high_name, high_key = DENSITY_RULES[entry["name"]]["global"]
    low = rules[low_key]
    high = rules[high_key] if high_key else None
    global_text = f"{low_name} >= {low:.0%}" + (f", {high_name} <= {high:.0%}" if high is not None else "")
    layer_misses = []
    if after < low:
        layer_misses.append(f"{low_name} {after:.2%}")
    if high is not None and after > high:
        layer_misses.append(f"{high_name} {after:.2%}")
    window_text, window_low, window_high = "none", "", ""
    window_rule = DENSITY_RULES[entry["name"]]["window"]
    if window_rule:
        window_min_name, window_min_key, window_max_name, window_max_key, _ = window_rule
        densities = []
        for window, area in zip(windows, result["windows_before"]):
            densities.append((area + box_area_in(boxes, window)) / window.area())
        window_low, window_high = f"{min(densities):.2%}", f"{max(densities):.2%}"
        window_text = f"{window_min_name} >= {rules[window_min_key]:.0%}, {window_max_name} <= {rules[window_max_key]:.0%}"
        if min(densities) < rules[window_min_key]:
            layer_misses.append(f"{window_min_name} {min(densities):.2%}")
        if max(densities) > rules[window_max_key]:
            layer_misses.append(f"{window_max_name} {max(densities):.2%}")
    misses += [f"{entry['name']} {miss}" for miss in layer_misses]
    lines.append(f"{entry['name']:10} {len(boxes):8d} {fill_area * layout.dbu ** 2:10.0f} {before:8.2%} {after:8.2%}  "
                 f"{global_text:28} {window_low:>10} {window_high:>10}  {window_text:24} "
                 f"{'miss' if layer_misses else 'met'}")
lines.append("")
lines.append(f"fill: {sum(len(result['boxes']) for result in results.values())} boxes in {time.time() - started:.0f} s "
             f"on {threads} threads")
report = "\n".join(lines) + "\n"
print(report, flush=True)
os.makedirs(os.path.dirname(os.path.abspath(report_file)), exist_ok=True)
with open(report_file, "w") as handle:
    handle.write(report)

# Write the filled layout, the fill-only layout and the rectangles
for path, writer in ((out_file, layout.write), (shapes_gds, fill_layout.write)):
    writer(partial_name(path))
    os.replace(partial_name(path), path)
    step(f"wrote {path}, {os.path.getsize(path) / 1e6:.1f} MB")
with open(partial_name(shapes_text), "w") as handle:
    handle.write("\n".join(text_lines) + "\n")
os.replace(partial_name(shapes_text), shapes_text)
step(f"wrote {shapes_text}")

if misses:
    fail(f"density missed: {', '.join(misses)}")
step("PASS, every layer meets its density rules")
