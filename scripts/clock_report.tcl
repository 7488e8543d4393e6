# Clock latency and skew

source flow/settings.tcl

set corner [expr {[info exists ::env(CLOCK_CORNER)] ? $::env(CLOCK_CORNER) : "slow"}]
set odb [expr {[info exists ::env(CLOCK_ODB)] ? $::env(CLOCK_ODB) : "$build/final.odb"}]
set table [expr {[info exists ::env(CLOCK_TABLE)] ? $::env(CLOCK_TABLE) : "$build/reports/clock-report.txt"}]
set mode func
set clocks {tx_clk ring_clk}

proc fail {message} {
    puts "clock report: FAIL, $message"
    exit 1
}

# Pick the corner's libraries and parasitics
# The hand-off views hold a SPEF for each corner, which is read when it is no older than the database.
# Without them, the flow's single extracted SPEF serves both corners, as in the final step.
if {$corner ni {slow fast}} {
    fail "unknown corner '$corner'"
}
set libraries [set ${corner}_libs]
set spef $build/views/${top}_$corner.spef
if {[info exists ::env(CLOCK_SPEF)]} {
    set spef $::env(CLOCK_SPEF)
} elseif {![file exists $spef] || ![file exists $odb] || [file mtime $spef] < [file mtime $odb]} {
    set spef $build/final.spef
}
foreach file [list $odb $spef {*}$libraries] {
    if {![file exists $file]} {
        fail "$file does not exist"
    }
}

# Load the routed design in the mode
puts "clock report: $corner corner, mode $mode, reading $odb and $spef"
set ::clock_tree_built 1
foreach library $libraries {
    read_liberty $library
}
read_db $odb
foreach sdc $sdc_func {
    read_sdc $sdc
}
source $rc_file
if {[catch {read_spef $spef} message]} {
    fail "read_spef: $message"
}

# Read the tool's own skew figures, with the mode's derates and uncertainty
set skews [dict create]
set skew_pairs [dict create]
foreach clock $clocks {
    if {[get_clocks -quiet $clock] eq ""} {
        fail "no clock $clock in the $mode constraints"
    }
    foreach check {setup hold} {
        redirect_string_begin
        report_clock_skew -$check -clock $clock -digits 3
        set text [redirect_string_end]
        if {![regexp -line "^\\s*(-?\[0-9.\]+) $check skew\\s*$" $text -> value]} {
            fail "no $check skew for $clock in report_clock_skew:\n$text"
        }
        dict set skews $clock $check $value

        # Name the pair of clock pins that sets the figure
        # The figure is the worst launch latency less capture latency over the checks of the clock, clock gates
        # included, with the uncertainty and the common path's credit added, so it is no spread of the sinks.
        if {![regexp -line {^\s*(-?[0-9.]+) source latency (\S+) } $text -> source_latency source_pin] ||
            ![regexp -line {^\s*(-?[0-9.]+) target latency (\S+) } $text -> target_latency target_pin] ||
            ![regexp -line {^\s*(-?[0-9.]+) clock uncertainty\s*$} $text -> uncertainty] ||
            ![regexp -line {^\s*(-?[0-9.]+) CRPR\s*$} $text -> crpr]} {
            fail "no pin pair for the $check skew of $clock in report_clock_skew:\n$text"
        }
        dict set skew_pairs $clock $check [format "launch %s at %.3f, capture %s at %.3f, uncertainty %.3f, common path %.3f" \
            $source_pin $source_latency $target_pin [expr {-$target_latency}] $uncertainty $crpr]
    }
}

# Take the derates off for the corner's own latencies
unset_timing_derate

# Sort sinks into registers and macros
proc sink_kind {pin} {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {![dict exists $::kinds $master]} {
        set cell [get_lib_cells -quiet */$master]
        if {$cell eq ""} {
            fail "no library cell $master for [get_full_name $pin]"
        }
        set macro [expr {[get_property $cell is_macro] || [get_property $cell is_memory]}]
        dict set ::kinds $master [expr {$macro ? "macros" : "registers"}]
    }
    return [dict get $::kinds $master]
}
set kinds [dict create]

# Summarize a list of {latency pin} pairs
proc summary {pairs} {
    set sorted [lsort -real -index 0 $pairs]
    set total 0.0
    foreach pair $pairs {
        set total [expr {$total + [lindex $pair 0]}]
    }
    set low [lindex $sorted 0]
    set high [lindex $sorted end]
    return [list [llength $pairs] [lindex $low 0] [expr {$total / [llength $pairs]}] [lindex $high 0] \
        [expr {[lindex $high 0] - [lindex $low 0]}] [lindex $low 1] [lindex $high 1]]
}

