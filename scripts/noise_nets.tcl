# Glitch-sensitive nets

source flow/settings.tcl

set odb [expr {[info exists ::env(NOISE_ODB)] ? $::env(NOISE_ODB) : "$build/final.odb"}]
set work [expr {[info exists ::env(NOISE_WORK)] ? $::env(NOISE_WORK) : "$build/noise"}]
set crossings_file [expr {[info exists ::env(NOISE_CROSSINGS)] ? $::env(NOISE_CROSSINGS) : "signoff/$top.toml"}]
set test_ports [list $scan_enable_port test_mode]

proc fail {message} {
    puts "noise nets: FAIL, $message"
    exit 1
}

foreach file [list $odb $crossings_file {*}$fast_libs {*}$sdc_func] {
    if {![file exists $file]} {
        fail "$file does not exist"
    }
}

# Read the crossings of the sign-off configuration
# Each [[crossing]] table gives its scheme and the registers or ports that it starts from, on one line each.
set crossings {}
set scheme ""
set handle [open $crossings_file]
foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*\[\[crossing\]\]\s*$} $line]} {
        set scheme ""
    } elseif {[regexp {^\s*\[} $line]} {
        set scheme "-"
    } elseif {$scheme ne "-" && [regexp {^\s*scheme\s*=\s*"([^"]*)"} $line -> value]} {
        set scheme $value
    } elseif {$scheme ni {"" "-"} && [regexp {^\s*from\s*=\s*\[(.*)\]\s*$} $line -> list]} {
        foreach item [regexp -all -inline {"[^"]*"} $list] {
            lappend crossings [list $scheme [string trim $item {"}]]
        }
    }
}
close $handle
foreach scheme {synchroniser reset} {
    if {[lsearch -index 0 $crossings $scheme] < 0} {
        fail "no $scheme crossing with its sources in $crossings_file"
    }
}
puts "noise nets: [llength $crossings] crossing sources in $crossings_file"

# Load the final layout at the fast corner in functional mode
set ::clock_tree_built 1
foreach library $fast_libs {
    read_liberty $library
}
read_db $odb
foreach sdc $sdc_func {
    read_sdc $sdc
}
set block [ord::get_db_block]
puts "noise nets: read $odb"

# Names as the extraction writes them, without escapes
proc plain {name} {
    return [string map {\\ ""} $name]
}

# Register instance name without the synthesis suffix
proc register_name {inst} {
    return [regsub {\$.*$} [plain [$inst getName]] ""]
}

proc is_register_or_macro {inst} {
    set master [$inst getMaster]
    return [expr {[$master isBlock] || [$master isSequential]}]
}

proc input_terms {net} {
    set terms {}
    foreach term [$net getITerms] {
        if {[$term isInputSignal]} {
            lappend terms $term
        }
    }
    return $terms
}

proc output_nets {inst} {
    set nets {}
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
            lappend nets [$term getNet]
        }
    }
    return $nets
}

proc signal_inputs {inst} {
    set count 0
    foreach term [$inst getITerms] {
        if {[$term isInputSignal]} {
            incr count
        }
    }
    return $count
}

# Walk forward through combinational cells to the register and macro pins
# With single_input set, the walk crosses only buffers and inverters.
proc combinational_walk {nets {single_input 0}} {
    set seen [dict create]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            if {[dict exists $seen [$net getName]]} {
                continue
            }
            dict set seen [$net getName] $net
            foreach term [input_terms $net] {
                set inst [$term getInst]
                if {[is_register_or_macro $inst]} {
                    continue
                }
                if {$single_input && [signal_inputs $inst] != 1} {
                    continue
                }
                lappend next {*}[output_nets $inst]
            }
        }
        set nets $next
    }
    return [dict values $seen]
}

# Clock of a register's clock pin, from the timer
proc register_clocks {inst} {
    foreach term [$inst getITerms] {
        if {[[$term getMTerm] getSigType] eq "CLOCK" || [[$term getMTerm] getName] eq "CLK"} {
            set clocks {}
            foreach clock [get_property [sta::db_to_sta_pin $term] clocks] {
                lappend clocks [get_full_name $clock]
            }
            return [lsort -unique $clocks]
        }
    }
    return {}
}

