# Power by clock domain and by unit

source flow/settings.tcl
set_thread_count $threads

proc fail {message} {
    puts "power breakdown: FAIL, $message"
    exit 1
}

# Check the inputs
set layout $::env(BREAKDOWN_LAYOUT)
set activity $::env(BREAKDOWN_ACTIVITY)
set work $::env(BREAKDOWN_WORK)
set saif_files [dict create sustained $activity/workload.saif idle $activity/idle.saif]
foreach file [list $layout.def {*}[dict values $saif_files]] {
    if {![file exists $file]} {
        fail "$file is missing"
    }
}
file mkdir $work
puts "power breakdown: layout $layout.def, activity from $activity"

# Read the kit views at the typical corner
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach master $macro_masters {
    set lib $platform/lib/${master}_typ_1p20V_25C.lib
    if {![file exists $lib]} {
        set lib $kit/sg13g2_sram/lib/${master}_typ_1p20V_25C.lib
    }
    read_liberty $lib
}

# Read the layout, constraints and parasitics
read_def $layout.def
foreach sdc $sdc_func {
    read_sdc $sdc
}
source $rc_file
if {[file exists $layout.spef]} {
    puts "power breakdown: parasitics from $layout.spef"
    read_spef $layout.spef
} else {
    puts "power breakdown: parasitics estimated from placement"
    estimate_parasitics -placement
}
set block [ord::get_db_block]

# Sort the cells by type
# Flip-flops and clock gates are known by their cell type, macros by their LEF class; everything else
# is logic, and buffers and inverters may also carry a clock.
set kind [dict create]
set repeaters [dict create]
set repeater_types [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    set cell [$master getName]
    if {[$master isBlock]} {
        dict set kind $name macro
    } elseif {[string match sg13g2_*lgcp* $cell]} {
        dict set kind $name gate
    } elseif {[string match sg13g2_*df* $cell]} {
        dict set kind $name flop
    } else {
        dict set kind $name logic
        if {![dict exists $repeater_types $cell]} {
            set lib_cell [get_lib_cells -quiet */$cell]
            dict set repeater_types $cell [expr {$lib_cell ne ""
                && ([get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter])}]
        }
        if {[dict get $repeater_types $cell]} {
            dict set repeaters $name 1
        }
    }
}

proc output_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    return $nets
}

# Trace the clock trees from the clock ports
# Each gate on the ungated tx_clk opens a domain of its own, and gates further down stay in the domain
# of the gate above them. Every sink takes the domain of the net that reaches its pin.
set clock_net [dict create]
set tree [dict create]
set gate_domain [dict create]
set sink_domain [dict create]
set queue {}
foreach {port domain} {tx_clk ungated ring_clk ring} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        fail "clock port $port is not found"
    }
    lappend queue [list [$bterm getNet] $domain]
}
while {[llength $queue] > 0} {
    set queue [lassign $queue entry]
    lassign $entry net domain
    if {[dict exists $clock_net [$net getName]]} {
        continue
    }
    dict set clock_net [$net getName] $domain
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set name [$inst getName]
        switch [dict get $kind $name] {
            gate {
                set below $domain
                if {$domain eq "ungated"} {
                    set below [string map {\\ {}} [join [lrange [split $name .] 0 end-1] .]]
                }
                dict set gate_domain $name $below
                foreach next [output_nets $inst] {
                    lappend queue [list $next $below]
                }
            }
            flop - macro {
                dict set sink_domain $name $domain
            }
            logic {
                if {[llength [output_nets $inst]] == 0} {
                    continue
                }
                if {![dict exists $repeaters $name]} {
                    fail "clock net [$net getName] reaches $name, which is neither a buffer nor an inverter"
                }
                dict set tree $name $domain
                foreach next [output_nets $inst] {
                    lappend queue [list $next $domain]
                }
            }
        }
    }
}

puts "power breakdown: [dict size $tree] clock-tree cells, [dict size $gate_domain] clock gates,\
    [dict size $sink_domain] clocked registers and memories"

# Take the reset trees' registers apart, with the buffers that carry their outputs
set reset_units {u_tx_reset u_ring_reset}
set reset_cells [dict create]
set queue {}
dict for {name domain} $sink_domain {
    if {[dict get $kind $name] eq "flop" && [lindex [split $name .] 0] in $reset_units} {
        dict set reset_cells $name register
        lappend queue {*}[output_nets [$block findInst $name]]
    }
}
while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
        set name [[$iterm getInst] getName]
        if {[$iterm isInputSignal] && [dict exists $repeaters $name] && ![dict exists $reset_cells $name]
                && ![dict exists $tree $name]} {
            dict set reset_cells $name buffer
            lappend queue {*}[output_nets [$iterm getInst]]
        }
    }
}

