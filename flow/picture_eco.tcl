# ECO picture

source flow/settings.tcl
set def $build/final.def
set image $build/eco_nets.png
puts "eco picture: drawing the rerouted nets of $def"

# Read the changed design
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_def $def
set block [ord::get_db_block]

# Find the rerouted nets from the ECO's report
set report [open $build/reports/eco_idle_zero.txt]
set names {}
foreach line [split [read $report] "\n"] {
    if {[regexp {^\d+ nets rerouted: (.*)$} $line -> list]} {
        set names $list
    }
}
close $report
if {[llength $names] == 0} {
    error "eco picture: no rerouted nets in $build/reports/eco_idle_zero.txt"
}

# Frame the nets with a margin
set dbu [$block getDbUnitsPerMicron]
set x0 1e12
set y0 1e12
set x1 -1e12
set y1 -1e12
foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "eco picture: net $name not found"
    }
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        set x0 [expr {min($x0, [$box xMin])}]
        set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
        set y1 [expr {max($y1, [$box yMax])}]
    }
}
set margin [expr {20 * $dbu}]
set area [list [expr {($x0 - $margin) / double($dbu)}] [expr {($y0 - $margin) / double($dbu)}] \
    [expr {($x1 + $margin) / double($dbu)}] [expr {($y1 + $margin) / double($dbu)}]]

# Take the other nets' wires off, in this session only
set kept [dict create]
foreach name $names {
    dict set kept $name 1
}
foreach net [$block getNets] {
    if {![dict exists $kept [$net getName]] && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

# Draw the changed nets over the cells, without supplies and fill
save_image -area $area -width 1000 -display_option {{Instances/Physical/Fill cell} false} \
    -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} $image
puts "eco picture: wrote $image with [llength $names] nets over $area um"
