# Routed layout picture

source flow/settings.tcl
set def $build/final.def
set image $build/routed.png
puts "routed picture: drawing $def"

# Read the routed design
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_def $def

# Draw wires, macros and pins without fill
save_image -width 1200 -display_option {{Instances/Physical/Fill cell} false} $image
puts "routed picture: wrote $image"