# Label the logic by the endpoints that it feeds
# A cell is marked with the domain of each register, gate enable, memory or output port that its
# output reaches through logic; one that reaches several domains counts as shared.
set labels [dict create]
set drivers [dict create]
proc driver_of {net} {
    if {[dict exists $::drivers $net]} {
        return [dict get $::drivers $net]
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    dict set ::drivers $net $driver
    return $driver
}

proc mark_cone {nets label {table_name labels}} {
    upvar #0 $table_name table
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        set inst [driver_of $net]
        if {$inst eq ""} {
            continue
        }
        set name [$inst getName]
        if {[dict get $::kind $name] ne "logic" || [dict exists $::tree $name] || [dict exists $::reset_cells $name]} {
            continue
        }
        if {[dict exists $table $name] && $label in [dict get $table $name]} {
            continue
        }
        dict lappend table $name $label
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend nets [$iterm getNet]
            }
        }
    }
}

proc data_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && $net ne "NULL" && ![dict exists $::clock_net [$net getName]]} {
            lappend nets $net
        }
    }
    return $nets
}

proc unit_of {name} {
    return [string map {\\ {}} [lindex [split $name .] 0]]
}

set unit_labels [dict create]
dict for {name domain} $sink_domain {
    set label $domain
    if {[dict exists $reset_cells $name]} {
        set label reset
    }
    set nets [data_nets [$block findInst $name]]
    mark_cone $nets $label
    mark_cone $nets [unit_of $name] unit_labels
}
dict for {name domain} $gate_domain {
    set nets [data_nets [$block findInst $name]]
    mark_cone $nets gates
    mark_cone $nets [unit_of $name] unit_labels
}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [$bterm getNet] ne "NULL"} {
        mark_cone [list [$bterm getNet]] ports
    }
}

puts "power breakdown: [dict size $reset_cells] reset-tree cells, [dict size $labels] logic cells traced"

# Name each cell's domain row
# The ungated tx_clk domain is the always-on one.
proc domain_title {domain} {
    switch -glob $domain {
        ungated {return "always-on (tx_clk)"}
        ring {return "ring (ring_clk)"}
        default {return "behind $domain"}
    }
}

set row [dict create]
set registers [dict create]
set unclocked 0
dict for {name cell_kind} $kind {
    if {$cell_kind eq "macro"} {
        continue
    }
    if {[dict exists $reset_cells $name]} {
        set title "reset trees: [dict get $reset_cells $name]s"
        if {[dict get $reset_cells $name] eq "register"} {
            dict incr registers $title
        }
    } elseif {$cell_kind eq "gate"} {
        set title "clock gates"
    } elseif {$cell_kind eq "flop"} {
        if {[dict exists $sink_domain $name]} {
            set title "[domain_title [dict get $sink_domain $name]]: registers"
            dict incr registers $title
        } else {
            set title "other cells"
            incr unclocked
        }
    } elseif {[dict exists $tree $name]} {
        set title "[domain_title [dict get $tree $name]]: tree"
    } elseif {[dict exists $labels $name]} {
        set cell_labels [dict get $labels $name]
        if {[llength $cell_labels] > 1} {
            set title "shared logic"
        } elseif {$cell_labels eq "gates"} {
            set title "clock gates: enable logic"
        } elseif {$cell_labels eq "reset"} {
            set title "reset trees: logic"
        } elseif {$cell_labels eq "ports"} {
            set title "output port logic"
        } else {
            set title "[domain_title [lindex $cell_labels 0]]: logic"
        }
    } else {
        set title "other cells"
    }
    dict set row $name $title
}

# Return the standard-cell power in mW, the design's total less macros and pads
# The design's figures come as six groups (total, sequential, combinational, clock, macro, pad) of
# internal, switching, leakage and total power.
set scene [sta::cmd_scene]
proc cell_power {} {
    set groups [sta::design_power $::scene]
    return [expr {1000.0 * ([lindex $groups 3] - [lindex $groups 19] - [lindex $groups 23])}]
}

