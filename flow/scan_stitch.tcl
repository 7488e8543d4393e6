# Scan chain stitching

source flow/load_corners.tcl
puts "scan stitch: reading $build/4_gplace.odb"
load_stage $build/4_gplace.odb $sdc_func
load_hooks
set block [ord::get_db_block]

# Order flops along a column
# The west half runs north to south and the east half back north, so both ends of a chain lie near the
# scan pins on the north edge. Rows are walked in alternate directions. A turned level's flops are ordered by
# their places in nizwa_tx's frame, where its scan pins are on the north edge too.
proc order_column {flops} {
    set band [expr {20 * [[ord::get_db_block] getDbUnitsPerMicron]}]
    set by_x [lsort -integer -index 1 $flops]
    set half [expr {[llength $by_x] / 2}]
    set ordered {}
    foreach part [list [lrange $by_x 0 [expr {$half - 1}]] [lrange $by_x $half end]] direction {down up} {
        set rows [dict create]
        foreach flop $part {
            dict lappend rows [expr {[lindex $flop 2] / $band}] $flop
        }
        set row_keys [lsort -integer [dict keys $rows]]
        if {$direction eq "down"} {
            set row_keys [lreverse $row_keys]
        }
        set east 0
        foreach key $row_keys {
            set row [lsort -integer -index 1 [dict get $rows $key]]
            if {!$east} {
                set row [lreverse $row]
            }
            lappend ordered {*}$row
            set east [expr {!$east}]
        }
    }
    return $ordered
}

# Split flops into columns of equal count
proc split_columns {flops count} {
    set by_x [lsort -integer -index 1 $flops]
    set total [llength $by_x]
    set columns {}
    for {set k 0} {$k < $count} {incr k} {
        set first [expr {$k * $total / $count}]
        set last [expr {($k + 1) * $total / $count - 1}]
        lappend columns [lrange $by_x $first $last]
    }
    return $columns
}

# Find the net on an output pin, creating one where the pin is open
proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
        $iterm connect $net
    }
    return $net
}

# Find the output pin of a cell
proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Share out the loads of flops that their chain link would take over the limit
# Loads are counted as the fanout check counts them: over all outputs of a flop, through buffers and inverters,
# each input pin once. The chain link adds one load to every flop, so a flop that already drives the limit is
# copied beside itself. The copy takes the same data, clock, reset and scan enable nets and half of the loads,
# and joins a chain like any other flop. Only a flop with an asynchronous reset is copied, because a flop
# without one and its copy can power up apart; such a flop is reported and left to fail the fanout check.
# Repeaters are the library's buffers and inverters, delay cells among them.
proc repeater_master {master} {
    set cell [get_lib_cells -quiet */[$master getName]]
    return [expr {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])}]
}

# Collect the load pins of a net through repeaters, each pin once
proc collect_loads {net loads_name visited_name} {
    upvar $loads_name loads $visited_name visited
    if {[dict exists $visited [$net getName]]} {
        return
    }
    dict set visited [$net getName] 1
    foreach bterm [$net getBTerms] {
        dict set loads "port [$bterm getName]" 1
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {![repeater_master [$inst getMaster]]} {
            dict set loads "[$inst getName]/[[$iterm getMTerm] getName]" 1
            continue
        }
        set out [output_iterm $inst]
        if {$out ne "NULL" && [$out getNet] ne "NULL"} {
            collect_loads [$out getNet] loads visited
        }
    }
}

# Count a flop's loads over all its outputs
proc register_loads {inst} {
    set loads [dict create]
    set visited [dict create]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] ne "CLOCK"} {
            collect_loads $net loads visited
        }
    }
    return [dict size $loads]
}

