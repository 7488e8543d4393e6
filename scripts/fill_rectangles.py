#!/usr/bin/env python3
# Fill rectangles for the layout tool

import argparse
import sys
import time
from pathlib import Path

import klayout.db as db


def step(message):
    print(f"fill rectangles: {message}", flush=True)


def fail(message):
    print(f"fill rectangles: FAIL, {message}", flush=True)
    sys.exit(1)


def fill_layers(layer_map):
    # Find the fill datatype of each layer in the platform's layer map
    layers = {}
    for line in layer_map.read_text().splitlines():
        fields = line.split()
        if len(fields) == 4 and fields[1] == "FILL" and fields[2].isdigit() and fields[3].isdigit():
            layers[fields[0]] = (int(fields[2]), int(fields[3]))
    if not layers:
        fail(f"no FILL layer in {layer_map}")
    return layers


def main():
    parser = argparse.ArgumentParser(description="List the fill shapes of a GDS as rectangles by layer.")
    parser.add_argument("--gds", type=Path, required=True, help="fill alone, or the whole layout with its fill")
    parser.add_argument("--top", default="nizwa_tx", help="top cell")
    parser.add_argument("--layer-map", type=Path, required=True, help="the platform's layer map")
    parser.add_argument("--output", type=Path, required=True, help="rectangle list to write")
    options = parser.parse_args()

    # Read the layout
    started = time.time()
    layers = fill_layers(options.layer_map)
    if not options.gds.exists():
        fail(f"{options.gds} does not exist")
    layout = db.Layout()
    step(f"reading {options.gds}")
    try:
        layout.read(str(options.gds))
    except RuntimeError as error:
        fail(f"{options.gds} cannot be read: {error}")
    top = layout.cell(options.top)
    if top is None:
        fail(f"{options.gds} has no cell {options.top}")

    # Merge each fill layer over the hierarchy and cut it into rectangles
    # Fill squares that abut or overlap would otherwise be counted twice.
    per_unit = round(1 / layout.dbu)
    lines = []
    totals = []
    for name, (number, datatype) in layers.items():
        index = layout.find_layer(number, datatype)
        if index is None:
            continue
        region = db.Region(top.begin_shapes_rec(index)).merged()
        count = 0
        for polygon in region.each():
            parts = [polygon] if polygon.is_box() else polygon.decompose_trapezoids(db.Polygon.TD_htrapezoids)
            for part in parts:
                if not part.is_box():
                    fail(f"{name} has a shape that is not made of rectangles near {part.bbox()}")
                box = part.bbox()
                lines.append(f"{name} {box.left} {box.bottom} {box.right} {box.top}")
                count += 1
        area = region.area() / per_unit ** 2
        totals.append((name, count, area))
        step(f"{name}: {count} rectangles, {area:.1f} um2 from {number}/{datatype}")
    if not lines:
        fail(f"{options.gds} has no shape on a fill datatype of {options.layer_map}")

    # Write the list
    options.output.parent.mkdir(parents=True, exist_ok=True)
    with open(options.output, "w") as output:
        output.write(f"# Fill of {options.gds} ({top.name}), rectangles in units of 1/{per_unit} um\n")
        output.write(f"units {per_unit}\n")
        for name, count, area in totals:
            output.write(f"layer {name} {count} {area:.3f}\n")
        output.write("\n".join(lines) + "\n")
    step(f"wrote {len(lines)} rectangles to {options.output} in {time.time() - started:.0f} s")


if __name__ == "__main__":
    main()