# Read one run's activity, which must reach 95% of the pins
# A pin that the file leaves out keeps the activity of the run read before, so every pin annotated
# must come from this file.
proc read_activity {file} {
    sta::redirect_string_begin
    read_saif -scope power_bench/bench/dut $file
    report_activity_annotation
    set text [sta::redirect_string_end]
    set from_file 0
    set annotated 0
    set missing 0
    regexp {Annotated (\d+) pin} $text -> from_file
    regexp {saif\s+(\d+)} $text -> annotated
    regexp {unannotated\s+(\d+)} $text -> missing
    set pins [expr {$annotated + $missing}]
    set share [expr {100.0 * $from_file / max(1, $pins)}]
    puts [format "power breakdown: %s annotates %d of %d pins (%.1f%%)" [file tail $file] $from_file $pins $share]
    if {$share < 95.0 || $from_file < $annotated} {
        fail "[file tail $file] leaves out [expr {$pins - $from_file}] pins"
    }
}

# Take each instance's power in both runs
# Setting BREAKDOWN_DROP to a pattern of instance names leaves those cells out of the rows, which the
# sum check must catch.
set drop [expr {[info exists ::env(BREAKDOWN_DROP)] ? $::env(BREAKDOWN_DROP) : ""}]
set power [dict create]
set total [dict create]
foreach run {sustained idle} {
    read_activity [dict get $saif_files $run]
    dict set total $run [cell_power]
    foreach instance [get_cells *] {
        set name [[sta::sta_to_db_inst $instance] getName]
        if {$drop ne "" && [string match $drop $name]} {
            continue
        }
        dict set power $name $run [expr {1000.0 * [lindex [sta::instance_power $instance $scene] 3]}]
    }
    puts [format "power breakdown: %s run %.3f mW in standard cells" $run [dict get $total $run]]
}

# Sum by domain, by unit and by memory
proc add {table_name key run value} {
    upvar $table_name table
    if {![dict exists $table $key $run]} {
        dict set table $key $run 0.0
    }
    dict set table $key $run [expr {[dict get $table $key $run] + $value}]
}

# Give each cell its unit
# Synthesis flattens the design, so a cell without a unit in its name goes to the unit of the registers
# that it feeds, and to the shared row where it feeds several.
proc cell_unit {name} {
    set unit [unit_of $name]
    if {$unit ne [string map {\\ {}} $name]} {
        return $unit
    }
    if {[dict exists $::tree $name]} {
        return "(clock tree)"
    }
    if {[dict exists $::unit_labels $name]} {
        set cell_labels [dict get $::unit_labels $name]
        return [expr {[llength $cell_labels] == 1 ? [lindex $cell_labels 0] : "(shared logic)"}]
    }
    return "(top level)"
}

set domains [dict create]
set units [dict create]
set memories [dict create]
set cell_count [dict create]
set unit_registers [dict create]
dict for {name runs} $power {
    set unit [cell_unit $name]
    if {[dict get $kind $name] eq "macro"} {
        dict for {run value} $runs {
            add memories $name $run $value
        }
        continue
    }
    dict incr cell_count [dict get $row $name]
    dict for {run value} $runs {
        add domains [dict get $row $name] $run $value
        add units $unit $run $value
    }
    if {[dict get $kind $name] eq "flop" && [dict exists $sink_domain $name]} {
        dict incr unit_registers $unit
    }
}

# Print the tables
proc print_table {title table counts {order {}}} {
    puts "\n$title"
    puts [format "%-36s %7s %10s %10s %10s" "" cells registers "idle mW" "sustained mW"]
    if {$order eq ""} {
        set order [lsort -command [list apply {{table a b} {
            expr {[dict get $table $b sustained] < [dict get $table $a sustained] ? -1 : 1}
        }} $table] [dict keys $table]]
    }
    set sums {0.0 0.0}
    foreach key $order {
        lassign [dict get [dict get $counts cells] $key] cells
        lassign [dict get [dict get $counts registers] $key] registers
        puts [format "%-36s %7s %10s %10.4f %10.4f" $key $cells $registers \
            [dict get $table $key idle] [dict get $table $key sustained]]
        set sums [list [expr {[lindex $sums 0] + [dict get $table $key idle]}] \
            [expr {[lindex $sums 1] + [dict get $table $key sustained]}]]
    }
    puts [format "%-36s %7s %10s %10.4f %10.4f" "sum" "" "" {*}$sums]
    return $sums
}

