# Post-route repair

source flow/load_corners.tcl
set ::clock_tree_built 1
set started [clock milliseconds]
puts "eco: reading $build/9_route.odb"
load_stage_corners $build/9_route.odb
set block [ord::get_db_block]

# Time both modes at both corners
# The functional mode keeps the corners' own scenes, and scan shift gets two more with the same libraries.
set_mode func
foreach sdc $sdc_func {
    read_sdc $sdc
}
foreach sdc $sdc_shift {
    read_sdc -mode shift $sdc
}
define_scene shift_slow -mode shift -liberty $slow_libs
define_scene shift_fast -mode shift -liberty $fast_libs
set scenes {func {slow fast} shift {shift_slow shift_fast}}

# Turn the crosstalk window model on
set setup_target [expr {$crosstalk_repair ? $crosstalk_setup_margin : 0.0}]
if {$crosstalk_repair} {
    source $::env(CROSSTALK_HOOKS)
    crosstalk_window on
    set_max_transition $crosstalk_max_slew [current_design]
    lappend eco_setup_options -setup_margin $crosstalk_setup_margin
    puts "eco: timing with the crosstalk window model, data slew at most $crosstalk_max_slew ns"
}

# Take the glitch-sensitive nets' procedures where the settings use them
set glitch_repair [expr {$glitch_time_constant > 0}]
if {$glitch_repair || $glitch_net_rule eq "spaced"} {
    source flow/glitch_nets.tcl
}

# Extract the routed wires for every scene
# Crosstalk repair reads each corner's capacitance as sign-off extracts it, 12% high at the slow corner and 12%
# low at the fast one, through the unit of a scaled copy.
proc extract_scenes {spef} {
    if {!$::crosstalk_repair} {
        extract_parasitics -ext_model_file $::rcx_rules
        write_spef $spef
        foreach {mode corners} $::scenes {
            foreach scene $corners {
                read_spef -corner $scene $spef
            }
        }
        return
    }
    extract_coupled $::rcx_rules
    write_spef $spef
    set file [open $spef r]
    set text [read $file]
    close $file
    foreach {corner scale} {slow 1.12 fast 0.88} {
        set scaled $text
        if {![regsub {\*C_UNIT 1 PF} $scaled "*C_UNIT $scale PF" scaled]} {
            error "eco: $spef has no capacitance unit of 1 PF"
        }
        set file [open [file rootname $spef]_$corner.spef w]
        puts -nonewline $file $scaled
        close $file
    }
    foreach {mode corners} $::scenes {
        lassign $corners slow fast
        read_spef -corner $slow [file rootname $spef]_slow.spef
        read_spef -corner $fast [file rootname $spef]_fast.spef
    }
}

# Count limit violations, apart from those at macro pins
# The platform's view of the 64x64 memory gives its outputs a capacitance limit of 6.4e-14 pF, a unit slip
# that no wire meets, so violations at macro pins are counted on their own.
proc limit_violations {kind} {
    with_output_to_variable text {report_check_types -$kind -violators}
    set cells 0
    set macros 0
    foreach line [split $text "\n"] {
        if {![regexp {^\s*(\S+)\s.*\(VIOLATED\)} $line -> pin]} {
            continue
        }
        set inst NULL
        if {[string first / $pin] > 0} {
            set name [string range $pin 0 [expr {[string last / $pin] - 1}]]
            set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
            if {$inst eq "NULL"} {
                set inst [$::block findInst $name]
            }
        }
        if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
            incr macros
        } else {
            incr cells
        }
    }
    return [list $cells $macros]
}

