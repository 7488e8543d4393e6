# Workload power and net loads at one corner

source flow/settings.tcl
set_thread_count $threads

proc fail {message} {
    puts "corner power: FAIL, $message"
    exit 1
}

# Check the inputs
set corner $::env(CORNER_NAME)
set layout $::env(CORNER_DEF)
set spef $::env(CORNER_SPEF)
set activity $::env(CORNER_ACTIVITY)
set table $::env(CORNER_TABLE)
foreach file [list $layout $spef $activity] {
    if {![file exists $file]} {
        fail "$file is missing"
    }
}

# Pick the corner's libraries
set typ_libs [list $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
foreach master $macro_masters {
    set lib $platform/lib/${master}_typ_1p20V_25C.lib
    if {![file exists $lib]} {
        set lib $kit/sg13g2_sram/lib/${master}_typ_1p20V_25C.lib
    }
    lappend typ_libs $lib
}
if {$corner ni {slow typ fast}} {
    fail "unknown corner '$corner'"
}
set libraries [set ${corner}_libs]

# Take the supply from the standard cells' library
set channel [open [lindex $libraries 0]]
set volts ""
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*nom_voltage\s*:\s*([0-9.]+)} $line -> volts]} {
        break
    }
}
close $channel
if {$volts eq ""} {
    fail "no nom_voltage in [lindex $libraries 0]"
}
puts "corner power: $corner corner at $volts V, layout $layout"

# Read the layout, constraints, parasitics and activity
foreach lib $libraries {
    read_liberty $lib
}
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_def $layout
foreach sdc $sdc_func {
    read_sdc $sdc
}
if {[catch {read_spef $spef} message]} {
    fail "read_spef: $message"
}
namespace eval ::so {}
source $activity

# Count the pins that the workload annotates
set annotated 0
set pins 0
foreach pin [get_pins -hierarchical *] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
        continue
    }
    incr pins
    if {[lindex [get_property $pin activity] 2] eq "user"} {
        incr annotated
    }
}
puts [format "corner power: workload activity on %d of %d pins (%.1f%%)" $annotated $pins [expr {100.0 * $annotated / max(1, $pins)}]]

# Take the design's power, the first group's total
set scene [sta::cmd_scene]
set watts [lindex [sta::design_power $scene] 3]
puts [format "corner power: %s %.3f mW" $corner [expr {1000.0 * $watts}]]

# Write the power and each driven signal net's load and toggle rate
set clock_nets [dict create]
foreach net [sta::find_all_clk_nets] {
    dict set clock_nets [string map {\\ {}} [$net getName]] 1
}
set channel [open $table w]
puts $channel "corner\t$corner"
puts $channel "volts\t$volts"
puts $channel "power_w\t$watts"
set written 0
foreach net [get_nets *] {
    if {[$net is_power] || [$net is_ground]} {
        continue
    }
    set drivers [sta::net_driver_pins $net]
    if {[llength $drivers] == 0} {
        continue
    }
    set name [string map {\\ {}} [get_full_name $net]]
    lassign [get_property [lindex $drivers 0] activity] density duty origin
    set kind [expr {[dict exists $clock_nets $name] ? "clock" : "data"}]
    puts $channel [join [list net $name $kind $density [$net capacitance $scene max]] \t]
    incr written
}
close $channel
puts "corner power: $written driven nets and [dict size $clock_nets] clock nets written to $table"
