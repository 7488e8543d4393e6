# Abstract antenna figures

source flow/settings.tcl
set views [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "$build/views"}]
set odb [expr {[info exists ::env(VIEWS_ODB)] ? $::env(VIEWS_ODB) : "$build/final.odb"}]
set lef $views/$top.lef
set failures {}
puts "views: antenna figures of $lef from $odb"
read_db $odb
set block [ord::get_db_block]

# Note a fault
proc fail {text} {
    lappend ::failures $text
}

# Take a cell pin's whole area
# A cell pin that reaches its gates or diffusion over several layers lists the area seen from each layer. The
# area grows with the layer, so the largest entry is the whole area.
proc whole_area {entries} {
    set whole ""
    foreach entry $entries {
        set area [lindex $entry 0]
        if {$whole eq "" || $area > $whole} {
            set whole $area
        }
    }
    return $whole
}

# Sum the areas on each port's net
# The database holds the cells' and SRAMs' LEF as the floorplan read it. Gates count on every pin, diffusion on
# the drivers and the antenna diodes.
set figures {}
set counts {}
foreach name [lsort [lmap bterm [$block getBTerms] {$bterm getName}]] {
    set bterm [$block findBTerm $name]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set direction [$bterm getIoType]
    set layers {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend layers [[$box getTechLayer] getName]
        }
    }
    set layers [lsort -unique $layers]
    if {[llength $layers] != 1} {
        fail "$name has shapes on [llength $layers] layers ($layers), not on one"
        continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        fail "$name has no net"
        continue
    }
    set gate 0.0
    set diff 0.0
    set gates 0
    set drivers 0
    set diodes 0
    set cells {}
    set found 1
    foreach iterm [$net getITerms] {
        set mterm [$iterm getMTerm]
        set master [$mterm getMaster]
        set pin "[[$iterm getInst] getName]/[$mterm getName] ([$master getName])"
        if {[$master getType] eq "CORE_ANTENNACELL"} {
            set area [whole_area [$mterm getDiffArea]]
            if {$area eq ""} {
                fail "$name: diode $pin has no ANTENNADIFFAREA"
                set found 0
                continue
            }
            set diff [expr {$diff + $area}]
            incr diodes
        } elseif {[$mterm getIoType] eq "OUTPUT"} {
            set area [whole_area [$mterm getDiffArea]]
            if {$area eq ""} {
                fail "$name: driver $pin has no ANTENNADIFFAREA"
                set found 0
                continue
            }
            set diff [expr {$diff + $area}]
            incr drivers
        } elseif {[$mterm getIoType] eq "INPUT"} {
            set area ""
            if {[$mterm hasDefaultAntennaModel]} {
                set area [whole_area [[$mterm getDefaultAntennaModel] getGateArea]]
            }
            if {$area eq ""} {
                fail "$name: gate $pin has no ANTENNAGATEAREA"
                set found 0
                continue
            }
            set gate [expr {$gate + $area}]
            incr gates
        } else {
            fail "$name: $pin is [$mterm getIoType], neither gate nor driver"
            set found 0
            continue
        }
        dict incr cells [$master getName]
    }

    # Require a gate behind every input and a driver behind every output
    if {!$found} {
        continue
    }
    if {$direction eq "INPUT" && !$gates} {
        fail "$name is an input without a gate on its net"
        continue
    }
    if {$direction eq "OUTPUT" && $drivers != 1} {
        fail "$name is an output with $drivers drivers on its net"
        continue
    }
    if {$direction ni {INPUT OUTPUT}} {
        fail "$name is [string tolower $direction]"
        continue
    }
    dict set figures $name [list $direction [lindex $layers 0] $gates $gate $diodes $diff]
    dict incr counts $direction
    puts [format "views: %-14s %-6s %-6s gate %8.4f um2 diffusion %8.4f um2 from %s" $name \
        [string tolower $direction] [lindex $layers 0] $gate $diff [join [lmap {cell count} $cells {format "%d %s" $count $cell}] ", "]]
}

