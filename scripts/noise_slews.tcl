# Aggressor slews at the fast corner

source flow/settings.tcl

set odb [expr {[info exists ::env(NOISE_ODB)] ? $::env(NOISE_ODB) : "$build/final.odb"}]
set spef [expr {[info exists ::env(NOISE_SPEF)] ? $::env(NOISE_SPEF) : "$build/crosstalk/extraction/bare_fast.spef"}]
set table [expr {[info exists ::env(NOISE_SLEWS)] ? $::env(NOISE_SLEWS) : "$build/noise/slews_fast.txt"}]
set test_ports [list $scan_enable_port test_mode]

proc fail {message} {
    puts "noise slews: FAIL, $message"
    exit 1
}

foreach file [list $odb $spef {*}$fast_libs {*}$sdc_func] {
    if {![file exists $file]} {
        fail "$file does not exist"
    }
}

# Load the final layout at the fast corner in functional mode with the coupled extraction
set ::clock_tree_built 1
foreach library $fast_libs {
    read_liberty $library
}
read_db $odb
foreach sdc $sdc_func {
    read_sdc $sdc
}
if {[catch {read_spef $spef} message]} {
    fail "read_spef $spef: $message"
}
set block [ord::get_db_block]
puts "noise slews: read $odb and $spef"

# Collect each net's driver pins
set drivers {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set pins {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            lappend pins [get_ports [$bterm getName]]
        }
    }
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            lappend pins [sta::db_to_sta_pin $term]
        }
    }
    if {[llength $pins]} {
        lappend drivers [list [string map {\\ ""} [$net getName]] $pins]
    }
}

# Take the fastest rise and fall at the drivers
# The mode's case analysis holds scan_en and test_mode still, which leaves their trees without a slew. They
# switch between the modes, so the slews are read again with that case analysis lifted, and each net keeps
# its fastest nonzero figure. Nets that stay at zero are the constants from tie cells.
set slews [dict create]
foreach pass {mode lifted} {
    if {$pass eq "lifted"} {
        unset_case_analysis [get_ports $test_ports]
    }
    foreach entry $drivers {
        lassign $entry name pins
        foreach pin $pins {
            foreach {edge property} {rise slew_min_rise fall slew_min_fall} {
                set value [get_property $pin $property]
                if {![string is double -strict $value]} {
                    continue
                }
                if {![dict exists $slews $name $edge]} {
                    dict set slews $name $edge $value
                }
                set known [dict get $slews $name $edge]
                if {$value > 0 && ($known == 0 || $value < $known)} {
                    dict set slews $name $edge $value
                }
            }
        }
    }
    puts "noise slews: read driver slews with the $pass case analysis"
}

# Write the table
file mkdir [file dirname $table]
set handle [open $table w]
puts $handle "# Fastest driver slews at the fast corner (ns), functional mode, with [file tail $spef]"
puts $handle "# NET RISE FALL, zero for a net held constant by a tie cell"
set constants 0
dict for {name edges} $slews {
    if {![dict exists $edges rise] || ![dict exists $edges fall]} {
        fail "no slew at the driver of $name"
    }
    set rise [dict get $edges rise]
    set fall [dict get $edges fall]
    if {$rise == 0 || $fall == 0} {
        incr constants
    }
    puts $handle [join [list $name $rise $fall] "\t"]
}
close $handle
puts "noise slews: wrote [dict size $slews] nets to $table, $constants held constant"
puts "noise slews: PASS"
