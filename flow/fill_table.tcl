# Fill timing table

source flow/settings.tcl
set work [expr {[info exists ::env(FILL_TIMING_WORK)] ? $::env(FILL_TIMING_WORK) : "$build/fill_timing"}]
set rectangles $::env(FILL_RECTANGLES)
set shapes $::env(FILL_SHAPES)
set table [expr {[info exists ::env(FILL_TIMING_TABLE)] ? $::env(FILL_TIMING_TABLE) : "$build/reports/fill-timing.txt"}]
file mkdir [file dirname $table]

# Read the figures of every session
# A missing session fails the table rather than leaving a row out.
set rows {}
foreach mode {func shift} {
    foreach corner {slow fast} {
        foreach state {bare filled} {
            set path $work/results/${mode}_${corner}_$state.txt
            if {![file exists $path]} {
                puts "fill timing: FAIL, no figures in $path"
                exit 1
            }
            set file [open $path r]
            set figures [string trim [read $file]]
            close $file
            if {[llength $figures] != 7 || [lrange $figures 0 2] ne [list $mode $corner $state]} {
                puts "fill timing: FAIL, $path holds '$figures'"
                exit 1
            }
            dict set rows $mode $corner $state [lrange $figures 3 end]
        }
    }
}

# Read the fill's layers from the list's header
set fill_layers {}
set file [open $rectangles r]
while {[gets $file line] >= 0} {
    if {[string match "layer *" $line]} {
        lassign $line -> name count area
        lappend fill_layers [format "%-10s %8d rectangles %10.0f um2" $name $count $area]
    } elseif {$line ne "" && ![string match "#*" $line] && ![string match "units *" $line]} {
        break
    }
}
close $file
set file [open $work/capacitance.txt r]
set capacitance [string trim [read $file]]
close $file

# Read the small extraction test
set test_result $work/extraction_test/result.txt
if {![file exists $test_result]} {
    puts "fill timing: FAIL, no result of the small extraction test in $test_result"
    exit 1
}
set file [open $test_result r]
set test_lines [split [string trim [read $file]] "\n"]
close $file

# Write the table
set lines {}
lappend lines "Worst slack of $top in ns, from the flow's extraction of final.odb without and with metal fill"
lappend lines ""
lappend lines "Fill: $shapes"
foreach layer $fill_layers {
    lappend lines "  $layer"
}
lappend lines "Capacitance of the nets: $capacitance"
lappend lines ""
lappend lines "Model: the fill enters the extraction as wires of the ground net $ground_net. Grounded fill loads each net"
lappend lines "  at least as much as floating fill, so it bounds the capacitance from above. The small extraction test"
lappend lines "  compares odb fill with the same squares on $ground_net, on a 47 um Metal3 net n1 with 2 um squares"
lappend lines "  0.6 um beside it on Metal3 and over it on Metal4:"
foreach line $test_lines {
    lappend lines "  $line"
}
lappend lines "Corners: the slow corner counts the rules' capacitance 12% high and the fast corner 12% low."
lappend lines "  Derates and modes come from the constraints of each mode. Setup counts recovery and hold counts removal."
lappend lines ""
lappend lines [string trimright [format "%-6s %-6s  %-28s  %-28s" "" "" "setup" "hold"]]
lappend lines [format "%-6s %-6s  %8s %9s %9s  %8s %9s %9s" mode corner without "with fill" change without "with fill" change]
foreach mode {func shift} {
    foreach corner {slow fast} {
        lassign [dict get $rows $mode $corner bare] setup setup_total hold hold_total
        lassign [dict get $rows $mode $corner filled] filled_setup filled_setup_total filled_hold filled_hold_total
        lappend lines [format "%-6s %-6s  %8.3f %9.3f %+9.3f  %8.3f %9.3f %+9.3f" $mode $corner \
            $setup $filled_setup [expr {$filled_setup - $setup}] $hold $filled_hold [expr {$filled_hold - $hold}]]
        foreach {what bare_total filled_total} [list setup $setup_total $filled_setup_total hold $hold_total $filled_hold_total] {
            if {$bare_total < 0 || $filled_total < 0} {
                lappend lines [format "  %s total negative slack %.3f ns without fill, %.3f ns with" $what $bare_total $filled_total]
            }
        }
    }
}
# Judge the design with fill
# The design must stay closed with the fill, in every mode and corner.
set missed {}
foreach mode {func shift} {
    foreach corner {slow fast} {
        lassign [dict get $rows $mode $corner filled] setup - hold -
        if {$setup < 0 || $hold < 0} {
            lappend missed "$mode $corner"
        }
    }
}
lappend lines ""
if {[llength $missed]} {
    lappend lines "Result: FAIL, negative slack with fill in [join $missed {, }]"
} else {
    lappend lines "Result: every setup and hold slack stays positive with fill"
}
set file [open $table w]
puts $file [join $lines "\n"]
close $file
puts [join $lines "\n"]
puts "fill timing: wrote $table"

# Report the run time
if {[file exists $work/started]} {
    set file [open $work/started r]
    set started [string trim [read $file]]
    close $file
    puts "fill timing: took [expr {[clock seconds] - $started}] s from the small extraction test to the table"
}
if {[llength $missed]} {
    puts "fill timing: FAIL, negative slack with fill in [join $missed {, }]"
    exit 1
}
puts "fill timing: PASS, every slack stays positive with fill"
