# Pin diodes and spare cells

source flow/load.tcl

set odb [expr {[info exists ::env(SPARES_ODB)] ? $::env(SPARES_ODB) : "$build/final.odb"}]
puts "spares: reading $odb"
if {![file exists $odb]} {
    puts "spares: FAIL, $odb does not exist"
    exit 1
}
read_db $odb
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set failures {}

# Read the list of spares that an ECO uses
# Each must be a spare cell of the database. Its inputs may leave their ties and its outputs drive loads.
set used [dict create]
if {[info exists ::env(SPARES_USED)] && $::env(SPARES_USED) ne ""} {
    set used_file $::env(SPARES_USED)
    puts "spares: reading the used list $used_file"
    if {![file isfile $used_file] || [catch {open $used_file} handle]} {
        puts "spares: FAIL, the used list $used_file cannot be read"
        exit 1
    }
    set number 0
    foreach line [split [read $handle] \n] {
        incr number
        set name [string trim [regsub {#.*$} $line ""]]
        if {$name eq ""} {
            continue
        }
        if {[regexp {\s} $name]} {
            lappend failures "line $number of the used list holds more than one name"
            continue
        }
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            lappend failures "$name on the used list is not found"
        } elseif {![string match "${spare_prefix}_*" $name]} {
            lappend failures "$name on the used list is not a spare cell ([[$inst getMaster] getName])"
        } else {
            dict set used $name $inst
        }
    }
    close $handle
    puts "spares: [dict size $used] spare cells on the used list"
}

# List the loads on a net, other than one pin
proc loads {net {except NULL}} {
    set found {}
    if {$net eq "NULL"} {
        return $found
    }
    foreach iterm [$net getITerms] {
        if {$iterm ne $except && [$iterm isInputSignal]} {
            lappend found "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend found "port [$bterm getName]"
        }
    }
    return $found
}

# Name the driver of a net
proc driver {net} {
    if {$net eq "NULL"} {
        return "nothing"
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return "port [$bterm getName]"
        }
    }
    return "nothing"
}

# Measure the gap between two cells
proc gap {a b} {
    set one [$a getBBox]
    set two [$b getBBox]
    set dx [expr {max(0, max([$one xMin], [$two xMin]) - min([$one xMax], [$two xMax]))}]
    set dy [expr {max(0, max([$one yMin], [$two yMin]) - min([$one yMax], [$two yMax]))}]
    expr {hypot($dx, $dy) / $::dbu}
}

# Check each input port's diode against the first cell
# The port's net must hold exactly one diode and one other cell, with the diode within reach of it.
set ports 0
puts [format "spares: %-14s %-28s %-28s %s" port diode "first cell" "gap um"]
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    incr ports
    set name [$bterm getName]
    set diodes {}
    set cells {}
    if {[$bterm getNet] ne "NULL"} {
        foreach iterm [[$bterm getNet] getITerms] {
            if {[[[$iterm getInst] getMaster] getName] eq $diode_cell} {
                lappend diodes [$iterm getInst]
            } else {
                lappend cells [$iterm getInst]
            }
        }
    }
    if {[llength $diodes] != 1 || [llength $cells] != 1} {
        puts [format "spares: %-14s %d diodes and %d other cells  FAIL" $name [llength $diodes] [llength $cells]]
        lappend failures "$name has [llength $diodes] diodes and [llength $cells] other cells"
        continue
    }
    set diode [lindex $diodes 0]
    set cell [lindex $cells 0]
    set distance [gap $diode $cell]
    set verdict ""
    if {$distance > $diode_distance} {
        set verdict "  FAIL"
        lappend failures [format "%s diode lies %.2f um from its first cell" $name $distance]
    }
    puts [format "spares: %-14s %-28s %-28s %6.2f%s" $name [$diode getName] "[$cell getName]" $distance $verdict]
}
puts "spares: $ports input ports checked, diode within $diode_distance um of the first cell"

