# Pin diodes and spare cells

source flow/load.tcl
puts "place prepare: reading $build/3_grid.odb"
load_stage $build/3_grid.odb $sdc_func
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Collect the rows and what already stands on them
# Each row keeps a list of taken spans in database units. Blockages count as taken, so nothing is placed
# in a macro's halo.
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list $row [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
array set taken {}
proc take {row_index lx ux} {
    lappend ::taken($row_index) [list $lx $ux]
    set ::taken($row_index) [lsort -integer -index 0 $::taken($row_index)]
}
proc take_box {lx ly ux uy} {
    set index 0
    foreach entry $::rows {
        lassign $entry row row_lx row_ly row_ux row_uy
        if {$lx < $row_ux && $ux > $row_lx && $ly < $row_uy && $uy > $row_ly} {
            take $index [expr {max($lx, $row_lx)}] [expr {min($ux, $row_ux)}]
        }
        incr index
    }
}
foreach inst [$block getInsts] {
    if {[$inst isPlaced]} {
        set box [$inst getBBox]
        take_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
}
set halos {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    take_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    lappend halos [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Find the free spot of a given width nearest to a point
# Returns the row index and the left edge, searching rows outward from the point.
proc nearest_spot {x y width} {
    set best {}
    set best_cost 0
    set order {}
    set index 0
    foreach entry $::rows {
        lassign $entry row lx ly ux uy
        lappend order [list $index [expr {abs(($ly + $uy) / 2 - $y)}]]
        incr index
    }
    foreach pair [lsort -integer -index 1 $order] {
        lassign $pair index dy
        if {$best ne "" && $dy >= $best_cost} {
            break
        }
        lassign [lindex $::rows $index] row row_lx row_ly row_ux row_uy
        set spans [expr {[info exists ::taken($index)] ? $::taken($index) : {}}]
        set gap_lx $row_lx
        foreach span [concat $spans [list [list $row_ux $row_ux]]] {
            lassign $span span_lx span_ux
            if {$span_lx - $gap_lx >= $width} {
                set want [expr {min(max($x - $width / 2, $gap_lx), $span_lx - $width)}]
                set left [expr {$row_lx + (($want - $row_lx + $::site_width - 1) / $::site_width) * $::site_width}]
                if {$left + $width > $span_lx} {
                    set left [expr {$row_lx + (($want - $row_lx) / $::site_width) * $::site_width}]
                }
                if {$left >= $gap_lx && $left + $width <= $span_lx} {
                    set cost [expr {abs($left + $width / 2 - $x) + $dy}]
                    if {$best eq "" || $cost < $best_cost} {
                        set best [list $index $left]
                        set best_cost $cost
                    }
                }
            }
            set gap_lx [expr {max($gap_lx, $span_ux)}]
        }
    }
    if {$best eq ""} {
        error "place prepare: no free spot of [expr {$width / double($::dbu)}] um near [expr {$x / $::dbu}] [expr {$y / $::dbu}]"
    }
    return $best
}

# Make an instance and fix it at a spot
proc place_fixed {name master row_index left} {
    set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
    set row [lindex $::rows $row_index 0]
    $inst setOrient [$row getOrient]
    $inst setLocation $left [lindex $::rows $row_index 2]
    $inst setPlacementStatus FIRM
    return $inst
}
proc width_of {master} {
    [$::db findMaster $master] getWidth
}

# Name an object after a port, without brackets
proc plain {name} {
    string trim [regsub -all {[^A-Za-z0-9]+} $name _] _
}

# Find the clock ports
set clock_ports [dict create]
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        dict set clock_ports [get_full_name $source] 1
    }
}

# Buffer each input port by its pin, with its diode against the buffer
# Scan inputs are read only once the chains are stitched, so their buffers drive an open net until then.
set diode_width [width_of $diode_cell]
set buffer_width [width_of $input_buffer_cell]
set room [expr {round($input_buffer_room * $dbu)}]
set buffered 0
set diodes 0
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }

    # Aim just inside the core from the pin
    set box [$bterm getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax])}]

    # Place the diode alone on a clock port
    if {[dict exists $clock_ports $name]} {
        lassign [nearest_spot $x $y $diode_width] row_index left
        set diode [place_fixed "input_diode_[plain $name]" $diode_cell $row_index $left]
        [$diode findITerm A] connect $net
        take $row_index $left [expr {$left + $diode_width}]
        incr diodes
        puts [format "place prepare: %-14s diode at %.2f %.2f, to join the clock root" $name \
            [expr {$left / double($dbu)}] [expr {[lindex $rows $row_index 2] / double($dbu)}]]
        continue
    }

    # Move the loads behind a new buffer
    # The diode stands west of the buffer, because a resized cell grows east from its origin.
    lassign [nearest_spot $x $y [expr {$diode_width + $buffer_width + $room}]] row_index left
    set loads [$net getITerms]
    set buffered_net [odb::dbNet_create $block "input_[plain $name]"]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $buffered_net
    }
    set diode [place_fixed "input_diode_[plain $name]" $diode_cell $row_index $left]
    set buffer [place_fixed "input_buffer_[plain $name]" $input_buffer_cell $row_index [expr {$left + $diode_width}]]
    [$diode findITerm A] connect $net
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $buffered_net
    take $row_index $left [expr {$left + $diode_width + $buffer_width + $room}]

    # Keep repair off the port's own net
    $net setDoNotTouch 1
    incr buffered
    incr diodes
    puts [format "place prepare: %-14s buffer and diode at %.2f %.2f, %d loads" $name \
        [expr {$left / double($dbu)}] [expr {[lindex $rows $row_index 2] / double($dbu)}] [llength $loads]]
}
puts "place prepare: $buffered input buffers, $diodes diodes"

