# Idle power against the sustained run

source flow/settings.tcl
set_thread_count $threads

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
read_def $::env(POWER_DEF)
foreach sdc $sdc_func {
    read_sdc $sdc
}
source $rc_file
if {$::env(POWER_SPEF) ne ""} {
    puts "power: parasitics from $::env(POWER_SPEF)"
    read_spef $::env(POWER_SPEF)
} else {
    puts "power: parasitics estimated from placement"
    estimate_parasitics -placement
}

set scene [sta::cmd_scene]
set limit $::env(POWER_LIMIT)
set scope power_bench/bench/dut

# Read one run's activity, which must reach 95% of the pins as in sign-off
# A pin that the file leaves out keeps the activity of the run read before, so every pin annotated
# must come from this file.
proc read_activity {file} {
    sta::redirect_string_begin
    read_saif -scope $::scope $file
    report_activity_annotation
    set text [sta::redirect_string_end]
    set from_file 0
    set annotated 0
    set missing 0
    regexp {Annotated (\d+) pin} $text -> from_file
    regexp {saif\s+(\d+)} $text -> annotated
    regexp {unannotated\s+(\d+)} $text -> missing
    set share [expr {100.0 * $from_file / max(1, $annotated + $missing)}]
    puts [format "power: %s annotates %d of %d pins (%.1f%%)" [file tail $file] $from_file \
        [expr {$annotated + $missing}] $share]
    if {$share < 95.0 || $from_file < $annotated} {
        puts "idle power: FAIL, [file tail $file] leaves out [expr {$annotated + $missing - $from_file}] pins"
        exit 1
    }
}

# Return the standard-cell power in mW, the design's total less macros and pads
# The design's figures come as six groups (total, sequential, combinational, clock, macro, pad) of
# internal, switching, leakage and total power.
proc cell_power {} {
    set groups [sta::design_power $::scene]
    set total [lindex $groups 3]
    set macro [lindex $groups 19]
    set pad [lindex $groups 23]
    return [expr {1000.0 * ($total - $macro - $pad)}]
}

# Take the sustained run
read_activity $::env(POWER_WORKLOAD_SAIF)
set sustained [cell_power]
puts [format "power: sustained run %.3f mW" $sustained]
report_power

# Take the idle run
read_activity $::env(POWER_IDLE_SAIF)
set idle [cell_power]
puts [format "power: idle run %.3f mW" $idle]
report_power

# Group the idle power by unit and by kind of cell
proc add_power {table_name key power} {
    upvar $table_name table
    if {![dict exists $table $key]} {
        dict set table $key 0.0
    }
    dict set table $key [expr {[dict get $table $key] + $power}]
}

set units {}
set kinds {}
set cells {}
foreach instance [get_cells *] {
    set ref [get_property $instance ref_name]
    if {[string match RM_* $ref]} {
        continue
    }
    set name [get_full_name $instance]
    set power [expr {1000.0 * [lindex [sta::instance_power $instance $scene] 3]}]
    if {[string first . $name] > 0} {
        set unit [lindex [split $name .] 0]
    } elseif {[string match clk* $name]} {
        set unit "(clock tree)"
    } else {
        set unit "(top level)"
    }
    if {[string match sg13g2_sdf* $ref] || [string match sg13g2_df* $ref]} {
        set kind "flip-flops"
    } elseif {[string match sg13g2_*lgcp* $ref]} {
        set kind "clock gates"
    } elseif {$unit eq "(clock tree)"} {
        set kind "clock buffers"
    } else {
        set kind "other cells"
    }
    add_power units $unit $power
    add_power kinds $kind $power
    lappend cells [list $name $ref $power]
}

# Print the largest contributors
puts "\nIdle power by unit"
puts [format "%-28s %10s %7s" unit mW share]
foreach {unit power} [lsort -stride 2 -index 1 -real -decreasing $units] {
    if {$power < 0.001 * $idle} {
        continue
    }
    puts [format "%-28s %10.4f %6.1f%%" $unit $power [expr {100.0 * $power / $idle}]]
}

puts "\nIdle power by kind of cell"
foreach {kind power} [lsort -stride 2 -index 1 -real -decreasing $kinds] {
    puts [format "%-28s %10.4f %6.1f%%" $kind $power [expr {100.0 * $power / $idle}]]
}

puts "\nLargest idle instances"
foreach row [lrange [lsort -index 2 -real -decreasing $cells] 0 11] {
    lassign $row name ref power
    puts [format "%-48s %-18s %8.4f mW" $name $ref $power]
}

# Judge the ratio and the idle power itself
set ratio [expr {$idle / $sustained}]
set max_idle $::env(POWER_MAX_IDLE_MW)
puts ""
puts [format "idle power: idle %.3f mW, sustained %.3f mW, ratio %.2f%%, limit %g%%" \
    $idle $sustained [expr {100.0 * $ratio}] [expr {100.0 * $limit}]]
set failed 0
if {$ratio > $limit} {
    puts "idle power: ratio above its limit"
    set failed 1
}
if {$max_idle > 0} {
    puts [format "idle power: idle %.3f mW against a bound of %.3f mW" $idle $max_idle]
    if {$idle > $max_idle} {
        puts "idle power: idle power above its bound"
        set failed 1
    }
}
if {$failed} {
    puts "idle power: FAIL"
    exit 1
}
puts "idle power: PASS"