# Move up to a count of loads from one net to another that carries the same value
# A branch behind a buffer or inverter that holds more than the count left gets a copy of that repeater on the
# new net, and the repeater's own branches are split the same way.
proc move_loads {from to count} {
    set branches {}
    foreach iterm [$from getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set weight 1
        if {[repeater_master [$inst getMaster]]} {
            set loads [dict create]
            set visited [dict create]
            set out [output_iterm $inst]
            if {$out ne "NULL" && [$out getNet] ne "NULL"} {
                collect_loads [$out getNet] loads visited
            }
            set weight [dict size $loads]
        }
        lappend branches [list $iterm $weight]
    }
    set moved 0
    foreach branch [lsort -integer -decreasing -index 1 $branches] {
        lassign $branch iterm weight
        set left [expr {$count - $moved}]
        if {$left <= 0} {
            break
        }
        if {$weight <= $left} {
            $iterm disconnect
            $iterm connect $to
            incr moved $weight
            continue
        }
        set repeater [$iterm getInst]
        if {![repeater_master [$repeater getMaster]]} {
            continue
        }
        set block [ord::get_db_block]
        set twin [odb::dbInst_create $block [$repeater getMaster] "[$repeater getName]_share"]
        lassign [$repeater getLocation] x y
        $twin setLocation $x $y
        $twin setPlacementStatus PLACED
        [$twin findITerm [[$iterm getMTerm] getName]] connect $to
        set twin_net [odb::dbNet_create $block "[$twin getName]_net"]
        [output_iterm $twin] connect $twin_net
        set twin_moved [move_loads [[output_iterm $repeater] getNet] $twin_net $left]
        if {$twin_moved == 0} {
            odb::dbInst_destroy $twin
            odb::dbNet_destroy $twin_net
        }
        incr moved $twin_moved
    }
    return $moved
}

# Copy each flop at the limit
set scan_flops [lmap inst [$block getInsts] {expr {[$inst findITerm SCD] ne "NULL" ? $inst : [continue]}}]
set copied 0
foreach inst $scan_flops {
    set loads [register_loads $inst]
    if {$loads < $fanout_limit} {
        continue
    }
    set name [$inst getName]
    set reset [get_pins -quiet "$name/RESET_B"]
    if {[llength $reset] != 1 || [sta::pin_sim_logic_value $reset] in {0 1}} {
        puts [format "scan stitch: %s drives %d loads and has no reset, so it stays over %d with its chain link" \
            $name $loads $fanout_limit]
        continue
    }

    # Make the copy beside the flop on the same inputs
    set copy [odb::dbInst_create $block [$inst getMaster] "${name}_copy1"]
    lassign [$inst getLocation] x y
    $copy setOrient [$inst getOrient]
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        set pin [[$iterm getMTerm] getName]
        if {$net ne "NULL" && [$iterm getIoType] eq "INPUT" && [$iterm getSigType] ni {POWER GROUND} && $pin ne "SCD"} {
            [$copy findITerm $pin] connect $net
        }
    }

    # Give the copy half of the loads
    set moved 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] eq "CLOCK"} {
            continue
        }
        set pin [[$iterm getMTerm] getName]
        set copy_net [odb::dbNet_create $block "${name}_copy1_$pin"]
        [$copy findITerm $pin] connect $copy_net
        incr moved [move_loads $net $copy_net [expr {$loads / 2 - $moved}]]
    }
    puts [format "scan stitch: %s drives %d loads, so a copy takes %d, leaving %d and %d before the chain links" \
        $name $loads $moved [register_loads $inst] [register_loads $copy]]
    incr copied
}
puts "scan stitch: $copied flops copied to keep their loads within $fanout_limit with the chain link"

# Sort the scan flops by clock
# The timer and the database escape brackets differently, so names are compared without backslashes.
set ring_names [dict create]
foreach cell [all_registers -clock ring_clk -edge_triggered] {
    dict set ring_names [string map {\\ {}} [get_full_name $cell]] 1
}
set tx_names [dict create]
foreach cell [all_registers -clock tx_clk -edge_triggered] {
    dict set tx_names [string map {\\ {}} [get_full_name $cell]] 1
}
set tx_flops {}
set ring_flops {}
set die_width [[$block getDieArea] xMax]
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} {
        continue
    }
    set name [$inst getName]
    set plain_name [string map {\\ {}} $name]
    set box [$inst getBBox]
    set flop [list $name {*}[frame_point [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
        $die_width]]
    if {[dict exists $ring_names $plain_name] && ![dict exists $tx_names $plain_name]} {
        lappend ring_flops $flop
    } elseif {[dict exists $tx_names $plain_name] && ![dict exists $ring_names $plain_name]} {
        lappend tx_flops $flop
    } else {
        error "scan stitch: $name is clocked by neither or both clocks"
    }
}
puts "scan stitch: [llength $tx_flops] tx_clk flops, [llength $ring_flops] ring_clk flops"