# Find the back end by query
# The back end follows the IFFT's delay strip eastward: the window above the strip's east half, then the
# interpolator, the clip passes and the output stage by the east pins.
set back_boxes [back_end_boxes $block]
foreach box $back_boxes {
    lassign $box lx ly ux uy
    puts [format "place prepare: back end from %.1f %.1f to %.1f %.1f um" [expr {$lx / double($dbu)}] \
        [expr {$ly / double($dbu)}] [expr {$ux / double($dbu)}] [expr {$uy / double($dbu)}]]
}

# Lay the cluster grid over the core
# The coarse grid is every other point of the fine one, and the back end takes every fine point. Points in
# a macro's halo are dropped.
set ratio [expr {round($spare_pitch / $spare_back_pitch)}]
if {abs($ratio * $spare_back_pitch - $spare_pitch) > 1e-6} {
    error "place prepare: the spare pitch is not a whole multiple of the back-end pitch"
}
set pitch [expr {round($spare_back_pitch * $dbu)}]
set columns [expr {[$core dx] / $pitch}]
set lines [expr {[$core dy] / $pitch}]
set x0 [expr {[$core xMin] + ([$core dx] - $columns * $pitch) / 2 + $pitch / 2}]
set y0 [expr {[$core yMin] + ([$core dy] - $lines * $pitch) / 2 + $pitch / 2}]
set clusters {}
for {set j 0} {$j < $lines} {incr j} {
    for {set i 0} {$i < $columns} {incr i} {
        set x [expr {$x0 + $i * $pitch}]
        set y [expr {$y0 + $j * $pitch}]
        set back 0
        foreach box $back_boxes {
            lassign $box lx ly ux uy
            if {$x >= $lx && $x <= $ux && $y >= $ly && $y <= $uy} {
                set back 1
            }
        }
        if {!$back && ($i % $ratio != $ratio / 2 || $j % $ratio != $ratio / 2)} {
            continue
        }
        set inside 0
        foreach halo $halos {
            lassign $halo lx ly ux uy
            if {$x >= $lx && $x <= $ux && $y >= $ly && $y <= $uy} {
                set inside 1
            }
        }
        if {!$inside} {
            lappend clusters [list $x $y [expr {$back ? "back" : "core"}]]
        }
    }
}

# Place each cluster's cells around its point
# Ties go last, next to the gates that they feed.
set tie_masters [list [lindex $spare_tie_high 0] [lindex $spare_tie_low 0]]
set spare_count [dict create]
set region_count [dict create back 0 core 0]
set cluster_index 0
foreach cluster $clusters {
    lassign $cluster x y region
    set prefix [format "%s_%s_%02d" $spare_prefix $region $cluster_index]
    set high_pins {}
    set low_pins {}
    set untouched {}
    foreach {master count} $spare_cluster {
        for {set k 0} {$k < $count} {incr k} {
            lassign [nearest_spot $x $y [width_of $master]] row_index left
            set inst [place_fixed "${prefix}_[regsub {^sg13g2_} $master {}]_$k" $master $row_index $left]
            take $row_index $left [expr {$left + [width_of $master]}]
            dict incr spare_count $master
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    if {$master in $spare_high_masters} {
                        lappend high_pins $iterm
                    } else {
                        lappend low_pins $iterm
                    }
                }
            }
            if {![string match *dfrbp* $master]} {
                lappend untouched $inst
            }
        }
    }

    # Tie every input, a tie cell to each group of eight
    foreach {tie pins} [list $spare_tie_high $high_pins $spare_tie_low $low_pins] {
        lassign $tie master pin
        set k 0
        for {set first 0} {$first < [llength $pins]} {incr first $tie_fanout} {
            lassign [nearest_spot $x $y [width_of $master]] row_index left
            set inst [place_fixed "${prefix}_[regsub {^sg13g2_} $master {}]_$k" $master $row_index $left]
            take $row_index $left [expr {$left + [width_of $master]}]
            set net [odb::dbNet_create $block "[$inst getName]_output"]
            [$inst findITerm $pin] connect $net
            foreach iterm [lrange $pins $first [expr {$first + $tie_fanout - 1}]] {
                $iterm connect $net
            }
            lappend untouched $inst
            dict incr spare_count $master
            incr k
        }
    }

    # Keep repair off the gates and ties
    # The flip-flops stay free, because the tree builder stops on a dont_touch flip-flop.
    foreach inst $untouched {
        $inst setDoNotTouch 1
    }
    dict incr region_count $region
    incr cluster_index
}

# Connect the supplies of the new cells
global_connect
set loose 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr loose
        }
    }
}
if {$loose} {
    error "place prepare: $loose supply pins left open"
}

# Report the spares
set total 0
set area 0.0
dict for {master count} $spare_count {
    incr total $count
    set area [expr {$area + $count * [width_of $master] * [[$db findMaster $master] getHeight] / double($dbu * $dbu)}]
    puts [format "place prepare: %5d %s" $count $master]
}
set cells 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && ![string match "${spare_prefix}_*" [$inst getName]]} {
        incr cells
    }
}
puts [format "place prepare: %d spare cells in %d clusters (%d in the back end), %.0f um2, %.2f%% of the %d other cells" \
    $total [llength $clusters] [dict get $region_count back] $area [expr {100.0 * $total / $cells}] $cells]

# Report the utilization of the core less the macros
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] eq "CORE"} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set free_core [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu) - $macro_area}]
puts [format "place prepare: utilization %.2f%% of the core less the macros, spares and pin cells included" \
    [expr {100.0 * $cell_area / $free_core}]]

# Save the stage
write_db $build/3_prepare.odb
puts "place prepare: wrote $build/3_prepare.odb"