# Report the figures of every scene and the limits
# Returns the misses by kind: scenes with negative setup or hold slack, and limit violations at cell pins.
proc report_eco {stage} {
    set misses [dict create setup 0 hold 0 limits 0]
    foreach {mode corners} $::scenes {
        lassign $corners slow fast
        set setup [worst_slack -max -scene $slow]
        set hold_slow [worst_slack -min -scene $slow]
        set hold_fast [worst_slack -min -scene $fast]
        puts [format "eco, %s: %s setup at slow, worst %.3f ns, total %.3f ns" $stage $mode $setup [total_negative_slack -max -scene $slow]]
        puts [format "eco, %s: %s hold at slow, worst %.3f ns" $stage $mode $hold_slow]
        puts [format "eco, %s: %s hold at fast, worst %.3f ns" $stage $mode $hold_fast]
        dict incr misses setup [expr {$setup < 0}]
        dict incr misses hold [expr {($hold_slow < 0) + ($hold_fast < 0)}]
    }
    foreach kind {max_slew max_capacitance max_fanout} {
        lassign [limit_violations $kind] cells macros
        puts [format "eco, %s: %s violations, %d at cell pins, %d at macro pins" $stage $kind $cells $macros]
        dict incr misses limits $cells
    }
    return $misses
}

# Add up misses of every kind
proc total {misses} {
    tcl::mathop::+ {*}[dict values $misses]
}

# Count the hold ends under the margin in the worst scene
proc thin_holds {} {
    set count 0
    foreach {mode corners} $::scenes {
        foreach scene $corners {
            set count [expr {max($count, [llength [sta::find_timing_paths -path_delay min -scenes $scene -group_path_count 100000 -endpoint_path_count 1 -slack_max [expr {$::eco_hold_margin - 1e-6}]]])}]
        }
    }
    return $count
}

# Find the worst setup slack over the slow scenes
proc worst_setup {} {
    set worst 1e9
    foreach {mode corners} $::scenes {
        set worst [expr {min($worst, [worst_slack -max -scene [lindex $corners 0]])}]
    }
    return $worst
}

# Take a snapshot of cells and connections
proc layout_snapshot {} {
    set cells [dict create]
    foreach inst [$::block getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    set nets [dict create]
    foreach net [$::block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        dict set nets [$net getName] [lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
    }
    return [list $cells $nets]
}

# Find the cells that are new or changed since a snapshot
proc changed_cells {snapshot} {
    set cells [lindex $snapshot 0]
    set changed {}
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        if {![dict exists $cells $name] || [dict get $cells $name] ne $now} {
            lappend changed $inst
        }
    }
    return $changed
}

# Find the nets whose wiring no longer fits their pins
proc touched_nets {snapshot} {
    set nets [lindex $snapshot 1]
    set touched [dict create]
    foreach inst [changed_cells $snapshot] {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] $net
            }
        }
    }
    foreach net [$::block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set pins [lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
        if {![dict exists $nets [$net getName]] || [dict get $nets [$net getName]] ne $pins} {
            dict set touched [$net getName] $net
        }
    }
    return [dict values $touched]
}

# Report the figures before repair
# The memories' data pins hold the thinnest hold ends at sign-off's fast corner, so they are listed apart.
file mkdir $build/reports
set memory_data_pins [get_pins -of_objects [get_cells -filter "is_memory || is_macro"] -filter "direction == input && name =~ ?_DIN*"]
extract_scenes $build/eco_before.spef
report_clock_skew
set misses [report_eco "before"]
set thin [thin_holds]
puts "eco, before: [total $misses] misses, $thin hold ends under the margin of $eco_hold_margin ns"
report_checks -path_delay min -scenes fast -group_path_count 5 -format end
report_checks -path_delay min -scenes fast -to $memory_data_pins -group_path_count 10 -format end

