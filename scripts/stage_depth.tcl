# Arithmetic stage depth
#
# Every register of the IFFT (u_ifft) and of each clip pass (gen_clip) is sorted by the way
# the RTL assigns it. A register that ends an arithmetic stage is grouped with the other
# registers of the same pipeline stage, and the stage's worst path at the slow corner must
# be at least half the tx_clk period. The others are exempt by these rules:
#
#   delay    the RTL assigns it straight from another register, or from a choice between
#            registers (a hold included), so the path is a wire and a select
#   control  counters, flags and addresses that sequence the pipeline, and select copies,
#            which are registered decodes of a counter or of a shift that steer a datapath
#
# Each register name must match exactly one row below. A name that matches none or two, a stage
# that finds no register, or a D pin without an arrival fails the check, so a change of the
# RTL has to be sorted here before the check passes again.

source flow/load.tcl

set odb [expr {[info exists ::env(STAGE_ODB)] ? $::env(STAGE_ODB) : "$build/5_dplace.odb"}]
puts "stage depth: reading $odb in mode func"
if {![file exists $odb]} {
    puts "stage depth: FAIL, $odb does not exist"
    exit 1
}
load_stage $odb $sdc_func

# Estimate wires from the placement and keep the clocks ideal
# The figure is the depth of logic and wire behind a register, so clock latency stays out of it.
estimate_parasitics -placement

