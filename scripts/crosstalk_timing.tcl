# Crosstalk timing of one mode, corner and extraction

source flow/settings.tcl
source $::env(CROSSTALK_HOOKS)
set work $::env(CROSSTALK_WORK)
set mode $::env(CROSSTALK_MODE)
set corner $::env(CROSSTALK_CORNER)
set state $::env(CROSSTALK_STATE)
set model $::env(CROSSTALK_MODEL)
set worst_count [expr {[info exists ::env(CROSSTALK_PATHS)] ? $::env(CROSSTALK_PATHS) : 20}]
set label "${model}_${mode}_${corner}_$state"
set out $work/timing/$label
set spef $work/extraction/${state}_$corner.spef

proc fail {message} {
    puts "crosstalk timing: FAIL, $::label: $message"
    exit 1
}

if {$model ni {window estimate}} {
    fail "unknown model '$model'"
}
foreach file [list $spef $build/final.odb] {
    if {![file exists $file]} {
        fail "$file does not exist"
    }
}
file delete -force $out
file mkdir $out
puts "crosstalk timing: $label from $spef"

# Load one mode and one corner, as sign-off does
foreach lib [set ${corner}_libs] {
    read_liberty $lib
}
read_db $build/final.odb
set_thread_count $threads
if {$model eq "window"} {
    read_spef -keep_capacitive_coupling $spef
} else {
    read_spef $spef
}
set ::clock_tree_built 1
foreach sdc [set sdc_$mode] {
    read_sdc $sdc
}

# Check that every loaded driver has parasitics
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]} {
    fail "no annotation count in: $text"
}
set loaded 0
foreach name [lrange [split [string trim $text] "\n"] 1 end] {
    set name [string trim $name]
    if {[string match "Found *" $name]} {
        break
    }
    set net [get_nets -quiet -of_objects [get_pins $name]]
    if {$net ne "" && [llength [get_pins -of_objects $net]] + [llength [get_ports -of_objects $net]] > 1} {
        incr loaded
    }
}
if {$loaded} {
    fail "$loaded loaded drivers without parasitics"
}

# Registers on port paths
set port_registers {}
foreach port [all_inputs -no_clocks] {
    foreach end [get_fanout -from $port -endpoints_only -flat] {
        set cell [get_cells -quiet -of_objects $end]
        if {$cell ne ""} {
            foreach clock_pin [get_pins -quiet -of_objects $cell -filter "is_clock == 1"] {
                dict set port_registers [get_full_name $clock_pin] 1
            }
        }
    }
}
foreach port [all_outputs] {
    foreach start [get_fanin -to $port -startpoints_only -flat] {
        if {[get_property -quiet $start direction] eq "input"} {
            continue
        }
        set cell [get_cells -quiet -of_objects $start]
        if {$cell ne ""} {
            foreach clock_pin [get_pins -quiet -of_objects $cell -filter "is_clock == 1"] {
                dict set port_registers [get_full_name $clock_pin] 1
            }
        }
    }
}

# Collect each endpoint's worst slack
proc endpoint_slacks {side} {
    set slacks [dict create]
    foreach path_end [sta::find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1] {
        set name [get_full_name [$path_end pin]]
        set slack [expr {[$path_end slack] * 1e9}]
        if {![dict exists $slacks $name] || $slack < [dict get $slacks $name]} {
            dict set slacks $name $slack
        }
    }
    return $slacks
}

# Collect the clock arrival at every register
proc sink_arrivals {} {
    set arrivals [dict create]
    # The arrivals are in ns.
    foreach clock [all_clocks] {
        foreach pin [all_registers -clock_pins -clock $clock] {
            set late [get_property $pin arrival_max_rise]
            set early [get_property $pin arrival_min_rise]
            if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6} {
                fail "no clock arrival at [get_full_name $pin]"
            }
            dict set arrivals [get_full_name $pin] [list [get_name $clock] $late $early]
        }
    }
    if {[dict size $arrivals] == 0} {
        fail "no register clock pin has an arrival"
    }
    return $arrivals
}

# Split a path into its clock and data parts
# The launch clock is the arrival at the launching register's clock pin, so the clock-to-output delay counts as
# data. The capture clock is the latency at the capturing pin.
proc path_parts {path_end side} {
    set points [$path_end points]
    set first [lindex $points 0]
    set start_pin [$first pin]
    set launch 0.0
    set cell [get_cells -quiet -of_objects $start_pin]
    if {$cell ne ""} {
        set clock_pin [get_pins -quiet -of_objects $cell -filter "is_clock == 1"]
        if {[llength $clock_pin] == 1} {
            set launch [get_property $clock_pin arrival_${side}_rise]
        }
    }
    set arrival [expr {[$path_end data_arrival_time] * 1e9}]
    set capture [expr {[$path_end target_clk_delay] * 1e9}]
    list [format %.4f $launch] [format %.4f [expr {$arrival - $launch}]] [format %.4f $capture] \
        [format %.4f [expr {[$path_end check_crpr] * 1e9}]] [format %.4f [expr {[$path_end margin] * 1e9}]] \
        [format %.4f [expr {[$path_end slack] * 1e9}]]
}

