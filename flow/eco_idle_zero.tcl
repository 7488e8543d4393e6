# Idle-zero output ECO

source flow/load_corners.tcl
set ::clock_tree_built 1
set started [clock milliseconds]
set start [expr {[info exists ::env(ECO_START)] ? $::env(ECO_START) : "build/nizwa_tx/final.odb"}]
set start_spef [file rootname $start].spef
puts "eco idle zero: reading $start"
load_stage_corners $start $sdc_func
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir $build/reports
set report [open $build/reports/eco_idle_zero.txt w]
proc note {text} {
    puts "eco idle zero: $text"
    puts $::report $text
}

# Give the centre of an instance in um
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# Find the driving pin of a net
proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Find the output registers from the ports
# Each port is driven through its output buffer, and some through a hold buffer after it, by the register.
set registers {}
foreach bus {dfe_i dfe_q} {
    for {set bit 0} {$bit < 12} {incr bit} {
        set bterm [$block findBTerm "$bus\[$bit\]"]
        if {$bterm eq "NULL"} {
            error "eco idle zero: port $bus\[$bit\] not found"
        }
        set pin [driver [$bterm getNet]]
        set buffers {}
        while {$pin ne "NULL" && [string match "sg13g2_buf_*" [[[$pin getInst] getMaster] getName]]} {
            lappend buffers [[$pin getInst] getName]
            set pin [driver [[[$pin getInst] findITerm A] getNet]]
        }
        if {$pin eq "NULL" || [[$pin getMTerm] getName] ne "Q" || ![string match "u_out.dfe_*" [[$pin getInst] getName]]} {
            error "eco idle zero: $bus\[$bit\] is driven through $buffers by no output register"
        }
        lappend registers [$pin getInst]
    }
}
note "[llength $registers] output registers found from the ports"

# Find each register's hold input
# The hold path is the one input of the D cone that is fed back from Q. It enters a single AND term, so
# tying it low leaves the cone as pop ? skid : 0. A cone that reads Q more than once stops the ECO.
set holds {}
foreach register $registers {
    set q_net [[$register findITerm Q] getNet]
    set found {}
    set visited [dict create]
    set front [list [[[$register findITerm D] getNet] getName]]
    for {set depth 0} {$depth < 3 && [llength $front] > 0} {incr depth} {
        set next {}
        foreach name $front {
            set net [$block findNet $name]
            set pin [driver $net]
            if {$pin eq "NULL"} {
                continue
            }
            set inst [$pin getInst]
            if {[dict exists $visited [$inst getName]] || [[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
                continue
            }
            dict set visited [$inst getName] 1
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
                    continue
                }
                if {[$iterm getNet] eq $q_net} {
                    lappend found $iterm
                } else {
                    lappend next [[$iterm getNet] getName]
                }
            }
        }
        set front $next
    }
    if {[llength $found] != 1} {
        error "eco idle zero: [$register getName] reads Q at [llength $found] pins of its D cone, not one"
    }
    set pin [lindex $found 0]
    lappend holds [list $register $pin]
    note [format "%-28s hold input %s/%s (%s)" [$register getName] [[$pin getInst] getName] [[$pin getMTerm] getName] \
        [[[$pin getInst] getMaster] getName]]
}

# Find the spare inverters with a low output
# A spare inv_2 has its input tied high, so its output is a constant zero.
set spares {}
foreach inst [$block getInsts] {
    if {![string match "${spare_prefix}_*" [$inst getName]] || [[$inst getMaster] getName] ne "sg13g2_inv_2"} {
        continue
    }
    set tie [driver [[$inst findITerm A] getNet]]
    set output [[$inst findITerm Y] getNet]
    if {$tie eq "NULL" || [[[$tie getInst] getMaster] getName] ne [lindex $spare_tie_high 0]} {
        continue
    }
    if {$output ne "NULL" && [llength [$output getITerms]] > 1} {
        continue
    }
    lappend spares $inst
}
note "[llength $spares] spare inverters with a low output are free"

