#!/usr/bin/env python3
# Glitch noise table

import argparse
import heapq
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from stated_figures import StatedError, read_stated  # noqa: E402

CATEGORIES = ["clock", "reset", "reset tree", "first stage", "scan_en", "test_mode", "sram", "tied reset"]
SUPPLY = {"slow": 1.08, "fast": 1.32}


def fail(message):
    print(f"noise: FAIL, {message}")
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


# Read the glitch-sensitive nets with their drivers and receivers
def read_nets(path):
    nets = {}
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "net" and len(fields) == 5:
                nets[fields[2]] = {"category": fields[1], "driver": fields[3], "driver_cell": fields[4], "loads": []}
            elif fields[0] == "load" and len(fields) == 5 and fields[1] in nets:
                nets[fields[1]]["loads"].append((fields[2], fields[3], fields[4]))
            else:
                fail(f"{path} line {number} cannot be read: {line.strip()}")
    return nets


# Read the limits and tie cells' holding resistances that scripts/noise_limit.py wrote
def read_limits(path):
    if not os.path.exists(path):
        fail(f"{path} does not exist")
    limits = {}
    holds = {}
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "limit" and len(fields) == 7:
                _, cell, pin, corner, low, high, stage = fields
                limits[(cell, pin, corner)] = None if low == "-" else (float(low) / 1000, float(high) / 1000, stage)
            elif fields[0] == "hold" and len(fields) == 6 and fields[4] in ("low", "high"):
                _, cell, pin, corner, level, resistance = fields
                holds[(cell, pin, corner)] = (level, float(resistance))
            else:
                fail(f"{path} line {number} cannot be read: {line.strip()}")
    return limits, holds


def pin_limit(limits, cell, pin, corner):
    if cell == "port":
        return port_limit(limits, corner)
    for key in ((cell, pin, corner), (cell, re.sub(r"\[\d+\]$", "[*]", pin), corner)):
        if key in limits:
            return limits[key]
    fail(f"no limit for {cell} {pin} at {corner} in the limit table; make noise-limits simulates new receivers")


# Limit at an output port
# The receiver is outside the macro, so the least limit of any standard cell input in the table stands in.
def port_limit(limits, corner):
    cells = [value for (cell, _, key), value in limits.items() if key == corner and value and cell.startswith("sg13g2_")]
    if not cells:
        fail(f"no standard cell limit at {corner} to stand in for an output port's receiver")
    return (min(value[0] for value in cells), min(value[1] for value in cells), "least cell input")


# Read the holding resistance of each cell output from its Liberty view
# The resistance is the least-squares slope of cell delay against load at the smallest input transition, the
# largest over the output's arcs: cell_fall for the pull-down that holds a low net, cell_rise for the pull-up.
def read_liberty(paths, wanted):
    resistances = {}
    for path in paths:
        if not os.path.exists(path):
            fail(f"{path} does not exist")
        with open(path) as handle:
            text = handle.read()
        unit = re.search(r"capacitive_load_unit\s*\(\s*([0-9.]+)\s*,\s*(\w+)\s*\)", text)
        if unit is None or unit.group(2).lower() != "pf" or not re.search(r'time_unit\s*:\s*"1ns"', text):
            fail(f"{path} is not in ns and pF")
        load_unit = float(unit.group(1))
        templates = {}
        for template in re.finditer(r"lu_table_template\s*\(\s*(\w+)\s*\)\s*\{([^}]*)\}", text):
            templates[template.group(1)] = re.findall(r"variable_\d\s*:\s*(\w+)", template.group(2))
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            if name not in wanted:
                continue
            body = group_body(text, match.end() - 1)
            for pin_match in re.finditer(r"\bpin\s*\(\s*\"?([A-Za-z0-9_\[\]]+)\"?\s*\)\s*\{", body):
                pin_body = group_body(body, pin_match.end() - 1)
                if not re.search(r'direction\s*:\s*"?output"?', pin_body):
                    continue
                for edge, table in (("rise", "cell_rise"), ("fall", "cell_fall")):
                    for table_match in re.finditer(rf"\b{table}\s*\(\s*(\w+)\s*\)\s*\{{", pin_body):
                        if templates.get(table_match.group(1), [None, None])[1] != "total_output_net_capacitance":
                            fail(f"{path}: {name} {table} does not take the load as its second index")
                        slope = table_slope(group_body(pin_body, table_match.end() - 1)) / load_unit
                        key = (name, pin_match.group(1), edge)
                        resistances[key] = max(resistances.get(key, 0.0), slope * 1000.0)
    return resistances


