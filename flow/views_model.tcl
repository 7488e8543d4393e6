# Timing model of one corner and mode

source flow/settings.tcl
set views $build/views
set corner $::env(VIEWS_CORNER)
set mode $::env(VIEWS_MODE)
set libs [set ${corner}_libs]
regexp {_(slow|fast)_([^/]+)\.lib$} [lindex $libs 0] -> - conditions

# Name the model
# The functional models keep the names of release 1.0, and the other modes put their name first.
set view [expr {$mode eq "func" ? "${top}_$corner" : "${top}_${mode}_$corner"}]
set name ${view}_$conditions
puts "views: timing model $name from the $mode constraints"

# Load one corner alone
# With both corners loaded, the fast model would take the slow clock-to-output.
foreach lib $libs {
    read_liberty $lib
}
read_db $build/final.odb
read_spef $views/${top}_$corner.spef

# Read the mode's constraints without port drivers
# A driver on the clock port would add its delay to every arc of the model, and the chip sets its own drivers.
set ::clock_tree_built 1
set work $build/views_work/$mode
file mkdir $work
foreach sdc [set sdc_$mode] {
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
write_timing_model -library_name $name $views/$view.lib
puts "views: wrote $views/$view.lib, library $name"
