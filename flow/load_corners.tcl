# Stage loading at two corners

source flow/load.tcl

# Read a saved stage with slow and fast libraries
proc load_stage_corners {odb {sdc_files {}}} {
    define_corners slow fast
    foreach lib $::slow_libs {
        read_liberty -corner slow $lib
    }
    foreach lib $::fast_libs {
        read_liberty -corner fast $lib
    }
    read_db $odb
    foreach sdc $sdc_files {
        read_sdc $sdc
    }
    source $::rc_file
    set_routing_layers -signal $::signal_layers -clock $::signal_layers
    set_dont_use $::layout_dont_use
    set_thread_count $::threads
    load_hooks
}

# Take the place and route tool's own options
proc load_hooks {} {
    if {[info exists ::env(LAYOUT_HOOKS)] && $::env(LAYOUT_HOOKS) ne ""} {
        source $::env(LAYOUT_HOOKS)
    }
}

# Report setup at the slow corner and hold at both
proc report_corners {stage} {
    puts [format "%s: setup at slow, worst %.3f ns, total %.3f ns" $stage [worst_slack -max -corner slow] [total_negative_slack -max]]
    puts [format "%s: hold at slow, worst %.3f ns" $stage [worst_slack -min -corner slow]]
    puts [format "%s: hold at fast, worst %.3f ns" $stage [worst_slack -min -corner fast]]
}