# Check each spare cell
# A spare's name holds its region; every input must hang on a tie cell, no output may drive a load, and no
# tie may drive over the limit. A spare on the used list is only reported, with its connections.
set counts [dict create]
set members [dict create]
set open 0
set overloaded 0
set loose 0
set driving 0
set used_loads [dict create]
foreach inst [$block getInsts] {
    if {![string match "${spare_prefix}_*" [$inst getName]]} {
        continue
    }
    set is_used [dict exists $used [$inst getName]]
    set master [[$inst getMaster] getName]
    lassign [split [$inst getName] _] prefix region cluster
    dict incr counts "$master $region"
    dict incr members "$region $cluster $master"
    if {![$inst isFixed]} {
        incr loose
        lappend failures "[$inst getName] is [$inst getPlacementStatus]"
    }
    set inputs {}
    set outputs {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        set pin [[$iterm getMTerm] getName]
        if {$is_used} {
            if {[$iterm isInputSignal]} {
                lappend inputs "$pin from [driver $net]"
                if {[driver $net] eq "nothing"} {
                    lappend failures "[$inst getName]/$pin on the used list is open"
                }
            } elseif {[$iterm isOutputSignal]} {
                set targets [loads $net $iterm]
                if {[llength $targets]} {
                    lappend outputs "$pin drives [llength $targets]: [join $targets {, }]"
                } else {
                    lappend outputs "$pin drives nothing"
                }
                if {[llength $targets] > $tie_fanout} {
                    lappend failures "[$inst getName]/$pin on the used list drives [llength $targets] inputs"
                }
                dict lappend used_loads [$inst getName] {*}$targets
            }
            continue
        }
        if {[$iterm isInputSignal]} {
            set tied 0
            if {$net ne "NULL"} {
                foreach driver [$net getITerms] {
                    if {[$driver isOutputSignal] && [regexp {^sg13g2_tie(hi|lo)$} [[[$driver getInst] getMaster] getName]]} {
                        set tied 1
                    }
                }
            }
            if {!$tied} {
                incr open
                lappend failures "[$inst getName]/[[$iterm getMTerm] getName] is not tied"
            }
        } elseif {[$iterm isOutputSignal] && $net ne "NULL" && [regexp {^sg13g2_tie} $master]} {
            set fanout [expr {[$net getITermCount] - 1}]
            if {$fanout > $tie_fanout} {
                incr overloaded
                lappend failures "[$inst getName] drives $fanout inputs"
            }
        } elseif {[$iterm isOutputSignal] && [llength [loads $net $iterm]]} {
            incr driving
            lappend failures "[$inst getName]/$pin drives [llength [loads $net $iterm]] loads and is not on the used list"
        }
    }
    if {$is_used} {
        puts "spares: used [$inst getName] ($master): [join $inputs {, }]; [join $outputs {; }]"
    }
}
foreach name [dict keys $used] {
    if {![dict exists $used_loads $name] || [llength [dict get $used_loads $name]] == 0} {
        lappend failures "$name on the used list drives nothing"
    }
}

# Report the spares by type and region
set regions [lsort -unique [lmap key [dict keys $counts] {lindex $key 1}]]
puts [format "spares: %-16s %s" type [join [lmap region $regions {format %6s $region}] ""]]
foreach master [lsort -unique [lmap key [dict keys $counts] {lindex $key 0}]] {
    set line [format "spares: %-16s" $master]
    foreach region $regions {
        append line [format %6d [expr {[dict exists $counts "$master $region"] ? [dict get $counts "$master $region"] : 0}]]
    }
    puts $line
}
set total [tcl::mathop::+ 0 {*}[dict values $counts]]
puts "spares: $total spare cells, $open open inputs, $overloaded ties over $tie_fanout loads, $loose not fixed"
puts "spares: $driving unlisted spare outputs drive a load, [dict size $used] spares on the used list"
if {$total == 0} {
    lappend failures "no spare cells"
}

# Check that every cluster is whole
# The flip-flops are not dont_touch, so a later step could remove one unseen by the other counts.
set clusters [lsort -unique [lmap key [dict keys $members] {lrange $key 0 1}]]
set broken 0
foreach cluster $clusters {
    foreach {master count} $spare_cluster {
        set found [expr {[dict exists $members "$cluster $master"] ? [dict get $members "$cluster $master"] : 0}]
        if {$found != $count} {
            incr broken
            lappend failures "cluster [join $cluster _] has $found $master, planned $count"
        }
    }
}
puts "spares: [llength $clusters] clusters, $broken cell types short or over"

# Verdict
foreach failure [lrange $failures 0 29] {
    puts "spares: FAIL $failure"
}
if {[llength $failures]} {
    puts "spares: FAIL, [llength $failures] faults"
    exit 1
}
puts "spares: PASS"
exit 0
