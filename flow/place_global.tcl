# Global placement

source flow/load.tcl
puts "global placement: reading $build/3_prepare.odb"
load_stage $build/3_prepare.odb $sdc_func

# Place
global_placement -timing_driven -routability_driven -density $place_density
estimate_parasitics -placement

# Buffer high fanout nets, scan enable and resets included
repair_design -case_ports

# Report timing at the slow corner
estimate_parasitics -placement
puts "global placement: setup at the slow corner"
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 1 -format end

# Save the stage
write_db $build/4_gplace.odb
write_def $build/4_gplace.def
write_verilog $build/4_gplace.v
puts "global placement: wrote $build/4_gplace.odb"