# Stop on a missing figure
# A figure left out or written as 0 would let the chip's router take an unprotected gate for a safe one.
if {[llength $failures]} {
    foreach text $failures {
        puts "views: FAIL $top.lef: $text"
    }
    puts "views: FAIL [llength $failures] faults in the antenna figures, $lef left as the writer made it"
    exit 1
}

# Give a pin section of the abstract its figures
# The writer may give a pin figures of its own, on the layer where the pin's wires meet the gates. They are
# replaced in place by the figures above, on the pin's own layer, and each difference is reported. An input
# without a diode gets a diffusion area of 0, which is a measured figure, not a missing one.
proc place_figures {pin section} {
    lassign [dict get $::figures $pin] direction layer gates gate diodes diff
    set new [dict create ANTENNADIFFAREA [format %.6f $diff]]
    if {$gates} {
        dict set new ANTENNAGATEAREA [format %.6f $gate]
    }
    set lines {}
    set old {}
    foreach line $section {
        if {[regexp {^(\s*)(ANTENNA(?:GATE|DIFF)AREA) (\S+)(?: LAYER (\S+))? ;} $line -> indent key value on]} {
            if {![dict exists $old $key] && [dict exists $new $key]} {
                lappend lines "$indent$key [dict get $new $key] LAYER $layer ;"
            }
            dict lappend old $key "$value on $on"
            continue
        }
        lappend lines $line
    }

    # Add the figures that the writer left out
    # Diffusion goes ahead of the oxide model and gates after it, in the order of the LEF syntax.
    foreach key {ANTENNADIFFAREA ANTENNAGATEAREA} {
        if {![dict exists $new $key]} {
            continue
        }
        set figure "[dict get $new $key] on $layer"
        if {[dict exists $old $key]} {
            set before [dict get $old $key]
            if {[llength $before] != 1 || [lindex $before 0 2] ne $layer || abs([lindex $before 0 0] - [dict get $new $key]) > 0.00005} {
                puts "views: $pin $key was [join $before ", "], now $figure"
                incr ::replaced
            }
            continue
        }
        set model [lsearch -regexp $lines {^\s*ANTENNAMODEL }]
        set at [lsearch -regexp $lines {^\s*PORT$}]
        if {$model >= 0} {
            set at [expr {$key eq "ANTENNAGATEAREA" ? $model + 1 : $model}]
        } elseif {$at < 0} {
            set at [expr {[llength $lines] - 1}]
        }
        set lines [linsert $lines $at "    $key [dict get $new $key] LAYER $layer ;"]
        incr ::added
    }
    return $lines
}

# Rewrite the abstract
set file [open $lef r]
set lines [split [read -nonewline $file] "\n"]
close $file
set placed {}
set added 0
set replaced 0
set pin ""
set text {}
foreach line $lines {
    if {$pin eq "" && [regexp {^  PIN (\S+)$} $line -> name] && [dict exists $figures $name]} {
        set pin $name
        set section [list $line]
    } elseif {$pin eq ""} {
        lappend text $line
    } else {
        lappend section $line
        if {$line eq "  END $pin"} {
            lappend text {*}[place_figures $pin $section]
            lappend placed $pin
            set pin ""
        }
    }
}
set missing {}
foreach name [dict keys $figures] {
    if {$name ni $placed} {
        lappend missing $name
    }
}
if {[llength $missing]} {
    puts "views: FAIL $top.lef: no whole PIN section for [join $missing ", "]"
    exit 1
}
set file [open $lef w]
puts $file [join $text "\n"]
close $file
puts [format "views: wrote antenna figures into %s, %d inputs and %d outputs, %d figures added, %d of the writer's replaced" \
    $lef [dict get $counts INPUT] [dict get $counts OUTPUT] $added $replaced]