# Repair in rounds until nothing is left to repair
# Setup short of the crosstalk margin is repaired too, though it is no miss, and so are the glitch-sensitive
# nets that their drivers hold too weakly where the settings give a time constant.
set round 0
set repaired 0
set setup_now [worst_setup]
set weak [expr {$glitch_repair ? [weak_glitch_drivers $block [sta::find_scene slow] 1.0] : {}}]
if {$glitch_repair} {
    puts "eco, before: [expr {[llength $weak] / 3}] repairs of weakly held glitch-sensitive nets"
}
while {([total $misses] > 0 || $thin > 0 || $setup_now < $setup_target || [llength $weak] > 0) && $round < $eco_rounds} {
    incr round
    puts "eco: round $round, repairing [total $misses] misses and $thin thin hold ends"

    # Repair on the extracted wires, limits and setup only where they miss
    remove_fillers
    set snapshot [layout_snapshot]
    global_route -start_incremental
    if {[llength $weak] > 0} {
        lassign [repair_glitch_drivers $block [sta::find_scene slow] 1.0] sized buffered
        puts "eco: round $round sized up $sized drivers of glitch-sensitive nets and added $buffered buffers"
    }
    if {[dict get $misses limits] > 0} {
        repair_design {*}$repair_design_options
    }
    if {[dict get $misses setup] > 0 || $setup_now < $setup_target} {
        repair_timing -setup {*}$eco_setup_options
    }
    repair_timing -hold -hold_margin $eco_hold_margin {*}$eco_hold_options

    # Space the glitch-sensitive nets that repair made
    if {$glitch_net_rule eq "spaced"} {
        puts "eco: round $round spaced [space_glitch_nets $block] new glitch-sensitive nets"
    }

    # Legalize the new and changed cells alone
    set changed [dict create]
    foreach inst [changed_cells $snapshot] {
        dict set changed [$inst getName] 1
    }
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    puts "eco: round $round changed [llength [changed_cells $snapshot]] cells"

    # Take the wires off the nets whose pins changed or moved
    set touched [touched_nets $snapshot]
    foreach net $touched {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "eco: round $round reroutes [llength $touched] nets"

    # Fill and route the changes
    filler_placement $fill_cells
    global_connect
    check_placement -verbose
    global_route -end_incremental -congestion_report_file $build/reports/congestion_eco.rpt
    set_thread_count $route_threads
    lassign [split $signal_layers -] bottom_layer top_layer
    detailed_route -output_drc $build/reports/eco_drc.rpt -bottom_routing_layer $bottom_layer \
        -top_routing_layer $top_layer -verbose 1
    set_thread_count $threads

    # Count the router's violations and the antennas
    set violations 0
    set report [open $build/reports/eco_drc.rpt]
    foreach line [split [read $report] "\n"] {
        if {[string match "*violation type*" $line]} {
            incr violations
        }
    }
    close $report
    set antennas [check_antennas]
    puts "eco: round $round left $violations router violations and $antennas antenna violations"

    # Save the round's layout before extraction, as the final views do
    # The window model is kept in the database, so it is turned off while the layout is written.
    if {$crosstalk_repair} {
        crosstalk_window_end
        write_db $build/10_eco.odb
        crosstalk_window on
    } else {
        write_db $build/10_eco.odb
    }
    puts "eco: round $round wrote $build/10_eco.odb"

    # Time the repaired layout on fresh extraction
    extract_scenes $build/eco_after.spef
    set misses [report_eco "round $round"]
    dict set misses routing [expr {$violations + $antennas}]
    set last_thin $thin
    set thin [thin_holds]
    set last_setup $setup_now
    set setup_now [worst_setup]
    puts "eco, round $round: [total $misses] misses, $thin hold ends under the margin of $eco_hold_margin ns"
    set repaired 1
    if {$glitch_repair} {
        set weak [weak_glitch_drivers $block [sta::find_scene slow] 1.0]
        puts "eco, round $round: [expr {[llength $weak] / 3}] repairs of weakly held glitch-sensitive nets left"
    }

    # Stop once only thin hold ends or short setup are left and a round gained nothing on either
    if {[total $misses] == 0 && [llength $weak] == 0 && $thin >= $last_thin && ($setup_now >= $setup_target || $setup_now <= $last_setup + 0.001)} {
        break
    }
}

# Stop where repair has not converged
if {[total $misses] > 0} {
    error "eco: [total $misses] misses left after $round rounds ($misses)"
}
if {!$repaired} {
    file copy -force $build/9_route.odb $build/10_eco.odb
    puts "eco: nothing to repair, $build/9_route.odb taken as it is"
}

# Report the figures after repair
report_clock_skew
report_eco "after"
report_checks -path_delay min -scenes fast -group_path_count 5 -format end
report_checks -path_delay min -scenes fast -to $memory_data_pins -group_path_count 10 -format end
report_checks -path_delay max -scenes slow -group_path_count 5 -format end
puts [format "eco: finished after %.1f s" [expr {([clock milliseconds] - $started) / 1000.0}]]