def group_body(text, start):
    depth = 0
    for position in range(start, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[start + 1:position]
    fail("unbalanced braces in a Liberty group")


def table_slope(body):
    loads = re.search(r'index_2\s*\(\s*"([^"]*)"', body)
    values = re.search(r"values\s*\((.*?)\)\s*;", body, re.S)
    if loads is None or values is None:
        fail("a Liberty delay table without index_2 or values")
    loads = [float(value) for value in loads.group(1).split(",")]
    rows = re.findall(r'"([^"]*)"', values.group(1))
    delays = [float(value) for value in rows[0].split(",")]
    mean_load = sum(loads) / len(loads)
    mean_delay = sum(delays) / len(delays)
    numerator = sum((load - mean_load) * (delay - mean_delay) for load, delay in zip(loads, delays))
    denominator = sum((load - mean_load) ** 2 for load in loads)
    return numerator / denominator


# Read one extraction
# Every line must be one of the standard's forms. For each listed net the section gives its total, its
# couplings with the far node, the resistor tree and the driver's node.
def read_spef(path, listed):
    if not os.path.exists(path):
        fail(f"{path} does not exist")
    names = {}
    pin_nets = {}
    sections = {}
    couplings = []
    unit = None
    state = "header"
    net = None
    record = None
    with open(path) as handle:
        for number, raw in enumerate(handle, start=1):
            line = raw.strip()
            if not line or line.startswith("//"):
                continue
            tokens = line.split()
            keyword = tokens[0]
            if keyword == "*C_UNIT":
                unit = float(tokens[1]) * {"PF": 1e3, "FF": 1.0}.get(tokens[2].upper(), math.nan)
            elif keyword == "*NAME_MAP":
                state = "names"
            elif keyword == "*PORTS":
                state = "ports"
            elif keyword == "*D_NET" and len(tokens) == 3:
                net = plain(names.get(tokens[1], tokens[1]))
                state = "net"
                record = None
                if net in listed:
                    record = {"total": float(tokens[2]), "ground": 0.0, "couplings": [], "resistors": [],
                              "driver": None}
                    sections[net] = record
            elif keyword in ("*CONN", "*CAP", "*RES") and state in ("net", "conn", "cap", "res"):
                state = keyword[1:].lower()
            elif keyword == "*END" and state in ("net", "conn", "cap", "res"):
                state = "between"
            elif state == "names" and len(tokens) == 2 and keyword.startswith("*"):
                names[keyword] = tokens[1]
            elif state == "ports" and len(tokens) >= 2 and tokens[1] in ("I", "O", "B"):
                continue
            elif state == "conn" and keyword in ("*I", "*P") and len(tokens) >= 3:
                pin_nets[tokens[1]] = net
                if record is not None and ((keyword == "*I" and tokens[2] == "O") or
                                           (keyword == "*P" and tokens[2] == "I")):
                    record["driver"] = tokens[1]
            elif state == "cap" and len(tokens) == 3 and tokens[0].isdigit():
                if record is not None:
                    record["ground"] += float(tokens[2])
            elif state == "cap" and len(tokens) == 4 and tokens[0].isdigit():
                couplings.append((net, tokens[1], tokens[2], float(tokens[3])))
            elif state == "res" and len(tokens) == 4 and tokens[0].isdigit():
                if record is not None:
                    record["resistors"].append((tokens[1], tokens[2], float(tokens[3])))
            elif state == "header" and keyword.startswith("*"):
                continue
            else:
                fail(f"{path} line {number} cannot be read: {line[:120]}")
    if unit is None or math.isnan(unit):
        fail(f"{path} has no *C_UNIT in pF or fF")
    missing = sorted(set(listed) - set(sections))
    if missing:
        fail(f"{path} holds no section for {len(missing)} listed nets, such as {missing[0]}")

    # Resolve each coupling's far node to its net
    # A node is NET:N inside a net or an instance or port pin, which belongs to the net that its *CONN lists.
    def node_net(node):
        if node in pin_nets:
            return pin_nets[node]
        head, _, tail = node.rpartition(":")
        if head and tail.isdigit():
            return plain(names.get(head, head))
        fail(f"{path}: coupling node {node} belongs to no net")

    own = {}
    foreign = {}
    internal = 0
    for owner, first, second, value in couplings:
        first_net, second_net = node_net(first), node_net(second)
        if first_net == owner and second_net == owner:
            # A capacitance between two nodes of one net couples it to nothing, so it leaves the net's total
            if owner in sections:
                sections[owner]["total"] -= value
                internal += 1
            continue
        if first_net == owner:
            near, far, far_net = first, second, second_net
        elif second_net == owner:
            near, far, far_net = second, first, first_net
        else:
            fail(f"{path}: coupling {first} {second} listed under {owner}, which owns neither node")
        if owner in sections:
            own.setdefault(owner, []).append((far_net, near, far, value))
        if far_net in sections:
            foreign.setdefault(far_net, []).append((owner, far, near, value))

    # Count a coupling listed under both nets once, and add any listed only under the other net
    added = 0
    for name, record in sections.items():
        listed_here = {}
        for far_net, near, far, value in own.get(name, []):
            key = (far_net, near, far, round(value, 12))
            listed_here[key] = listed_here.get(key, 0) + 1
            record["couplings"].append((far_net, value * unit))
        for far_net, near, far, value in foreign.get(name, []):
            key = (far_net, near, far, round(value, 12))
            if listed_here.get(key, 0):
                listed_here[key] -= 1
            else:
                record["couplings"].append((far_net, value * unit))
                record["total"] += value
                added += 1
        record["total"] *= unit
        record["ground"] *= unit
        coupled = sum(value for _, value in record["couplings"])
        if abs(record["ground"] + coupled - record["total"]) > 1e-3 * max(record["total"], 1e-3) + 1e-6:
            fail(f"{path}: {name} totals {record['total']:.4f} fF, but its capacitances add to "
                 f"{record['ground'] + coupled:.4f} fF")
    return sections, added, internal


# Largest resistance from the driver to any node of the net
def wire_resistance(record):
    if not record["resistors"]:
        return 0.0
    graph = {}
    for first, second, value in record["resistors"]:
        graph.setdefault(first, []).append((second, value))
        graph.setdefault(second, []).append((first, value))
    start = record["driver"]
    if start not in graph:
        fail(f"the driver node {start} is not on the net's resistors")
    distance = {start: 0.0}
    queue = [(0.0, start)]
    while queue:
        length, node = heapq.heappop(queue)
        if length > distance[node]:
            continue
        for neighbour, value in graph[node]:
            if length + value < distance.get(neighbour, math.inf):
                distance[neighbour] = length + value
                heapq.heappush(queue, (length + value, neighbour))
    return max(distance.values())


def read_slews(path):
    if not os.path.exists(path):
        fail(f"{path} does not exist")
    slews = {}
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                fail(f"{path} line {number} cannot be read: {line.strip()}")
            slews[fields[0]] = (float(fields[1]), float(fields[2]))
    return slews


def read_driving_cell(paths):
    for path in paths:
        if not os.path.exists(path):
            fail(f"{path} does not exist")
        with open(path) as handle:
            match = re.search(r"set_driving_cell\s+-lib_cell\s+(\S+)\s+-pin\s+(\S+)", handle.read())
        if match:
            return match.group(1), match.group(2)
    fail(f"no set_driving_cell in {' '.join(paths)}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--slews", required=True, help="fastest driver slews at the fast corner")
    parser.add_argument("--spef-slow", required=True)
    parser.add_argument("--spef-fast", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--liberty-slow", nargs="+", required=True)
    parser.add_argument("--liberty-fast", nargs="+", required=True)
    parser.add_argument("--sdc", nargs="+", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--rows", help="every row again, tab-separated, for other scripts")
    parser.add_argument("--stated", required=True, help="the levels' stated figures (scripts/stated_figures.txt)")
    parser.add_argument("--stated-over", nargs=2, type=int, metavar=("SLOW", "FAST"),
                        help="nets over at slow and fast to hold to instead of the stated file's")
    arguments = parser.parse_args()
    try:
        stated = read_stated(arguments.stated, arguments.top)
    except StatedError as error:
        fail(str(error))
    held = {"slow": stated["noise_over_slow"], "fast": stated["noise_over_fast"]}
    if arguments.stated_over:
        held = dict(zip(("slow", "fast"), arguments.stated_over))

    nets = read_nets(arguments.nets)
    counts = {category: 0 for category in CATEGORIES}
    for record in nets.values():
        if record["category"] not in counts:
            fail(f"unknown category {record['category']} in {arguments.nets}")
        counts[record["category"]] += 1
    for category, count in counts.items():
        if count == 0:
            fail(f"no net in the category {category} in {arguments.nets}")
    print(f"noise: {len(nets)} nets from {arguments.nets}: "
          + ", ".join(f"{category} {count}" for category, count in counts.items()))
    limits, holds = read_limits(arguments.limits)
    slews = read_slews(arguments.slews)
    port_cell, port_pin = read_driving_cell(arguments.sdc)

    rows = []
    failures = []
    unmatched_total = 0
    for corner, spef, liberty in (("slow", arguments.spef_slow, arguments.liberty_slow),
                                  ("fast", arguments.spef_fast, arguments.liberty_fast)):
        supply = SUPPLY[corner]
        print(f"noise: reading {spef}", flush=True)
        sections, added, internal = read_spef(spef, nets)
        unmatched_total += added
        wanted = {net["driver_cell"] for net in nets.values()} | {port_cell}
        resistances = read_liberty(liberty, wanted)
        for name, net in nets.items():
            record = sections[name]
            total = record["total"]
            coupled = float(sum(value for _, value in record["couplings"]))
            share = coupled / total if total > 0 else 0.0
            bound = supply * share

            # Least limit over the receivers, for a net held low and held high
            receivers = []
            for inst, pin, cell in net["loads"]:
                limit = pin_limit(limits, cell, pin, corner)
                if limit is not None:
                    receivers.append((limit, f"{cell}/{pin}"))
            if not receivers:
                fail(f"{name} has no receiving input with a limit")
            low = min(receivers, key=lambda item: item[0][0])
            high = min(receivers, key=lambda item: item[0][1])
            levels = {"low": (low[0][0], low[1]), "high": (high[0][1], high[1])}

            # A tie cell's net is only ever at the level that it holds
            cell = net["driver_cell"]
            output = net["driver"].rsplit("/", 1)[-1]
            tie = holds.get((cell, output, corner))
            if tie:
                levels = {tie[0]: levels[tie[0]]}

            # First-order figure for each held level whose limit the bound exceeds
            # V = Vdd * (R Cc / t) * (1 - exp(-t / (R C))) for each aggressor, summed over the aggressors that
            # switch the same way: rising against a net held low, falling against a net held high.
            figures = {}
            details = {}
            for level, (limit, receiver) in levels.items():
                if bound <= limit:
                    figures[level] = (bound, "bound")
                    details[level] = ""
                    continue
                if cell == "port":
                    cell, output = port_cell, port_pin
                edge = "fall" if level == "low" else "rise"
                if tie:
                    driver_resistance = tie[1]
                elif (cell, output, edge) in resistances:
                    driver_resistance = resistances[(cell, output, edge)]
                else:
                    fail(f"{name}: no Liberty delay arc of {cell}/{output} at {corner} for its holding resistance")
                resistance = driver_resistance + wire_resistance(record)
                time_constant = resistance * total * 1e-15
                aggressors = {}
                for far_net, value in record["couplings"]:
                    aggressors[far_net] = aggressors.get(far_net, 0.0) + value
                figure = 0.0
                strongest = (0.0, "-")
                quiet = 0
                for far_net, value in aggressors.items():
                    if far_net not in slews:
                        fail(f"{name}: aggressor {far_net} has no driver slew at the fast corner")
                    if min(slews[far_net]) <= 0:
                        quiet += 1
                        continue
                    ramp = slews[far_net][0 if level == "low" else 1] * 1e-9
                    charge = value * 1e-15
                    term = supply * (resistance * charge / ramp) * (1 - math.exp(-ramp / time_constant))
                    figure += term
                    if term > strongest[0]:
                        strongest = (term, far_net)
                figures[level] = (figure, "first-order")
                details[level] = (f"held {level}: R {resistance / 1000:.2f} kohm ({cell} {driver_resistance / 1000:.2f}), "
                                  f"RC {time_constant * 1e12:.0f} ps, {len(aggressors) - quiet} switching aggressors "
                                  f"and {quiet} constant, largest {strongest[1]} with "
                                  f"{aggressors.get(strongest[1], 0.0):.2f} fF giving {strongest[0] * 1000:.0f} mV")

            # Judge the held level with the least margin
            level = min(figures, key=lambda key: levels[key][0] - figures[key][0])
            figure, kind = figures[level]
            limit, receiver = levels[level]
            status = "ok" if figure <= limit else "OVER"
            row = {"category": net["category"], "net": name, "corner": corner, "total": total, "coupled": coupled,
                   "share": share, "bound": bound, "limit": limit, "receiver": receiver, "level": level,
                   "figure": figure, "kind": kind, "margin": limit - figure, "status": status,
                   "detail": details[level]}
            rows.append(row)
            if status != "ok":
                failures.append(row)
        print(f"noise: {corner}: {sum(1 for row in rows if row['corner'] == corner)} nets, "
              f"{sum(1 for row in rows if row['corner'] == corner and row['kind'] == 'first-order')} with a "
              f"first-order figure, {added} couplings listed only under the other net, {internal} within one net left "
              "out", flush=True)

    # Write the report
    def line(row):
        return (f"{row['category']:<12} {row['corner']:<5} {row['net'][:44]:<44} {row['total']:8.2f} "
                f"{row['coupled']:8.2f} {row['share'] * 100:6.1f} {row['bound'] * 1000:6.0f} "
                f"{row['limit'] * 1000:6.0f} {row['level']:<4} {row['figure'] * 1000:6.0f} {row['kind']:<11} "
                f"{row['margin'] * 1000:6.0f} {row['status']:<4} {row['receiver']}")

    heading = (f"{'category':<12} {'corner':<5} {'net':<44} {'C fF':>8} {'Cc fF':>8} {'share%':>6} {'bound':>6} "
               f"{'limit':>6} {'held':<4} {'figure':>6} {'kind':<11} {'margin':>6} {'stat':<4} least receiver")
    os.makedirs(os.path.dirname(os.path.abspath(arguments.report)), exist_ok=True)
    with open(arguments.report, "w") as handle:
        handle.write(f"Glitch noise of {arguments.top}, from {arguments.spef_slow} and {arguments.spef_fast}\n\n")
        handle.write("Share is the couplings over the net's total capacitance in the extraction without fill, with\n"
                     "receiver pin capacitance left out. The bound is supply times share (1.08 V slow, 1.32 V fast),\n"
                     "a true upper bound for a quiet victim with no holding driver. Where the bound exceeds the\n"
                     "limit, the figure is first-order: V = Vdd * (R*Cc/t) * (1 - exp(-t/(R*C))) summed over the\n"
                     "aggressors switching the same way, with R the driver's holding resistance from its Liberty\n"
                     "view at the corner plus the largest wire resistance from the driver, C the net's total, Cc\n"
                     "each aggressor's coupling and t its driver's fastest slew at the fast corner with the\n"
                     "extracted couplings. Limits come from the limit table; held low is judged against a rising\n"
                     "glitch and held high against a falling one, and each row shows the held level with the\n"
                     "least margin. Values in mV unless marked.\n\n")
        handle.write("Worst margin by category\n")
        handle.write(heading + "\n")
        for category in CATEGORIES:
            for corner in ("slow", "fast"):
                members = [row for row in rows if row["category"] == category and row["corner"] == corner]
                worst = min(members, key=lambda row: row["margin"])
                handle.write(line(worst) + "\n")
        handle.write("\nFirst-order figures\n")
        first_order = [row for row in rows if row["kind"] == "first-order"]
        for row in sorted(first_order, key=lambda row: row["margin"]):
            handle.write(f"{line(row)}\n    {row['detail']}\n")
        if not first_order:
            handle.write("none: every bound is within its limit\n")
        handle.write(f"\nAll nets ({len(nets)} nets at two corners)\n")
        handle.write(heading + "\n")
        for row in sorted(rows, key=lambda row: (CATEGORIES.index(row["category"]), row["corner"], row["margin"])):
            handle.write(line(row) + "\n")

    if arguments.rows:
        with open(arguments.rows, "w") as handle:
            fields = ["category", "net", "corner", "total", "coupled", "share", "bound", "limit", "level", "figure",
                      "kind", "status", "receiver"]
            handle.write("# " + " ".join(fields) + ", capacitance in fF and voltage in V\n")
            for row in rows:
                handle.write("\t".join(f"{row[field]:.6g}" if isinstance(row[field], (int, float)) else row[field]
                                       for field in fields) + "\n")

    for category in CATEGORIES:
        for corner in ("slow", "fast"):
            members = [row for row in rows if row["category"] == category and row["corner"] == corner]
            worst = min(members, key=lambda row: row["margin"])
            print(f"noise: {category} {corner}: worst {worst['net']} share {worst['share'] * 100:.1f}%, "
                  f"{worst['kind']} {worst['figure'] * 1000:.0f} mV against {worst['limit'] * 1000:.0f} mV")
    print(f"noise: wrote {arguments.report}")
    # Nets over their limits against the target (none) and against the level's stated figure
    for row in failures:
        print(f"noise: over the limit: {row['category']} {row['net']} at {row['corner']}, "
              f"{row['kind']} {row['figure'] * 1000:.0f} mV against {row['limit'] * 1000:.0f} mV")
    over = {corner: len({row["net"] for row in failures if row["corner"] == corner}) for corner in ("slow", "fast")}
    counts = f"{over['slow']} nets over their limits at slow and {over['fast']} at fast"
    stated_text = f"the stated {held['slow']} and {held['fast']}"
    if over["slow"] > held["slow"] or over["fast"] > held["fast"]:
        fail(f"{counts}, more than {stated_text}")
    if failures:
        print(f"noise: HELD, {counts}, within {stated_text}; the target of no net over is missed")
    else:
        print("noise: PASS, no net over its limit")


if __name__ == "__main__":
    main()