proc add_net {category net} {
    if {![dict exists $::listed [$net getName]]} {
        dict set ::listed [$net getName] [list $category $net]
        dict incr ::counts $category
    }
}
set listed [dict create]
set counts [dict create]

# Clock nets, gated ones included, from the timer's clock network
foreach clock [all_clocks] {
    foreach port [get_property $clock sources] {
        add_net clock [[$block findBTerm [get_full_name $port]] getNet]
    }
}
foreach net [sta::find_all_clk_nets] {
    add_net clock [$block findNet [get_full_name $net]]
}
puts "noise nets: [dict get $counts clock] clock nets"

# Reset nets from the reset ports to every asynchronous pin, through the test-mode bypass
# The ports are the sources of the reset crossings. Their buffer trees alone reach the registers of the
# synchronizers and reset trees, which are reset straight from the port.
set reset_ports {}
foreach crossing $crossings {
    lassign $crossing scheme source
    if {$scheme eq "reset"} {
        lappend reset_ports $source
    }
}
set reset_ports [lsort -unique $reset_ports]
set port_registers [dict create]
foreach port $reset_ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
        fail "no port $port"
    }
    foreach net [combinational_walk [list [$bterm getNet]]] {
        add_net reset $net
    }
    foreach net [combinational_walk [list [$bterm getNet]] 1] {
        foreach term [input_terms $net] {
            set inst [$term getInst]
            if {[is_register_or_macro $inst] && ![[$inst getMaster] isBlock]} {
                dict set port_registers [$inst getName] [list $port $inst]
            }
        }
    }
}
puts "noise nets: [dict get $counts reset] reset nets from [join $reset_ports {, }],\
    [dict size $port_registers] registers reset straight from the ports"

# Reset trees behind the synchronizers
# Every register reset straight from a port belongs to a synchronizer or a tree; the nets that they drive
# carry the release down to the bypass.
set tree_nets {}
dict for {name entry} $port_registers {
    lappend tree_nets {*}[output_nets [lindex $entry 1]]
}
foreach net [combinational_walk $tree_nets] {
    add_net "reset tree" $net
}
puts "noise nets: [dict get $counts {reset tree}] reset tree nets"

# First stage of each reset synchronizer
# Its data input is held by a tie cell, often through a tree of buffers and inverters that repair builds on
# the constant.
proc driver_inst {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return [$term getInst]
        }
    }
    return NULL
}

proc tie_driven {net} {
    for {set depth 0} {$depth < 100} {incr depth} {
        set inst [driver_inst $net]
        if {$inst eq "NULL" || [is_register_or_macro $inst]} {
            return 0
        }
        set inputs [signal_inputs $inst]
        if {$inputs == 0} {
            return 1
        } elseif {$inputs > 1} {
            return 0
        }
        foreach term [$inst getITerms] {
            if {[$term isInputSignal]} {
                set net [$term getNet]
            }
        }
    }
    return 0
}
set first_stages [dict create]
dict for {name entry} $port_registers {
    lassign $entry port inst
    set data [$inst findITerm D]
    if {$data ne "NULL" && [$data getNet] ne "NULL" && [tie_driven [$data getNet]]} {
        dict lappend first_stages "reset $port" [list $inst [$data getNet]]
    }
}

# First stage of each handshake and level synchronizer
# The sources are the synchroniser crossings' registers. A first stage is a register in another clock
# domain whose data input the source reaches through combinational cells.
foreach crossing $crossings {
    lassign $crossing scheme pattern
    if {$scheme ne "synchroniser"} {
        continue
    }
    set found 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isSequential] || ![string match $pattern [register_name $inst]]} {
            continue
        }
        incr found
        set source_clocks [register_clocks $inst]
        foreach net [combinational_walk [output_nets $inst]] {
            foreach term [input_terms $net] {
                set load [$term getInst]
                if {[[$term getMTerm] getName] ne "D" || ![[$load getMaster] isSequential]} {
                    continue
                }
                set load_clocks [register_clocks $load]
                if {[llength $load_clocks] && $load_clocks ne $source_clocks} {
                    dict lappend first_stages $pattern [list $load $net]
                }
            }
        }
    }
    if {$found == 0} {
        fail "no register matches the synchroniser source $pattern"
    }
}
foreach port $reset_ports {
    if {![dict exists $first_stages "reset $port"]} {
        fail "no reset synchronizer first stage found for $port"
    }
}
foreach crossing $crossings {
    lassign $crossing scheme pattern
    if {$scheme eq "synchroniser" && ![dict exists $first_stages $pattern]} {
        fail "no synchronizer first stage found for $pattern"
    }
}