# Group the hold inputs along the east edge
# Groups of at most the tie fanout are taken in order of height, since the registers follow their pins.
set ordered [lsort -real -index 1 [lmap hold $holds {list $hold [lindex [centre [[lindex $hold 1] getInst]] 1]}]]
set groups {}
for {set first 0} {$first < [llength $ordered]} {incr first $tie_fanout} {
    set group [lmap entry [lrange $ordered $first [expr {$first + $tie_fanout - 1}]] {lindex $entry 0}]
    set sum_x 0.0
    set sum_y 0.0
    foreach hold $group {
        lassign [centre [[lindex $hold 1] getInst]] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    lappend groups [list $group [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
}

# Pair groups and spares, nearest pair first
set pairs {}
set group_index 0
foreach entry $groups {
    lassign $entry group x y
    foreach spare $spares {
        lassign [centre $spare] spare_x spare_y
        lappend pairs [list $group_index $spare [expr {abs($spare_x - $x) + abs($spare_y - $y)}]]
    }
    incr group_index
}
set used {}
set zero_nets {}
set paired [dict create]
foreach pair [lsort -real -index 2 $pairs] {
    lassign $pair group_index spare distance
    if {[dict exists $paired $group_index] || [lsearch -exact $used $spare] >= 0} {
        continue
    }
    dict set paired $group_index 1
    lappend used $spare
    set group [lindex $groups $group_index 0]
    lappend zero_nets [list $spare $group]
    note [format "%s at %.1f %.1f um drives %d hold inputs, %.1f um from their centre" [$spare getName] \
        {*}[centre $spare] [llength $group] $distance]
}
if {[dict size $paired] != [llength $groups]} {
    error "eco idle zero: [llength $groups] groups of hold inputs, but only [dict size $paired] free spare inverters"
}

# Record the output ports' slack before the change
proc port_slacks {} {
    set slacks {}
    foreach port [get_ports {dfe_i[*] dfe_q[*]}] {
        lappend slacks [get_full_name $port] [get_property $port slack_max]
    }
    return $slacks
}
read_spef -corner slow $start_spef
read_spef -corner fast $start_spef
set before [port_slacks]

# Reconnect the hold inputs to the spares
# The spares are dont_touch against repair, so each is released while it is connected.
global_route -start_incremental
set touched [dict create]
set index 0
foreach entry $zero_nets {
    lassign $entry spare group
    $spare setDoNotTouch 0
    set output [$spare findITerm Y]
    set net [$output getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "eco_idle_zero_$index"]
        $output connect $net
    }
    foreach hold $group {
        set pin [lindex $hold 1]
        dict set touched [[$pin getNet] getName] [$pin getNet]
        $pin disconnect
        $pin connect $net
    }
    dict set touched [$net getName] $net
    $spare setDoNotTouch 1
    incr index
}

# Take the wires off every touched net
foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
note "[dict size $touched] nets rerouted: [lsort [dict keys $touched]]"

# Route the touched nets under Metal5
# Metal5, Via4 and the top metals stay as in 1.1, so that only the lower metal and via masks change.
set eco_signal_layers Metal2-Metal4
set_routing_layers -signal $eco_signal_layers
global_route -end_incremental -congestion_report_file $build/reports/congestion_idle_zero.rpt

# Hold every other routed net as it is
# The detailed router rips up wires above its top layer, and 2,885 nets have some on Metal5. Flagged special
# for the route, they stand as fixed shapes.
set held {}
foreach net [$block getNets] {
    if {![$net isSpecial] && ![dict exists $touched [$net getName]] && [$net getWire] ne "NULL"} {
        $net setSpecial
        lappend held $net
    }
}
set_thread_count $route_threads
lassign [split $eco_signal_layers -] bottom_layer top_layer
detailed_route -output_drc $build/reports/eco_idle_zero_drc.rpt -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer -verbose 1
set_thread_count $threads
foreach net $held {
    $net clearSpecial
}
note "[llength $held] other routed nets held as they were"

# Count the router's violations and the antennas
set violations 0
set drc [open $build/reports/eco_idle_zero_drc.rpt]
foreach line [split [read $drc] "\n"] {
    if {[string match "*violation type*" $line]} {
        incr violations
    }
}
close $drc
set antennas [check_antennas]
check_placement -verbose
note "$violations router violations and $antennas antenna violations left"
if {$violations > 0 || $antennas > 0} {
    error "eco idle zero: the reroute left $violations router violations and $antennas antenna violations"
}

# Write the ECO's views into its own folder
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells [get_lib_cells $fill_cells] $build/final.v
set list [open $build/spares_used.txt w]
puts $list "# Spare cells that the idle-zero ECO connects"
foreach spare $used {
    puts $list [$spare getName]
}
close $list
puts "eco idle zero: wrote $build/final.odb, final.def, final.v and spares_used.txt"

# Time the changed layout on extracted wires
extract_parasitics -ext_model_file $rcx_rules
write_spef $build/final.spef
read_spef -corner slow $build/final.spef
read_spef -corner fast $build/final.spef
report_corners "eco idle zero"
set after [port_slacks]
foreach {port slack} $before {
    note [format "%-10s slow setup slack %.3f ns before, %.3f ns after" $port $slack \
        [dict get $after $port]]
}
note [format "finished after %.1f s" [expr {([clock milliseconds] - $started) / 1000.0}]]
close $report
