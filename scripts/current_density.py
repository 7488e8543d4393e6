#!/usr/bin/env python3
# Current density

import argparse
import csv
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

BUCKET = 5000
SIGNOFF_CORNER = "typ"
SOURCES = {"port": "block pin", "wire": "grid", "via": "grid", "macro": "SRAM pin", "cell": "cell pin"}
OWNERS = ("block pin", "grid", "SRAM pin", "cell pin")


def step(message):
    print(f"current density: {message}", flush=True)


def fail(message):
    print(f"current density: FAIL, {message}", flush=True)
    sys.exit(1)


def read_limits(lef):
    # Take each layer's type and average limit, in LEF order
    if not lef.exists():
        fail(f"{lef} does not exist")
    layers = []
    limits = {}
    others = []
    current = None
    for number, line in enumerate(lef.read_text().splitlines(), 1):
        words = line.split("#")[0].split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) == 2 and current is None:
            current = words[1]
        elif current is None:
            continue
        elif words[0] == "END" and words[1:] == [current]:
            current = None
        elif words[0] == "TYPE":
            layers.append((current, words[1]))
        elif words[0] == "DCCURRENTDENSITY":
            if len(words) != 4 or words[1] != "AVERAGE" or words[3] != ";":
                fail(f"{lef}:{number}: DCCURRENTDENSITY in a form that is not read: {line.strip()}")
            limits[current] = float(words[2])
        elif words[0] == "ACCURRENTDENSITY":
            others.append(f"{current} {' '.join(words[1:3])}")
    if others:
        fail(f"{lef} gives AC limits ({', '.join(others)}), which this check does not judge")
    if not limits:
        fail(f"{lef} gives no DCCURRENTDENSITY")
    return layers, limits


