#!/usr/bin/env python3
# Layer XOR of two layouts

import argparse
import collections
import multiprocessing
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from concurrent.futures import ProcessPoolExecutor
from pathlib import Path

import klayout.db as db

METALS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2")
VIAS = ("Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2")
LISTED_INSTANCES = 10
LAYOUTS = None


def step(message):
    print(f"gds xor: {message}", flush=True)


def fail(message):
    print(f"gds xor: FAIL, {message}", flush=True)
    sys.exit(1)


def layer_names(properties, layer_map):
    # Name every layer and datatype from the kit's layer properties
    if not properties.exists():
        fail(f"{properties} does not exist")
    try:
        root = ElementTree.parse(properties).getroot()
    except ElementTree.ParseError as error:
        fail(f"{properties} cannot be read: {error}")
    names = {}
    for entry in root.iter("properties"):
        name = (entry.findtext("name") or "").strip()
        match = re.fullmatch(r"\s*(\d+)/(\d+)(@\d+)?\s*", entry.findtext("source") or "")
        if match and name:
            names[(int(match[1]), int(match[2]))] = name
    if not names:
        fail(f"{properties} names no layer")

    # Check the metal and via numbers of the flow's layer map against them
    if not layer_map.exists():
        fail(f"{layer_map} does not exist")
    checked = 0
    for line in layer_map.read_text().splitlines():
        fields = line.split()
        if len(fields) != 4 or not fields[2].isdigit() or not fields[3].isdigit() or fields[0] not in METALS + VIAS:
            continue
        key = (int(fields[2]), int(fields[3]))
        if names.get(key, "").split(".")[0] != fields[0]:
            fail(f"{layer_map} puts {fields[0]} {fields[1]} on {key[0]}/{key[1]}, "
                 f"which {properties} calls {names.get(key, 'nothing')}")
        checked += 1
    if checked == 0:
        fail(f"{layer_map} holds no metal or via layer")
    step(f"{len(names)} layers named by {properties.name}, {checked} metal and via entries of {layer_map.name} agree")
    return names


def layer_class(name):
    layer = name.split(".")[0]
    if layer in METALS:
        return "metal"
    if layer in VIAS:
        return "via"
    if layer == "TEXT":
        return "text"
    return "base"


def read_layout(path, top_name):
    if not path.is_file():
        fail(f"{path} does not exist")
    layout = db.Layout()
    started = time.time()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        fail(f"{path} cannot be read: {error}")
    top = layout.cell(top_name)
    if top is None:
        fail(f"{path} has no cell {top_name}")
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [top_name]:
        fail(f"{path} has the top cells {', '.join(tops)}, not {top_name} alone")
    step(f"read {path}: {layout.cells()} cells, {len(layout.layer_indexes())} layers in {time.time() - started:.1f} s")
    return layout, top


def layer_index(layout, key):
    index = layout.find_layer(*key)
    return layout.layer(*key) if index is None else index


def has_texts(layout, index):
    return any(next(cell.shapes(index).each(db.Shapes.STexts), None) is not None for cell in layout.each_cell())


def text_marks(texts):
    return texts.polygons(1, "text")


def compare_layer(key):
    # XOR one layer in deep mode
    # A region drops texts, so each text becomes a small box that carries its string, and the boxes are
    # compared both ways with the string as a constraint.
    started = time.time()
    old, old_top, new, new_top = LAYOUTS
    store = db.DeepShapeStore()
    store.threads = 1
    old_index = layer_index(old, key)
    new_index = layer_index(new, key)
    old_region = db.Region(old_top.begin_shapes_rec(old_index), store)
    new_region = db.Region(new_top.begin_shapes_rec(new_index), store)
    difference = old_region ^ new_region
    old_texts = db.Texts()
    new_texts = db.Texts()
    text_changes = 0
    if has_texts(old, old_index) or has_texts(new, new_index):
        old_texts = db.Texts(old_top.begin_shapes_rec(old_index), store)
        new_texts = db.Texts(new_top.begin_shapes_rec(new_index), store)
        same_string = db.Region.SamePropertiesConstraint
        text_changes = (text_marks(old_texts).not_(text_marks(new_texts), same_string).count()
                        + text_marks(new_texts).not_(text_marks(old_texts), same_string).count())
    return {
        "key": key,
        "old": old_region.count() + old_texts.count(),
        "new": new_region.count() + new_texts.count(),
        "xor": difference.count() + text_changes,
        "area": difference.area() * new.dbu ** 2,
        "time": time.time() - started,
    }


