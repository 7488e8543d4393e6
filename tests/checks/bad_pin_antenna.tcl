# Final database with port cells that lack antenna figures

source flow/settings.tcl
set odb [expr {[info exists ::env(FAULT_ODB)] ? $::env(FAULT_ODB) : "$build/final.odb"}]
set out $::env(FAULT_OUT)
set cell sg13g2_buf_1
set bare ${cell}_bare
read_db $odb
set block [ord::get_db_block]

# Copy the buffer's LEF without its antenna lines
set file [open $cell_lef r]
set text [read $file]
close $file
if {![regexp "\nMACRO $cell\n.*?\nEND $cell\n" $text macro]} {
    error "no macro $cell in $cell_lef"
}
set kept [lsearch -all -inline -not -regexp [split $macro "\n"] {^\s*(ANTENNA|SITE )}]
set lef [file rootname $out].lef
set file [open $lef w]
puts $file "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;"
puts $file [string map [list $cell $bare] [join $kept "\n"]]
puts $file "END LIBRARY"
close $file
read_lef -library $lef
set master [[ord::get_db] findMaster $bare]

# Put it behind one input and in front of one output
foreach {port pin} {mac_valid A dfe_valid X} {
    set net [[$block findBTerm $port] getNet]
    set inst ""
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq $pin && [[$iterm getInst] getMaster] eq [[ord::get_db] findMaster $cell]} {
            set inst [$iterm getInst]
        }
    }
    if {$inst eq ""} {
        error "$port meets no $cell/$pin"
    }
    $inst swapMaster $master
    puts "bad antenna: [$inst getName] on $port is now $bare"
}

write_db $out
puts "bad antenna: wrote $out"
