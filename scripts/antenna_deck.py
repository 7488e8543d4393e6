# Strict antenna check

import argparse
import collections
import os
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--work", required=True)
parser.add_argument("--report", help="table of the result")
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--timeout", type=int, default=5400, help="seconds")
args = parser.parse_args()

kit_decks = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks")
kit_deck = os.path.join(kit_decks, "antenna.drc")
work = os.path.abspath(args.work)
os.makedirs(work, exist_ok=True)


def fail(message):
    print(f"antenna deck: FAIL, {message}")
    sys.exit(1)


# Make the strict copy of the kit's deck
# The kit's deck passes a net whose driver only a higher metal joins, because it credits any diode found
# on the net at any layer. The copy takes a net as protected only when its diode area exceeds 0.16 um2,
# and otherwise counts its full ratio at every layer.
edits = [
    (r"area\(d\) > 0\.16 \? 1 : 0", "0"),
    (r"\{ var =>", '{ "d" => diode, var =>'),
    (r"area\(#\{var\}\)", r"area(d) > 0.16 ? 0 : \g<0>"),
    (r"(?m)^ *script_dir = .*$", f"script_dir = '{kit_decks}'"),
]
with open(kit_deck) as file:
    deck = file.read()
for pattern, replacement in edits:
    deck, count = re.subn(pattern, replacement, deck)
    if count != 1:
        fail(f"the kit's antenna deck has {count} matches of /{pattern}/, expected 1")
strict_deck = os.path.join(work, "antenna_strict.drc")
with open(strict_deck, "w") as file:
    file.write(deck)
print(f"antenna deck: wrote {strict_deck}")

# Run the deck
report = os.path.join(work, "antenna.lyrdb")
log = os.path.join(work, "antenna.log")
if os.path.exists(report):
    os.remove(report)
command = ["klayout", "-b", "-r", strict_deck, "-rd", f"input={os.path.abspath(args.gds)}",
           "-rd", f"topcell={args.top}", "-rd", f"report={report}", "-rd", f"threads={args.threads}"]
print(f"antenna deck: running on {args.gds}, {args.threads} threads")
start = time.time()
try:
    with open(log, "w") as output:
        result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=args.timeout)
except subprocess.TimeoutExpired:
    fail(f"timed out after {args.timeout} s, see {log}")
seconds = time.time() - start
print(f"antenna deck: finished in {seconds / 60:.1f} minutes, exit {result.returncode}")
if result.returncode != 0:
    fail(f"the deck exited with {result.returncode}, see {log}")

# Read the markers
if not os.path.exists(report):
    fail(f"the deck wrote no report, see {log}")
try:
    root = ElementTree.parse(report).getroot()
except ElementTree.ParseError as error:
    fail(f"{report} cannot be read: {error}")
categories = root.find("categories")
if categories is None:
    fail(f"{report} has no categories section")
rules = [category.findtext("name") for category in categories.findall("category")]
if not any(rule.startswith("Ant.") for rule in rules):
    fail(f"{report} lists no antenna rule, so the deck did not run its rules")
items = root.find("items")
if items is None:
    fail(f"{report} has no items section")
markers = collections.Counter()
worst = {}
for item in items:
    rule = item.findtext("category").strip("'")
    markers[rule] += 1
    ratios = [float(value.text.split(":")[-1]) for value in item.iter("value")
              if value.text and "_ratio] float:" in value.text]
    worst[rule] = max(ratios + [worst.get(rule, 0.0)])

# Report
lines = [f"Strict antenna deck on {args.gds}, top cell {args.top}",
         f"{len(rules)} rules run in {seconds / 60:.1f} minutes on {args.threads} threads",
         ""]
lines += [f"{'rule':20s} {'markers':>8s} {'worst ratio':>12s}"]
lines += [f"{rule:20s} {markers.get(rule, 0):8d} {worst.get(rule, 0.0):12.1f}" for rule in rules]
lines += ["", f"{sum(markers.values())} markers"]
if args.report:
    os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
    with open(args.report, "w") as file:
        file.write("\n".join(lines) + "\n")
for rule, count in sorted(markers.items()):
    print(f"antenna deck: {rule} {count} markers, worst ratio {worst[rule]:.1f}")
if markers:
    fail(f"{sum(markers.values())} markers in {len(markers)} rules, see {report}")
print(f"antenna deck: PASS, {len(rules)} rules and no marker in {seconds / 60:.1f} minutes")
