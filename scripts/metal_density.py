#!/usr/bin/env python3
# Metal density

import argparse
import json
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

import klayout.db as db

KLAYOUT_TECH = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.tech/klayout"
LAYER_PROPERTIES = KLAYOUT_TECH / "tech/sg13g2.lyp"
DRC_FOLDER = KLAYOUT_TECH / "tech/drc"
DEFAULT_RULES = DRC_FOLDER / "rule_decks/sg13g2_tech_default.json"
PROCESS_RULES = KLAYOUT_TECH / "python/sg13g2_pycell_lib/sg13g2_tech_mod.json"

# Layers and their density rules
# Metal1 has rules of its own, Metal2 to Metal5 share the Mn values, and only Metal1 to Metal5 have window rules.
LAYERS = (
    ("Metal1", "M1", ("M1_j", "M1_k"), ("M1.j", "M1.k"), True),
    ("Metal2", "M2", ("Mn_j", "Mn_k"), ("M2.j", "M2.k"), True),
    ("Metal3", "M3", ("Mn_j", "Mn_k"), ("M3.j", "M3.k"), True),
    ("Metal4", "M4", ("Mn_j", "Mn_k"), ("M4.j", "M4.k"), True),
    ("Metal5", "M5", ("Mn_j", "Mn_k"), ("M5.j", "M5.k"), True),
    ("TopMetal1", "TM1", ("TM1_c", "TM1_d"), ("TM1.c", "TM1.d"), False),
    ("TopMetal2", "TM2", ("TM2_c", "TM2_d"), ("TM2.c", "TM2.d"), False),
)
AGREEMENT = 0.05


def step(message):
    print(f"metal density: {message}", flush=True)


def fail(message):
    print(f"metal density: FAIL, {message}", flush=True)
    sys.exit(1)


def layer_numbers():
    # Find each layer's GDS numbers by name in the kit's layer properties
    if not LAYER_PROPERTIES.exists():
        fail(f"{LAYER_PROPERTIES} does not exist")
    sources = {}
    for entry in ElementTree.parse(LAYER_PROPERTIES).iter("properties"):
        name, source = entry.findtext("name"), entry.findtext("source")
        found = re.fullmatch(r"(\d+)/(\d+)", source or "")
        if name and found:
            sources[name] = (int(found.group(1)), int(found.group(2)))
    wanted = [f"{layer}.{purpose}" for layer, *_ in LAYERS for purpose in ("drawing", "filler", "slit")]
    missing = [name for name in wanted + ["prBoundary.drawing"] if name not in sources]
    if missing:
        fail(f"no GDS numbers for {' '.join(missing)} in {LAYER_PROPERTIES}")
    return sources


def rule_values():
    # Take the kit's defaults, overridden by its process values as its deck does
    values = {}
    for path in (DEFAULT_RULES, PROCESS_RULES):
        if not path.exists():
            fail(f"{path} does not exist")
        values.update(json.loads(path.read_text()).get("drc_rules", {}))
    keys = [key for *_, limits, _, _ in LAYERS for key in limits] + ["MFil_h_w", "MFil_h", "MFil_k"]
    missing = [key for key in keys if not isinstance(values.get(key), (int, float))]
    if missing:
        fail(f"no value for {' '.join(missing)} in the kit's rule files")
    return values


def window_origins(low, high, size):
    # Step by half a window from the low edge, and end with a window on the high edge
    origins = []
    origin = low
    while origin + size <= high:
        origins.append(origin)
        origin += size // 2
    if not origins or origins[-1] + size < high:
        origins.append(max(low, high - size))
    return origins


