# Constraints of one mode

source flow/settings.tcl
set views $build/views
set mode $::env(VIEWS_MODE)
puts "views: constraints of mode $mode"

# Load both corners with their parasitics
# The port delays count from the register nearest the mean clock arrival at both corners.
define_corners slow fast
foreach corner {slow fast} {
    foreach lib [set ${corner}_libs] {
        read_liberty -corner $corner $lib
    }
}
read_db $build/final.odb
foreach corner {slow fast} {
    read_spef -corner $corner $views/${top}_$corner.spef
}
set ::clock_tree_built 1
foreach sdc [set sdc_$mode] {
    read_sdc $sdc
}

# Note the mean clock arrivals
set notes [list "# Port delays count from a register's clock pin near the mean clock arrival (-reference_pin)."]
foreach clock [lsort [lmap item [all_clocks] {get_full_name $item}]] {
    lappend notes [format "# Mean arrival of %s at its registers: %.4f ns at slow, %.4f ns at fast" \
        $clock [mean_clock_arrival $clock slow] [mean_clock_arrival $clock fast]]
}

# Write the constraints
# The writer names the slow library in each port driver, which no fast-corner session can find, so the cell is
# left to the library of the session.
set path $views/${top}_$mode.sdc
write_sdc -digits 4 $path
set file [open $path r]
set text [read $file]
close $file
set drivers [regsub -all -line {^(set_driving_cell) -library \S+} $text {\1} text]
if {[regexp -line {^\s*source\s} $text line]} {
    error "views: $path sources a file ($line)"
}
set file [open $path w]
puts $file [join $notes "\n"]
puts -nonewline $file $text
close $file
puts "views: wrote $path, $drivers port drivers left to the library of the session"
