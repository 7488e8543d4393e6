# Faulty copies of the floorplan

source flow/settings.tcl
set fault $::env(FAULT)
set def $::env(FAULT_DEF)
set out $::env(FAULT_OUT)
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_def $def
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

switch $fault {
    macro {
        # Move the state memory one halo east, still in its row and order
        set inst [$block findInst u_state.u_macro]
        if {$inst eq "NULL"} {
            error "bad floorplan: no u_state.u_macro in $def"
        }
        lassign [$inst getLocation] x y
        $inst setPlacementStatus PLACED
        $inst setLocation [expr {$x + round($macro_halo * $dbu)}] $y
        $inst setPlacementStatus FIRM
        puts "bad floorplan: u_state.u_macro moved [format %.2f $macro_halo] um east"
    }
    die {
        # Widen the die by ten sites, leaving the core as it is
        set die [$block getDieArea]
        set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
        set wider [expr {[$die xMax] + 10 * $site_width}]
        $block setDieArea [odb::new_Rect [$die xMin] [$die yMin] $wider [$die yMax]]
        puts "bad floorplan: die widened to [format %.2f [expr {$wider / double($dbu)}]] um"
    }
    default {
        error "unknown fault $fault"
    }
}

write_def $out
puts "bad floorplan: wrote $out"
