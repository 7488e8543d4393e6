# Netlist, parasitics and constraints check

source flow/settings.tcl
set views [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "$build/views"}]
set corner $::env(VIEWS_CORNER)
set mode $::env(VIEWS_MODE)
set netlist [expr {[info exists ::env(VIEWS_NETLIST)] ? $::env(VIEWS_NETLIST) : "$views/$top.v"}]
set spef $views/${top}_$corner.spef
set sdc $views/${top}_$mode.sdc
set label "[file tail $netlist], [file tail $spef] and [file tail $sdc]"
set failures {}
puts "views: timing $label at the $corner corner"

# Note a fault of one view
proc fail {view text} {
    lappend ::failures [file tail $view] $text
}

# Run one load and keep its errors and warnings
proc read_view {view script} {
    sta::redirect_string_begin
    set code [catch {uplevel 1 $script} result]
    set text [sta::redirect_string_end]
    puts -nonewline $text
    if {$code} {
        fail $view $result
    }
    foreach line [split $text "\n"] {
        if {[regexp -nocase {warning|error} $line]} {
            fail $view $line
        }
    }
}

# Take the text of a report
proc capture {script} {
    sta::redirect_string_begin
    set code [catch {uplevel 1 $script} result]
    set text [sta::redirect_string_end]
    if {$code} {
        return -code error $result
    }
    return $text
}

# Load the views with the kit's libraries
foreach lib [set ${corner}_libs] {
    read_view $lib {read_liberty $lib}
}
read_view $netlist {read_verilog $netlist}
read_view $netlist {link_design $top}
read_view $spef {read_spef $spef}
read_view $sdc {read_sdc $sdc}

# Count the drivers without parasitics
# A read port that the logic leaves unused drives a net without wires, which extraction skips.
set text [capture {report_parasitic_annotation -report_unannotated}]
set unannotated 0
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]} {
    fail $spef "no annotation count in: $text"
}
set unloaded 0
foreach name [lrange [split [string trim $text] "\n"] 1 end] {
    set name [string trim $name]
    if {[string match "Found *" $name]} {
        break
    }
    set net [get_nets -quiet -of_objects [get_pins $name]]
    if {$net eq "" || [llength [get_pins -of_objects $net]] + [llength [get_ports -of_objects $net]] <= 1} {
        incr unloaded
    } else {
        fail $spef "driver $name has no parasitics"
    }
}
puts "views: $unannotated drivers without parasitics, $unloaded of them without loads"

# Check the constraints
# Spare flip-flops have their clock tied low on purpose, so their clock pins are left out of the unclocked ones.
set text [capture {check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks}]
set lines [split [string trim $text] "\n"]
set spare_pattern "^\\s*${spare_prefix}_\\S*/CLK\\s*\$"
set spare_clocks [llength [lsearch -all -regexp $lines $spare_pattern]]
foreach line $lines {
    if {$line eq "" || [regexp $spare_pattern $line]} {
        continue
    }
    if {[regexp {There are (\d+) unclocked register/latch pins} $line -> count] && $count == $spare_clocks} {
        continue
    }
    fail $sdc $line
}
puts "views: $spare_clocks spare clock pins tied low"

# Report the worst paths
report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay min -group_path_count 1 -format end
set setup [worst_slack -max]
set hold [worst_slack -min]

# Report the verdict
# Show ten faults of each view at most
set shown {}
foreach {view text} $failures {
    dict incr shown $view
    if {[dict get $shown $view] <= 10} {
        puts "views: FAIL $view: $text"
    }
}
dict for {view count} $shown {
    if {$count > 10} {
        puts "views: FAIL $view: [expr {$count - 10}] more faults"
    }
}
if {[llength $failures]} {
    puts "views: FAIL [expr {[llength $failures] / 2}] faults in timing at $corner in $mode"
    exit 1
}
puts [format "views: %s loaded at %s in %s, %d cells, setup worst %.3f ns, hold worst %.3f ns" \
    $label $corner $mode [llength [get_cells *]] $setup $hold]
