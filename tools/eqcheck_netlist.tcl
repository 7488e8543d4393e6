# Netlist for the equivalence check

source flow/load.tcl
set odb $::env(EQUIVALENCE_ODB)
set netlist $::env(EQUIVALENCE_NETLIST)
set handle [open $::env(EQUIVALENCE_LIBRARIES) w]
puts $handle [join $slow_libs "\n"]
close $handle
set handle [open $::env(EQUIVALENCE_PARAMETERS) w]
puts $handle [join $parameters "\n"]
close $handle
puts "equivalence: reading $odb"
load_stage $odb
set block [ord::get_db_block]

# Take the scan outputs off, as the reference has none
foreach bterm [$block getBTerms] {
    if {[string match "scan_out*" [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}
# Tie open scan data pins to scan enable, which the job holds at 0, until the chains are stitched
# The checker refuses an undriven pin even where scan enable masks it.
# The port's net is dont_touch against repair, which this copy needs no longer.
set enable_net [[$block findBTerm $scan_enable_port] getNet]
$enable_net setDoNotTouch 0
set tied 0
foreach inst [$block getInsts] {
    set scan_data [$inst findITerm SCD]
    if {$scan_data ne "NULL" && [$scan_data getNet] eq "NULL"} {
        $scan_data connect $enable_net
        incr tied
    }
}
puts "equivalence: $tied open scan data pins tied to $scan_enable_port"
write_verilog $netlist
puts "equivalence: wrote $netlist"
