#!/usr/bin/env python3
# Liberty arc comparison

import argparse
import fnmatch
import re
import sys
from pathlib import Path

VIEWS = ["slow", "fast", "shift_slow", "shift_fast"]
DELAY_TABLES = {"cell_rise", "cell_fall"}


def fail(message):
    print(f"arcs: FAIL, {message}")
    sys.exit(1)


def groups(text):
    # Yield (name, argument, body) for each top-level group in text
    position = 0
    pattern = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{')
    while True:
        match = pattern.search(text, position)
        if not match:
            return
        depth = 1
        index = match.end()
        while depth:
            if index >= len(text):
                raise ValueError(f"group {match.group(1)} ({match.group(2)}) is not closed")
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
            index += 1
        yield match.group(1), match.group(2).strip().strip('"'), text[match.end():index - 1]
        position = index


def attribute(body, name):
    match = re.search(rf'^\s*{name}\s*:\s*"?([^";]*)"?\s*;', body, re.M)
    return match.group(1) if match else None


def numbers(text):
    return [float(number) for number in re.findall(r'-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?', text)]


def indices(body):
    # Give the index lists that a template or a table states, by axis number
    found = {}
    for axis, values in re.findall(r'index_(\d)\s*\(\s*"([^"]*)"', body):
        found[int(axis)] = numbers(values)
    return found


def read_pins(path, patterns):
    # Collect the arcs of the matching output pins, as {pin: [(key, {table: (axes, values)})]}
    # Axes are (variable, index values) pairs, from the table's own indices or else its template's.
    text = path.read_text()
    library = text[text.index("{") + 1:]
    templates = {}
    for name, argument, body in groups(library):
        if name == "lu_table_template":
            variables = {int(axis): value for axis, value in re.findall(r'variable_(\d)\s*:\s*(\w+)', body)}
            templates[argument] = (variables, indices(body))
    cells = [body for name, _, body in groups(library) if name == "cell"]
    if len(cells) != 1:
        fail(f"{path} holds {len(cells)} cells, not one")
    pins = {}

    def take(name, body):
        if not any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
            return
        arcs = []
        counts = {}
        for kind, _, timing in groups(body):
            if kind != "timing":
                continue
            key = (attribute(timing, "related_pin"), attribute(timing, "timing_type"))
            counts[key] = counts.get(key, 0) + 1
            tables = {}
            for table, template, body in groups(timing):
                if template == "scalar":
                    tables[table] = ([], numbers(body[body.find("values"):]))
                    continue
                if template not in templates:
                    raise ValueError(f"{name} {table} uses template {template}, which the library does not define")
                variables, template_indices = templates[template]
                own = indices(body)
                axes = [(variables[axis], own.get(axis, template_indices.get(axis))) for axis in sorted(variables)]
                if any(values is None for _, values in axes):
                    raise ValueError(f"{name} {table} has an axis without indices")
                tables[table] = (axes, numbers(body[body.find("values"):]))
            arcs.append((key + (counts[key],), tables))
        pins[name] = arcs

    for kind, name, body in groups(cells[0]):
        if kind == "bus":
            for inner_kind, inner_name, inner_body in groups(body):
                if inner_kind == "pin":
                    take(inner_name, inner_body)
        elif kind == "pin":
            take(name, body)
    return pins


def evaluate(axes, values, point):
    # Interpolate a table linearly along each axis at a point given by variable
    if not axes:
        if len(values) != 1:
            raise ValueError(f"scalar table of {len(values)} entries")
        return values[0]
    sizes = [len(index) for _, index in axes]
    if len(values) != (sizes[0] * sizes[1] if len(sizes) == 2 else sizes[0]):
        raise ValueError(f"table of {len(values)} entries for axes of {sizes}")
    weights = []
    for (variable, index), size in zip(axes, sizes):
        x = point[variable]
        if size == 1:
            weights.append([(0, 1.0)])
            continue
        low = max(0, min(size - 2, sum(1 for value in index if value <= x) - 1))
        fraction = (x - index[low]) / (index[low + 1] - index[low])
        weights.append([(low, 1.0 - fraction), (low + 1, fraction)])
    total = 0.0
    if len(axes) == 1:
        for position, weight in weights[0]:
            total += weight * values[position]
    else:
        for row, row_weight in weights[0]:
            for column, column_weight in weights[1]:
                total += row_weight * column_weight * values[row * sizes[1] + column]
    return total


def change(before, after):
    # Give the largest difference of two tables over the earlier table's points that lie in both ranges
    axes_before, values_before = before
    axes_after, values_after = after
    if sorted(variable for variable, _ in axes_before) != sorted(variable for variable, _ in axes_after):
        raise ValueError(f"axes {axes_after} against {axes_before}")
    ranges = {variable: (min(index), max(index)) for variable, index in axes_after}
    points = [{}]
    for variable, index in axes_before:
        low, high = ranges[variable]
        inside = [value for value in index if low - 1e-9 <= value <= high + 1e-9]
        points = [dict(point, **{variable: value}) for point in points for value in inside]
    if not points:
        raise ValueError("the two tables share no point")
    differences = [evaluate(axes_after, values_after, point) - evaluate(axes_before, values_before, point)
                   for point in points]
    return max(differences, key=abs), len(points)


parser = argparse.ArgumentParser(description="compare the Liberty arcs of some ports between two sets of views")
parser.add_argument("--before", required=True, help="folder of the earlier views")
parser.add_argument("--after", required=True, help="folder of the later views")
parser.add_argument("--top", default="nizwa_tx")
parser.add_argument("--before-top", help="top of the earlier views, where it differs (default: --top)")
parser.add_argument("--ports", nargs="+", required=True, help="pin name patterns, such as 'dfe_i*'")
# A tenth of a nanosecond is 1.2% of the tx_clk period, and the output ports keep about 3 ns of slack
parser.add_argument("--limit", type=float, default=0.1,
                    help="largest change of a delay entry, in ns; 0 reports the changes without a limit")
parser.add_argument("--report", help="table to write")
parser.add_argument("--unclocked", nargs="*", default=[],
                    help="pin name patterns that may have no arc in either set, such as ports held by case analysis")
args = parser.parse_args()

per_pin = {}
lines = [f"Liberty arcs of {' '.join(args.ports)}: {args.after} against {args.before}", "",
         f"{'view':<12} {'pins':>5} {'arcs':>5} {'largest delay change ns':>24} {'transition change ns':>22}  worst pin", ""]
problems = []
for view in VIEWS:
    before_path = Path(args.before) / f"{args.before_top or args.top}_{view}.lib"
    after_path = Path(args.after) / f"{args.top}_{view}.lib"
    for path in (before_path, after_path):
        if not path.is_file():
            fail(f"{path} is missing")
    print(f"arcs: reading {before_path} and {after_path}")
    try:
        before = read_pins(before_path, args.ports)
        after = read_pins(after_path, args.ports)
    except ValueError as error:
        fail(str(error))
    if not before:
        fail(f"{before_path} has no pin matching {' '.join(args.ports)}")
    if sorted(before) != sorted(after):
        problems.append(f"{view}: pins differ, {sorted(set(before) ^ set(after))}")
        continue

    arcs = 0
    worst_delay = (0.0, "")
    worst_transition = (0.0, "")
    for pin in sorted(before):
        keys_before = [key for key, _ in before[pin]]
        keys_after = [key for key, _ in after[pin]]
        if keys_before != keys_after:
            problems.append(f"{view}: {pin} has arcs {keys_after}, before {keys_before}")
            continue
        if not keys_before:
            if not any(fnmatch.fnmatchcase(pin, pattern) for pattern in args.unclocked):
                problems.append(f"{view}: {pin} has no arc")
            continue
        for (key, tables_before), (_, tables_after) in zip(before[pin], after[pin]):
            arcs += 1
            if sorted(tables_before) != sorted(tables_after):
                problems.append(f"{view}: {pin} {key} has tables {sorted(tables_after)}, before {sorted(tables_before)}")
                continue
            for table, table_before in tables_before.items():
                try:
                    difference, _ = change(table_before, tables_after[table])
                except ValueError as error:
                    problems.append(f"{view}: {pin} {key} {table}: {error}")
                    continue
                if table in DELAY_TABLES:
                    if abs(difference) >= abs(per_pin.setdefault(pin, {}).get(view, 0.0)):
                        per_pin[pin][view] = difference
                    if abs(difference) >= abs(worst_delay[0]):
                        worst_delay = (difference, f"{pin} {table}")
                elif abs(difference) >= abs(worst_transition[0]):
                    worst_transition = (difference, f"{pin} {table}")
    lines.append(f"{view:<12} {len(before):>5} {arcs:>5} {worst_delay[0]:>+24.5f} {worst_transition[0]:>+22.5f}  {worst_delay[1]}")
    print(f"arcs: {view}: {len(before)} pins, {arcs} arcs, delays change by {worst_delay[0]:+.5f} ns at most ({worst_delay[1]})")
    if args.limit > 0 and abs(worst_delay[0]) > args.limit:
        problems.append(f"{view}: {worst_delay[1]} changes by {worst_delay[0]:+.5f} ns, over {args.limit} ns")

lines.append("")
lines.append(f"{'pin':<16}" + "".join(f"{view:>12}" for view in VIEWS) + "   largest delay change of the pin, ns")
for pin in sorted(per_pin):
    lines.append(f"{pin:<16}" + "".join(f"{per_pin[pin].get(view, 0.0):>+12.3f}" for view in VIEWS))
lines.append("")
lines.append(f"limit: {args.limit} ns on any delay entry" if args.limit > 0 else "no limit on the delay changes")
lines.extend(f"FAIL {problem}" for problem in problems)
lines.append("arcs: FAIL" if problems else "arcs: PASS")
if args.report:
    Path(args.report).write_text("\n".join(lines) + "\n")
for problem in problems:
    print(f"arcs: FAIL {problem}")
print("arcs: FAIL" if problems else "arcs: PASS, every arc is there and within the limit")
sys.exit(1 if problems else 0)
