# Early clock branches

# Useful skew for SRAM read paths
# An SRAM's clock-to-output takes most of a cycle at slow, and no sizing reaches a path from a macro pin straight
# into a register. Each listed clock pin therefore leaves its leaf for a buffer of its own on a net further up
# the same tree, the one whose arrival at slow comes closest to the leaf's less the lead. The walk stops at a
# clock gate's output, so the pin stays gated. The SRAM's inputs have over 2 ns of setup at slow to give.
proc clock_arrival {pin {inverted 0}} {
    set arrival [get_property $pin [expr {$inverted ? "arrival_max_fall" : "arrival_max_rise"}]]
    if {![string is double -strict $arrival]} {
        error "early clock branch: [get_full_name $pin] has no clock arrival"
    }
    return $arrival
}

proc signal_inputs {inst} {
    set inputs {}
    foreach term [$inst getITerms] {
        if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
            lappend inputs $term
        }
    }
    return $inputs
}

proc sta_pin {term} {
    return [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
estimate_parasitics -placement
foreach entry $early_clock_branches {
    lassign $entry wrapper terminal lead

    # Find the SRAM and its clock pin
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match "${wrapper}?u_macro" [$inst getName]]} {
            lappend macros $inst
        }
    }
    if {[llength $macros] != 1} {
        error "early clock branch: [llength $macros] SRAMs found in $wrapper"
    }
    set macro [lindex $macros 0]
    set iterm [$macro findITerm $terminal]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "early clock branch: [$macro getName]/$terminal is missing or unconnected"
    }
    set clock_pin [get_pins [$macro getName]/$terminal]
    set leaf [$iterm getNet]
    set leaf_arrival [clock_arrival $clock_pin]
    set target [expr {$leaf_arrival - $lead}]

    # Walk up the tree through its buffers and inverters, and past the clock gate that the pin hangs on
    # A net behind an odd count of inverters carries the clock's rising edge as a fall. Below the gate the
    # new cell copies the leaf's driver; above it, the new cell is a copy of the gate with the same enables.
    set candidates {}
    set net $leaf
    set inverted 0
    set gate {}
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[$master findMTerm GCLK] ne "NULL"} {
            if {$gate ne {}} {
                break
            }
            set gate $inst
            set gate_polarity $inverted
            set clock_term [$gate findITerm CLK]
            set gate_delay [expr {[clock_arrival [sta_pin $driver] $inverted] - \
                [clock_arrival [sta_pin $clock_term] $inverted]}]
            set net [$clock_term getNet]
            lappend candidates [list $net [clock_arrival [sta_pin $clock_term] $inverted] $inverted gate]
            continue
        }
        set inputs [signal_inputs $inst]
        if {[llength $inputs] != 1 || ![regexp {^sg13g2_(buf|inv)_\d+$} [$master getName] -> kind]} {
            break
        }
        if {$kind eq "inv"} {
            set inverted [expr {!$inverted}]
        }
        set net [[lindex $inputs 0] getNet]
        lappend candidates [list $net [clock_arrival [sta_pin [lindex $inputs 0]] $inverted] $inverted \
            [expr {$gate eq {} ? "copy" : "gate"}]]
    }
    if {[llength $candidates] == 0 || [lindex $candidates 0 3] ne "copy"} {
        error "early clock branch: [$leaf getName] has no buffer above it on the tree"
    }

    # Take the net whose arrival, with the new cell's delay, is nearest the target
    # A copy of the leaf's driver takes a net of the same polarity as that driver's input, and a copy of the
    # gate one that carries the rising edge, since it drives the pin straight.
    set leaf_driver [[$leaf getFirstOutput] getInst]
    set leaf_polarity [lindex $candidates 0 2]
    set copy_delay [expr {$leaf_arrival - [lindex $candidates 0 1]}]
    set best {}
    foreach candidate $candidates {
        lassign $candidate net arrival polarity kind
        if {$kind eq "copy" && $polarity != $leaf_polarity} {
            continue
        }
        if {$kind eq "gate" && $polarity != 0} {
            continue
        }
        set delay [expr {$kind eq "copy" ? $copy_delay : $gate_delay}]
        set error [expr {abs($arrival + $delay - $target)}]
        if {$best eq {} || $error < [lindex $best 0]} {
            set best [list $error $candidate]
        }
    }
    lassign [lindex $best 1] branch branch_arrival polarity kind
    set source [[$branch getFirstOutput] getInst]

    # Drive the pin from a cell of its own beside the SRAM's clock pin
    set name "early_[string map {. _ [ _ ] _} [$macro getName]]_$terminal"
    set new_net [odb::dbNet_create $block "${name}_net"]
    $new_net setSigType CLOCK
    set cell_master [expr {$kind eq "copy" ? [$leaf_driver getMaster] : [$gate getMaster]}]
    set cell [odb::dbInst_create $block $cell_master $name]
    $iterm disconnect
    $iterm connect $new_net
    foreach term [$cell getITerms] {
        set pin_name [[$term getMTerm] getName]
        if {[$term isOutputSignal]} {
            $term connect $new_net
        } elseif {$kind eq "copy" && [$term isInputSignal]} {
            $term connect $branch
        } elseif {$kind eq "gate" && $pin_name eq "CLK"} {
            $term connect $branch
        } elseif {$kind eq "gate" && [$term isInputSignal]} {
            $term connect [[$gate findITerm $pin_name] getNet]
        }
    }
    set box [$iterm getBBox]
    $cell setLocation [$box xMin] [$box yMin]
    $cell setPlacementStatus PLACED
    global_connect

    estimate_parasitics -placement
    set new_arrival [clock_arrival $clock_pin]
    puts [format "early clock branch: %s/%s from leaf %s at %.3f ns to %s (%s, %.3f ns) by %s %s, now %.3f ns, %.3f ns early" \
        [$macro getName] $terminal [$leaf getName] $leaf_arrival [$branch getName] [$source getName] $branch_arrival \
        $kind [$cell_master getName] $new_arrival [expr {$leaf_arrival - $new_arrival}]]
}

# Count the moved pins in the mean arrival
foreach sdc $sdc_func {
    read_sdc $sdc
}
