# Clock tree and timing repair

source flow/load_corners.tcl
puts "clock tree: reading $build/6_stitch.odb"
load_stage_corners $build/6_stitch.odb $sdc_func

# Take the diodes off the clock ports
# The tree builder takes a diode on a clock net for a sink and hangs it on a leaf of the tree, so each
# clock port's diode waits off the net until the root is built.
set block [ord::get_db_block]
set clock_diodes {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set net [[$block findBTerm [get_full_name $source]] getNet]
        foreach iterm [$net getITerms] {
            if {[[[$iterm getInst] getMaster] getName] eq $diode_cell} {
                $iterm disconnect
                lappend clock_diodes [$iterm getInst] $net
            }
        }
    }
}
puts "clock tree: [expr {[llength $clock_diodes] / 2}] diodes held off the clock ports"

# Build the trees of both clocks
# SRAM clock pins stay on the tree of their clock gate, balanced with its registers.
estimate_parasitics -placement
# The spaced tree rule gives the tree builder's wide-spacing rule to every net above the leaves.
set tree_rule_options [dict get {default {} spaced {-apply_ndr full}} $clock_tree_rule]
# A buffer distance above 0 bounds the way between two cells of the tree, so that the builder buffers long
# trunks and balances the tree with those buffers in it.
set distance_options {}
if {$cts_buffer_distance > 0} {
    set distance_options [list -distance_between_buffers $cts_buffer_distance]
}
clock_tree_synthesis -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
    {*}$cts_options {*}$tree_rule_options {*}$distance_options

# Put each clock port's diode back, against the root
# The diode is set just east of the root and left free until the cells are legalized.
foreach {diode net} $clock_diodes {
    [$diode findITerm A] connect $net
    set roots {}
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] ne $diode} {
            lappend roots [$iterm getInst]
        }
    }
    if {[llength $roots] != 1} {
        error "clock tree: [$net getName] drives [llength $roots] cells besides its diode"
    }
    set box [[lindex $roots 0] getBBox]
    $diode setPlacementStatus PLACED
    $diode setLocation [$box xMax] [$box yMin]
    puts "clock tree: diode [$diode getName] beside root [[lindex $roots 0] getName]"
}

# Time against the tree
# Port budgets count from the registers' mean clock arrival, which exists only now.
set ::clock_tree_built 1
foreach sdc $sdc_func {
    read_sdc $sdc
}

# Early clock branches, where the settings list any
# The script reads the constraints again once the pins have moved, so that the mean arrival counts them.
if {[llength $early_clock_branches] > 0} {
    source flow/cts_early.tcl
}

# Report the trees
estimate_parasitics -placement
report_clock_skew
report_corners "clock tree, before repair"

# Free scan enable for repair
# Shift paths from each flop to the next are otherwise left out of hold repair by the case analysis.
unset_case_analysis [get_ports $scan_enable_port]
report_corners "clock tree, scan enable free"

# Repair design rules, setup and hold
# With a setup margin in the settings, setup is repaired with scan enable held low, because the shift paths
# that it opens are timed in their own mode at 40 ns and would take the repair's effort.
repair_design {*}$repair_design_options
if {$setup_margin > 0} {
    set_case_analysis 0 [get_ports $scan_enable_port]
    repair_timing -setup -setup_margin $setup_margin
    unset_case_analysis [get_ports $scan_enable_port]
} else {
    repair_timing -setup
}
repair_timing -hold -hold_margin $hold_margin

# Legalize, then fix the clock ports' diodes
detailed_placement
optimize_mirroring
check_placement -verbose
foreach {diode net} $clock_diodes {
    $diode setPlacementStatus FIRM
}

# Report timing with the tree
estimate_parasitics -placement
report_clock_skew
report_corners "clock tree, repaired"
report_checks -path_delay max -corner slow -group_path_count 10 -format end
report_checks -path_delay min -corner fast -group_path_count 10 -format end

# Report the functional mode, with scan enable held low again
set_case_analysis 0 [get_ports $scan_enable_port]
report_corners "clock tree, functional mode"
report_checks -path_delay max -corner slow -group_path_count 3 -format end

# Count the trees' cells and the clock gates
set tree_cells 0
set gates 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clkbuf_* [$inst getName]] || [string match clkload* [$inst getName]]} {
        incr tree_cells
    } elseif {[[$inst getMaster] findMTerm GCLK] ne "NULL"} {
        incr gates
    }
}
puts "clock tree: $tree_cells tree cells, $gates clock gates"

# Save the stage
write_db $build/7_cts.odb
write_def $build/7_cts.def
write_verilog $build/7_cts.v
puts "clock tree: wrote $build/7_cts.odb"
