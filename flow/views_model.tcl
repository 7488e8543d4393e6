# Timing model of one corner

source flow/settings.tcl
set views $build/views
set corner $::env(VIEWS_CORNER)
set libs [set ${corner}_libs]
regexp {_(slow|fast)_([^/]+)\.lib$} [lindex $libs 0] -> - conditions
set name ${top}_${corner}_$conditions
puts "views: timing model $name"

# Load one corner alone
# With both corners loaded, the fast model would take the slow clock-to-output.
foreach lib $libs {
    read_liberty $lib
}
read_db $build/final.odb
read_spef $views/${top}_$corner.spef

# Read the functional constraints without port drivers
# A driver on the clock port would add its delay to every arc of the model, and the chip sets its own drivers.
set ::clock_tree_built 1
set work $build/views_work
file mkdir $work
foreach sdc $sdc_func {
    set file [open $sdc r]
    set lines [split [read $file] "\n"]
    close $file
    set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
    set copy $work/[file rootname [file tail $sdc]]_undriven.sdc
    set file [open $copy w]
    puts $file [join $kept "\n"]
    close $file
    puts "views: read $sdc, leaving out [expr {[llength $lines] - [llength $kept]}] port driver lines"
    read_sdc $copy
}

# Write the model
write_timing_model -library_name $name $views/${top}_$corner.lib
puts "views: wrote $views/${top}_$corner.lib, library $name"
