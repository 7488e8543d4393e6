#!/usr/bin/env python3
# Faulty Liberty views for the arc comparison

import argparse
import re
import shutil
from pathlib import Path

parser = argparse.ArgumentParser(description="copy a set of views with one arc dropped and one delay table moved")
parser.add_argument("--views", required=True)
parser.add_argument("--output", required=True)
parser.add_argument("--top", default="nizwa_tx")
args = parser.parse_args()
source = Path(args.views)
target = Path(args.output)
target.mkdir(parents=True, exist_ok=True)
for view in ["slow", "fast", "shift_slow", "shift_fast"]:
    shutil.copy(source / f"{args.top}_{view}.lib", target / f"{args.top}_{view}.lib")


def pin_span(text, pin):
    start = text.index(f'pin("{pin}")')
    end = text.index("\n    pin(", start + 1)
    return start, end


# Drop the second arc of dfe_q[5] in the slow view
path = target / f"{args.top}_slow.lib"
text = path.read_text()
start, end = pin_span(text, "dfe_q[5]")
arcs = [match.start() for match in re.finditer(r"\n      timing\(\) \{", text[start:end])]
if len(arcs) < 2:
    raise SystemExit("bad arcs: dfe_q[5] has fewer than two arcs in the slow view")
cut_start = start + arcs[1]
cut_end = text.index("\n      }", cut_start + 1) + len("\n      }")
path.write_text(text[:cut_start] + text[cut_end:])
print(f"bad arcs: dropped the second arc of dfe_q[5] in {path}")

# Move the clock-to-output delays of dfe_i[0] in the fast view 0.2 ns later
path = target / f"{args.top}_fast.lib"
text = path.read_text()
start, end = pin_span(text, "dfe_i[0]")
table = text.index("cell_rise(", start)
values_start = text.index("values(", table)
values_end = text.index(");", values_start)
moved = re.sub(r"-?\d+\.\d+", lambda match: f"{float(match.group(0)) + 0.2:.5f}", text[values_start:values_end])
path.write_text(text[:values_start] + moved + text[values_end:])
print(f"bad arcs: moved the first cell_rise table of dfe_i[0] by 0.2 ns in {path}")
