# Glitch-sensitive data nets

# Count a cell's signal inputs
proc input_count {inst} {
    set inputs 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            incr inputs
        }
    }
    return $inputs
}

# Cells that pass a glitch on, short of registers and macros
proc glitch_passes {inst single_input} {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential]} {
        return 0
    }
    return [expr {!$single_input || [input_count $inst] == 1}]
}

# Walk forward from some nets through the cells that pass a glitch on
proc glitch_walk {nets single_input} {
    set seen [dict create]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            if {[dict exists $seen [$net getName]] || [$net isSpecial]} {
                continue
            }
            dict set seen [$net getName] $net
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal] || ![glitch_passes [$iterm getInst] $single_input]} {
                    continue
                }
                foreach output [[$iterm getInst] getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend next [$output getNet]
                    }
                }
            }
        }
        set nets $next
    }
    return [dict values $seen]
}

# Find the data nets where a glitch is a fault
# Returns a dict of category and nets: the reset ports' nets down to the registers, the nets that the registers
# reset straight from those ports drive down to the next registers, the synchronizers' first-stage data inputs
# back through buffers and inverters, and the test ports' buffer trees. Clock nets are the clock tree's.
proc glitch_nets {block} {
    set found [dict create]
    set registers {}
    foreach port $::reset_ports {
        set net [[$block findBTerm $port] getNet]
        dict lappend found reset {*}[glitch_walk [list $net] 0]
        foreach buffered [glitch_walk [list $net] 1] {
            foreach iterm [$buffered getITerms] {
                set master [[$iterm getInst] getMaster]
                if {[$iterm isInputSignal] && [$master isSequential] && ![$master isBlock]} {
                    lappend registers [$iterm getInst]
                }
            }
        }
    }
    set outputs {}
    foreach inst [lsort -unique $registers] {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                lappend outputs [$iterm getNet]
            }
        }
    }
    dict set found "reset tree" [glitch_walk $outputs 0]
    dict set found "first stage" {}
    foreach inst [$block getInsts] {
        if {![string match $::first_stage_pattern [$inst getName]] || [$inst findITerm D] eq "NULL"} {
            continue
        }
        set net [[$inst findITerm D] getNet]
        while {$net ne "NULL"} {
            dict lappend found "first stage" $net
            set driver NULL
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal] && [glitch_passes [$iterm getInst] 1]} {
                    set driver [$iterm getInst]
                }
            }
            set net NULL
            if {$driver ne "NULL"} {
                foreach iterm [$driver getITerms] {
                    if {[$iterm isInputSignal]} {
                        set net [$iterm getNet]
                    }
                }
            }
        }
    }
    foreach port $::test_ports {
        dict set found $port [glitch_walk [list [[$block findBTerm $port] getNet]] 1]
    }
    dict set found sram {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [regexp $::sram_control_pins [[$iterm getMTerm] getName]]} {
                dict lappend found sram $net
            }
        }
    }
    return $found
}

# Give the glitch-sensitive data nets the spaced rule
# Clock nets keep the rule of the tree. Returns the number of nets that took the rule now.
proc space_glitch_nets {block} {
    set rule [$block findNonDefaultRule glitch_spaced]
    if {$rule eq "NULL"} {
        create_ndr -name glitch_spaced -spacing *2
    }
    set spaced [dict create]
    dict for {category nets} [glitch_nets $block] {
        foreach net $nets {
            if {[$net getSigType] ne "CLOCK" && [$net getNonDefaultRule] eq "NULL"} {
                dict set spaced [$net getName] $category
            }
        }
    }
    dict for {name category} $spaced {
        assign_ndr -ndr glitch_spaced -net $name
    }
    return [dict size $spaced]
}

# Measure the room east of a fixed cell, up to the next fixed cell of its row or the room placement left it
# Clock tree building moves a clock port's diode to its root after placement, sometimes into that room.
proc fixed_room {block inst} {
    set box [$inst getBBox]
    set room [expr {round($::input_buffer_room * [$block getDbUnitsPerMicron])}]
    if {![info exists ::fixed_cells]} {
        set ::fixed_cells [lmap other [$block getInsts] {
            expr {[$other getPlacementStatus] in {FIRM LOCKED COVER} ? $other : [continue]}
        }]
    }
    foreach other $::fixed_cells {
        if {$other eq $inst} {
            continue
        }
        set other_box [$other getBBox]
        if {[$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin] && [$other_box xMax] > [$box xMax]} {
            set room [expr {min($room, max(0, [$other_box xMin] - [$box xMax]))}]
        }
    }
    return $room
}

