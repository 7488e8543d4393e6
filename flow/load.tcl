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
