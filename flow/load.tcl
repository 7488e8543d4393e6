# Stage loading

source flow/settings.tcl

# Read a saved stage with its libraries, constraints and wire values
proc load_stage {odb {sdc_files {}}} {
    foreach lib $::slow_libs {
        read_liberty $lib
    }
    read_db $odb
    foreach sdc $sdc_files {
        read_sdc $sdc
    }
    source $::rc_file
    set_routing_layers -signal $::signal_layers -clock $::signal_layers
    set_dont_use $::layout_dont_use
    set_thread_count $::threads
}

# Find the back end's region as boxes in database units
# The region runs from the middle of the delay strip to the core's east edge, and from the lower of the strip
# and the east pins to the core's top. With a south-east corner in the settings it starts at the strip instead,
# and a second box takes the band below it, east of the corner macro's halo.
proc back_end_boxes {block} {
    set core [$block getCoreArea]
    set dbu [$block getDbUnitsPerMicron]
    set macros [dict create]
    foreach entry $::macro_rows {
        lassign $entry wrapper master row orient
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock] && [string match "${wrapper}?u_macro" [$inst getName]]} {
                dict set macros $wrapper [list $inst $row]
            }
        }
    }
    set strip NULL
    dict for {wrapper entry} $macros {
        if {[lindex $entry 1] eq "strip"} {
            set strip [lindex $entry 0]
        }
    }
    if {$strip eq "NULL"} {
        error "no delay strip macro"
    }
    set strip_box [$strip getBBox]
    set back_lx [expr {([$strip_box xMin] + [$strip_box xMax]) / 2}]
    set back_ly [$strip_box yMin]
    if {$::back_end_corner eq ""} {
        foreach group $::east_pins {
            foreach port [get_ports $group] {
                set back_ly [expr {min($back_ly, [[[$block findBTerm [get_full_name $port]] getBBox] yMin])}]
            }
        }
        return [list [list $back_lx $back_ly [$core xMax] [$core yMax]]]
    }
    if {![dict exists $macros $::back_end_corner]} {
        error "no macro $::back_end_corner for the back end's corner"
    }
    set corner_lx [expr {[[[lindex [dict get $macros $::back_end_corner] 0] getBBox] xMax] + round($::macro_halo * $dbu)}]
    return [list [list $back_lx $back_ly [$core xMax] [$core yMax]] [list $corner_lx [$core yMin] [$core xMax] $back_ly]]
}
