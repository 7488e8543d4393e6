# Global placement

source flow/load_corners.tcl
puts "global placement: reading $build/3_prepare.odb"
load_stage $build/3_prepare.odb $sdc_func
set place_global_options {}
load_hooks

# Give each pin of a tie that holds asynchronous pins a tie cell of its own
# The spare cells' ties are dont_touch and keep their loads.
set block [ord::get_db_block]
if {$tie_cells eq "local"} {
    foreach tie [list $spare_tie_high $spare_tie_low] {
        lassign $tie master pin
        set asynchronous 0
        foreach inst [$block getInsts] {
            set output [$inst findITerm $pin]
            if {[[$inst getMaster] getName] ne $master || [$inst isDoNotTouch] || [$output getNet] eq "NULL"} {
                continue
            }
            foreach load [[$output getNet] getITerms] {
                if {[[$load getMTerm] getName] in {RESET_B SET_B}} {
                    set asynchronous 1
                }
            }
        }
        if {$asynchronous} {
            repair_tie_fanout -separation $tie_separation $master/$pin
        }
    }
}

# Place
global_placement -timing_driven -routability_driven -density $place_density {*}$place_global_options

# Set each leaf clock gate at the centroid of the registers and memories that it clocks
# A gate's clock pin is earlier than its registers', so its enable loses slack with every micron between them.
# Gates that drive other gates stay where the placer put them. Detailed placement legalizes the moved gates.
set moved 0
foreach inst [$block getInsts] {
    set gclk [$inst findITerm GCLK]
    if {$gclk eq "NULL" || [$gclk getNet] eq "NULL"} {
        continue
    }
    set sinks 0
    set sum_x 0
    set sum_y 0
    set leaf 1
    foreach iterm [[$gclk getNet] getITerms] {
        set sink [$iterm getInst]
        if {$sink eq $inst} {
            continue
        }
        if {[$sink findITerm GCLK] ne "NULL"} {
            set leaf 0
            break
        }
        set box [$sink getBBox]
        incr sinks
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {!$leaf || $sinks == 0} {
        continue
    }
    set box [$inst getBBox]
    set x [expr {$sum_x / $sinks - [$box getDX] / 2}]
    set y [expr {$sum_y / $sinks - [$box getDY] / 2}]
    set distance [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
    $inst setLocation $x $y
    incr moved
    puts [format "global placement: %s to the centroid of %d sinks, moved %.1f um" [$inst getName] $sinks \
        [expr {$distance / double([$block getDbUnitsPerMicron])}]]
}
puts "global placement: $moved leaf clock gates set at their centroids"
estimate_parasitics -placement

# Buffer high fanout nets, scan enable and resets included
repair_design -case_ports

# Report timing at the slow corner
estimate_parasitics -placement
puts "global placement: setup at the slow corner"
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 1 -format end

# Save the stage
write_db $build/4_gplace.odb
write_def $build/4_gplace.def
write_verilog $build/4_gplace.v
puts "global placement: wrote $build/4_gplace.odb"
