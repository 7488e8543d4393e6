# Faulty fill runs

source flow/settings.tcl
set fault $::env(FAULT)
set out $::env(FAULT_OUT)
file mkdir $out

# Hand the fill the flow's settings, writing into the fault folder
set ::env(GDS_TOP) $top
set ::env(FILL_IN) $build/merged.gds
set ::env(GDS_OUT) $out/final.gds
set ::env(FILL_SHAPES_GDS) $out/fill.gds
set ::env(FILL_SHAPES_TEXT) $out/fill_shapes.txt
set ::env(FILL_REPORT) $out/fill.txt
set ::env(FILL_LAYERS) [join [lmap entry $fill_layers {join $entry " "}] "\n"]
set ::env(FILL_TILE) $fill_tile
set ::env(FILL_FRONT_END) $fill_front_end
set ::env(FILL_BOUNDARY) $fill_boundary
set ::env(FILL_MACROS) $macro_masters
set ::env(FILL_RULES) $fill_rules
set ::env(THREADS) $threads

switch $fault {
    sparse {
        # Fill Metal2 alone, with small boxes far apart
        set ::env(FILL_LAYERS) "Metal2 10/0 10/22 6.0 0.42 1.0 1.0x1.0"
        puts "bad fill: Metal2 alone, 1 um boxes 6 um apart"
    }
    filled {
        # Fill the delivered layout, which already holds fill
        set ::env(FILL_IN) $build/final.gds
        puts "bad fill: filling $build/final.gds again"
    }
    default {
        error "bad fill: unknown fault $fault"
    }
}

set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
exec $python flow/gds_fill.py >@ stdout 2>@ stderr
