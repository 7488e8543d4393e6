# Detailed placement

source flow/load.tcl
puts "detailed placement: reading $build/4_gplace.odb"
load_stage $build/4_gplace.odb $sdc_func

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

# Report timing at the slow corner
estimate_parasitics -placement
puts "detailed placement: setup at the slow corner"
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -path_group tx_clk -format full

# Save the stage
write_db $build/5_dplace.odb
write_def $build/5_dplace.def
write_verilog $build/5_dplace.v
puts "detailed placement: wrote $build/5_dplace.odb"
