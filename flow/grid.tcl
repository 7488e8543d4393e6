# Power grid

source flow/load.tcl
puts "grid: reading $build/2_scan.odb"
load_stage $build/2_scan.odb

# Connect cell and macro supplies
add_global_connection -net $power_net -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
add_global_connection -net $power_net -pin_pattern {^VDD!$}
add_global_connection -net $power_net -pin_pattern {^VDDARRAY!$}
add_global_connection -net $ground_net -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# Core grid
# The TopMetal1 straps are the block's supply pins. Nothing is drawn on TopMetal2, which the chip owns.
define_pdn_grid -name core -voltage_domains CORE -pins $strap_layer
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers [list Metal1 $strap_layer]

# Macro grids
# Metal5 stripes cross the Metal4 supply pins of each SRAM and meet the TopMetal1 straps above. The pitch is
# below the height of every supply section of the pins, so each section gets a stripe of its own net.
define_pdn_grid -name macros -macro -cells {RM_IHPSG13_.*} -grid_over_boundary
add_pdn_stripe -grid macros -layer $macro_stripe_layer -width $macro_stripe_width -pitch $macro_stripe_pitch -offset $macro_stripe_offset
add_pdn_connect -grid macros -layers [list Metal4 $macro_stripe_layer]
add_pdn_connect -grid macros -layers [list $macro_stripe_layer $strap_layer]

# Build and check
pdngen
foreach net [list $power_net $ground_net] {
    check_power_grid -net $net
}
write_db $build/3_grid.odb
puts "grid: wrote $build/3_grid.odb"
