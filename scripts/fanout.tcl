# Register fanout

source flow/load.tcl

set odb [expr {[info exists ::env(FANOUT_ODB)] ? $::env(FANOUT_ODB) : "$build/5_dplace.odb"}]
set limit 24
puts "fanout: reading $odb"
if {![file exists $odb]} {
    puts "fanout: FAIL, $odb does not exist"
    exit 1
}
load_stage $odb
set block [ord::get_db_block]

# Sort the masters
# Delay cells are buffers in the library and are followed like any other buffer.
set kinds [dict create]
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
    set cell [get_lib_cells -quiet */$master]
    if {$cell eq ""} {
        dict set kinds $master other
    } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
        dict set kinds $master repeater
    } elseif {[get_property $cell is_sequential] && ![get_property $cell is_clock_gate]
              && ![get_property $cell is_macro] && ![get_property $cell is_memory]} {
        dict set kinds $master register
    } else {
        dict set kinds $master other
    }
}

# Count the loads of a net through buffers and inverters
proc count_loads {net visited_name} {
    upvar $visited_name visited
    if {[dict exists $visited [$net getName]]} {
        return 0
    }
    dict set visited [$net getName] 1
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[dict get $::kinds [[$inst getMaster] getName]] ne "repeater"} {
            incr loads
            continue
        }
        foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                incr loads [count_loads [$out getNet] visited]
            }
        }
    }
    return $loads
}

# Walk every register output
# Clock nets are left out, and scan data pins count as loads like any other pin.
set results {}
set registers 0
foreach inst [$block getInsts] {
    if {[dict get $kinds [[$inst getMaster] getName]] ne "register"} {
        continue
    }
    incr registers
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] eq "CLOCK"} {
            continue
        }
        set visited [dict create]
        set loads [count_loads $net visited]
        lappend results [list $loads "[string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]" [expr {[dict size $visited] - 1}]]
    }
}
puts "fanout: $registers registers, [llength $results] output nets walked"
if {$registers == 0} {
    puts "fanout: FAIL, no register found"
    exit 1
}

# Report the worst ten and every one over the limit
set results [lsort -integer -decreasing -index 0 $results]
set over [lmap entry $results {expr {[lindex $entry 0] > $limit ? $entry : [continue]}}]
puts [format "fanout: %5s %8s  %s" loads repeaters "register output"]
foreach entry [lrange $results 0 9] {
    lassign $entry loads pin repeaters
    puts [format "fanout: %5d %8d  %s%s" $loads $repeaters $pin [expr {$loads > $limit ? "  OVER" : ""}]]
}
foreach entry [lrange $over 10 end] {
    lassign $entry loads pin repeaters
    puts [format "fanout: %5d %8d  %s  OVER" $loads $repeaters $pin]
}
set worst [lindex $results 0]
if {[llength $over]} {
    puts "fanout: FAIL, [llength $over] register outputs over $limit loads, worst [lindex $worst 0] at [lindex $worst 1]"
    exit 1
}
puts "fanout: PASS, worst [lindex $worst 0] loads at [lindex $worst 1], limit $limit"
exit 0
