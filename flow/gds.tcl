# Layout stream

source flow/settings.tcl
puts "gds: merging $build/final.def"

# Hand the flow's views to the merge
set ::env(GDS_TOP) $top
set ::env(GDS_DEF) $build/final.def
set ::env(GDS_OUT) $build/merged.gds
set ::env(GDS_TECH) $lyt_file
set ::env(GDS_MAP) $layer_map
set ::env(GDS_LEFS) [list $tech_lef $cell_lef {*}$macro_lefs]
set ::env(GDS_CELLS) [list $cell_gds {*}$macro_gds]
set ::env(GDS_ALLOW_EMPTY) $gds_allow_empty

# Merge
exec klayout -zz -r flow/gds_merge.py >@ stdout 2>@ stderr

# Hand the merged layout and the fill settings to the fill
puts "gds: filling $build/merged.gds"
set ::env(FILL_IN) $build/merged.gds
set ::env(GDS_OUT) $build/final.gds
set ::env(FILL_SHAPES_GDS) $build/fill.gds
set ::env(FILL_SHAPES_TEXT) $build/fill_shapes.txt
set ::env(FILL_REPORT) $build/reports/fill.txt
set ::env(FILL_LAYERS) [join [lmap entry $fill_layers {join $entry " "}] "\n"]
set ::env(FILL_TILE) $fill_tile
set ::env(FILL_FRONT_END) $fill_front_end
set ::env(FILL_BOUNDARY) $fill_boundary
set ::env(FILL_MACROS) $macro_masters
set ::env(FILL_RULES) $fill_rules
set ::env(THREADS) $threads

# Fill
# The fill runs one process per thread, so it takes the plain interpreter with the layout module.
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
exec $python flow/gds_fill.py >@ stdout 2>@ stderr
