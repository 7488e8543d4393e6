# Place and route tool options

# Bound the tree's skew
# The tree builder spends skew on data paths unless it is bounded, which would move the port registers
# away from the mean clock arrival that the port budgets count from.
set ::cts_options {-max_skew 0.15}

# Buffer nets under case analysis too
# Scan enable is held by case analysis in the functional constraints, and its loads would stay on the port.
set ::repair_design_options {-case_ports}

# Keep routed cells in place during post-route repair
# The repair may otherwise move cells along late paths, and every moved cell tears up its routed nets.
# Hold repair pads only the ends under the margin, not every end that meets it narrowly.
set ::eco_setup_options {-skip_cell_moves}
set ::eco_hold_options {-skip_cell_moves -hold_missed_only}

# Seed the global placer
# PLACE_SEED gives a second layout of the same design, against which the spread between layouts is measured.
set ::place_global_options {}
if {[info exists ::env(PLACE_SEED)] && $::env(PLACE_SEED) ne ""} {
    set ::place_global_options [list -random_seed $::env(PLACE_SEED)]
}

# Keep nets on a range of routing layers
# Both routers keep the nets on the layers as far as they can, and ways into pins may leave them.
proc route_on_layers {nets layers} {
    set_net_routing -layers $layers $nets
}
