#!/usr/bin/env python3
# Cells by unit

import argparse
import collections
import re
import sys

# Synthesis names registers, clock gates and macros after their RTL path and leaves the
# logic between them anonymous. An anonymous cell is counted in the unit whose named
# cells its output reaches first, searching backwards from every named cell at once.
# Cells that reach no named cell, such as port logic, count under "top".

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")


def step(message):
    print(f"unit cells: {message}", flush=True)


def fail(message):
    print(f"unit cells: FAIL, {message}", flush=True)
    sys.exit(1)


def read_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = float(words[1]) * float(words[3])
                elif macro and words[:2] == ["END", macro]:
                    macro = None
    return sizes


def read_outputs(liberty_files):
    outputs = collections.defaultdict(set)
    for path in liberty_files:
        cell = None
        pin = None
        with open(path) as handle:
            for line in handle:
                found = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if found:
                    cell = found.group(1)
                    continue
                found = re.match(r"\s*pin\s*\(\s*\"?([\w\[\]$]+)\"?\s*\)", line)
                if found:
                    pin = re.sub(r"\[.*", "", found.group(1))
                    continue
                found = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
                if found and cell and pin and found.group(1) == "output":
                    outputs[cell].add(pin)
    return outputs


def unit_of(name, depth):
    name = name.lstrip("\\")
    parts = re.split(r"\.", name)
    if len(parts) < 2 or not (parts[0].startswith("u_") or parts[0].startswith("gen_")):
        return None
    path = [part for part in parts[:-1] if part.startswith("u_") or part.startswith("gen_")]
    return ".".join(path[:depth]) if path else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--depth", type=int, default=1, help="levels of the unit path to keep")
    parser.add_argument("--report")
    parser.add_argument("--twins", nargs="*", default=[], metavar="CELL=TWIN", help="count CELL at TWIN's area")
    parser.add_argument("--max", nargs="*", default=[], metavar="UNIT=CELLS", help="fail a unit over its bound")
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    twins = dict(pair.split("=", 1) for pair in args.twins)
    outputs = read_outputs(args.liberty)
    step(f"reading {args.netlist}")
    text = open(args.netlist).read()
    body = text[text.find(");") + 2:]

    cells = {}
    drivers = {}
    for master, name, pins in INSTANCE.findall(body):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        if master not in sizes:
            fail(f"{name} is a {master}, which no LEF names")
        connections = [(pin, net.strip()) for pin, net in CONNECTION.findall(pins)]
        # A macro without a Liberty view here is only searched through, so all its pins count as inputs
        if master not in outputs and not unit_of(name, 1):
            fail(f"{name}: {master} has no output pin in the Liberty files")
        inputs = [net for pin, net in connections if pin not in outputs[master] and net]
        for pin, net in connections:
            if pin in outputs[master] and net:
                drivers[net] = name
        cells[name] = (master, inputs)
    if not cells:
        fail("the netlist holds no cells")

    owner = {}
    frontier = collections.deque()
    for name in sorted(cells):
        unit = unit_of(name, args.depth)
        if unit:
            owner[name] = unit
            frontier.append(name)
    while frontier:
        name = frontier.popleft()
        for net in cells[name][1]:
            driver = drivers.get(net)
            if driver is not None and driver not in owner:
                owner[driver] = owner[name]
                frontier.append(driver)

    count = collections.Counter()
    area = collections.Counter()
    for name, (master, _) in cells.items():
        unit = owner.get(name, "top")
        count[unit] += 1
        area[unit] += sizes[twins.get(master, master)]
    total = sum(count.values())
    lines = [f"{'unit':<28} {'cells':>8} {'area um2':>12}"]
    for unit, number in sorted(count.items(), key=lambda item: -item[1]):
        lines.append(f"{unit:<28} {number:>8} {area[unit]:>12.1f}")
    lines.append(f"{'total':<28} {total:>8} {sum(area.values()):>12.1f}")
    report = "\n".join(lines) + "\n"
    print(report, end="")
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(f"# Cells by unit of {args.netlist}, written by scripts/unit_cells.py\n")
            handle.write(report)
    step(f"{total} cells, {len(count)} units")

    # Hold units to their bounds
    failed = False
    for bound in args.max:
        unit, _, limit = bound.partition("=")
        if unit not in count or not limit.isdigit():
            fail(f"no unit {unit} in the netlist, or no whole bound in {bound}")
        verdict = "within" if count[unit] <= int(limit) else "FAIL, over"
        failed |= count[unit] > int(limit)
        step(f"{unit} {count[unit]} cells, {verdict} {int(limit)}")
    if failed:
        fail("a unit is over its bound")
    step("PASS")


if __name__ == "__main__":
    main()
