#!/usr/bin/env python3
# Register cut for the release proof

import argparse
import re
import sys

OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "Z", "GCLK", "L_HI", "L_LO"}
STATEMENT = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
NET = re.compile(r"\\\S+|(?<!')\b[A-Za-z_]\w*(?:\s*\[\d+\])?")


def connections(text):
    # Split .PIN(expression) pairs, where an expression may be a concatenation
    pins = []
    position = 0
    while True:
        start = text.find(".", position)
        if start < 0:
            return pins
        open_at = text.index("(", start)
        pin = text[start + 1:open_at].strip()
        depth = 0
        for end in range(open_at, len(text)):
            if text[end] == "(":
                depth += 1
            elif text[end] == ")":
                depth -= 1
                if depth == 0:
                    break
        pins.append((pin, text[open_at + 1:end].strip()))
        position = end + 1


def nets(expression):
    return [re.sub(r"\s+", "", net) for net in NET.findall(expression)]


def fail(message):
    print(f"register cut: FAIL, {message}", flush=True)
    sys.exit(1)


def plain(name):
    return name[1:] if name.startswith("\\") else name


parser = argparse.ArgumentParser(description="Cut registers out of a flat netlist and give their outputs to ports")
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--prefix", required=True, help="instance name prefix of the registers to cut")
parser.add_argument("--keep", action="append", default=[], help="instance name prefix under --prefix to keep")
parser.add_argument("--expect", type=int, required=True, help="number of ports the cut must give")
arguments = parser.parse_args()

text = open(arguments.netlist).read()
header_end = text.index(";") + 1
module_end = text.rindex("endmodule")
body = text[header_end:module_end]

# Read the instances
statements = body.split(";")
instances = []
others = []
for statement in statements:
    match = STATEMENT.match(statement)
    if match and match.group(1) not in ("input", "output", "inout", "wire", "assign"):
        pins = connections(match.group(3))
        if not pins and match.group(3).strip():
            fail(f"cannot read the connections of {match.group(2)}")
        instances.append({"cell": match.group(1), "name": match.group(2), "pins": pins})
    elif statement.strip():
        others.append(statement)
print(f"register cut: {len(instances)} instances read from {arguments.netlist}")

# Pick the registers and clock gates to cut
prefix = "\\" + arguments.prefix
keep = ["\\" + name for name in arguments.keep]
cut = []
for instance in instances:
    name = instance["name"]
    if not name.startswith(prefix) or any(name.startswith(kept) for kept in keep):
        continue
    outputs = [pin for pin, _ in instance["pins"] if pin in OUTPUT_PINS]
    if any(pin in ("Q", "Q_N", "GCLK") for pin in outputs):
        cut.append(instance)
if not cut:
    fail(f"no register or clock gate under {arguments.prefix}")
cut_names = {instance["name"] for instance in cut}
remaining = [instance for instance in instances if instance["name"] not in cut_names]

# Sweep logic left without loads, a level at a time
ports = set(re.findall(r"\b(?:output)\s+(?:\[[^]]*\]\s*)?(\w+)", text[:module_end]))
while True:
    loads = {}
    for instance in remaining:
        for pin, expression in instance["pins"]:
            if pin not in OUTPUT_PINS:
                for net in nets(expression):
                    loads[net] = loads.get(net, 0) + 1
    dead = []
    for instance in remaining:
        outputs = [net for pin, net in instance["pins"] if pin in OUTPUT_PINS]
        if outputs and instance["cell"].startswith("sg13g2_") and all(
                loads.get(net, 0) == 0 and re.sub(r"\[.*", "", net) not in ports for net in outputs):
            dead.append(instance["name"])
    if not dead:
        break
    dead = set(dead)
    remaining = [instance for instance in remaining if instance["name"] not in dead]
    print(f"register cut: {len(dead)} cells left without loads removed")

# Give each cut output that still has loads a port of its own
new_ports = {}
for instance in cut:
    base = re.sub(r"\$.*$", "", plain(instance["name"]))
    for pin, net in instance["pins"]:
        if pin in OUTPUT_PINS and loads.get(net, 0) > 0:
            port = "cut_" + re.sub(r"[^A-Za-z0-9]+", "_", base).strip("_") + ("_n" if pin == "Q_N" else "")
            new_ports[net] = port
print(f"register cut: {len(cut)} registers and gates cut, {len(new_ports)} outputs given to ports")
if len(new_ports) != arguments.expect:
    fail(f"{len(new_ports)} ports, expected {arguments.expect}")

# Write the module with the new ports
header = text[:header_end]
header = header[:header.rindex(")")] + ", " + ", ".join(sorted(new_ports.values())) + ");"
lines = [header]
for port in sorted(new_ports.values()):
    lines.append(f"  input {port};")
for statement in others:
    lines.append("  " + statement.strip() + " ;")
def rename(expression):
    # An escaped name ends at white space, which must follow it again
    def replace(match):
        net = re.sub(r"\s+", "", match.group(0))
        if net in new_ports:
            return new_ports[net]
        return net + " " if net.startswith("\\") else match.group(0)
    return NET.sub(replace, expression)


for instance in remaining:
    pins = ",\n".join(f"    .{pin}({rename(expression)})" for pin, expression in instance["pins"])
    lines.append(f"  {instance['cell']} {instance['name']} (\n{pins}\n  );")
lines.append("endmodule")
open(arguments.output, "w").write("\n".join(lines) + "\n")
print(f"register cut: wrote {arguments.output}")
