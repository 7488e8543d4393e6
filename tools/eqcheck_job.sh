#!/bin/bash
# Equivalence job of the placed netlist against the RTL
set -euo pipefail

# Arguments: the placed database and the job folder
odb=$1
work=$(realpath -m "$2")
rtl_list=${RTL_LIST:-rtl/files.f}
top=${TOP:-nizwa_tx}
echo "equivalence: preparing $work from $odb"

# The checker refuses paths through links and inputs in its own folder
rm -rf "$work"
mkdir -p "$work/in"

# Read the source list as synthesis does
sources=()
while read -r line; do
    line=$(echo "${line%%//*}" | sed 's/#.*//' | xargs)
    [ -z "$line" ] && continue
    [ -e "$line" ] || line=$(dirname "$rtl_list")/$line
    sources+=("$line")
done < "$rtl_list"

# Copy the placed netlist without the scan outputs, and take the libraries and parameters of the flow
EQUIVALENCE_ODB=$odb EQUIVALENCE_NETLIST=$work/in/net.v EQUIVALENCE_LIBRARIES=$work/in/libraries.txt \
    EQUIVALENCE_PARAMETERS=$work/in/parameters.txt laypnr -exit tools/eqcheck_netlist.tcl
mapfile -t libs < "$work/in/libraries.txt"
mapfile -t parameters < "$work/in/parameters.txt"

# Write the reference without the scan outputs, and copy the synthesis stages as hints
gatesyn ref --top "$top" $(printf -- '--lib %s ' "${libs[@]}") $(printf -- '-G %s ' "${parameters[@]}") --remove-port scan_out \
    --findings "$work/in/ref.findings" -o "$work/in/ref.v" "${sources[@]}"
cp -r "$(dirname "$odb")/synth_stages" "$work/in/stages"

# Let an x of the RTL take any value where the reference reports one
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$work/in/ref.findings"; then
    golden_x=dont_care
fi

# Every clock, scan shift off, and no pulse rule across the two clocks
# Both resets are held for eight cycles, longer than a synchronizer and the deepest reset tree.
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$(printf "'%s', " "${libs[@]}" | sed 's/, $//')]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['tx_clk', 'ring_clk']
control_rule: off
constants: {scan_en: 0}
reset: {tx_rst_n: 0, ring_rst_n: 0}
reset_cycles: 8
hints: ['in/stages']
threads: ${THREADS:-4}
budget_wall_s: 1500
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB
echo "equivalence: wrote $work/job.yaml"
