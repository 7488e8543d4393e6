# Placement density and congestion report

source flow/load.tcl
set stage [expr {[info exists ::env(STAGE_ODB)] ? $::env(STAGE_ODB) : "$build/4_gplace.odb"}]
set bins_x 12
set bins_y 8
set limit 0.60
load_stage $stage $sdc_func
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set x0 [$core xMin]
set y0 [$core yMin]
set step_x [expr {double([$core dx]) / $bins_x}]
set step_y [expr {double([$core dy]) / $bins_y}]

# Clip a box to a bin and return the overlap area
proc overlap {ax0 ay0 ax1 ay1 bx0 by0 bx1 by1} {
    set w [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
    set h [expr {min($ay1, $by1) - max($ay0, $by0)}]
    if {$w <= 0 || $h <= 0} {
        return 0.0
    }
    return [expr {double($w) * $h}]
}

# Sum cell and macro area per bin
array set cells {}
array set macros {}
for {set i 0} {$i < $bins_x} {incr i} {
    for {set j 0} {$j < $bins_y} {incr j} {
        set cells($i,$j) 0.0
        set macros($i,$j) 0.0
    }
}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set is_macro [[$inst getMaster] isBlock]
    set i0 [expr {max(0, int(([$box xMin] - $x0) / $step_x))}]
    set i1 [expr {min($bins_x - 1, int(([$box xMax] - $x0) / $step_x))}]
    set j0 [expr {max(0, int(([$box yMin] - $y0) / $step_y))}]
    set j1 [expr {min($bins_y - 1, int(([$box yMax] - $y0) / $step_y))}]
    for {set i $i0} {$i <= $i1} {incr i} {
        for {set j $j0} {$j <= $j1} {incr j} {
            set a [overlap [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
                [expr {$x0 + $i * $step_x}] [expr {$y0 + $j * $step_y}] \
                [expr {$x0 + ($i + 1) * $step_x}] [expr {$y0 + ($j + 1) * $step_y}]]
            if {$is_macro} {
                set macros($i,$j) [expr {$macros($i,$j) + $a}]
            } else {
                set cells($i,$j) [expr {$cells($i,$j) + $a}]
            }
        }
    }
}

# Print the map, north row first, and the worst bin
set bin_area [expr {$step_x * $step_y}]
set worst 0.0
set over 0
puts "density: standard-cell area over free area, $bins_x x $bins_y bins of [format %.0f [expr {$step_x / $dbu}]] x [format %.0f [expr {$step_y / $dbu}]] um"
for {set j [expr {$bins_y - 1}]} {$j >= 0} {incr j -1} {
    set row ""
    for {set i 0} {$i < $bins_x} {incr i} {
        set free [expr {$bin_area - $macros($i,$j)}]
        if {$free < 0.1 * $bin_area} {
            append row "  mac"
            continue
        }
        set d [expr {$cells($i,$j) / $free}]
        append row [format " %3.0f%%" [expr {100.0 * $d}]]
        set worst [expr {max($worst, $d)}]
        if {$d > $limit} {
            incr over
        }
    }
    puts "density: $row"
}
puts [format "density: worst bin %.1f%%, %d bins above %.0f%%" [expr {100.0 * $worst}] $over [expr {100.0 * $limit}]]

# Local density of the two regions
# The back end runs from the delay strip's middle to the core's east edge, and from the lower of the strip
# and the east pins to the core's top, as the spare grid takes it; the IFFT and the front end hold the rest.
set strip NULL
foreach entry $macro_rows {
    lassign $entry wrapper master row orient
    foreach inst [$block getInsts] {
        if {$row eq "strip" && [[$inst getMaster] isBlock] && [string match "${wrapper}?u_macro" [$inst getName]]} {
            set strip $inst
        }
    }
}
if {$strip eq "NULL"} {
    puts "density: FAIL, no delay strip macro"
    exit 1
}
set strip_box [$strip getBBox]
set back_lx [expr {([$strip_box xMin] + [$strip_box xMax]) / 2}]
set back_ly [$strip_box yMin]
foreach group $east_pins {
    foreach port [get_ports $group] {
        set back_ly [expr {min($back_ly, [[[$block findBTerm [get_full_name $port]] getBBox] yMin])}]
    }
}
set back [list $back_lx $back_ly [$core xMax] [$core yMax]]
set region_cells [dict create back 0.0 west 0.0]
set region_macros [dict create back 0.0 west 0.0]
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set inside [overlap [$box xMin] [$box yMin] [$box xMax] [$box yMax] {*}$back]
    set area [expr {double([$box dx]) * [$box dy]}]
    set kind [expr {[[$inst getMaster] isBlock] ? "region_macros" : "region_cells"}]
    dict set $kind back [expr {[dict get [set $kind] back] + $inside}]
    dict set $kind west [expr {[dict get [set $kind] west] + $area - $inside}]
}
set back_area [overlap {*}$back {*}$back]
set core_area [expr {double([$core dx]) * [$core dy]}]
foreach {region area} [list back $back_area west [expr {$core_area - $back_area}]] {
    set free [expr {$area - [dict get $region_macros $region]}]
    puts [format "density: region %-4s %8.0f um2 free, %8.0f um2 of cells, local density %.1f%%" $region \
        [expr {$free / $dbu / $dbu}] [expr {[dict get $region_cells $region] / $dbu / $dbu}] \
        [expr {100.0 * [dict get $region_cells $region] / $free}]]
}

# Global route for the congestion figures
puts "congestion: global route of $stage"
global_route -allow_congestion -verbose -congestion_report_file $build/congestion.rpt
puts "congestion: markers, if any, in $build/congestion.rpt"
