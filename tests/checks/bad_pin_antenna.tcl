# Final database with port cells that lack antenna figures

source flow/settings.tcl
set odb [expr {[info exists ::env(FAULT_ODB)] ? $::env(FAULT_ODB) : "$build/final.odb"}]
set out $::env(FAULT_OUT)
read_db $odb
set block [ord::get_db_block]

# Find the cell behind one input and the one in front of one output
# Repair sizes the port buffers and turns some output buffers into delay cells for hold, so each port's own
# cell is taken, whatever it is.
set swaps {}
foreach {port pin} {mac_valid A dfe_valid X} {
    set net [[$block findBTerm $port] getNet]
    set inst ""
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq $pin && [string match sg13g2_* [[[$iterm getInst] getMaster] getName]]} {
            set inst [$iterm getInst]
        }
    }
    if {$inst eq ""} {
        error "$port meets no cell's $pin"
    }
    lappend swaps $port $inst [[$inst getMaster] getName]
}

# Copy each cell's LEF without its antenna lines
set file [open $cell_lef r]
set text [read $file]
close $file
set lef [file rootname $out].lef
set file [open $lef w]
puts $file "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;"
set copied {}
foreach {port inst cell} $swaps {
    if {$cell in $copied} {
        continue
    }
    if {![regexp "\nMACRO $cell\n.*?\nEND $cell\n" $text macro]} {
        error "no macro $cell in $cell_lef"
    }
    set kept [lsearch -all -inline -not -regexp [split $macro "\n"] {^\s*(ANTENNA|SITE )}]
    puts $file [string map [list $cell ${cell}_bare] [join $kept "\n"]]
    lappend copied $cell
}
puts $file "END LIBRARY"
close $file
read_lef -library $lef

# Put the copies in place of the port cells
foreach {port inst cell} $swaps {
    $inst swapMaster [[ord::get_db] findMaster ${cell}_bare]
    puts "bad antenna: [$inst getName] on $port is now ${cell}_bare"
}

write_db $out
puts "bad antenna: wrote $out"
