# Floorplan targets

source flow/settings.tcl
set def $::env(CHECK_DEF)
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "placed"}]
puts "floorplan check: reading $def as the $stage design"
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_def $def
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set failures 0

proc verdict {ok text} {
    puts "floorplan check: [expr {$ok ? "pass" : "FAIL"}] $text"
    if {!$ok} {
        incr ::failures
    }
}

# Outline
set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [expr {[$core dx] / $dbu}]
set core_height [expr {[$core dy] / $dbu}]
set ratio [expr {$core_width / $core_height}]
verdict [expr {abs($ratio / $aspect - 1.0) <= 0.02}] [format "core %.1f x %.1f um, aspect %.3f against %.3f" $core_width $core_height $ratio $aspect]

# Utilization: cells over the core less the macro outlines
# Before the swap each flop counts as its scan twin, as the floorplan was sized.
set twins [dict create {*}$scan_twins]
set cell_area 0.0
set macro_area 0.0
set plain_flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
        continue
    }
    if {[$master getType] ne "CORE"} {
        continue
    }
    if {[dict exists $twins [$master getName]]} {
        incr plain_flops
        set master [$db findMaster [dict get $twins [$master getName]]]
    }
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
}
set measured [expr {100.0 * $cell_area / ($core_width * $core_height - $macro_area)}]
if {$stage eq "floorplan"} {
    verdict [expr {abs($measured - 100.0 * $utilization) <= 1.0}] [format "utilization %.2f%% against %.0f%%" $measured [expr {100.0 * $utilization}]]
} else {
    puts [format "floorplan check: utilization %.2f%% as placed" $measured]
    verdict [expr {$plain_flops == 0}] "$plain_flops flops without scan"
}

# Macros: found by wrapper, turned as planned, in their rows and in order from the west
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / $dbu}]
set last_x [dict create south -1 north -1]
set halos {}
foreach entry $macro_rows {
    lassign $entry wrapper master row orient
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match "${wrapper}?u_macro" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1 || [[[lindex $found 0] getMaster] getName] ne $master} {
        verdict 0 "$wrapper holds [llength $found] macros, not one $master"
        continue
    }
    set inst [lindex $found 0]
    set box [$inst getBBox]
    set placed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
    set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
    switch $row {
        south {
            set in_row [expr {[$box yMin] == [$core yMin] && [$box xMin] > [dict get $last_x south]}]
            dict set last_x south [$box xMin]
        }
        north {
            set in_row [expr {[$core yMax] - [$box yMax] < $row_height * $dbu && [$box xMin] > [dict get $last_x north]}]
            dict set last_x north [$box xMin]
        }
        default {
            set in_row [expr {[$box yMin] - [$core yMin] > $macro_halo * $dbu && [$core yMax] - [$box yMax] > $macro_halo * $dbu}]
        }
    }
    verdict [expr {$placed && $inside && $in_row && [$inst getOrient] eq $orient}] \
        [format "%s %s %s at %.2f %.2f in the %s row" $wrapper [$inst getPlacementStatus] [$inst getOrient] [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] $row]
    lappend halos [$inst getName] [list [expr {[$box xMin] - $macro_halo * $dbu}] [expr {[$box yMin] - $macro_halo * $dbu}] \
        [expr {[$box xMax] + $macro_halo * $dbu}] [expr {[$box yMax] + $macro_halo * $dbu}]]
}

# Keep-outs: no placed cell within a macro's halo
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    foreach {name halo} $halos {
        lassign $halo lx ly ux uy
        if {[$box xMin] < $ux && [$box xMax] > $lx && [$box yMin] < $uy && [$box yMax] > $ly} {
            incr intruders
            break
        }
    }
}
verdict [expr {$intruders == 0}] "$intruders cells inside the macro halos"

# Pin sides
set sides {}
foreach {side groups} [list west $west_pins east $east_pins north $north_pins] {
    foreach group $groups {
        foreach pattern $group {
            dict set sides $pattern $side
        }
    }
}
set wrong {}
set unmatched {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set side ""
    dict for {pattern edge} $sides {
        if {[string match [string map {[ \\[ ] \\]} $pattern] $name]} {
            set side $edge
        }
    }
    if {$side eq ""} {
        lappend unmatched $name
        continue
    }
    set box [$bterm getBBox]
    set layer_ok 1
    foreach pin [$bterm getBPins] {
        foreach shape [$pin getBoxes] {
            set layer [[$shape getTechLayer] getName]
            if {$layer ni {Metal1 Metal2 Metal3 Metal4 Metal5}} {
                set layer_ok 0
            }
        }
    }
    set on_side [switch $side {
        west {expr {[$box xMin] == [$die xMin]}}
        east {expr {[$box xMax] == [$die xMax]}}
        north {expr {[$box yMax] == [$die yMax]}}
    }]
    if {!$on_side || !$layer_ok} {
        lappend wrong $name
    }
}
verdict [expr {[llength $wrong] == 0}] "[llength $wrong] pins off their side or layer [lrange $wrong 0 4]"
verdict [expr {[llength $unmatched] == 0}] "[llength $unmatched] ports in no pin group [lrange $unmatched 0 4]"

# Routing layers: signals on Metal1 to Metal5, supplies up to TopMetal1, nothing on TopMetal2
lassign [split $signal_layers -] low high
set order {Metal1 Metal2 Metal3 Metal4 Metal5}
verdict [expr {$low in $order && $high in $order}] "signal layers $signal_layers"
set top_metal2 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape getTechLayer] ne "NULL" && [[$shape getTechLayer] getName] eq "TopMetal2"} {
                incr top_metal2
            }
        }
    }
}
verdict [expr {$top_metal2 == 0}] "$top_metal2 supply shapes on TopMetal2"

# Verdict
if {$failures} {
    puts "floorplan check: $failures failures in $def"
    exit 1
}
puts "floorplan check: $def meets the floorplan targets"
