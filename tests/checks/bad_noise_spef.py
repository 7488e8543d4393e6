#!/usr/bin/env python3
# Extraction with one glitch-sensitive net's coupling raised

import argparse
import sys


def fail(message):
    print(f"bad noise spef: FAIL, {message}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--rows", required=True, help="the clean run's rows from scripts/noise_table.py")
parser.add_argument("--slews", required=True)
parser.add_argument("--spef", required=True)
parser.add_argument("--category", default="first stage")
parser.add_argument("--output", required=True)
parser.add_argument("--factor", type=float, default=50.0, help="new coupling over the net's old total")
arguments = parser.parse_args()

# Take the nets of the category within their limits at slow in the clean run, widest margin first
rows = []
with open(arguments.rows) as handle:
    for line in handle:
        if line.startswith("#"):
            continue
        fields = line.rstrip("\n").split("\t")
        if fields[0] == arguments.category and fields[2] == "slow" and fields[11] == "ok":
            rows.append((float(fields[7]) - float(fields[9]), fields[1]))
if not rows:
    fail(f"no {arguments.category} net within its limit at slow in {arguments.rows}")

switching = set()
with open(arguments.slews) as handle:
    for line in handle:
        fields = line.rstrip("\n").split("\t")
        if not line.startswith("#") and min(float(fields[1]), float(fields[2])) > 0:
            switching.add(fields[0])

# Read the names and the pins' nets
with open(arguments.spef) as handle:
    lines = handle.readlines()
names = {}
pin_nets = {}
net = None
for line in lines:
    tokens = line.split()
    if len(tokens) == 2 and tokens[0].startswith("*") and tokens[0][1:].isdigit():
        names[tokens[0]] = tokens[1].replace("\\", "")
    elif tokens and tokens[0] == "*D_NET":
        net = names.get(tokens[1], tokens[1])
    elif tokens and tokens[0] in ("*I", "*P"):
        pin_nets[tokens[1]] = net


def node_net(node):
    if node in pin_nets:
        return pin_nets[node]
    head = node.rpartition(":")[0]
    return names.get(head, head)


# Find the first such net's largest coupling to a switching net
sections = {}
net = None
for index, line in enumerate(lines):
    tokens = line.split()
    if tokens and tokens[0] == "*D_NET":
        net = names.get(tokens[1], tokens[1])
        sections[net] = index
best = None
for _, victim in sorted(rows, reverse=True):
    start = sections.get(victim)
    if start is None:
        fail(f"no section for {victim} in {arguments.spef}")
    index = start
    while not lines[index].startswith("*END"):
        tokens = lines[index].split()
        if len(tokens) == 4 and tokens[0].isdigit():
            near, far = (tokens[1], tokens[2]) if node_net(tokens[1]) == victim else (tokens[2], tokens[1])
            far_net = node_net(far)
            if far_net in switching and far_net != victim and (best is None or float(tokens[3]) > best[1]):
                best = (index, float(tokens[3]), near, far, far_net)
        index += 1
    if best:
        break
if best is None:
    fail(f"no {arguments.category} net within its limit couples to a switching net")
line_index, old_value, near, far, far_net = best
total = float(lines[start].split()[2])
added = arguments.factor * total

# Raise the coupling under both nets and their totals
def raise_coupling(section_start, first, second):
    index = section_start
    while not lines[index].startswith("*END"):
        tokens = lines[index].split()
        if len(tokens) == 4 and tokens[0].isdigit() and {tokens[1], tokens[2]} == {first, second} \
                and abs(float(tokens[3]) - old_value) < 1e-12:
            lines[index] = f"{tokens[0]} {tokens[1]} {tokens[2]} {old_value + added:.6g}\n"
            header = lines[section_start].split()
            lines[section_start] = f"{header[0]} {header[1]} {float(header[2]) + added:.6g}\n"
            return True
        index += 1
    return False


if not raise_coupling(start, near, far):
    fail(f"the coupling of {victim} was not found again")
if far_net in sections and not raise_coupling(sections[far_net], far, near):
    fail(f"{far_net} does not list its coupling to {victim}")
with open(arguments.output, "w") as handle:
    handle.writelines(lines)
print(f"bad noise spef: raised the coupling of {victim} to {far_net} from {old_value:.6g} to {old_value + added:.6g} "
      f"units, {arguments.factor:g} times its total")
print(f"bad noise spef: victim {victim}")
