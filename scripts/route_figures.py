#!/usr/bin/env python3
# Signal wiring figures of a DEF

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

parser = argparse.ArgumentParser(description="wire length by layer and vias by cut layer of the signal nets in a DEF")
parser.add_argument("defs", nargs="+", help="one or more DEF files; with two, the second is compared with the first")
parser.add_argument("--report", help="table to write")
args = parser.parse_args()


def fail(message):
    print(f"route figures: FAIL, {message}")
    sys.exit(1)


def figures(path):
    # Read the NETS section: wire length per routing layer in um, and vias per cut layer
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    section = re.search(r"^NETS (\d+) ;(.*?)^END NETS", text, re.M | re.S)
    if not units or not section:
        fail(f"{path} has no UNITS or NETS section")
    scale = float(units.group(1))
    via_layers = {}
    for name, cut in re.findall(r"^\s*- (\S+) .*?\+ LAYERS \S+ (\S+) \S+", text, re.M):
        via_layers[name] = cut
    length = Counter()
    vias = Counter()
    nets = 0
    for entry in section.group(2).split(";\n"):
        if not entry.strip().startswith("-"):
            continue
        nets += 1
        for statement in re.split(r"\+ ROUTED|\bNEW\b", entry)[1:]:
            tokens = statement.split()
            layer = tokens[0]
            points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", statement)
            previous = None
            for x, y in points:
                if previous is None:
                    point = (int(x), int(y))
                else:
                    point = (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y))
                    length[layer] += (abs(point[0] - previous[0]) + abs(point[1] - previous[1])) / scale
                previous = point
            after = statement.rsplit(")", 1)[-1].split()
            if after and after[0] not in ("RECT", "VIRTUAL"):
                name = after[0]
                match = re.match(r"(Via\d|TopVia\d)_", name)
                cut = match.group(1) if match else via_layers.get(name)
                if cut is None:
                    fail(f"{path}: via {name} names no cut layer")
                vias[cut] += 1
    if not nets:
        fail(f"{path} has no nets")
    return nets, length, vias


results = [(path, *figures(path)) for path in args.defs]
layers = sorted({layer for _, _, length, _ in results for layer in length})
cuts = sorted({cut for _, _, _, vias in results for cut in vias})
lines = ["Signal wiring: " + "; ".join(f"{path} ({nets} nets)" for path, nets, _, _ in results), ""]
header = f"{'layer':<12}" + "".join(f"{'file ' + str(index + 1):>16}" for index in range(len(results)))
if len(results) == 2:
    header += f"{'change':>12}"
lines.append(header)
for layer in layers:
    values = [length[layer] for _, _, length, _ in results]
    line = f"{layer + ' um':<12}" + "".join(f"{value:>16.1f}" for value in values)
    if len(values) == 2:
        line += f"{values[1] - values[0]:>+12.1f}"
    lines.append(line)
for cut in cuts:
    values = [vias[cut] for _, _, _, vias in results]
    line = f"{cut + ' vias':<12}" + "".join(f"{value:>16d}" for value in values)
    if len(values) == 2:
        line += f"{values[1] - values[0]:>+12d}"
    lines.append(line)
totals = [sum(length.values()) for _, _, length, _ in results]
line = f"{'total m':<12}" + "".join(f"{value / 1e6:>16.6f}" for value in totals)
if len(totals) == 2:
    line += f"{(totals[1] - totals[0]) / 1e6:>+12.6f}"
lines.append(line)
via_totals = [sum(vias.values()) for _, _, _, vias in results]
line = f"{'vias':<12}" + "".join(f"{value:>16d}" for value in via_totals)
if len(via_totals) == 2:
    line += f"{via_totals[1] - via_totals[0]:>+12d}"
lines.append(line)
print("\n".join(lines))
if args.report:
    Path(args.report).write_text("\n".join(lines) + "\n")