# Measure every sink's rising clock arrival against its port
set rows {}
set extremes {}
foreach clock $clocks {
    set port [get_property [get_clocks $clock] sources]
    set origin [get_property $port arrival_max_rise]
    if {![string is double -strict $origin]} {
        fail "no arrival at the port of $clock"
    }
    set groups [dict create registers {} macros {}]
    foreach pin [all_registers -clock_pins -clock [get_clocks $clock]] {
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
            fail "no clock arrival at [get_full_name $pin]"
        }
        dict lappend groups [sink_kind $pin] [list [expr {$arrival - $origin}] [get_full_name $pin]]
    }
    if {[llength [dict get $groups registers]] == 0} {
        fail "$clock reaches no register"
    }
    set shown {registers}
    if {[llength [dict get $groups macros]]} {
        lappend shown macros all
    }
    foreach group $shown {
        if {$group eq "all"} {
            set pairs [concat [dict get $groups registers] [dict get $groups macros]]
        } else {
            set pairs [dict get $groups $group]
        }
        lassign [summary $pairs] count low mean high spread low_pin high_pin
        lappend rows [format "%-5s  %-4s  %-8s  %-9s  %5d  %6.3f  %6.3f  %6.3f  %6.3f" \
            $corner $mode $clock $group $count $low $mean $high $spread]
        if {$group eq [lindex $shown end]} {
            lappend extremes "$corner $clock earliest $low_pin ($low ns), latest $high_pin ($high ns)"
        }
    }
}

# Compare each SRAM's clock pin with the registers that take its read data
# The data of the clock's own port (A_ or B_) is followed through buffers and inverters to the registers. An
# early branch on a read clock shows here as the registers' lead over the pin.
proc read_registers {inst port} {
    set registers {}
    set nets {}
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal] && [$term getNet] ne "NULL" && [string match $port* [[$term getMTerm] getName]]} {
            lappend nets [$term getNet]
        }
    }
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            foreach term [$net getITerms] {
                if {![$term isInputSignal]} {
                    continue
                }
                set load [$term getInst]
                set master [$load getMaster]
                if {[$master findMTerm CLK] ne "NULL" && [$master findMTerm GCLK] eq "NULL"} {
                    lappend registers [$load getName]
                } elseif {[regexp {^sg13g2_(buf|inv)_\d+$} [$master getName]]} {
                    foreach output [$load getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend next [$output getNet]
                        }
                    }
                }
            }
        }
        set nets $next
    }
    return [lsort -unique $registers]
}

set macro_rows {}
set block [ord::get_db_block]
foreach clock $clocks {
    set port [get_property [get_clocks $clock] sources]
    set origin [get_property $port arrival_max_rise]
    foreach pin [all_registers -clock_pins -clock [get_clocks $clock]] {
        if {[sink_kind $pin] ne "macros"} {
            continue
        }
        set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
        regexp {^([A-Z]+_)?} [get_property $pin lib_pin_name] -> port
        set registers [read_registers $inst $port]
        if {[llength $registers] == 0} {
            continue
        }
        set total 0.0
        foreach register $registers {
            set total [expr {$total + [get_property [get_pins $register/CLK] arrival_max_rise] - $origin}]
        }
        set mean [expr {$total / [llength $registers]}]
        set arrival [expr {[get_property $pin arrival_max_rise] - $origin}]
        lappend macro_rows [format "%-5s  %-4s  %-8s  %-32s  %6.3f  read registers %3d at %6.3f, lead %+6.3f" \
            $corner $mode $clock [get_full_name $pin] $arrival [llength $registers] $mean [expr {$mean - $arrival}]]
    }
}

# Print the rows and add them to the table
# The table gets its header from the first corner's session.
set lines {}
if {![file exists $table]} {
    lappend lines "Clock latency from the clock port to the sinks' clock pins, rising edge, extracted, no derates (ns)"
    lappend lines [format "%-5s  %-4s  %-8s  %-9s  %5s  %6s  %6s  %6s  %6s" \
        corner mode clock sinks count min mean max max-min]
}
lappend lines "$corner: [file tail $odb] with [file tail $spef]"
lappend lines {*}$rows
foreach clock $clocks {
    lappend lines [format "%-5s  %-4s  %-8s  report_clock_skew setup %.3f ns, hold %.3f ns" \
        $corner $mode $clock [dict get $skews $clock setup] [dict get $skews $clock hold]]
    foreach check {setup hold} {
        lappend lines [format "%-5s  %-4s  %-8s    %s skew: %s" $corner $mode $clock $check [dict get $skew_pairs $clock $check]]
    }
}
lappend lines {*}$macro_rows
foreach line $lines {
    puts $line
}
foreach line $extremes {
    puts "clock report: $line"
}
file mkdir [file dirname $table]
set handle [open $table a]
puts $handle [join $lines "\n"]
close $handle
puts "clock report: added the $corner rows to $table"
