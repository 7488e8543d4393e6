# Placement picture

source flow/settings.tcl
set def $build/5_dplace.def
set image $build/placed.png
puts "picture: drawing $def"

# Read the placed design
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_def $def

# Draw cells, macros, pins and the grid straps
save_image -width 720 -display_option {Nets/Signal false} $image
puts "picture: wrote $image"
