# Fill and detailed routing

source flow/load_corners.tcl
set ::clock_tree_built 1
puts "detailed route: reading $build/8_groute.odb"
load_stage_corners $build/8_groute.odb $sdc_func
set_thread_count $route_threads

# Fill the rows before routing
filler_placement $fill_cells
global_connect
check_placement -verbose

# Route
file mkdir $build/reports
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $build/reports/route_drc.rpt -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer -verbose 1
check_antennas

# Count the router's violations
set violations 0
set report [open $build/reports/route_drc.rpt]
foreach line [split [read $report] "\n"] {
    if {[string match "*violation type*" $line]} {
        incr violations
    }
}
close $report
puts "detailed route: $violations violations left"

# Report timing on global route estimates
estimate_parasitics -global_routing
report_corners "detailed route"

# Save the stage
write_db $build/9_route.odb
puts "detailed route: wrote $build/9_route.odb"