# Pipeline stages, by unit
set stage_rows {
    u_ifft   {^u_stage(\d)\.(result|feedback)_q\[}           {butterfly \1}
    u_ifft   {^u_twiddle(\d)\.(real|imag)_(high|tie)_q}       {twiddle \1 product}
    gen_clip {^u_clip\.u_gain\.power\[}                       {1 square sum}
    gen_clip {^u_clip\.u_gain\.rsqrt(_shift|_above)?(\[|$)}   {2 normalize and look up}
    gen_clip {^u_clip\.u_gain\.product\[}                     {3 level times root}
    gen_clip {^u_clip\.u_gain\.residue_[iq](_copy)?\[}         {4 gain and residue}
    gen_clip {^u_clip\.u_filter_[iq]\.tap\[0\]\[}             {5 noise}
    gen_clip {^u_clip\.u_filter_[iq]\.partial\[}              {13 tap products}
    gen_clip {^u_clip\.u_filter_[iq]\.result\[}               {14 sum and subtract}
}

# Exempt registers, by rule
set exempt_rows {
    u_ifft   {^u_stage\d\.gen_line\.line_q\[}                            delay
    u_ifft   {^hold_(first|second)_q\[}                                  delay
    u_ifft   {^desc_q\[}                                                 delay
    u_ifft   {^u_position_\w+\.(active|count)_q}                         control
    u_ifft   {^(inflight|run|alloc|phase|pair|valid_pipe|last_pipe)_q}   control
    u_ifft   {^mem_(men|wen|ren|addr)_q}                                 control
    u_ifft   {^(half\d|rotate\d|first_word)_q\[}                         control
    u_ifft   {^u_twiddle\d\.(digits|selects)_q\[}                        control
    gen_clip {^u_clip\.(line_[iq]|copy_[iq]|block|sof|eof|chan|hold)\[}  delay
    gen_clip {^u_clip\.parity_[iq](\[|$)}                               delay
    gen_clip {^u_clip\.u_filter_[iq]\.tap\[([1-9]|1[0-4])\]\[}          delay
    gen_clip {^u_clip\.u_gain\.product_above(\[|$)}                      delay
    gen_clip {^u_clip\.(valid|busy)(\[|$)}                               control
    gen_clip {^u_clip\.u_gain\.(coarse|fine)\[}                          control
}

# Sort the registers
# The digits or codes of a twiddle factor are looked up from the position counter alone,
# so they count as a select copy.
set period [get_property [get_clocks tx_clk] period]
set limit [expr {$period / 2.0}]
set stages [dict create]
set counts [dict create]
set exempt [dict create delay 0 control 0]
set exempt_groups [dict create]
set unsorted {}
set missing {}
set in_scope 0
set prefixes {}
foreach cell [all_registers -cells] {
    set full [get_full_name $cell]
    if {![regexp {^(u_ifft|gen_clip[^.]*)\.(.*)$} $full -> prefix rest]} {
        continue
    }
    incr in_scope
    lappend prefixes $prefix
    regsub {\$_.*$} $rest {} rest
    set unit [expr {[string match gen_clip* $prefix] ? "gen_clip" : "u_ifft"}]
    set matches {}
    foreach {row_unit pattern label} $stage_rows {
        if {$row_unit eq $unit && [regexp $pattern $rest]} {
            lappend matches stage [regsub $pattern [lindex [regexp -inline $pattern $rest] 0] $label]
        }
    }
    foreach {row_unit pattern class} $exempt_rows {
        if {$row_unit eq $unit && [regexp $pattern $rest]} {
            lappend matches exempt $class
        }
    }
    if {[llength $matches] != 2} {
        lappend unsorted "$full ([expr {[llength $matches] / 2}] rows)"
        continue
    }
    lassign $matches kind label
    if {$kind eq "exempt"} {
        dict incr exempt $label
        dict incr exempt_groups "$label $prefix.[regsub -all {\[\d+\]} $rest {}]"
        continue
    }

    # Take the later of the rise and fall arrivals at D
    set pin [get_pins -of_objects $cell -filter "lib_pin_name==D"]
    set arrival [get_property $pin arrival_max]
    if {![string is double -strict $arrival] || $arrival < 0.0 || $arrival > 1e6} {
        lappend missing "$full/D has no arrival ($arrival)"
        continue
    }
    set key "$prefix $label"
    dict incr counts $key
    if {![dict exists $stages $key] || $arrival > [lindex [dict get $stages $key] 0]} {
        dict set stages $key [list $arrival $full]
    }
}
puts "stage depth: $in_scope registers in scope, [dict get $exempt delay] delay line and [dict get $exempt control] control registers exempt"

foreach group [lsort -dictionary [dict keys $exempt_groups]] {
    puts [format "stage depth: exempt %-8s %5d  %s" [lindex $group 0] [dict get $exempt_groups $group] [lindex $group 1]]
}

# Expect every stage row in every unit instance
foreach prefix [lsort -unique $prefixes] {
    set unit [expr {[string match gen_clip* $prefix] ? "gen_clip" : "u_ifft"}]
    foreach {row_unit pattern label} $stage_rows {
        set wanted "[string map {[ \\[ ] \\]} $prefix] [regsub -all {\\\d} $label *]"
        if {$row_unit eq $unit && [llength [dict keys $stages $wanted]] == 0} {
            lappend missing "no register found for $prefix stage '$label'"
        }
    }
}

# Expect a clip pass for each that the settings build
set clip_passes [llength [lsearch -all -glob [lsort -unique $prefixes] gen_clip*]]
if {![regexp {CLIP_PASSES=(\d+)} $parameters -> passes] || $clip_passes != $passes} {
    lappend missing "$clip_passes clip passes found, but the settings build $parameters"
}

# Report each stage
set failures 0
set worst_stage ""
set worst_arrival 1e9
puts [format "stage depth: %-36s %6s %9s %9s  %s" stage regs "path ns" "margin" "worst endpoint"]
foreach key [lsort -dictionary [dict keys $stages]] {
    lassign [dict get $stages $key] arrival endpoint
    set count [dict get $counts $key]
    set margin [expr {$arrival - $limit}]
    set verdict [expr {$margin >= 0.0 ? "" : "  SHORT"}]
    if {$margin < 0.0} {
        incr failures
    }
    if {$arrival < $worst_arrival} {
        set worst_arrival $arrival
        set worst_stage $key
    }
    puts [format "stage depth: %-36s %6d %9.3f %+9.3f  %s%s" $key $count $arrival $margin $endpoint $verdict]
}

foreach line $unsorted {
    puts "stage depth: unsorted register $line"
}
foreach line $missing {
    puts "stage depth: $line"
}
if {[dict size $stages] > 0} {
    puts [format "stage depth: shortest stage %s at %.3f ns against %.3f ns" $worst_stage $worst_arrival $limit]
}
if {$failures || [llength $unsorted] || [llength $missing] || [dict size $stages] == 0} {
    puts "stage depth: FAIL, $failures stages under [format %.3f $limit] ns, [llength $unsorted] unsorted registers, [llength $missing] other faults"
    exit 1
}
puts "stage depth: PASS, [dict size $stages] stages at [format %.3f $limit] ns or more"
exit 0
