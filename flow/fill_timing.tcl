# Timing with and without fill

source flow/settings.tcl
set work [expr {[info exists ::env(FILL_TIMING_WORK)] ? $::env(FILL_TIMING_WORK) : "$build/fill_timing"}]
set mode $::env(FILL_TIMING_MODE)
set corner $::env(FILL_TIMING_CORNER)
set state $::env(FILL_TIMING_STATE)
set label "$mode at $corner, $state"
puts "fill timing: timing $label"

# Load one corner and one mode
# Each session holds one mode and one corner, as in sign-off, and reads the parasitics ahead of the
# constraints, whose port budgets count from the clock arrivals on extracted wires.
foreach lib [set ${corner}_libs] {
    read_liberty $lib
}
read_db $build/final.odb
set_thread_count $threads
read_spef $work/${state}_$corner.spef
set ::clock_tree_built 1
foreach sdc [set sdc_$mode] {
    read_sdc $sdc
}

# Check that every loaded driver has parasitics
# A read port that the logic leaves unused drives a net without wires, which extraction skips.
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]} {
    puts "fill timing: FAIL, no annotation count for $label in: $text"
    exit 1
}
set loaded {}
foreach name [lrange [split [string trim $text] "\n"] 1 end] {
    set name [string trim $name]
    if {[string match "Found *" $name]} {
        break
    }
    set net [get_nets -quiet -of_objects [get_pins $name]]
    if {$net ne "" && [llength [get_pins -of_objects $net]] + [llength [get_ports -of_objects $net]] > 1} {
        lappend loaded $name
    }
}
if {[llength $loaded]} {
    puts "fill timing: FAIL, [llength $loaded] loaded drivers without parasitics for $label, such as [lindex $loaded 0]"
    exit 1
}

# Report the worst paths
file mkdir $work/reports $work/results
set report $work/reports/${mode}_${corner}_$state.rpt
report_checks -path_delay max -group_path_count 5 -format end > $report
report_checks -path_delay min -group_path_count 5 -format end >> $report
report_checks -path_delay max -format full_clock_expanded >> $report
report_checks -path_delay min -format full_clock_expanded >> $report

# Write the figures
set figures [list $mode $corner $state [worst_slack -max] [total_negative_slack -max] \
    [worst_slack -min] [total_negative_slack -min]]
set file [open $work/results/${mode}_${corner}_$state.txt w]
puts $file $figures
close $file
puts [format "fill timing: %s, setup worst %.3f ns, hold worst %.3f ns, paths in %s" \
    $label [lindex $figures 3] [lindex $figures 5] $report]
