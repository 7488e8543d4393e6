#!/usr/bin/env python3
# Faulty scan netlist

import argparse
import re
import sys
from pathlib import Path


def fail(message):
    print(f"break chain: {message}", flush=True)
    sys.exit(1)


parser = argparse.ArgumentParser(description="Copy a netlist with one scan chain link broken")
parser.add_argument("netlist", help="netlist with the chains stitched")
parser.add_argument("chains", help="its chain list, one 'CHAIN FLOP' a line")
parser.add_argument("output", help="faulty copy to write")
parser.add_argument("--chain", type=int, default=3, help="chain to break")
parser.add_argument("--fault", choices=["cut", "skip", "enable", "invert"], default="cut",
                    help="cut: tie a flop's scan input low; skip: feed it from the flop before the last; "
                         "enable: tie its scan enable low; invert: take out the inverter behind a Q_N link")
arguments = parser.parse_args()

# Pick the flop in the middle of the chain
flops = [line.split(None, 1)[1].replace("\\", "").strip() for line in Path(arguments.chains).read_text().splitlines()
         if line.split(None, 1)[0] == str(arguments.chain)]
if len(flops) < 3:
    fail(f"chain {arguments.chain} has {len(flops)} flops")
position = len(flops) // 2
target = flops[position]
text = Path(arguments.netlist).read_text()


def instance_of(name):
    escaped = re.escape("\\" + name + " ") if re.search(r"[^\w]", name) else re.escape(name) + r"\s"
    match = re.search(r"^\s*\w+\s+" + escaped + r"\s*\((.*?)\);", text, re.M | re.S)
    if not match:
        fail(f"{name} is not in {arguments.netlist}")
    return match


def pin_net(match, pin):
    net = re.search(r"\." + pin + r"\(\s*([^()]*?)\s*\)", match.group(1))
    if not net:
        fail(f"{pin} of {match.group(0)[:80]} is not connected")
    return net


# Feed the flop after a Q_N link straight from Q_N, so that its chain inverts
# A netlist without such a link gets an inverter in the scan input of the chain's middle flop instead.
if arguments.fault == "invert":
    inverter = re.search(r"^\s*sg13g2_inv_\w+\s+(\\\S+_scan_inv)\s*\((.*?)\);", text, re.M | re.S)
    if not inverter:
        match = instance_of(target)
        net = pin_net(match, "SCD")
        source = net.group(1) + (" " if net.group(1).startswith("\\") else "")
        start = match.start(1) + net.start(1)
        end = match.start(1) + net.end(1)
        text = text[:start] + "break_chain_inverted" + text[end:]
        header = re.search(r"^module\s+\w+\s*\(.*?\);\n", text, re.M | re.S)
        text = (text[:header.end()] + "  wire break_chain_inverted;\n"
                + f"  sg13g2_inv_1 break_chain_inverter (.A({source}), .Y(break_chain_inverted));\n" + text[header.end():])
        Path(arguments.output).write_text(text)
        print(f"break chain: invert, no Q_N link in {arguments.netlist}, so an inverter now feeds flop {position + 1} of "
              f"{len(flops)} in chain {arguments.chain} ({target}) from {net.group(1)}", flush=True)
        sys.exit(0)
    source = re.search(r"\.A\(\s*([^()]*?)\s*\)", inverter.group(2)).group(1)
    link = re.search(r"\.Y\(\s*([^()]*?)\s*\)", inverter.group(2)).group(1)
    pattern = r"\.SCD\(\s*" + re.escape(link) + r"\s*\)"
    if len(re.findall(pattern, text)) != 1:
        fail(f"{link} does not feed exactly one scan input")
    text = re.sub(pattern, lambda found: ".SCD(" + source + " )", text)
    Path(arguments.output).write_text(text)
    print(f"break chain: invert behind {inverter.group(1)}, the next scan input now on {source}", flush=True)
    sys.exit(0)

# Rewrite one pin of the target flop
match = instance_of(target)
pin = "SCE" if arguments.fault == "enable" else "SCD"
net = pin_net(match, pin)
if arguments.fault == "skip":
    # An escaped name ends at white space, which the match leaves out
    replacement = pin_net(instance_of(flops[position - 1]), "SCD").group(1)
    if replacement.startswith("\\"):
        replacement += " "
else:
    replacement = "1'b0"
start = match.start(1) + net.start(1)
end = match.start(1) + net.end(1)
text = text[:start] + replacement + text[end:]
Path(arguments.output).write_text(text)
print(f"break chain: {arguments.fault} at flop {position + 1} of {len(flops)} in chain {arguments.chain} ({target}), "
      f"{pin} {net.group(1)} now {replacement}", flush=True)
