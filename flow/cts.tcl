# Clock tree and timing repair

source flow/load_corners.tcl
puts "clock tree: reading $build/6_stitch.odb"
load_stage_corners $build/6_stitch.odb $sdc_func

# Build the trees of both clocks
# SRAM clock pins stay on the tree of their clock gate, balanced with its registers.
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
    {*}$cts_options

# Time against the tree
# Port budgets count from the registers' mean clock arrival, which exists only now.
set ::clock_tree_built 1
foreach sdc $sdc_func {
    read_sdc $sdc
}

# Report the trees
estimate_parasitics -placement
report_clock_skew
report_corners "clock tree, before repair"

# Free scan enable for repair
# Shift paths from each flop to the next are otherwise left out of hold repair by the case analysis.
unset_case_analysis [get_ports $scan_enable_port]
report_corners "clock tree, scan enable free"

# Repair design rules, setup and hold
repair_design {*}$repair_design_options
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

# Report timing with the tree
estimate_parasitics -placement
report_clock_skew
report_corners "clock tree, repaired"
report_checks -path_delay max -corner slow -group_path_count 10 -format end
report_checks -path_delay min -corner fast -group_path_count 10 -format end

# Save the stage
write_db $build/7_cts.odb
write_def $build/7_cts.def
write_verilog $build/7_cts.v
puts "clock tree: wrote $build/7_cts.odb"