# Describe a path by its pins and edges, to find it again in another session
proc path_key {path_end} {
    set key {}
    foreach point [$path_end points] {
        lappend key [get_full_name [$point pin]] [$point edge]
    }
    return $key
}

# Find the same path again
proc same_path {key side} {
    set through {}
    set pins {}
    foreach {name edge} $key {
        lappend pins $name $edge
    }
    lassign [lrange $pins 0 1] start_name start_edge
    lassign [lrange $pins end-1 end] end_name end_edge
    set arguments [list -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    set start_cell [get_cells -quiet -of_objects [get_pins -quiet $start_name]]
    if {$start_cell ne ""} {
        lappend arguments -from $start_cell
    } else {
        lappend arguments -from [get_ports $start_name]
    }
    foreach {name edge} [lrange $pins 2 end-2] {
        set object [get_pins -quiet $name]
        if {$object eq ""} {
            continue
        }
        lappend arguments [expr {$edge eq "^" ? "-rise_through" : "-fall_through"}] $object
    }
    set end_object [get_pins -quiet $end_name]
    if {$end_object eq ""} {
        set end_object [get_ports $end_name]
    }
    lappend arguments [expr {$end_edge eq "^" ? "-rise_to" : "-fall_to"}] $end_object
    return [lindex [sta::find_timing_paths {*}$arguments] 0]
}

# Write endpoint slacks
proc write_slacks {file slacks} {
    set handle [open $file w]
    dict for {name slack} $slacks {
        puts $handle "$name\t[format %.4f $slack]"
    }
    close $handle
}

# Write sink arrivals
proc write_sinks {file arrivals} {
    set handle [open $file w]
    dict for {name values} $arrivals {
        lassign $values clock late early
        set port [dict exists $::port_registers $name]
        puts $handle "$name\t$clock\t$port\t[format %.4f $late]\t[format %.4f $early]"
    }
    close $handle
}

# Time without crosstalk
# A database written with the window model on keeps it, so the estimate turns it off first.
if {$model eq "window"} {
    crosstalk_window off
} else {
    crosstalk_window_end
}
puts [format "crosstalk timing: %s without crosstalk, setup %.4f ns, hold %.4f ns" $label [worst_slack -max] [worst_slack -min]]
foreach side {max min} {
    write_slacks $out/off_$side.tsv [endpoint_slacks $side]
}
write_sinks $out/off_sinks.tsv [sink_arrivals]

# Time with crosstalk
if {$model eq "window"} {
    crosstalk_window on
} else {
    read_spef -max -coupling_reduction_factor 2 $spef
    read_spef -min -coupling_reduction_factor 0 $spef
}
puts [format "crosstalk timing: %s with crosstalk, setup %.4f ns, hold %.4f ns" $label [worst_slack -max] [worst_slack -min]]
set worst_paths {}
foreach side {max min} {
    write_slacks $out/on_$side.tsv [endpoint_slacks $side]
    foreach path_end [sta::find_timing_paths -path_delay $side -group_path_count $worst_count -endpoint_path_count 1 \
                          -sort_by_slack] {
        lappend worst_paths [list $side [path_key $path_end] [path_parts $path_end $side] \
            [get_full_name [[lindex [$path_end points] 0] pin]] [get_full_name [$path_end pin]]]
    }
}
write_sinks $out/on_sinks.tsv [sink_arrivals]

# Time the same worst paths without crosstalk
if {$model eq "window"} {
    crosstalk_window off
} else {
    read_spef $spef
}
set handle [open $out/paths.tsv w]
puts $handle "side\tstart\tend\tlaunch_on\tdata_on\tcapture_on\tcrpr_on\tmargin_on\tslack_on\tlaunch_off\tdata_off\tcapture_off\tcrpr_off\tmargin_off\tslack_off"
foreach entry [lsort -real -index {2 5} $worst_paths] {
    lassign $entry side key parts start end
    set path_end [same_path $key $side]
    if {$path_end eq ""} {
        fail "the path from $start to $end is not found again without crosstalk"
    }
    if {[path_key $path_end] ne $key} {
        fail "the path from $start to $end is found again through other pins"
    }
    puts $handle [join [concat $side $start $end $parts [path_parts $path_end $side]] \t]
}
close $handle
if {$model eq "window"} {
    crosstalk_window_end
}
puts "crosstalk timing: $label wrote [llength [glob $out/*.tsv]] tables to $out"
