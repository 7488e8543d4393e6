# Synthesis of nizwa_tx

source flow/settings.tcl
puts "synthesis: $top from $rtl_list into $build"

# Read the source list
# A path counts from the checkout, or else from the folder of the list.
set sources {}
set handle [open $rtl_list]
foreach line [split [read $handle] "\n"] {
    set line [string trim [regsub {(//|#).*$} $line ""]]
    if {$line eq ""} {
        continue
    }
    if {![file exists $line]} {
        set line [file join [file dirname $rtl_list] $line]
    }
    lappend sources $line
}
close $handle

# Libraries and technology
foreach lib $slow_libs {
    read_liberty $lib
}
read_lef $tech_lef
read_lef $cell_lef
set_thread_count $threads
set_dont_use $synth_dont_use

# Keep registers as written, with their own polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Design and constraints
set options {}
foreach parameter $parameters {
    lappend options -parameter $parameter
}
read_rtl -top $top {*}$options $sources
foreach sdc $sdc_func {
    read_sdc -read_dir /opt/signoff $sdc
}

# Aim below the period where the settings ask for a margin
# The aim is the share of the period that the logic is built for, and the derate lengthens paths between
# registers as the on-chip variation of the constraints does. The pin weight prices a cell's input pins
# against area, so that fewer cells read one register.
set synth_options {}
if {[info exists synth_margin] && $synth_margin > 0} {
    set period [get_property [get_clocks tx_clk] period]
    set figures [list aim [expr {1.0 - $synth_margin / $period}] derate $synth_derate]
    if {[info exists synth_pin_weight]} {
        lappend figures pin_price $synth_pin_weight
    }
    set_layout_estimate -figures $figures
    lappend synth_options -effort $synth_effort
    puts [format "synthesis: aiming %.2f ns below the %.2f ns period, derate %.2f, effort %s" $synth_margin \
        $period $synth_derate $synth_effort]
}

# Build and write
synthesize -stages $build/synth_stages {*}$synth_options
report_results > $build/synth_results.txt
report_estimate > $build/synth_estimate.txt
report_cell_usage -flat > $build/synth_cells.txt
write_netlist $build/synth.v
puts "synthesis: wrote $build/synth.v"