# Build the chains
set chains {}
foreach column [split_columns $tx_flops $tx_scan_chains] {
    lappend chains [order_column $column]
}
lappend chains [order_column $ring_flops]

# Find the flops with an asynchronous reset
# Under the functional constraints the reset pin of a flop without a reset is tied to a constant.
set reset_flops [dict create]
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} {
        continue
    }
    set pin [get_pins -quiet "[$inst getName]/RESET_B"]
    if {[llength $pin] == 1 && [sta::pin_sim_logic_value $pin] ni {0 1}} {
        dict set reset_flops [$inst getName] [get_pins "[$inst getName]/D"]
    }
}

# Keep the reset flops that load only from ports and other reset flops
# A reset flop that loads from a flop without a reset, or from a memory, can turn unknown again after reset.
set chain_ends [dict create]
dict for {name data_pin} $reset_flops {
    if {[string match $first_stage_pattern $name]} {
        continue
    }
    set clean 1
    foreach start [get_fanin -to $data_pin -flat -startpoints_only -trace_arcs enabled] {
        if {![$start is_top_level_port] && ![dict exists $reset_flops [[sta::sta_to_db_inst [$start instance]] getName]]} {
            set clean 0
            break
        }
    }
    if {$clean} {
        dict set chain_ends $name 1
    }
}
puts "scan stitch: [dict size $reset_flops] flops with a reset, [dict size $chain_ends] of them fit to end a chain"

# Lend a fitting flop to a transmit chain that has none
# Chains are columns of the placement, and a column of datapath registers can hold no reset flop that fits.
# The nearest fitting flop of another transmit chain that has more than one moves over.
set tx_chain_count [expr {[llength $chains] - 1}]
proc fitting_count {chain} {
    set count 0
    foreach flop $chain {
        if {[dict exists $::chain_ends [lindex $flop 0]]} {
            incr count
        }
    }
    return $count
}
for {set target 0} {$target < $tx_chain_count} {incr target} {
    if {[fitting_count [lindex $chains $target]] > 0} {
        continue
    }
    lassign [lindex [lindex $chains $target] end] last_name last_x last_y
    set best {}
    for {set source 0} {$source < $tx_chain_count} {incr source} {
        set chain [lindex $chains $source]
        if {$source == $target || [fitting_count $chain] < 2} {
            continue
        }
        for {set k 0} {$k < [llength $chain]} {incr k} {
            lassign [lindex $chain $k] name x y
            set distance [expr {abs($x - $last_x) + abs($y - $last_y)}]
            if {[dict exists $chain_ends $name] && ($best eq {} || $distance < [lindex $best 2])} {
                set best [list $source $k $distance]
            }
        }
    }
    if {$best eq {}} {
        error "scan stitch: no flop fits to end chain $target, and no other chain can spare one"
    }
    lassign $best source k distance
    set flop [lindex $chains $source $k]
    lset chains $source [lreplace [lindex $chains $source] $k $k]
    lset chains $target [concat [lindex $chains $target] [list $flop]]
    puts [format "scan stitch: chain %d takes %s from chain %d to end on, %.1f um from its last flop" $target \
        [lindex $flop 0] $source [expr {$distance / double([$block getDbUnitsPerMicron])}]]
}

# End each chain on a flop that is known after reset
# The scan output must not be unknown after reset, and a synchronizer's first stage, which may be
# metastable, must not drive it. The fitting flop of the chain nearest to its last flop moves to the end.
set fixed_chains {}
foreach chain $chains {
    lassign [lindex $chain end] last_name last_x last_y
    set best -1
    set best_distance 0
    for {set k 0} {$k < [llength $chain]} {incr k} {
        lassign [lindex $chain $k] name x y
        set distance [expr {abs($x - $last_x) + abs($y - $last_y)}]
        if {[dict exists $chain_ends $name] && ($best < 0 || $distance < $best_distance)} {
            set best $k
            set best_distance $distance
        }
    }
    if {$best < 0} {
        error "scan stitch: no flop of chain [llength $fixed_chains] fits to end it"
    }
    set end [lindex $chain $best]
    set chain [lreplace $chain $best $best]
    lappend chain $end
    lappend fixed_chains $chain
}
set chains $fixed_chains