class Shapes:
    # Boxes of one net on one layer, found through a grid of 5 um buckets

    def __init__(self):
        self.boxes = []
        self.buckets = defaultdict(list)

    def add(self, box):
        index = len(self.boxes)
        self.boxes.append(box)
        for column in range(box[0] // BUCKET, box[2] // BUCKET + 1):
            for row in range(box[1] // BUCKET, box[3] // BUCKET + 1):
                self.buckets[(column, row)].append(index)

    def near(self, x0, y0, x1, y1):
        found = set()
        for column in range(min(x0, x1) // BUCKET, max(x0, x1) // BUCKET + 1):
            for row in range(min(y0, y1) // BUCKET, max(y0, y1) // BUCKET + 1):
                found.update(self.buckets.get((column, row), ()))
        return [self.boxes[index] for index in found]

    def at(self, x, y):
        return [box for box in self.near(x, y, x, y) if inside(box, x, y)]


def inside(box, x, y):
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


def read_geometry(path):
    # Read the database side: the supply nets' metal, via arrays and pins, and each signal net's narrowest parts
    if not path.exists():
        fail(f"{path} does not exist")
    units = None
    metal = defaultdict(Shapes)
    arrays = defaultdict(Shapes)
    pins = defaultdict(list)
    signals = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if line.startswith("#"):
            continue
        try:
            if fields[0] == "units":
                units = int(fields[1])
            elif fields[0] in ("metal", "macro", "port"):
                box = tuple(int(value) for value in fields[3:7])
                source = fields[7] if fields[0] == "metal" else fields[0]
                if source not in SOURCES:
                    raise ValueError(source)
                metal[(fields[1], fields[2])].add(box + (source,))
                if fields[0] == "macro":
                    pins[(fields[1], "macro", fields[7])].append((fields[2], box))
                elif fields[0] == "port":
                    pins[(fields[1], "port", f"{fields[7]} {len(pins) + 1}")].append((fields[2], box))
            elif fields[0] == "cut":
                box = tuple(int(value) for value in fields[3:7])
                arrays[(fields[1], fields[2])].add(box + (int(fields[7]), fields[8]))
            elif fields[0] == "signal":
                signals[fields[1]] = (fields[2], int(fields[3]), fields[4], int(fields[5]))
            else:
                raise ValueError(fields[0])
        except (ValueError, IndexError):
            fail(f"{path}:{number}: line not read: {line}")
    if units is None:
        fail(f"{path} gives no database units")
    nets = sorted({net for net, _ in metal})
    if not nets:
        fail(f"{path} holds no supply net")
    step(f"{path}: supply nets {' '.join(nets)}, {len(signals)} routed signal nets")
    return units, nets, metal, arrays, pins, signals


def read_corners(paths):
    # Read each corner's supply, power and net loads
    corners = {}
    for path in paths:
        if not path.exists():
            fail(f"{path} does not exist")
        entry = {"nets": {}}
        for number, line in enumerate(path.read_text().splitlines(), 1):
            fields = line.split("\t")
            if line.startswith("#"):
                continue
            try:
                if fields[0] == "corner":
                    entry["name"] = fields[1]
                elif fields[0] in ("volts", "power_w"):
                    entry[fields[0]] = float(fields[1])
                elif fields[0] == "net":
                    entry["nets"][fields[1]] = (fields[2], float(fields[3]), float(fields[4]))
                else:
                    raise ValueError(fields[0])
            except (ValueError, IndexError):
                fail(f"{path}:{number}: line not read: {line}")
        missing = [key for key in ("name", "volts", "power_w") if key not in entry]
        if missing or not entry["nets"]:
            fail(f"{path} lacks {' '.join(missing) or 'nets'}")
        corners[entry["name"]] = entry
    if SIGNOFF_CORNER not in corners:
        fail(f"no power at the {SIGNOFF_CORNER} corner, which is sign-off's power corner")
    return corners


def read_solve(ir, net):
    # Take the supply and instance powers that sign-off's solve of the net ran with
    script = ir / f"{net}.tcl"
    if not script.exists():
        fail(f"{script} does not exist")
    text = script.read_text()
    volts = re.search(r'^set ::so::volts "([0-9.eE+-]+)"', text, re.MULTILINE)
    watts = re.search(r"^set ::so::watts \[list (.*)\]$", text, re.MULTILINE)
    if not volts or not watts:
        fail(f"{script} gives no supply or instance powers")
    values = re.findall(r'"((?:[^"\\]|\\.)*)" "([0-9.eE+-]+)"', watts.group(1))
    if not values:
        fail(f"{script}: instance powers not read")
    return float(volts.group(1)), {name.replace("\\", ""): float(value) for name, value in values}


def read_segments(path, units):
    if not path.exists():
        fail(f"{path} does not exist")
    rows = []
    with path.open() as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header is None or len(header) != 7 or not header[6].startswith("Current"):
            fail(f"{path}: header not read: {header}")
        for number, row in enumerate(reader, 2):
            try:
                rows.append((row[0], round(float(row[1]) * units), round(float(row[2]) * units),
                             row[3], round(float(row[4]) * units), round(float(row[5]) * units), float(row[6])))
            except (ValueError, IndexError):
                fail(f"{path}:{number}: line not read: {row}")
    if not rows:
        fail(f"{path} holds no segments")
    return rows


def narrowest_section(shapes, x0, y0, x1, y1):
    # Find the narrowest width of the net's metal along a segment, measured across the segment's main direction
    # The segment is cut where a box starts or ends, and the metal is measured in the middle of each piece.
    across = abs(y1 - y0) > abs(x1 - x0)
    found = shapes.near(x0, y0, x1, y1)
    if across:
        x0, y0, x1, y1 = y0, x0, y1, x1
        found = [(box[1], box[0], box[3], box[2]) for box in found]
    low, high = min(x0, x1), max(x0, x1)
    edges = sorted({low, high} | {edge for box in found for edge in (box[0], box[2]) if low < edge < high})
    samples = [(first + second) / 2 for first, second in zip(edges, edges[1:])] or [low]
    narrowest = None
    for along in samples:
        level = y0 if x1 == x0 else y0 + (along - x0) * (y1 - y0) / (x1 - x0)
        spans = sorted((box[1], box[3]) for box in found if box[0] <= along <= box[2])
        width = None
        start = end = None
        for span_low, span_high in spans + [(math.inf, math.inf)]:
            if start is not None and span_low <= end:
                end = max(end, span_high)
                continue
            if start is not None and start <= level <= end:
                width = end - start
                break
            start, end = span_low, span_high
        if width is None:
            return None
        narrowest = width if narrowest is None else min(narrowest, width)
    return narrowest


def nearest_array(arrays, x0, y0, x1, y1, reach):
    # Pick the via array of the cut layer nearest to both ends of a segment
    def distance(box, x, y):
        return math.hypot(max(box[0] - x, 0, x - box[2]), max(box[1] - y, 0, y - box[3]))

    found = arrays.near(min(x0, x1) - reach, min(y0, y1) - reach, max(x0, x1) + reach, max(y0, y1) + reach)
    scored = [(distance(box, x0, y0) + distance(box, x1, y1), box) for box in found]
    scored = [entry for entry in scored if entry[0] <= reach]
    return min(scored)[1] if scored else None


def place(x, y, unit):
    return f"({x / unit:.2f}, {y / unit:.2f})"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", type=Path, required=True)
    parser.add_argument("--geometry", type=Path, required=True)
    parser.add_argument("--ir", type=Path, required=True)
    parser.add_argument("--corners", type=Path, nargs="+", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--layout", default="the final database")
    parser.add_argument("--report", type=Path)
    parser.add_argument("--busiest", type=int, default=10)
    parser.add_argument("--reach", type=float, default=10.0)
    arguments = parser.parse_args()

    report = []
    say = report.append
    over = []

    # Read the limits, the layout's geometry and the corners
    layers, limits = read_limits(arguments.lef)
    kinds = dict(layers)
    order = [name for name, kind in layers if kind in ("ROUTING", "CUT")]
    without = [name for name in order if name not in limits]
    step(f"limits from {arguments.lef}: " + ", ".join(f"{name} {value:g}" for name, value in limits.items())
         + (f"; none for {', '.join(without)}" if without else ""))
    unit, supplies, metal, arrays, pins, signals = read_geometry(arguments.geometry)
    reach = round(arguments.reach * unit)
    corners = read_corners(arguments.corners)

    # Scale sign-off's currents to the corner that draws the most
    # Current goes with power over supply, but the scale is the ratio of the powers, which is the larger.
    typical = corners[SIGNOFF_CORNER]
    worst = max(corners.values(), key=lambda entry: entry["power_w"] / entry["volts"])
    scale = worst["power_w"] / typical["power_w"]
    current_ratio = (worst["power_w"] / worst["volts"]) / (typical["power_w"] / typical["volts"])
    step(f"the {worst['name']} corner draws the most current, scale {scale:.3f}")
    say(f"Current density of {arguments.top}")
    say("")
    say(f"Segment currents are sign-off's, from {arguments.ir}, and widths and cuts are those of {arguments.layout}.")
    say("Limits are the technology LEF's average current densities (DCCURRENTDENSITY AVERAGE), in mA per um of width")
    say("on metal and mA per cut on vias: " + ", ".join(f"{name} {value:g}" for name, value in limits.items()) + ".")
    if without:
        say(f"The LEF gives no limit for {', '.join(without)}.")
    say("The LEF gives no RMS or peak limit (ACCURRENTDENSITY) on any layer, so neither is judged.")
    say("")
    say("Power at each corner, with sign-off's workload activity and typical parasitics")
    say(f"{'corner':8} {'supply V':>9} {'power mW':>9} {'current mA':>11}")
    for name in ("slow", "typ", "fast"):
        if name in corners:
            entry = corners[name]
            say(f"{name:8} {entry['volts']:9.2f} {1000 * entry['power_w']:9.3f} "
                f"{1000 * entry['power_w'] / entry['volts']:11.3f}")
    say(f"The {worst['name']} corner draws the most current. Sign-off's currents, solved at its {SIGNOFF_CORNER} "
        f"power, are scaled by the power ratio {scale:.3f}, above the current ratio {current_ratio:.3f}.")
    solved = {net: sum(read_solve(arguments.ir, net)[1].values()) for net in supplies}
    say("Sign-off's solve took its instance powers, " + ", ".join(
        f"{1000 * watts:.3f} mW on {net}" for net, watts in solved.items()) + f", from its own {SIGNOFF_CORNER} run.")

    # Judge every segment of each supply net
    worst_share = {}
    unjudged = defaultdict(int)
    pin_currents = {}
    drawn = {}
    for net in supplies:
        volts, powers = read_solve(arguments.ir, net)
        if abs(volts - typical["volts"]) > 1e-6:
            fail(f"sign-off solved {net} at {volts} V, not at the {SIGNOFF_CORNER} corner's {typical['volts']} V")
        path = arguments.ir / f"{net}.current.csv"
        rows = read_segments(path, unit)
        step(f"{net}: {len(rows)} segments from {path}")

        def judge(key, amperes, capacity, where):
            share = 1000 * amperes * scale / capacity
            entry = worst_share.setdefault((net,) + key, [0, -1.0, 0.0, 0.0, ""])
            entry[0] += 1
            if share > entry[1]:
                entry[1:] = [share, 1000 * amperes * scale, capacity, where]
            if share > 1.0:
                over.append(f"{net} {' '.join(key)} {1000 * amperes * scale:.4f} mA against {capacity:.3f} mA at {where}")

        # Take each wire piece's width from the metal under it
        array_segments = defaultdict(list)
        for layer0, x0, y0, layer1, x1, y1, amperes in rows:
            for layer in (layer0, layer1):
                if kinds.get(layer) != "ROUTING":
                    fail(f"{net}: a segment on {layer}, which is not a routing layer of the LEF")
            if layer0 != layer1:
                low, high = sorted((order.index(layer0), order.index(layer1)))
                if high - low != 2:
                    fail(f"{net}: a segment from {layer0} to {layer1} crosses more than one cut layer")
                cut_layer = order[low + 1]
                # The solve merges nodes that lie closer than its node pitch, so a via segment's ends can sit some
                # um away from the cuts that they stand for.
                array = nearest_array(arrays[(net, cut_layer)], x0, y0, x1, y1, reach)
                if array is None:
                    fail(f"{net}: no {cut_layer} via of the net within {arguments.reach:g} um of the segment "
                         f"{place(x0, y0, unit)} to {place(x1, y1, unit)}")
                array_segments[array].append((cut_layer, amperes, x0, y0))
                continue
            shapes = metal[(net, layer0)]
            width = narrowest_section(shapes, x0, y0, x1, y1)
            if width is None:
                fail(f"{net}: no {layer0} of the net under the segment {place(x0, y0, unit)} to {place(x1, y1, unit)}")
            if layer0 not in limits:
                unjudged[layer0] += 1
                continue

            # Name the metal by its owner at the segment's ends, a pin where either end is off the grid's own shapes
            ends = []
            for x, y in ((x0, y0), (x1, y1)):
                found = {SOURCES[box[4]] for box in shapes.at(x, y)}
                ends.append(min((OWNERS.index(name) for name in found), default=OWNERS.index("grid")))
            owner = OWNERS[max(ends)]
            judge((layer0, f"wire in {owner}"), amperes, limits[layer0] * width / unit,
                  f"{width / unit:.2f} um wide at {place(x0, y0, unit)}")

        # Share each via array's current over its cuts
        # Where the solve split an array into several segments, the cuts behind each are not in the file, so
        # each segment is taken on one cut.
        for array, segments in array_segments.items():
            count, name = array[4], array[5]
            if len(segments) > 1:
                count, name = 1, f"{name}, split"
            for cut_layer, amperes, x0, y0 in segments:
                if cut_layer not in limits:
                    unjudged[cut_layer] += 1
                    continue
                judge((cut_layer, name), amperes, limits[cut_layer] * count,
                      f"{count} cut{'s' if count > 1 else ''} at {place(x0, y0, unit)}")
        for (array_net, cut_layer), shapes in arrays.items():
            missed = [box for box in shapes.boxes if array_net == net and box not in array_segments]
            if missed:
                fail(f"{net}: {len(missed)} {cut_layer} via arrays have no segment in the solve, such as "
                     f"{missed[0][5]} at {place(missed[0][0], missed[0][1], unit)}")

        # Add up the current through each block pin and SRAM pin
        # A pin's current is that of the segments with one end on the pin and the other off it.
        owners = defaultdict(Shapes)
        for (pin_net, kind, owner), boxes in pins.items():
            if pin_net == net:
                pin_currents[(net, kind, owner)] = 0.0
                for layer, box in boxes:
                    owners[layer].add(box + ((kind, owner),))
        for layer0, x0, y0, layer1, x1, y1, amperes in rows:
            ends = []
            for layer, x, y in ((layer0, x0, y0), (layer1, x1, y1)):
                found = owners[layer].at(x, y) if layer in owners else []
                ends.append(found[0][4] if found else None)
            if ends[0] != ends[1]:
                for end in ends:
                    if end is not None:
                        pin_currents[(net,) + end] += amperes
        expected = sum(powers.values()) / volts
        total = sum(value for (pin_net, kind, _), value in pin_currents.items() if pin_net == net and kind == "port")
        step(f"{net}: block pins carry {1000 * total:.3f} mA against {1000 * expected:.3f} mA from sign-off's "
             f"instance powers at {volts} V")
        if abs(total - expected) > 0.02 * expected:
            fail(f"{net}: the block pins' currents add up to {1000 * total:.3f} mA, not the {1000 * expected:.3f} mA "
                 "that sign-off's instance powers draw")
        for (pin_net, kind, owner) in pin_currents:
            if pin_net == net and kind == "macro":
                instance = owner.split("/")[0]
                drawn[instance] = powers.get(instance, 0.0) / volts

    # Judge the straps fed from one end
    # Sign-off feeds each block pin along its whole length, so no current runs along a strap in its solve. Fed
    # from one end, a strap would carry its whole current.
    for (net, kind, owner), amperes in pin_currents.items():
        if kind != "port":
            continue
        layer, box = pins[(net, kind, owner)][0]
        width = min(box[2] - box[0], box[3] - box[1])
        if layer not in limits:
            fail(f"{net}: block pin on {layer}, which has no limit in the LEF")
        capacity = limits[layer] * width / unit
        key = (net, layer, "block pin fed from one end")
        entry = worst_share.setdefault(key, [0, -1.0, 0.0, 0.0, ""])
        entry[0] += 1
        share = 1000 * amperes * scale / capacity
        if share > entry[1]:
            entry[1:] = [share, 1000 * amperes * scale, capacity,
                         f"{width / unit:.2f} um wide at x {(box[0] + box[2]) / 2 / unit:.2f}"]
        if share > 1.0:
            over.append(f"{net} {layer} block pin {1000 * amperes * scale:.4f} mA against {capacity:.3f} mA")

    # Report the supply grid
    say("")
    say(f"Supply grid at the {worst['name']} corner, the worst segment of each layer and via type")
    say(f"{'net':4} {'layer':9} {'kind':44} {'segments':>8} {'mA':>8} {'limit mA':>8} {'share':>7}  where")
    for key in sorted(worst_share, key=lambda key: (key[0], order.index(key[1]), key[2])):
        count, share, current, capacity, where = worst_share[key]
        say(f"{key[0]:4} {key[1]:9} {key[2]:44} {count:8} {current:8.4f} {capacity:8.3f} {100 * share:6.2f}%  {where}")
    for layer, count in sorted(unjudged.items()):
        say(f"{count} segments on {layer} are not judged, because the LEF gives that layer no limit.")
    say("A wire's width is the narrowest cross-section of the net's metal along it, cell and SRAM pins included.")
    say("A segment in a cell pin runs in the cell's own metal, from where the solve feeds the cell to the rail.")
    say("Where the solve split a via array into several segments, the cuts behind each are not in its file, so")
    say("each such segment is taken on one cut. Sign-off feeds the block pins along their whole length, so its")
    say("solve gives no current along a strap, and each strap's whole current is also judged as if fed from one end.")
    grid_worst = max(worst_share.items(), key=lambda item: item[1][1])
    step(f"supply grid: worst share {100 * grid_worst[1][1]:.2f}%, {' '.join(grid_worst[0])}")

    # Report the pins
    say("")
    say(f"Block pin currents, sign-off's {SIGNOFF_CORNER} solve and scaled to the {worst['name']} corner")
    say(f"{'net':4} {'pin':8} {'layer':9} {'x um':>17} {'y um':>17} {'mA':>8} {'scaled mA':>9}")
    for (net, kind, owner), amperes in sorted(pin_currents.items(), key=lambda item: (
            item[0][0], pins[item[0]][0][1][0])):
        if kind == "port":
            layer, box = pins[(net, kind, owner)][0]
            say(f"{net:4} {owner.split()[0]:8} {layer:9} {box[0] / unit:8.2f}-{box[2] / unit:8.2f} "
                f"{box[1] / unit:8.2f}-{box[3] / unit:8.2f} {1000 * amperes:8.4f} {1000 * amperes * scale:9.4f}")
    if drawn:
        say("")
        say("SRAM supply pins, current through the segments that reach each pin, sign-off's solve and scaled")
        say(f"{'net':4} {'pin':34} {'mA':>8} {'scaled mA':>9} {'SRAM draws mA':>13}")
        for (net, kind, owner), amperes in sorted(pin_currents.items()):
            if kind == "macro":
                instance = owner.split("/")[0]
                say(f"{net:4} {owner:34} {1000 * amperes:8.4f} {1000 * amperes * scale:9.4f} "
                    f"{1000 * drawn[instance]:13.4f}")
        say("An SRAM's pin shapes also carry grid current from one stripe to the next, and the solve joins the")
        say("SRAM's pins of one net inside it, so a pin's figure can exceed what the SRAM draws.")

    # Judge the signal nets
    # A net's average current is the charge of its load on each rising edge, C V times half its toggle rate, at
    # the corner that gives the most. The whole of it is put on the net's narrowest wire and on its via with the
    # fewest cuts.
    judged = []
    missing = []
    for net, (wire_layer, wire_width, via_layer, via_cuts) in signals.items():
        loads = [(corner, corner["nets"].get(net)) for corner in corners.values()]
        if any(load is None for _, load in loads):
            missing.append(net)
            continue
        amperes, corner, farads = max((load[2] * corner["volts"] * load[1] / 2, corner["name"], load[2])
                                      for corner, load in loads)
        kind, toggle = loads[0][1][0], loads[0][1][1]
        capacities = []
        for layer, size, capacity, text in (
                (wire_layer, wire_width, limits.get(wire_layer, 0.0) * wire_width / unit,
                 f"{wire_layer} {wire_width / unit:.2f} um"),
                (via_layer, via_cuts, limits.get(via_layer, 0.0) * via_cuts,
                 f"{via_layer} {via_cuts} cut{'s' if via_cuts > 1 else ''}")):
            if size > 0:
                if layer not in limits:
                    fail(f"{net}: routed on {layer}, which has no limit in the LEF")
                capacities.append((capacity, text))
        if not capacities:
            fail(f"{net} is routed without a wire or a via")
        capacity, narrowest = min(capacities)
        share = 1000 * amperes / capacity
        judged.append((share, net, kind, toggle, farads, 1000 * amperes, corner, narrowest, capacity))
        if share > 1.0:
            over.append(f"{net} {1000 * amperes:.4f} mA on {narrowest} against {capacity:.3f} mA")
    if missing:
        fail(f"{len(missing)} routed nets have no load or toggle rate at some corner, such as {missing[0]}")
    clocks = sorted((entry for entry in judged if entry[2] == "clock"), reverse=True)
    if not clocks:
        fail("no clock net among the routed nets")
    busiest = sorted((entry for entry in judged if entry[2] == "data"), key=lambda entry: -entry[3])
    signal_worst = max(judged)
    step(f"signal nets: {len(judged)} judged, worst share {100 * signal_worst[0]:.2f}% on {signal_worst[1]}")
    say("")
    say(f"Signal nets, average current on the narrowest wire or via: {len(judged)} routed nets, {len(clocks)} of them")
    say(f"clock nets. The worst clock nets and the data nets that toggle most are listed.")
    say(f"{'net':34} {'kind':5} {'toggles/us':>10} {'pF':>7} {'mA':>7} {'corner':6} {'narrowest':16} "
        f"{'limit mA':>8} {'share':>7}")
    for share, net, kind, toggle, farads, current, corner, narrowest, capacity in (
            clocks[:arguments.busiest] + busiest[:arguments.busiest]):
        say(f"{net[:34]:34} {kind:5} {toggle / 1e6:10.2f} {farads * 1e12:7.4f} {current:7.4f} {corner:6} "
            f"{narrowest:16} {capacity:8.3f} {100 * share:6.2f}%")
    by_layer = {}
    for entry in judged:
        layer = entry[7].split()[0]
        if entry[0] > by_layer.get(layer, (-1,))[0]:
            by_layer[layer] = entry
    say("Worst signal net by the layer of its narrowest wire or via:")
    for layer in sorted(by_layer, key=order.index):
        entry = by_layer[layer]
        say(f"  {layer:9} {100 * entry[0]:6.2f}%  {entry[1]} ({entry[2]}, {entry[7]})")

    # Close the report
    say("")
    say(f"Worst share of the limit: supply grid {100 * grid_worst[1][1]:.2f}% ({' '.join(grid_worst[0])}), "
        f"signal nets {100 * signal_worst[0]:.2f}% ({signal_worst[1]}).")
    for line in over:
        say(f"current density: OVER, {line}")
    verdict = "PASS"
    if over:
        verdict = f"FAIL, {len(over)} segment{' is' if len(over) == 1 else 's are'} over the limit"
    say(f"current density: {verdict}")
    if arguments.report:
        arguments.report.parent.mkdir(parents=True, exist_ok=True)
        arguments.report.write_text("\n".join(report) + "\n")
    print("\n".join(report), flush=True)
    sys.exit(1 if over else 0)


if __name__ == "__main__":
    main()