# List the strengths of a cell family that layout may use in place of an instance
# A cell that the flow fixed in place (an input port's buffer) grows only into the room left beside it.
proc glitch_sizes {block inst stem} {
    set db [ord::get_db]
    set sizes {}
    set room 0
    if {$inst ne "NULL" && [$inst getPlacementStatus] eq "FIRM"} {
        set room [fixed_room $block $inst]
    }
    foreach size {1 2 3 4 6 8 12 16} {
        set candidate [$db findMaster $stem$size]
        if {$candidate eq "NULL"} {
            continue
        }
        set usable 1
        if {$inst ne "NULL" && [$inst getPlacementStatus] eq "FIRM"} {
            set usable [expr {[$candidate getWidth] <= [[$inst getMaster] getWidth] + $room}]
        }
        foreach pattern $::layout_dont_use {
            if {[string match $pattern $stem$size]} {
                set usable 0
            }
        }
        if {$usable} {
            lappend sizes $size
        }
    }
    return $sizes
}

# Pick the least strength of a list that reaches a given one, else the greatest
proc glitch_strength {sizes needed} {
    foreach size $sizes {
        if {$size >= $needed} {
            return $size
        }
    }
    return [lindex $sizes end]
}

# Find the clock tree's nets that run while the macro idles
# These are the clock ports' trees down through buffers and inverters, above every clock gate. Returns a dict
# keyed by net name.
proc always_on_clock_nets {block} {
    set roots {}
    foreach port $::clock_ports {
        lappend roots [[$block findBTerm $port] getNet]
    }
    set found [dict create]
    foreach net [glitch_walk $roots 1] {
        dict set found [$net getName] 1
    }
    return $found
}

# Tell whether a port drives a cell straight, as the clock ports drive their trees' roots
proc port_root {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && $net ne "NULL" && [llength [$net getBTerms]] > 0} {
            return 1
        }
    }
    return 0
}

# Tell whether a net has a load across a macro from its driver, so that its wire goes round the macro
proc round_macro {block net} {
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    set driver {}
    set loads {}
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        set point [list [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}]]
        if {[$iterm isOutputSignal]} {
            set driver $point
        } elseif {[$iterm isInputSignal]} {
            lappend loads $point
        }
    }
    if {[llength $driver] == 0} {
        return 0
    }
    foreach load $loads {
        if {[llength [macro_detour $block $driver $load]] > 0} {
            return 1
        }
    }
    return 0
}

# Find the glitch-sensitive nets that their drivers hold too weakly
# A driver of strength N holds its net through about glitch_unit_resistance / N at the slow corner, plus the wire's
# own resistance, taken as glitch_wire_resistance times the wire capacitance, and that sum times the net's wire
# capacitance (taken times scale) should stay within glitch_time_constant. A net over glitch_split_capacitance, or
# whose wire alone takes half the time constant, is split, because its own wire would hold it too weakly whatever
# drove it, and its driver is then judged on the half that stays. A driver is sized within its family, or where the
# family has none strong enough or layout may not size it (a register), a buffer is set behind it. The clock tree's
# nets above the leaves, which carry a non-default rule, are only sized, but where glitch_clock_splits is set, a
# tree net that goes round a macro is split too where no size of its driver is strong enough. Ports, macros, ties
# and dont_touch cells stay as they are. Returns a list of repairs: size INSTANCE MASTER, buffer NET MASTER or
# split NET MASTER.
proc weak_glitch_drivers {block scene scale} {
    set nets [glitch_nets $block]
    dict set nets clock {}
    set always_on [expr {$::glitch_clock_sizing eq "gated" ? [always_on_clock_nets $block] : {}}]
    foreach net [$block getNets] {
        if {$::glitch_clock_sizing ne "none" && [$net getSigType] eq "CLOCK" && [$net getNonDefaultRule] ne "NULL" &&
            ![dict exists $always_on [$net getName]]} {
            dict lappend nets clock $net
        }
    }
    set drivers [dict create]
    dict for {category members} $nets {
        foreach net $members {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    dict set drivers [[$iterm getInst] getName] [list [$iterm getInst] $net $category]
                }
            }
        }
    }
    regexp {^(.*_)[0-9]+$} $::input_buffer_cell -> buffer_stem
    set buffer_sizes [glitch_sizes $block NULL $buffer_stem]
    set repairs {}
    dict for {name entry} $drivers {
        lassign $entry inst net category
        set master [$inst getMaster]
        if {[$master isBlock] || [$inst isDoNotTouch] || [input_count $inst] == 0} {
            continue
        }
        if {$category eq "clock" && $::glitch_port_roots eq "kept" && [port_root $inst]} {
            continue
        }
        set capacitance [expr {$scale * [sta::Net_wire_capacitance [get_nets [$net getName]] $scene max]}]
        set time_constant [expr {$::glitch_time_constant * 1e-9}]
        set wire [expr {$::glitch_wire_resistance * 1e15 * $capacitance}]
        set split [expr {$category ne "clock" && ($capacitance > $::glitch_split_capacitance * 1e-12 ||
            $wire * $capacitance > $time_constant / 2)}]
        if {$category eq "clock" && $::glitch_clock_splits && [round_macro $block $net]} {
            # A tree net that goes round a macro is split where its driver's family has no strength enough
            regexp {^(.*_)([0-9]+)$} [$master getName] -> clock_stem
            set largest [lindex [glitch_sizes $block $inst $clock_stem] end]
            set split [expr {$largest ne "" && $::glitch_unit_resistance * 1e3 * $capacitance / $time_constant > $largest}]
        }
        if {$split} {
            set capacitance [expr {$capacitance / 2}]
            set wire [expr {$wire / 2}]
        }
        if {$wire > 0} {
            set allowed [expr {$time_constant / $capacitance - $wire}]
            set needed [expr {$allowed > 0 ? $::glitch_unit_resistance * 1e3 / $allowed : 1e9}]
        } else {
            set needed [expr {$::glitch_unit_resistance * 1e3 * $capacitance / $time_constant}]
        }
        if {$split} {
            lappend repairs split $net $buffer_stem[glitch_strength $buffer_sizes $needed]
        }
        set strength 0
        set sizes {}
        if {[regexp {^(.*_)([0-9]+)$} [$master getName] -> stem strength]} {
            set sizes [glitch_sizes $block $inst $stem]
        }
        if {$strength >= $needed} {
            continue
        }
        set size [glitch_strength $sizes $needed]
        if {$size ne "" && $size > $strength && ($size >= $needed || $split || $category eq "clock")} {
            lappend repairs size $inst $stem$size
        } elseif {!$split && $category ne "clock"} {
            set size [glitch_strength $buffer_sizes $needed]
            if {$size > $strength} {
                lappend repairs buffer $net $buffer_stem$size
            }
        }
    }
    return $repairs
}

