# Extraction with couplings

source flow/settings.tcl
source flow/fill_shapes.tcl
source $::env(CROSSTALK_HOOKS)
set work $::env(CROSSTALK_WORK)
set rectangles $::env(FILL_RECTANGLES)
file mkdir $work/extraction
puts "crosstalk extraction: reading $build/final.odb"
read_db $build/final.odb
set_thread_count $threads
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Take the kit's via resistances
# The flow's RC settings write their own values into the database's cut layers, which sign-off sets back to the
# technology LEF's before it extracts.
set file [open $tech_lef r]
set layer ""
set cut 0
set cuts 0
while {[gets $file line] >= 0} {
    if {[regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
        set cut 0
    } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
        set cut 1
    } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
        [$tech findLayer $layer] setResistance $ohms
        incr cuts
        set cut 0
    }
}
close $file
if {$cuts == 0} {
    error "crosstalk extraction: no via resistance in $tech_lef"
}
puts "crosstalk extraction: $cuts via layers take the technology LEF's resistance"

# Write the SPEF of each corner
# As in sign-off and the hand-off views, the slow corner counts the rules' capacitance 12% high and the fast
# corner 12% low, which the unit in each copy's header carries. Couplings and ground scale alike.
proc write_corner_spefs {state} {
    set spef $::work/extraction/$state.spef
    write_spef $spef
    set file [open $spef r]
    set text [read $file]
    close $file
    foreach {corner scale} {slow 1.12 fast 0.88} {
        set scaled $text
        if {![regsub {\*C_UNIT 1 PF} $scaled "*C_UNIT $scale PF" scaled]} {
            error "crosstalk extraction: $spef has no capacitance unit of 1 PF"
        }
        set file [open $::work/extraction/${state}_$corner.spef w]
        puts -nonewline $file $scaled
        close $file
    }
    file delete $spef

    # Sum the nets and their couplings
    set total 0.0
    foreach {-> capacitance} [regexp -all -line -inline {^\*D_NET \S+ (\S+)} $text] {
        set total [expr {$total + $capacitance}]
    }
    set coupled 0.0
    set pairs 0
    set in_caps 0
    foreach line [split $text "\n"] {
        if {[string index $line 0] eq "*"} {
            set in_caps [string equal [string trim $line] "*CAP"]
        } elseif {$in_caps && [llength $line] == 4} {
            set coupled [expr {$coupled + [lindex $line 3]}]
            incr pairs
        }
    }
    if {$pairs == 0} {
        error "crosstalk extraction: $state holds no coupling"
    }
    puts [format "crosstalk extraction: %s, nets %.3f pF, couplings %.3f pF in %d entries (%.1f%%)" \
        $state $total $coupled $pairs [expr {100.0 * $coupled / $total}]]
    return [list $total $coupled]
}

# Extract without fill
set fill_shapes [read_fill_rectangles $rectangles $block $tech]
extract_coupled $rcx_rules
lassign [write_corner_spefs bare] bare_total bare_coupled

# Extract with the fill as ground wires
add_fill_wires $fill_shapes $block $ground_net
extract_coupled $rcx_rules
lassign [write_corner_spefs filled] filled_total filled_coupled

# Check that the fill was seen
set file [open $work/extraction/capacitance.txt w]
puts $file [format "bare %.3f pF, couplings %.3f pF\nfilled %.3f pF, couplings %.3f pF" \
    $bare_total $bare_coupled $filled_total $filled_coupled]
close $file
if {$filled_total <= $bare_total} {
    puts "crosstalk extraction: FAIL, the fill adds no capacitance"
    exit 1
}
puts "crosstalk extraction: wrote [glob $work/extraction/*.spef]"
