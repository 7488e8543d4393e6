# Fill rectangles as wires

# Read the fill rectangles
# The list gives each layer's count and area in its header, which the shapes made here must match. The result
# is a flat list of layer, x1, y1, x2, y2 in database units.
proc read_fill_rectangles {rectangles block tech} {
    set file [open $rectangles r]
    set units [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set listed {}
    set made {}
    set layers {}
    set outside 0
    set shapes {}
    set list_units ""
    while {[gets $file line] >= 0} {
        if {$line eq "" || [string index $line 0] eq "#"} {
            continue
        }
        set fields [split $line]
        switch [lindex $fields 0] {
            units {
                set list_units [lindex $fields 1]
            }
            layer {
                lassign $fields -> name count area
                dict set listed $name [list $count $area]
            }
            default {
                lassign $fields name x1 y1 x2 y2
                if {![dict exists $layers $name]} {
                    set layer [$tech findLayer $name]
                    if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
                        error "fill timing: $rectangles names $name, which is no routing layer"
                    }
                    dict set layers $name $layer
                    dict set made $name {0 0.0}
                }
                if {$x1 < [$die xMin] || $y1 < [$die yMin] || $x2 > [$die xMax] || $y2 > [$die yMax]} {
                    incr outside
                }
                lassign [dict get $made $name] count area
                dict set made $name [list [incr count] [expr {$area + double($x2 - $x1) * ($y2 - $y1)}]]
                lappend shapes [dict get $layers $name] $x1 $y1 $x2 $y2
            }
        }
    }
    close $file

    # Check the list against its header
    if {$list_units != $units} {
        error "fill timing: $rectangles counts '$list_units' units to the um, the database $units"
    }
    if {$outside} {
        error "fill timing: $outside fill rectangles lie outside the die"
    }
    if {![dict size $listed] || [lsort [dict keys $listed]] ne [lsort [dict keys $made]]} {
        error "fill timing: $rectangles lists layers {[dict keys $listed]} and holds shapes on {[dict keys $made]}"
    }
    dict for {name figures} $made {
        lassign $figures count area
        set area [expr {$area / $units / $units}]
        lassign [dict get $listed $name] listed_count listed_area
        if {$count != $listed_count || abs($area - $listed_area) > 0.01 * $listed_count + 1.0} {
            error "fill timing: $name has $count rectangles of $area um2, its header $listed_count of $listed_area um2"
        }
        puts [format "fill timing: %s fill, %d rectangles, %.0f um2" $name $count $area]
    }
    return $shapes
}

# Bring the fill in as ground wires
# The extraction counts odb fill (dbFill) only as floating metal between wires of its own layer, and ignores
# it between layers, so the fill becomes wires of the ground net. Grounded fill loads each net at least as
# much as floating fill does, so each net's capacitance is bounded from above.
proc add_fill_wires {shapes block ground_net} {
    set fill_wire [odb::dbSWire_create [$block findNet $ground_net] ROUTED]
    foreach {layer x1 y1 x2 y2} $shapes {
        odb::dbSBox_create $fill_wire $layer $x1 $y1 $x2 $y2 FILLWIRE
    }
    puts "fill timing: [expr {[llength $shapes] / 5}] fill rectangles brought in as wires of $ground_net"
}