# Nets into each first stage, from the crossing's source register
set first_stage_count 0
dict for {source stages} $first_stages {
    foreach stage $stages {
        lassign $stage inst net
        incr first_stage_count
        add_net "first stage" $net
        puts "noise nets: first stage [register_name $inst] of $source on [plain [$net getName]]"
        # Follow buffers and inverters back to the source register or tie cell, since a glitch on any of
        # their nets reaches the first stage
        set inst [driver_inst $net]
        while {$inst ne "NULL" && ![is_register_or_macro $inst] && [signal_inputs $inst] == 1} {
            foreach term [$inst getITerms] {
                if {[$term isInputSignal]} {
                    set net [$term getNet]
                }
            }
            add_net "first stage" $net
            set inst [driver_inst $net]
        }
    }
}
puts "noise nets: $first_stage_count synchronizer first stages, [dict get $counts {first stage}] nets"

# Scan enable and test mode with their buffer trees
foreach port $test_ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
        fail "no port $port"
    }
    foreach net [combinational_walk [list [$bterm getNet]] 1] {
        add_net $port $net
    }
}

# SRAM clock, chip select, write enables and bit write masks
# The BIST enable switches the macro's clock, select and write enable to the BIST inputs, so it is taken too.
set macro_count 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    incr macro_count
    foreach term [$inst getITerms] {
        set pin [[$term getMTerm] getName]
        if {[$term getNet] ne "NULL" && [regexp {^[AB]_(CLK|MEN|WEN|BIST_EN|BM\[[0-9]+\])$} $pin]} {
            add_net sram [$term getNet]
        }
    }
}
if {$macro_count == 0} {
    fail "no macro in $odb"
}
puts "noise nets: [dict get $counts sram] SRAM control nets on $macro_count macros"

# Tie-held asynchronous pins
# Registers without a reset are built as reset flip-flops whose reset pin a tie cell holds, through the
# buffers and inverters that repair adds on the constant. A glitch there clears the register at any time.
foreach inst [$block getInsts] {
    if {[signal_inputs $inst] != 0 || [llength [output_nets $inst]] == 0} {
        continue
    }
    set tree [combinational_walk [output_nets $inst] 1]
    set asynchronous 0
    foreach net $tree {
        foreach term [input_terms $net] {
            if {[[$term getMTerm] getName] in {RESET_B SET_B}} {
                set asynchronous 1
            }
        }
    }
    if {$asynchronous} {
        foreach net $tree {
            add_net "tied reset" $net
        }
    }
}
puts "noise nets: [dict get $counts {tied reset}] tie-held nets on asynchronous pins"

foreach category [list clock reset "reset tree" "first stage" {*}$test_ports sram "tied reset"] {
    if {![dict exists $counts $category] || [dict get $counts $category] == 0} {
        fail "no net in the category $category"
    }
}

# Write each net with its driver and receivers
file mkdir $work
set handle [open $work/nets.txt w]
puts $handle "# Glitch-sensitive nets of [file tail $odb], written by scripts/noise_nets.tcl"
puts $handle "# net CATEGORY NET DRIVER DRIVER_CELL, then load NET INSTANCE PIN CELL for each receiver, an output\
    port as load NET port NAME port"
dict for {name entry} $listed {
    lassign $entry category net
    set driver "-"
    set driver_cell "-"
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set driver "port:[$bterm getName]"
            set driver_cell "port"
        }
    }
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            set driver "[plain [[$term getInst] getName]]/[[$term getMTerm] getName]"
            set driver_cell [[[$term getInst] getMaster] getName]
        }
    }
    puts $handle [join [list net $category [plain $name] $driver $driver_cell] "\t"]
    foreach term [input_terms $net] {
        set inst [$term getInst]
        puts $handle [join [list load [plain $name] [plain [$inst getName]] [[$term getMTerm] getName] \
            [[$inst getMaster] getName]] "\t"]
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            puts $handle [join [list load [plain $name] port [$bterm getName] port] "\t"]
        }
    }
}
close $handle
puts "noise nets: wrote [dict size $listed] nets to $work/nets.txt"

puts "noise nets: PASS"
