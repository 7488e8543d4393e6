#!/bin/bash
# Equivalence of a synthesized netlist with the release netlist
set -euo pipefail

# Arguments: the release netlist, the new netlist and the job folder
golden=$1
candidate=$2
work=$(realpath -m "$3")
echo "release equivalence: $candidate against $golden in $work"

# The checker refuses paths through links and inputs in its own folder
rm -rf "$work"
mkdir -p "$work/in"
cp "$golden" "$work/in/golden.v"
cp "$candidate" "$work/in/candidate.v"

# Take the libraries of the flow
mapfile -t libs < <(tclsh <<'TCL'
source flow/settings.tcl
puts [join $slow_libs "\n"]
TCL
)
if [ "${#libs[@]}" -eq 0 ]; then
    echo "release equivalence: FAIL, the flow settings name no library"
    exit 1
fi

# Pair registers one to one and take clock gates as enables
# The job against the RTL sets every clock, the scan enable, the pulse rule and the resets, so they are set
# here the same way. With registers paired the proof starts from any state, so the reset adds no assumption.
cat > "$work/job.yaml" <<JOB
input_paths: ['in/golden.v', 'in/candidate.v']
verilog_design1_top: 'nizwa_tx'
verilog_design2_top: 'nizwa_tx'
liberty_files: [$(printf "'%s', " "${libs[@]}" | sed 's/, $//')]
mode: replace
registers: paired
clock_gates: as_enables
clock: ['tx_clk', 'ring_clk']
control_rule: off
constants: {scan_en: 0}
reset: {tx_rst_n: 0, ring_rst_n: 0}
reset_cycles: 8
threads: ${THREADS:-4}
budget_wall_s: ${EQUIVALENCE_WALL_S:-1500}
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB
echo "release equivalence: wrote $work/job.yaml"

# Run the proof
echo "release equivalence: proving, with a budget of ${EQUIVALENCE_WALL_S:-1500} s"
start=$(date +%s)
code=0
(cd "$work" && eqcheck --config job.yaml > run.log 2>&1) || code=$?
echo "release equivalence: the checker ended with exit $code after $(( $(date +%s) - start )) s"

# Print the verdict, which names every assumption of a pass
verdict=$(grep -h -m1 'Verdict: ' "$work/eqcheck.log" 2>/dev/null || grep -h -m1 'Verdict: ' "$work/run.log" || true)
if [ -z "$verdict" ]; then
    echo "release equivalence: FAIL, no verdict in $work/eqcheck.log"
    tail -n 5 "$work/run.log"
    exit 1
fi
echo "release equivalence: ${verdict#*\] \[eqcheck\] }"

# Summarize the report: pairs, registers without partner, assumptions and the points that differ
python3 - "$work/report.json" "$code" <<'PYTHON'
import json
import sys

path, code = sys.argv[1], int(sys.argv[2])
try:
    report = json.load(open(path))
except (OSError, ValueError) as error:
    print(f"release equivalence: FAIL, {path} cannot be read: {error}")
    sys.exit(1)

status = 0
registers = report.get("registers") or {}
if registers:
    print(f"release equivalence: {registers['paired']} registers paired, {registers['renamed_count']} of them renamed, "
          f"{registers['clones']} clones")

# Name every register without a partner, from the diagnosis of a failed run or the opened gates of a pass
unmatched = (report.get("diagnosis") or {}).get("unmatched")
if unmatched is None:
    unmatched = []
    for design, gates in zip(("golden", "candidate"), report.get("opened") or [[], []]):
        unmatched += [{"design": design, "register": gate, "cause": "gate: a clock gate"} for gate in gates]
    unnamed = [count - named for count, named in zip(registers.get("unpaired", [0, 0]), report.get("opened_count", [0, 0]))]
    if any(unnamed):
        print(f"release equivalence: FAIL, {unnamed[0]} golden and {unnamed[1]} candidate registers without partner "
              "are not named in the report")
        status = 1
others = [entry for entry in unmatched if not entry["cause"].startswith("gate:")]
for entry in unmatched:
    if entry in others:
        print(f"release equivalence: no partner in the {entry['design']}: {entry['register']} ({entry['cause']})")
    else:
        print(f"release equivalence: clock gate taken as an enable in the {entry['design']}: {entry['register']}")
print(f"release equivalence: {len(unmatched) - len(others)} clock gates taken as enables, "
      f"{len(others)} other registers without partner")

# List what a pass lets off
for assumption in report.get("assumes", []):
    print(f"release equivalence: lets off {assumption}")

# Show where the designs differ
for difference in (report.get("comparison") or {}).get("differences", []):
    print(f"release equivalence: differs at {difference['golden']} in frame {difference.get('frames')}")
for point in (report.get("diagnosis") or {}).get("failing", [])[:8]:
    print(f"release equivalence: differs at {point['golden']} (candidate {point['candidate']})")
if report.get("why"):
    print(f"release equivalence: {report['why']}")

resources = report.get("resources") or {}
print(f"release equivalence: {resources.get('wall_s', 0):.1f} s wall, {resources.get('cpu_s', 0):.1f} s CPU, "
      f"{resources.get('peak_rss_mb', 0)} MB")

# Only an equivalent verdict with exit 0 passes
if code != 0 or report.get("verdict") != "EQUIVALENT" or report.get("exit_code") != 0:
    answer = {1: "not equivalent", 2: "no answer"}.get(code, "the check could not run")
    print(f"release equivalence: FAIL, {answer} (exit {code})")
    sys.exit(1)
if status:
    sys.exit(status)
print("release equivalence: PASS")
PYTHON
