# Scan flop swap

source flow/load.tcl
puts "scan swap: reading $build/1_floorplan.odb"
load_stage $build/1_floorplan.odb
set db [ord::get_db]
set block [ord::get_db_block]

# Find the scan enable net
set enable_port [$block findBTerm $scan_enable_port]
if {$enable_port eq "NULL" || [$enable_port getNet] eq "NULL"} {
    error "scan swap: no net on port $scan_enable_port"
}
set enable_net [$enable_port getNet]

# Swap each flop for its scan twin under the same name
# The scan data pins stay open until the chains are stitched after the first global placement.
set twins [dict create {*}$scan_twins]
set swapped [dict create]
foreach inst [$block getInsts] {
    set old_master [[$inst getMaster] getName]
    if {![dict exists $twins $old_master]} {
        continue
    }
    set name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block [$db findMaster [dict get $twins $old_master]] $name]
    foreach {pin net} $pins {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SCE] connect $enable_net
    dict incr swapped $old_master
}

# Check that no plain flop is left
set plain 0
foreach inst [$block getInsts] {
    if {[dict exists $twins [[$inst getMaster] getName]]} {
        incr plain
    }
}
dict for {master count} $swapped {
    puts [format "scan swap: %6d %s to %s" $count $master [dict get $twins $master]]
}
if {$plain} {
    error "scan swap: $plain flops are left without scan"
}
write_db $build/2_scan.odb
puts "scan swap: wrote $build/2_scan.odb"