def placements(layout, top, base_indexes):
    # List the top's instances of cells that hold a base layer, one entry per array member
    holds_base = {}
    found = collections.Counter()
    for instance in top.each_inst():
        cell = instance.cell
        if cell.cell_index() not in holds_base:
            holds_base[cell.cell_index()] = any(not cell.bbox(index).empty() for index in base_indexes)
        if not holds_base[cell.cell_index()]:
            continue
        for trans in instance.cell_inst.each_cplx_trans():
            found[(cell.name, trans.to_s(False, layout.dbu))] += 1
    return found


def main():
    parser = argparse.ArgumentParser(description="Compare two layouts layer by layer and fail on a base-layer change.")
    parser.add_argument("--old", type=Path, required=True, help="the layout before the change")
    parser.add_argument("--new", type=Path, required=True, help="the layout after the change")
    parser.add_argument("--top", default="nizwa_tx", help="top cell")
    parser.add_argument("--layer-properties", type=Path, required=True, help="the kit's layer properties (.lyp)")
    parser.add_argument("--layer-map", type=Path, required=True, help="the flow platform's layer map")
    parser.add_argument("--threads", type=int, default=int(os.environ.get("THREADS", "4")))
    parser.add_argument("--report", type=Path, required=True, help="table to write")
    options = parser.parse_args()
    started = time.time()

    # Read the layer names and both layouts
    names = layer_names(options.layer_properties, options.layer_map)
    for path in (options.old, options.new):
        if not path.is_file():
            fail(f"{path} does not exist")
    old, old_top = read_layout(options.old, options.top)
    new, new_top = read_layout(options.new, options.top)
    if old.dbu != new.dbu:
        fail(f"database units differ: {old.dbu} um against {new.dbu} um")
    keys = sorted({(info.layer, info.datatype) for layout in (old, new) for info in layout.layer_infos()})
    unnamed = [f"{layer}/{datatype}" for layer, datatype in keys if (layer, datatype) not in names]
    if unnamed:
        fail(f"layers not in {options.layer_properties.name}: {', '.join(unnamed)}")
    if not keys:
        fail("neither layout holds a layer")

    # XOR the layers, one process per thread
    # The processes are forked after both layouts are read, so they share them.
    global LAYOUTS
    LAYOUTS = (old, old_top, new, new_top)
    rows = []
    try:
        with ProcessPoolExecutor(options.threads, mp_context=multiprocessing.get_context("fork")) as pool:
            for row in pool.map(compare_layer, keys):
                row["name"] = names[row["key"]]
                row["kind"] = layer_class(row["name"])
                rows.append(row)
                verdict = "same" if row["xor"] == 0 else ("DIFFERS" if row["kind"] == "base" else "changed")
                step(f"{row['key'][0]}/{row['key'][1]} {row['name']} ({row['kind']}): {row['old']} and {row['new']} "
                     f"shapes, {row['xor']} in the XOR, {verdict} ({row['time']:.1f} s)")
    except Exception as error:
        fail(f"the XOR stopped after {len(rows)} of {len(keys)} layers: {error!r}")

    # Compare the placements of every cell that holds a base layer
    base_keys = [row["key"] for row in rows if row["kind"] == "base"]
    old_placed = placements(old, old_top, [old.find_layer(*key) for key in base_keys if old.find_layer(*key) is not None])
    new_placed = placements(new, new_top, [new.find_layer(*key) for key in base_keys if new.find_layer(*key) is not None])
    only_old = sorted((old_placed - new_placed).elements())
    only_new = sorted((new_placed - old_placed).elements())
    step(f"{sum(old_placed.values())} and {sum(new_placed.values())} placed cells with base layers, "
         f"{len(only_old)} only in the old layout, {len(only_new)} only in the new")
    instance_lines = [f"only in {options.old}: {cell} {trans}" for cell, trans in only_old[:LISTED_INSTANCES]]
    instance_lines += [f"only in {options.new}: {cell} {trans}" for cell, trans in only_new[:LISTED_INSTANCES]]
    for line in instance_lines:
        step(line)

    # Write the table
    base_changed = [row for row in rows if row["kind"] == "base" and row["xor"]]
    upper_changed = [row for row in rows if row["kind"] != "base" and row["xor"]]
    upper_same = [row for row in rows if row["kind"] != "base" and not row["xor"]]
    lines = [
        f"Layer XOR of {options.new} against {options.old}, top cell {options.top}",
        "",
        f"{'layer':<8} {'name':<22} {'class':<6} {'old shapes':>11} {'new shapes':>11} {'XOR shapes':>11} "
        f"{'XOR um2':>12}  result",
    ]
    for row in rows:
        verdict = "same" if row["xor"] == 0 else ("FAIL" if row["kind"] == "base" else "changed")
        lines.append(f"{row['key'][0]:>3}/{row['key'][1]:<4} {row['name']:<22} {row['kind']:<6} {row['old']:>11} "
                     f"{row['new']:>11} {row['xor']:>11} {row['area']:>12.3f}  {verdict}")
    lines += [
        "",
        f"Base layers: {len(base_keys)} compared, {len(base_changed)} differ"
        + (f" ({', '.join(row['name'] for row in base_changed)})" if base_changed else ""),
        f"Changed metal, via and text layers: "
        + (", ".join(f"{row['name']} {row['key'][0]}/{row['key'][1]} ({row['xor']} shapes)" for row in upper_changed)
           or "none"),
        f"Unchanged metal, via and text layers: "
        + (", ".join(f"{row['name']} {row['key'][0]}/{row['key'][1]}" for row in upper_same) or "none"),
        f"Placed cells with base layers: {sum(old_placed.values())} old, {sum(new_placed.values())} new, "
        f"{len(only_old) + len(only_new)} differ",
    ]
    lines += instance_lines
    failures = []
    if base_changed:
        failures.append("base layers differ: " + ", ".join(f"{row['name']} {row['key'][0]}/{row['key'][1]} "
                                                            f"({row['xor']} shapes)" for row in base_changed))
    if only_old or only_new:
        failures.append(f"placements differ: {len(only_old)} only in the old layout, {len(only_new)} only in the new")
    verdict = f"FAIL, {'; '.join(failures)}" if failures else \
        f"PASS, base layers and placements equal, {len(upper_changed)} metal, via and text layers changed"
    lines += ["", f"Result: {verdict}", f"Run time: {time.time() - started:.0f} s on {options.threads} threads"]
    options.report.parent.mkdir(parents=True, exist_ok=True)
    options.report.write_text("\n".join(lines) + "\n")
    step(f"wrote {options.report}")

    # Report the verdict
    for row in upper_changed:
        step(f"changed {row['name']} {row['key'][0]}/{row['key'][1]}: {row['xor']} shapes in the XOR, "
             f"{row['old']} and {row['new']} shapes")
    for row in base_changed:
        step(f"FAIL base layer {row['name']} {row['key'][0]}/{row['key'][1]} differs: {row['xor']} shapes in the XOR, "
             f"{row['area']:.3f} um2")
    step(f"{verdict} in {time.time() - started:.0f} s")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
