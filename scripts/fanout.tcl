# Register fanout

source flow/load.tcl

set odb [expr {[info exists ::env(FANOUT_ODB)] ? $::env(FANOUT_ODB) : "$build/6_stitch.odb"}]
set limit $fanout_limit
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

# Collect the load pins of a net through buffers and inverters
# Loads go into the dict named by loads_name, keyed by pin, so a pin reached twice counts once. A scan data
# pin or a scan output port among them marks the register's chain link as built.
proc collect_loads {net loads_name state_name} {
    upvar $loads_name loads $state_name state
    if {[dict exists $state nets [$net getName]]} {
        return
    }
    dict set state nets [$net getName] 1
    foreach bterm [$net getBTerms] {
        dict set loads "port [$bterm getName]" 1
        if {[string match {scan_out*} [$bterm getName]]} {
            dict set state linked 1
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[dict get $::kinds [[$inst getMaster] getName]] ne "repeater"} {
            set pin [[$iterm getMTerm] getName]
            dict set loads "[$inst getName]/$pin" 1
            if {$pin eq "SCD"} {
                dict set state linked 1
            }
            continue
        }
        dict incr state repeaters
        foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                collect_loads [$out getNet] loads state
            }
        }
    }
}

# Count every register over all its outputs
# Clock nets are left out, and scan data pins count as loads like any other pin. A scan register whose outputs
# reach no scan data pin and no scan output is not stitched yet, and counts one load for the chain link that
# stitching will add.
set results {}
set registers 0
set unlinked 0
foreach inst [$block getInsts] {
    if {[dict get $kinds [[$inst getMaster] getName]] ne "register"} {
        continue
    }
    incr registers
    set loads [dict create]
    set state [dict create nets {} linked 0 repeaters 0]
    set by_output {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] eq "CLOCK"} {
            continue
        }
        set before [dict size $loads]
        collect_loads $net loads state
        lappend by_output "[[$iterm getMTerm] getName] [expr {[dict size $loads] - $before}]"
    }
    set total [dict size $loads]
    if {[$inst findITerm SCD] ne "NULL" && ![dict get $state linked]} {
        incr total
        incr unlinked
        lappend by_output "chain link 1"
    }
    set name [string map {\\ {}} [$inst getName]]
    lappend results [list $total $name [dict get $state repeaters] [join $by_output ", "]]
}
puts "fanout: $registers registers, $unlinked of them not stitched yet and counted with one load for their chain link"
if {$registers == 0} {
    puts "fanout: FAIL, no register found"
    exit 1
}

# Report the worst ten and every one over the limit
set results [lsort -integer -decreasing -index 0 [lsort -index 1 $results]]
set over [lmap entry $results {expr {[lindex $entry 0] > $limit ? $entry : [continue]}}]
puts [format "fanout: %5s %9s  %s" loads repeaters "register: loads by output"]
foreach entry [concat [lrange $results 0 9] [lrange $over 10 end]] {
    lassign $entry loads name repeaters outputs
    puts [format "fanout: %5d %9d  %s: %s%s" $loads $repeaters $name $outputs [expr {$loads > $limit ? "  OVER" : ""}]]
}
set worst [lindex $results 0]
if {[llength $over]} {
    puts [format "fanout: FAIL, %d of %d registers over %d loads, worst %d at %s" [llength $over] $registers $limit \
        [lindex $worst 0] [lindex $worst 1]]
    exit 1
}
puts "fanout: PASS, worst [lindex $worst 0] loads at [lindex $worst 1], limit $limit"
exit 0
