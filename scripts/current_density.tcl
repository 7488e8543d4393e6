# Supply grid and signal wire geometry

source flow/settings.tcl

set odb [expr {[info exists ::env(DENSITY_ODB)] ? $::env(DENSITY_ODB) : "$build/final.odb"}]
set table $::env(DENSITY_GEOMETRY)

proc fail {message} {
    puts "current density: FAIL, $message"
    exit 1
}

# Read the final database
if {![file exists $odb]} {
    fail "$odb does not exist"
}
puts "current density: reading $odb"
read_db $odb
set block [ord::get_db_block]
set channel [open $table w]
puts $channel "units\t[$block getDbUnitsPerMicron]"

proc name_of {object} {
    return [string map {\\ {}} [$object getName]]
}

proc put_box {kind net layer box args} {
    puts $::channel [join [list $kind [name_of $net] [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] {*}$args] \t]
}

# Write the supply nets' shapes
# Each via array gives its enclosures as metal and one line with the box around its cuts and their count.
set supplies 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    incr supplies
    set counts [dict create wires 0 vias 0 pins 0 ports 0]
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia]} {
                put_box metal $net [$box getTechLayer] $box wire
                dict incr counts wires
                continue
            }
            set via [$box getTechVia]
            if {$via eq "NULL"} {
                set via [$box getBlockVia]
            }
            set cuts 0
            set cut_layer ""
            foreach shape [$box getViaBoxes] {
                set layer [$shape getTechLayer]
                if {[$layer getType] eq "CUT"} {
                    incr cuts
                    set cut_layer $layer
                    if {$cuts == 1} {
                        lassign [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] x0 y0 x1 y1
                    } else {
                        set x0 [expr {min($x0, [$shape xMin])}]
                        set y0 [expr {min($y0, [$shape yMin])}]
                        set x1 [expr {max($x1, [$shape xMax])}]
                        set y1 [expr {max($y1, [$shape yMax])}]
                    }
                } elseif {[$layer getType] eq "ROUTING"} {
                    put_box metal $net $layer $shape via
                }
            }
            if {$cuts == 0} {
                fail "via [$via getName] of [name_of $net] at [$box getViaXY] has no cuts"
            }
            puts $channel [join [list cut [name_of $net] [$cut_layer getName] $x0 $y0 $x1 $y1 $cuts [$via getName]] \t]
            dict incr counts vias
        }
    }

    # Write the instance pins on the net
    # Macro pins are named, since their current is reported pin by pin.
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$inst isPlaced]} {
            continue
        }
        set kind metal
        set owner cell
        if {[[$inst getMaster] isBlock]} {
            set kind macro
            set owner "[name_of $inst]/[[$iterm getMTerm] getName]"
        }
        foreach pair [$iterm getGeometries] {
            lassign $pair layer rect
            if {[$layer getType] ne "ROUTING"} {
                continue
            }
            put_box $kind $net $layer $rect $owner
            dict incr counts pins
        }
    }

    # Write the block pins
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                put_box port $net [$box getTechLayer] $box [name_of $bterm]
                dict incr counts ports
            }
        }
    }
    puts "current density: [name_of $net] has [dict get $counts wires] wires, [dict get $counts vias] via arrays,\
        [dict get $counts pins] pin shapes and [dict get $counts ports] block pin shapes"
    if {[dict get $counts ports] == 0} {
        fail "[name_of $net] has no block pin"
    }
}
if {$supplies == 0} {
    fail "no supply net in $odb"
}

# Write each signal net's narrowest wire and its via with the fewest cuts
# Patches only widen a wire where it is short, so they are left out.
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
        continue
    }
    set wire_layer -
    set wire_width 0
    set via_layer -
    set via_cuts 0
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set cuts 0
            foreach box [$via getBoxes] {
                if {[[$box getTechLayer] getType] eq "CUT"} {
                    incr cuts
                    set layer [$box getTechLayer]
                }
            }
            if {$via_cuts == 0 || $cuts < $via_cuts} {
                set via_cuts $cuts
                set via_layer [$layer getName]
            }
        } elseif {![$shapes isPatch]} {
            set width [expr {min([$shape getDX], [$shape getDY])}]
            if {$wire_width == 0 || $width < $wire_width} {
                set wire_width $width
                set wire_layer [[$shape getTechLayer] getName]
            }
        }
    }
    puts $channel [join [list signal [name_of $net] $wire_layer $wire_width $via_layer $via_cuts] \t]
    incr routed
}
close $channel
puts "current density: $routed routed signal nets, geometry in $table"