# Boxes of the macros with their halos, in um
proc macro_boxes {block} {
    if {![info exists ::macro_boxes]} {
        set dbu [expr {double([$block getDbUnitsPerMicron])}]
        set ::macro_boxes {}
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock]} {
                set box [$inst getBBox]
                lappend ::macro_boxes [list [expr {[$box xMin] / $dbu - $::macro_halo}] \
                    [expr {[$box yMin] / $dbu - $::macro_halo}] [expr {[$box xMax] / $dbu + $::macro_halo}] \
                    [expr {[$box yMax] / $dbu + $::macro_halo}]]
            }
        }
    }
    return $::macro_boxes
}

# Find the macro that a wire from one point to another must go round
# The macros block Metal2 to Metal4, and their own supply stripes Metal5, so a wire whose two ends lie on
# opposite sides of a macro, within its span, goes round one of its ends. Returns the way round as a list of
# corner points, the shorter way, or nothing where no macro stands between the points.
proc macro_detour {block from to} {
    lassign $from fx fy
    lassign $to tx ty
    set clearance $::glitch_macro_clearance
    foreach box [macro_boxes $block] {
        lassign $box lx ly ux uy
        if {min($fy, $ty) < $ly && max($fy, $ty) > $uy && max($fx, $tx) > $lx && min($fx, $tx) < $ux} {
            # Across the macro from south to north: round its west or east end
            set west [expr {$lx - $clearance}]
            set east [expr {$ux + $clearance}]
            set x [expr {abs($fx - $west) + abs($tx - $west) <= abs($fx - $east) + abs($tx - $east) ? $west : $east}]
            return [list [list $x $fy] [list $x $ty]]
        }
        if {min($fx, $tx) < $lx && max($fx, $tx) > $ux && max($fy, $ty) > $ly && min($fy, $ty) < $uy} {
            # Across the macro from west to east: round its south or north end
            set south [expr {$ly - $clearance}]
            set north [expr {$uy + $clearance}]
            set y [expr {abs($fy - $south) + abs($ty - $south) <= abs($fy - $north) + abs($ty - $north) ? $south : $north}]
            return [list [list $fx $y] [list $tx $y]]
        }
    }
    return {}
}

