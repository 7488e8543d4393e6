# Extraction with and without fill

source flow/settings.tcl
source flow/fill_shapes.tcl
set work [expr {[info exists ::env(FILL_TIMING_WORK)] ? $::env(FILL_TIMING_WORK) : "$build/fill_timing"}]
set rectangles $::env(FILL_RECTANGLES)
file mkdir $work
puts "fill timing: reading $build/final.odb"
read_db $build/final.odb
set_thread_count $threads
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Write a SPEF and its two corner copies
# As in the hand-off views, the slow corner counts the rules' capacitance 12% high and the fast corner 12% low,
# which the unit in each copy's header carries.
proc write_corner_spefs {state} {
    set spef $::work/$state.spef
    write_spef $spef
    set file [open $spef r]
    set text [read $file]
    close $file
    foreach {corner scale} {slow 1.12 fast 0.88} {
        set scaled $text
        if {![regsub {\*C_UNIT 1 PF} $scaled "*C_UNIT $scale PF" scaled]} {
            error "fill timing: $spef has no capacitance unit of 1 PF"
        }
        set file [open $::work/${state}_$corner.spef w]
        puts -nonewline $file $scaled
        close $file
    }
    set total 0.0
    foreach {-> capacitance} [regexp -all -line -inline {^\*D_NET \S+ (\S+)} $text] {
        set total [expr {$total + $capacitance}]
    }
    puts [format "fill timing: wrote %s and its slow and fast copies, nets %.3f pF in all" $spef $total]
    return $total
}

# Read the fill rectangles
set shapes [read_fill_rectangles $rectangles $block $tech]

# Extract without fill
extract_parasitics -ext_model_file $rcx_rules
set bare [write_corner_spefs bare]

# Bring the fill in
add_fill_wires $shapes $block $ground_net

# Extract with fill
extract_parasitics -ext_model_file $rcx_rules
set filled [write_corner_spefs filled]

# Check that the extraction saw the fill
# A fill that moves no capacitance has not been seen, or lies away from every wire.
set added [expr {100.0 * ($filled / $bare - 1)}]
set file [open $work/capacitance.txt w]
puts $file [format "%.3f pF without fill, %.3f pF with fill (%+.2f%%)" $bare $filled $added]
close $file
if {$added < 0.1} {
    puts [format "fill timing: FAIL, the fill adds %.3f%% to the nets' capacitance, so extraction did not see it" $added]
    exit 1
}
puts [format "fill timing: the fill adds %.2f%% to the nets' capacitance" $added]
