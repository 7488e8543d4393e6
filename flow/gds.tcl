# Layout stream

source flow/settings.tcl
puts "gds: merging $build/final.def"

# Hand the flow's views to the merge
set ::env(GDS_TOP) $top
set ::env(GDS_DEF) $build/final.def
set ::env(GDS_OUT) $build/final.gds
set ::env(GDS_TECH) $lyt_file
set ::env(GDS_MAP) $layer_map
set ::env(GDS_LEFS) [list $tech_lef $cell_lef {*}$macro_lefs]
set ::env(GDS_CELLS) [list $cell_gds {*}$macro_gds]
set ::env(GDS_ALLOW_EMPTY) $gds_allow_empty

# Merge
exec klayout -zz -r flow/gds_merge.py >@ stdout 2>@ stderr