# Place a split buffer halfway along the wire from a driver to its far loads
# Where a macro stands between them, the wire goes round its end, and the buffer goes halfway along that way,
# so that each split halves the long wire; else halfway on the straight line. A place left within a macro's halo
# moves out past its nearest edge.
proc split_location {block driver target} {
    set points [list $driver {*}[macro_detour $block $driver $target] $target]
    set total 0.0
    for {set i 1} {$i < [llength $points]} {incr i} {
        lassign [lindex $points [expr {$i - 1}]] x0 y0
        lassign [lindex $points $i] x1 y1
        set total [expr {$total + abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    set left [expr {$total / 2}]
    set location $target
    for {set i 1} {$i < [llength $points]} {incr i} {
        lassign [lindex $points [expr {$i - 1}]] x0 y0
        lassign [lindex $points $i] x1 y1
        set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        if {$length >= $left} {
            set share [expr {$length > 0 ? $left / $length : 0}]
            set location [list [expr {$x0 + ($x1 - $x0) * $share}] [expr {$y0 + ($y1 - $y0) * $share}]]
            break
        }
        set left [expr {$left - $length}]
    }
    lassign $location x y
    set clearance $::glitch_macro_clearance
    foreach box [macro_boxes $block] {
        lassign $box lx ly ux uy
        if {$x <= $lx || $x >= $ux || $y <= $ly || $y >= $uy} {
            continue
        }
        set moves [list [list [expr {$x - $lx}] [expr {$lx - $clearance}] $y] \
            [list [expr {$ux - $x}] [expr {$ux + $clearance}] $y] \
            [list [expr {$y - $ly}] $x [expr {$ly - $clearance}]] \
            [list [expr {$uy - $y}] $x [expr {$uy + $clearance}]]]
        lassign [lindex [lsort -real -index 0 $moves] 0] -> x y
        break
    }
    return [list $x $y]
}

# Give the net that a split made on a tree net the tree net's kind and rule
proc tree_rule {net load} {
    if {[$net getSigType] ne "CLOCK"} {
        return
    }
    set new [$load getNet]
    $new setSigType CLOCK
    if {[$net getNonDefaultRule] ne "NULL"} {
        $new setNonDefaultRule [$net getNonDefaultRule]
    }
}

# Size, buffer and split the weakly held glitch-sensitive nets
# A buffer behind a weak driver is set at the driver. To split a net, the half of its loads farther from the
# driver along the longer side of their box, or its single load, take a buffer halfway between the driver and
# their middle, so that each split halves the long wire, along the way round a macro where one stands between
# them (split_location). A new buffer on a tree net takes the tree net's kind and rule. Returns the number of
# sized drivers and of new buffers.
proc repair_glitch_drivers {block scene scale} {
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    set sized 0
    set buffered 0
    foreach {kind object master} [weak_glitch_drivers $block $scene $scale] {
        if {$kind eq "size"} {
            replace_cell [$object getName] $master
            incr sized
            continue
        }
        set driver {}
        set loads {}
        foreach iterm [$object getITerms] {
            set box [[$iterm getInst] getBBox]
            set point [list [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}] \
                [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}]]
            if {[$iterm isOutputSignal]} {
                set driver $point
            } elseif {[$iterm isInputSignal]} {
                lappend loads [list {*}$point $iterm]
            }
        }
        incr buffered
        if {$kind eq "buffer" || [llength $loads] == 0 || [llength $driver] == 0} {
            insert_buffer -buffer_cell $master -net [$object getName] -location $driver -buffer_name glitch_buffer \
                -net_name glitch_net
            continue
        }
        if {[llength $loads] == 1} {
            lassign [lindex $loads 0] x y
            set location [split_location $block $driver [list $x $y]]
            insert_buffer -buffer_cell $master -net [$object getName] -location $location -buffer_name glitch_buffer \
                -net_name glitch_net
            tree_rule $object [lindex $loads 0 2]
            continue
        }
        set xs [lmap load $loads {lindex $load 0}]
        set ys [lmap load $loads {lindex $load 1}]
        set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
            [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
        set sorted [lsort -real -index $axis $loads]
        set half [expr {[llength $sorted] / 2}]
        set low [lrange $sorted 0 [expr {$half - 1}]]
        set high [lrange $sorted $half end]
        set middle [expr {([lindex $low end $axis] + [lindex $high 0 $axis]) / 2}]
        set far [expr {[lindex $driver $axis] < $middle ? $high : $low}]
        set far_x [expr {[tcl::mathop::+ {*}[lmap load $far {lindex $load 0}]] / [llength $far]}]
        set far_y [expr {[tcl::mathop::+ {*}[lmap load $far {lindex $load 1}]] / [llength $far]}]
        set location [split_location $block $driver [list $far_x $far_y]]
        set pins [lmap load $far {sta::db_to_sta_pin [lindex $load 2]}]
        insert_buffer -buffer_cell $master -load_pins $pins -location $location -buffer_name glitch_buffer \
            -net_name glitch_net
        tree_rule $object [lindex $far 0 2]
    }
    return [list $sized $buffered]
}
