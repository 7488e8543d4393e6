# Final views

source flow/load_corners.tcl
set ::clock_tree_built 1
puts "final: reading $build/10_eco.odb"
load_stage_corners $build/10_eco.odb $sdc_func

# Check the routed design
check_placement -verbose
check_antennas

# Write the views before extraction, which drops the router's patches
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells [get_lib_cells $fill_cells] $build/final.v
puts "final: wrote $build/final.odb, final.def and final.v"

# Report timing on extracted wires
extract_parasitics -ext_model_file $rcx_rules
write_spef $build/final.spef
read_spef -corner slow $build/final.spef
read_spef -corner fast $build/final.spef
report_clock_skew
report_corners "final"
report_checks -path_delay max -corner slow -group_path_count 5 -format end
report_checks -path_delay min -corner fast -group_path_count 5 -format end
report_checks -path_delay max -corner slow -path_group tx_clk -format full_clock_expanded