# Stitch each chain from its scan input to its scan output
set chain_file [open $build/scan_chains.txt w]
set index 0
foreach chain $chains {
    set in_port [$block findBTerm "scan_in\[$index\]"]
    set out_port [$block findBTerm "scan_out\[$index\]"]
    if {$in_port eq "NULL" || $out_port eq "NULL"} {
        error "scan stitch: no ports for chain $index"
    }

    # Join the scan input behind its input buffer
    # The port's own net keeps only the buffer and the diode that were placed by the pin.
    set net NULL
    if {[$in_port getNet] ne "NULL"} {
        foreach iterm [[$in_port getNet] getITerms] {
            set output [output_iterm [$iterm getInst]]
            if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                set net [$output getNet]
            }
        }
    }
    if {$net eq "NULL"} {
        error "scan stitch: scan_in\[$index\] has no input buffer"
    }

    # Join each flop to the one before it
    set length 0
    set previous [lindex $chain 0]
    foreach flop $chain {
        incr length [expr {abs([lindex $flop 1] - [lindex $previous 1]) + abs([lindex $flop 2] - [lindex $previous 2])}]
        set previous $flop
        set inst [$block findInst [lindex $flop 0]]
        set scan_pin [$inst findITerm SCD]
        if {[$scan_pin getNet] ne "NULL"} {
            $scan_pin disconnect
        }
        $scan_pin connect $net
        set net [output_net $inst Q]
        puts $chain_file "$index [lindex $flop 0]"
    }

    # Drive the scan output from the last flop through its port buffer
    set port_net [$out_port getNet]
    set port_buffer [lindex [$port_net getITerms] 0]
    if {[$port_net getITermCount] != 1 || ![$port_buffer isOutputSignal]} {
        error "scan stitch: scan_out\[$index\] has no single port buffer"
    }
    set buffer_input [[$port_buffer getInst] findITerm A]
    $buffer_input disconnect
    $buffer_input connect $net
    puts [format "scan stitch: chain %d has %d flops over %.0f um, ends on %s" $index [llength $chain] \
        [expr {double($length) / [$block getDbUnitsPerMicron]}] [lindex $chain end 0]]
    incr index
}
close $chain_file

# Remove the ties and buffers that held the scan outputs low
# A cell goes once nothing reads its output, and the cells that fed it are looked at again. Spare gates,
# whose outputs are open on purpose, are dont_touch and stay.
set removed 0
set changed 1
while {$changed} {
    set changed 0
    foreach inst [$block getInsts] {
        if {![regexp {^sg13g2_(tie|buf_|inv_)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
            continue
        }
        set loads 0
        set outputs {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isOutputSignal] && $net ne "NULL"} {
                incr loads [expr {[$net getITermCount] + [$net getBTermCount] - 1}]
                lappend outputs $net
            }
        }
        if {$loads == 0} {
            odb::dbInst_destroy $inst
            foreach net $outputs {
                odb::dbNet_destroy $net
            }
            incr removed
            set changed 1
        }
    }
}
puts "scan stitch: removed $removed ties and buffers left without loads"

# Join the new cells' supply pins
global_connect

# Buffer the output ports and the new long nets
# Every input already has its buffer and diode by the pin, and buffering inputs again would move the diode
# off the port's net. Every output gets its own buffer here, because a port register otherwise drives the
# pin alone unless a later repair happens to buffer it.
buffer_ports -outputs
estimate_parasitics -placement
repair_design {*}$repair_design_options

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

# Report timing at the slow corner
estimate_parasitics -placement
puts "scan stitch: setup at the slow corner"
report_worst_slack -max
report_tns

# Save the stage
write_db $build/6_stitch.odb
write_def $build/6_stitch.def
write_verilog $build/6_stitch.v
puts "scan stitch: wrote $build/6_stitch.odb"
