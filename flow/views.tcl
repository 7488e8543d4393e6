# Hand-off views

source flow/settings.tcl
set views $build/views
file mkdir $views
puts "views: reading $build/final.odb"
foreach lib $slow_libs {
    read_liberty $lib
}
read_db $build/final.odb
set block [ord::get_db_block]

# Write the abstract
# Each layer that the block uses is closed over its whole outline, so the chip can route across it on TopMetal2
# alone and reaches the supplies through the TopMetal1 strap pins.
write_abstract_lef -bloat_occupied_layers $views/$top.lef
puts "views: wrote $views/$top.lef"

# Find the physical-only cells
# Antenna diodes stay in the logic netlist, because the parasitics carry their pins on the input nets.
set physical_types {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}
set physical_masters {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in $physical_types} {
        dict incr physical_masters [$master getName]
    }
}
dict for {name count} $physical_masters {
    puts "views: $count $name left out of the logic netlist"
}

# Write the netlists
write_verilog $views/${top}_physical.v
set physical_cells {}
if {[dict size $physical_masters]} {
    set physical_cells [get_lib_cells [dict keys $physical_masters]]
}
write_verilog -remove_cells $physical_cells $views/$top.v
puts "views: wrote $views/$top.v and ${top}_physical.v"

# Extract the parasitics
# The flow's rules are nominal. As in sign-off, the slow corner counts their capacitance 12% high and the fast
# corner 12% low, which the unit in each file's header carries.
extract_parasitics -ext_model_file $rcx_rules
foreach {corner scale} {slow 1.12 fast 0.88} {
    set spef $views/${top}_$corner.spef
    write_spef $spef
    set file [open $spef r]
    set text [read $file]
    close $file
    if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" text]} {
        error "views: $spef has no capacitance unit of 1 PF"
    }
    set file [open $spef w]
    puts -nonewline $file $text
    close $file
    puts "views: wrote $spef, capacitance scaled by $scale"
}
