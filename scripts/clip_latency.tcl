# Clip chain latency

source flow/load.tcl

set odb [expr {[info exists ::env(LATENCY_ODB)] ? $::env(LATENCY_ODB) : "$build/5_dplace.odb"}]
puts "clip latency: reading $odb"
if {![file exists $odb]} {
    puts "clip latency: FAIL, $odb does not exist"
    exit 1
}
load_stage $odb
set block [ord::get_db_block]

# Take the pass count from the default of the top module in the source list
set passes ""
set handle [open $rtl_list]
set sources [read $handle]
close $handle
foreach line [split $sources "\n"] {
    set file [string trim [regsub {(//|#).*$} $line ""]]
    if {$file eq ""} {
        continue
    }
    if {![file exists $file]} {
        set file [file join [file dirname $rtl_list] $file]
    }
    set handle [open $file]
    set text [read $handle]
    close $handle
    if {[regexp "module\\s+$top\\s*#\\s*\\(\\s*parameter\\s+int\\s+CLIP_PASSES\\s*=\\s*(\\d+)" $text -> passes]} {
        break
    }
}
if {$passes eq ""} {
    puts "clip latency: FAIL, no CLIP_PASSES default of $top found in $rtl_list"
    exit 1
}
set limit [expr {4 + 22 * $passes}]

# Compare with the passes in the netlist
set built [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^gen_clip(\\\[\d+\\\])?\.} [$inst getName] prefix]} {
        dict set built $prefix 1
    }
}
puts "clip latency: CLIP_PASSES $passes in the RTL, [dict size $built] passes in the netlist, limit $limit cycles"
if {[dict size $built] != $passes} {
    puts "clip latency: FAIL, the netlist was built with another pass count"
    exit 1
}

# Sort the masters
set kinds [dict create]
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
    set cell [get_lib_cells -quiet */$master]
    if {$cell eq "" || [get_property $cell is_macro] || [get_property $cell is_memory]
        || [get_property $cell is_clock_gate]} {
        dict set kinds $master stop
    } elseif {[get_property $cell is_sequential]} {
        dict set kinds $master register
    } else {
        dict set kinds $master logic
    }
}

# Find the registers whose D pin a register reaches through logic alone
# Scan, clock and reset pins are no part of the stream, and macros and clock gates end a path.
proc next_registers {inst} {
    if {[dict exists $::successors $inst]} {
        return [dict get $::successors $inst]
    }
    set found [dict create]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    set seen [dict create]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set sink [$iterm getInst]
            set kind [dict get $::kinds [[$sink getMaster] getName]]
            if {$kind eq "register"} {
                if {[[$iterm getMTerm] getName] eq "D"} {
                    dict set found $sink 1
                }
            } elseif {$kind eq "logic"} {
                foreach out [$sink getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend nets [$out getNet]
                    }
                }
            }
        }
    }
    dict set ::successors $inst [dict keys $found]
    return [dict keys $found]
}
set successors [dict create]

# Find the register that drives a port through buffers
proc port_register {port} {
    set bterm [$::block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        return ""
    }
    set net [$bterm getNet]
    for {set depth 0} {$depth < 8} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        if {[dict get $::kinds [[$driver getMaster] getName]] eq "register"} {
            return $driver
        }
        set net [[lindex [lmap iterm [$driver getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0] getNet]
    }
    return ""
}

# Count register stages breadth first
proc stages_between {source target} {
    set frontier [list $source]
    set reached [dict create $source 1]
    for {set level 1} {$level <= 200 && [llength $frontier]} {incr level} {
        set next {}
        foreach inst $frontier {
            foreach successor [next_registers $inst] {
                if {$successor eq $target} {
                    return $level
                }
                if {![dict exists $reached $successor]} {
                    dict set reached $successor 1
                    lappend next $successor
                }
            }
        }
        set frontier $next
    }
    return ""
}

# Follow the flags that travel with each sample
# The sample's own value also feeds the filter's newest taps, which reach the output sooner
# than the sample itself, so the figure is taken from the flags that only ride along.
set flags {
    {u_interp.y_sof_q}    dfe_sof
    {u_interp.y_eof_q}    dfe_eof
    {u_interp.y_chan_q[0]} {dfe_tag[0]}
    {u_interp.y_chan_q[1]} {dfe_tag[1]}
    {u_interp.y_chan_q[2]} {dfe_tag[2]}
}
set registers [dict create]
foreach inst [$block getInsts] {
    if {[dict get $kinds [[$inst getMaster] getName]] eq "register"} {
        regsub {\$_.*$} [string map {\\ ""} [$inst getName]] {} name
        dict set registers $name $inst
    }
}
set worst 0
set faults 0
foreach {source_name port} $flags {
    set source [expr {[dict exists $registers $source_name] ? [dict get $registers $source_name] : ""}]
    set target [port_register $port]
    if {$source eq "" || $target eq ""} {
        puts "clip latency: no register found for $source_name or for the port $port"
        incr faults
        continue
    }
    set stages [stages_between $source $target]
    if {$stages eq ""} {
        puts "clip latency: $source_name does not reach [$target getName]"
        incr faults
        continue
    }
    puts [format "clip latency: %-22s to %-10s %3d register stages" $source_name $port $stages]
    set worst [expr {max($worst, $stages)}]
}

if {$faults} {
    puts "clip latency: FAIL, $faults paths could not be followed"
    exit 1
}
if {$worst > $limit} {
    puts "clip latency: FAIL, $worst cycles from the interpolator to the ports, limit $limit"
    exit 1
}
puts "clip latency: PASS, $worst cycles from the interpolator to the ports, limit $limit"
exit 0