proc counts_of {keys cells registers} {
    set result [dict create cells {} registers {}]
    foreach key $keys {
        dict set result cells $key [expr {[dict exists $cells $key] ? [dict get $cells $key] : ""}]
        dict set result registers $key [expr {[dict exists $registers $key] ? [dict get $registers $key] : ""}]
    }
    return $result
}

set domain_order {}
set gated [lsort -unique [lsearch -all -inline -not -exact [dict values $gate_domain] ring]]
foreach domain [concat ungated $gated ring] {
    foreach part {tree registers logic} {
        set key "[domain_title $domain]: $part"
        if {[dict exists $domains $key]} {
            lappend domain_order $key
        }
    }
}
foreach key {"reset trees: registers" "reset trees: buffers" "reset trees: logic" "clock gates" \
        "clock gates: enable logic" "shared logic" "output port logic" "other cells"} {
    if {[dict exists $domains $key]} {
        lappend domain_order $key
    }
}
if {[llength $domain_order] != [dict size $domains]} {
    fail "rows [dict keys $domains] were not all ordered"
}
set domain_sums [print_table "Standard-cell power by domain" $domains \
    [counts_of $domain_order $cell_count $registers] $domain_order]
set reset_on_tx_clk 0
dict for {name part} $reset_cells {
    if {$part eq "register" && [dict get $sink_domain $name] eq "ungated"} {
        incr reset_on_tx_clk
    }
}
puts "The always-on group holds [expr {[dict get $registers "always-on (tx_clk): registers"] + $reset_on_tx_clk}]\
    registers, $reset_on_tx_clk of them in the tx_clk reset tree."
puts "$unclocked flip-flops have no clock (spare cells) and stand under other cells."

set unit_cells [dict create]
dict for {name runs} $power {
    if {[dict get $kind $name] ne "macro"} {
        dict incr unit_cells [cell_unit $name]
    }
}
set unit_sums [print_table "Standard-cell power by unit" $units \
    [counts_of [dict keys $units] $unit_cells $unit_registers]]

puts "\nMemories (macro power, not in the standard-cell figures)"
puts [format "%-36s %10s %10s" "" "idle mW" "sustained mW"]
foreach name [lsort [dict keys $memories]] {
    puts [format "%-36s %10.4f %10.4f" $name [dict get $memories $name idle] [dict get $memories $name sustained]]
}

# List the always-on group by RTL register
# Synthesis names a flip-flop after its register and bit, with a suffix for the cell that it mapped to.
set group [dict create]
dict for {name domain} $sink_domain {
    if {$domain ne "ungated" || [dict get $kind $name] ne "flop"} {
        continue
    }
    set unit [unit_of $name]
    set register [string range [string map {\\ {}} $name] [string length $unit.] end]
    regsub {\$_.*$} $register {} register
    regsub {\[\d+\]$} $register {} register
    set key [list $unit $register]
    add group $key bits 1
    foreach run {idle sustained} {
        add group $key $run [expr {[dict exists $power $name $run] ? [dict get $power $name $run] : 0.0}]
    }
}
set list_file $work/always_on_registers.csv
set channel [open $list_file w]
puts $channel "unit,register,bits,idle_mw,sustained_mw"
puts "\nAlways-on registers (ungated tx_clk)"
puts [format "%-12s %-36s %5s %10s %10s" unit register bits "idle mW" "sustained mW"]
set group_bits 0
foreach key [lsort [dict keys $group]] {
    lassign $key unit register
    set bits [expr {int([dict get $group $key bits])}]
    incr group_bits $bits
    puts [format "%-12s %-36s %5d %10.4f %10.4f" $unit $register $bits \
        [dict get $group $key idle] [dict get $group $key sustained]]
    puts $channel [format "%s,%s,%d,%.5f,%.5f" $unit $register $bits [dict get $group $key idle] \
        [dict get $group $key sustained]]
}
close $channel
puts "power breakdown: $group_bits always-on registers, listed in $list_file"

# Hold the sums to the design's figure
set status PASS
foreach run {idle sustained} index {0 1} {
    foreach {table sums} [list domains $domain_sums units $unit_sums] {
        set difference [expr {[lindex $sums $index] - [dict get $total $run]}]
        puts [format "power breakdown: %s sum by %s %.4f mW against %.4f mW, off by %.4f mW" \
            $run [string trimright $table s] [lindex $sums $index] [dict get $total $run] $difference]
        if {abs($difference) > 0.01} {
            set status FAIL
        }
    }
}
if {$status eq "FAIL"} {
    fail "the rows do not add up to the design's standard-cell power"
}
puts "power breakdown: PASS"