def read_kit_run(run_folder):
    # Read the global densities from the deck's log and count its markers by rule
    logs = sorted(run_folder.glob("*_density.log"))
    databases = sorted(run_folder.glob("*_density.lyrdb"))
    if len(logs) != 1 or len(databases) != 1:
        fail(f"the kit's run left {len(logs)} density logs and {len(databases)} marker files in {run_folder}")
    densities = {}
    for name, value in re.findall(r"(\w+)\s+Density % =\s*([\d.]+)%", logs[0].read_text()):
        densities[name] = float(value)
    markers = {}
    for item in ElementTree.parse(databases[0]).iter("item"):
        rule = (item.findtext("category") or "").strip("'")
        markers[rule] = markers.get(rule, 0) + 1
    missing = [layer for layer, *_ in LAYERS if layer not in densities]
    if missing:
        fail(f"the kit's log {logs[0]} gives no density for {' '.join(missing)}")
    return densities, markers


def main():
    parser = argparse.ArgumentParser(description="Measure the metal density of a GDS against the kit's density rules.")
    parser.add_argument("--gds", type=Path, required=True, help="layout to measure")
    parser.add_argument("--top", default=None, help="top cell (the only top cell by default)")
    parser.add_argument("--report", type=Path, required=True, help="table to write")
    parser.add_argument("--kit-run", type=Path, required=True, help="folder for the kit's density run")
    parser.add_argument("--threads", type=int, default=4, help="threads of the kit's run")
    options = parser.parse_args()

    # Read the layout
    if not options.gds.exists():
        fail(f"{options.gds} does not exist")
    sources = layer_numbers()
    rules = rule_values()
    layout = db.Layout()
    step(f"reading {options.gds}")
    try:
        layout.read(str(options.gds))
    except RuntimeError as error:
        fail(f"{options.gds} cannot be read: {error}")
    tops = [cell for cell in layout.top_cells() if options.top in (None, cell.name)]
    if len(tops) != 1:
        fail(f"{len(tops)} top cells match '{options.top}' in {options.gds}")
    top = tops[0]
    to_um = layout.dbu

    # Take the die from the boundary layer, else from the layout's extent
    boundary_layer = layout.find_layer(*sources["prBoundary.drawing"])
    boundary = db.Region(top.begin_shapes_rec(boundary_layer)) if boundary_layer is not None else db.Region()
    die = boundary.bbox() if not boundary.is_empty() else top.bbox()
    die_source = "prBoundary" if not boundary.is_empty() else "the layout's extent"
    if die.empty() or die.area() == 0:
        fail(f"{top.name} has no extent")
    die_area = die.area() * to_um ** 2
    step(f"die {die.width() * to_um:.2f} x {die.height() * to_um:.2f} um from {die_source}, {die_area:.2f} um2")

    # Lay the windows as the kit's window rules do
    size = round(rules["MFil_h_w"] / to_um)
    windows = [db.Box(x, y, min(x + size, die.right), min(y + size, die.top))
               for x in window_origins(die.left, die.right, size) for y in window_origins(die.bottom, die.top, size)]
    step(f"{len(windows)} windows of {rules['MFil_h_w']:.0f} um, stepped by half a window")

    # Measure each layer
    rows = []
    fill_shapes = 0
    for name, short, limit_keys, rule_names, windowed in LAYERS:
        shapes = {}
        for purpose in ("drawing", "filler", "slit"):
            index = layout.find_layer(*sources[f"{name}.{purpose}"])
            shapes[purpose] = db.Region(top.begin_shapes_rec(index)) if index is not None else db.Region()
        metal = (shapes["drawing"] + shapes["filler"]).merged() - shapes["slit"]
        fill_shapes += shapes["filler"].count()
        area = metal.area() * to_um ** 2
        window_densities = []
        for window in windows:
            inside = (metal & db.Region(window)).area() / window.area()
            window_densities.append(100 * inside)
        rows.append({"layer": name, "short": short, "area": area, "density": 100 * area / die_area,
                     "low": 100 * rules[limit_keys[0]], "high": 100 * rules[limit_keys[1]], "rules": rule_names,
                     "windows": window_densities, "windowed": windowed})
        step(f"{name}: {area:.2f} um2, {rows[-1]['density']:.2f}%, windows {min(window_densities):.2f}% to "
             f"{max(window_densities):.2f}%, {shapes['filler'].count()} fill shapes")

    # Run the kit's own density deck as a measurement
    options.kit_run.mkdir(parents=True, exist_ok=True)
    for pattern in ("*_density.log", "*_density.lyrdb", "drc_run_*.log"):
        for old in options.kit_run.glob(pattern):
            old.unlink()
    command = [sys.executable, str(DRC_FOLDER / "run_drc.py"), f"--path={options.gds.resolve()}",
               f"--topcell={top.name}", f"--run_dir={options.kit_run.resolve()}", "--density_only",
               f"--density_thr={options.threads}"]
    step(f"running the kit's density deck in {options.kit_run}")
    with open(options.kit_run / "run_drc.log", "w") as log:
        finished = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)

    # Accept an exit of 1 only where the deck reports violations
    log_text = (options.kit_run / "run_drc.log").read_text()
    if finished.returncode not in (0, 1) or (finished.returncode == 1 and "Violated rules are" not in log_text):
        fail(f"the kit's density deck ended with {finished.returncode}, see {options.kit_run / 'run_drc.log'}")
    kit_densities, markers = read_kit_run(options.kit_run)

    lines = []

    def emit(text=""):
        print(text, flush=True)
        lines.append(text)

    # Tabulate the layers
    window_low, window_high = 100 * rules["MFil_h"], 100 * rules["MFil_k"]
    emit(f"Metal density of {options.gds.name} ({top.name}), die {die.width() * to_um:.2f} x "
         f"{die.height() * to_um:.2f} um from {die_source}")
    emit(f"windows: {len(windows)} of {rules['MFil_h_w']:.0f} x {rules['MFil_h_w']:.0f} um, stepped by "
         f"{rules['MFil_h_w'] / 2:.0f} um, the last on the die's edge; window rules MnFil.h >= {window_low:.0f}% and "
         f"MnFil.k <= {window_high:.0f}% on Metal1 to Metal5")
    emit(f"metal fill: {'none' if fill_shapes == 0 else f'{fill_shapes} shapes'} on the filler datatypes")
    emit()
    emit(f"{'layer':<9}  {'area um2':>10}  {'density':>7}  {'global rule':<26}  {'':<4}  {'window min':>10}  "
         f"{'window max':>10}  {'':<4}  {'kit density':>11}  kit markers")
    disagreements = []
    for row in rows:
        low_rule, high_rule = row["rules"]
        global_rule = f"{low_rule} >= {row['low']:.0f}%, {high_rule} <= {row['high']:.0f}%"
        global_result = "met" if row["low"] <= row["density"] <= row["high"] else "miss"
        lowest, highest = min(row["windows"]), max(row["windows"])
        if row["windowed"]:
            window_result = "met" if window_low <= lowest and highest <= window_high else "miss"
        else:
            window_result = "none"
        kit = kit_densities[row["layer"]]
        if abs(kit - row["density"]) > AGREEMENT:
            disagreements.append(f"{row['layer']} {row['density']:.2f}% against the kit's {kit:.2f}%")
        names = [rule for rule in markers if rule in row["rules"] or rule.startswith(f"{row['short']}Fil.")]
        found = ", ".join(f"{rule} ({markers[rule]})" for rule in sorted(names)) or "none"
        emit(f"{row['layer']:<9}  {row['area']:>10.0f}  {row['density']:>6.2f}%  {global_rule:<26}  "
             f"{global_result:<4}  {lowest:>9.2f}%  {highest:>9.2f}%  {window_result:<4}  {kit:>10.2f}%  {found}")
    other = sorted(rule for rule in markers if not any(rule in row["rules"] or rule.startswith(f"{row['short']}Fil.")
                                                        for row in rows))
    emit()
    emit(f"kit's other markers: {', '.join(f'{rule} ({markers[rule]})' for rule in other) or 'none'}")

    # Refuse figures that the two measurements disagree on
    if disagreements:
        fail(f"global densities disagree by over {AGREEMENT} points: {'; '.join(disagreements)}")

    # Write the report
    options.report.parent.mkdir(parents=True, exist_ok=True)
    options.report.write_text("\n".join(lines) + "\n")
    step(f"wrote {options.report}")


if __name__ == "__main__":
    main()
