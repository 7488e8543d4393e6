# Nizwa-TX flow settings

# Design
# TOP names the two-pass derivative nizwa_tx_2pass instead, whose own values follow each stage's below, the
# 135 MHz grade nizwa_tx_135 or the tall derivative nizwa_tx_tall, whose values stand in flow/settings_135.tcl
# and flow/settings_tall.tcl, read at the end.
set top [expr {[info exists ::env(TOP)] ? $::env(TOP) : "nizwa_tx"}]
if {$top ni {nizwa_tx nizwa_tx_2pass nizwa_tx_135 nizwa_tx_tall}} {
    error "settings: no settings for the top $top"
}
set parameters {CLIP_PASSES=1}
if {$top eq "nizwa_tx_2pass"} {
    set parameters {CLIP_PASSES=2}
}
set rtl_list [expr {[info exists ::env(RTL_LIST)] ? $::env(RTL_LIST) : "rtl/files.f"}]
set build [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$top"}]
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set sdc_func {constraints/nizwa_tx_func.sdc constraints/nizwa_tx_crossings.sdc}
set sdc_shift {constraints/nizwa_tx_shift.sdc constraints/nizwa_tx_crossings.sdc}

# Kit views
# Sign-off reads the flow platform's views of the kit where it has them, so the flow takes the same ones.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform $flow_home/platforms/ihp-sg13g2
set rc_file $platform/setRC.tcl
set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lef $platform/lef/sg13g2_stdcell.lef
set slow_libs [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
set macro_masters {
    RM_IHPSG13_2P_512x32_c2_bm_bist
    RM_IHPSG13_2P_256x32_c2_bm_bist
    RM_IHPSG13_2P_256x16_c2_bm_bist
    RM_IHPSG13_1P_64x64_c2_bm_bist
}
if {$top eq "nizwa_tx_2pass"} {
    lappend macro_masters RM_IHPSG13_1P_256x64_c2_bm_bist
}
set macro_lefs {}
foreach master $macro_masters {
    set lef $platform/lef/$master.lef
    if {![file exists $lef]} {
        set lef $kit/sg13g2_sram/lef/$master.lef
    }
    lappend macro_lefs $lef
    set lib $platform/lib/${master}_slow_1p08V_125C.lib
    if {![file exists $lib]} {
        set lib $kit/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
    }
    lappend slow_libs $lib
}

# Synthesis
# Scan flops are swapped in after the floorplan, and delay cells are kept for hold repair.
set synth_dont_use {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dlygate* sg13g2_antennanp}

# Floorplan
# The outline was fixed at RTL freeze, when the cells took 52% of the core less the macros. The core is a
# whole number of sites (0.48 um) and rows (3.78 um), and the die adds the margins on every side. The delay
# strip's middle, counted from the core's west edge, bounds the back end's region, which was sized at the
# same time to hold the back end's units at release 1.2's local utilization (58.6% of its free area).
set site_name CoreSite
set core_width 1730.88
set core_height 1156.68
set core_margin_x 7.68
set core_margin_y 7.56
set aspect 1.5
set macro_halo 20.0
set strip_middle 651.84
set back_end_units {gen_clip* u_interp u_window u_out u_state_arb}
set back_end_utilization 0.586
set signal_layers Metal2-Metal5
set macro_rows {
    {u_in_buf   RM_IHPSG13_2P_512x32_c2_bm_bist south MX}
    {u_reorder  RM_IHPSG13_2P_256x32_c2_bm_bist south MX}
    {u_intlv    RM_IHPSG13_2P_256x16_c2_bm_bist north R0}
    {u_state    RM_IHPSG13_1P_64x64_c2_bm_bist  north R0}
    {u_ifft_dly RM_IHPSG13_1P_64x64_c2_bm_bist  strip R0}
}
set back_end_corner {}
set back_end_corner_units {}
set locked_die_limit 1
set floorplan_turn 0

# Floorplan of the two-pass derivative
# Its outline and the strip's middle were fixed at its own RTL freeze, when its cells took 52% of the core less
# the macros and the back end's region held them at 58.6%. The region also takes the south-east corner east of
# u_reorder's halo, below the strip, where the second pass and the output stage go. The DFE pins move down beside
# that corner, and every pin group keeps nizwa_tx's order.
if {$top eq "nizwa_tx_2pass"} {
    set core_width 1893.60
    set core_height 1262.52
    set strip_middle 801.60
    set macro_rows {
        {u_in_buf   RM_IHPSG13_2P_512x32_c2_bm_bist south MX}
        {u_reorder  RM_IHPSG13_2P_256x32_c2_bm_bist south MX}
        {u_intlv    RM_IHPSG13_2P_256x16_c2_bm_bist north R0}
        {u_state    RM_IHPSG13_1P_256x64_c2_bm_bist north R0}
        {u_ifft_dly RM_IHPSG13_1P_64x64_c2_bm_bist  strip R0}
    }
    set back_end_corner u_reorder
    set back_end_corner_units {gen_clip[1] u_out}

    # The derivative's locked limits set no die area, so only its configuration's goal holds the outline.
    set locked_die_limit 0
}

# Pins
# Pitches are whole multiples of both track pitches (0.42 and 0.48 um), so pins stay on tracks.
set pin_pitch 3.36
set pin_group_gap 20.16
set pin_length 1.0
set pin_width 0.2
set side_pin_layer Metal3
set north_pin_layer Metal4
set west_pins {
    {mac_valid mac_first mac_tag[*] mac_data[*]}
    {mac_ready[*] mac_busy[*]}
}
set east_pins {
    {dfe_valid dfe_sof dfe_eof dfe_tag[*] dfe_i[*] dfe_q[*]}
    {dfe_credit[*]}
}
set north_pins {
    {tx_clk tx_rst_n ring_clk ring_rst_n}
    {ring_in ring_shift ring_update ring_out}
    {scan_en test_mode scan_in[*] scan_out[*]}
}

# Scan swap
set scan_twins {
    sg13g2_dfrbp_1   sg13g2_sdfrbp_1
    sg13g2_dfrbp_2   sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}
set scan_enable_port scan_en

# Power grid
set power_net VDD
set ground_net VSS
set strap_layer TopMetal1
set strap_width 2.2
set strap_pitch 75.6
set strap_offset 13.6
set macro_stripe_layer Metal5
set macro_stripe_width 2.0
set macro_stripe_pitch 12.0
set macro_stripe_offset 2.0

# Input pins
# Each input port gets a buffer just inside the core by its pin, and a diode against the buffer on the
# port's net, since the chip's router cannot see the gates behind the pin. Clock ports get only the diode,
# which joins the root of the tree once it is built. The room beside each buffer lets repair resize it in
# place.
set input_buffer_cell sg13g2_buf_1
set input_buffer_room 4.8
set diode_distance 5.0

# Spare cells
# Clusters sit on a regular grid over the rows, at half the pitch over the back end, where late fixes fall.
# Tie cells drive at most the kit's fanout limit of 8 inputs. Spare flip-flops are held in reset with
# clock, data and reset tied low.
set spare_prefix spare
set spare_pitch 280.0
set spare_back_pitch 140.0
set spare_cluster {
    sg13g2_dfrbp_1 2
    sg13g2_mux2_1  1
    sg13g2_xor2_1  1
    sg13g2_nand2_1 2
    sg13g2_nor2_1  2
    sg13g2_inv_2   2
}
set spare_tie_high {sg13g2_tiehi L_HI}
set spare_tie_low {sg13g2_tielo L_LO}
set spare_high_masters {sg13g2_nand2_1 sg13g2_inv_2}
set tie_fanout 8

# Placement
set place_density 0.58
set layout_dont_use {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_sighold sg13g2_antennanp}

# Tie cells of asynchronous pins
# Synthesis holds the reset pins of every register without a reset from one tie cell, which repair buffers into
# a tree of long, weakly driven nets that pick up glitches from their neighbours. With local, every pin of a tie
# master that holds asynchronous pins gets a tie cell of its own before global placement, which sets it beside
# its pin. A separation above 0 keeps repair from merging neighbouring ties again. Releases up to 2.4 kept
# shared; release 2.5 takes local, with the glitch repair settings below, and the two-pass derivative from 2.7.
set tie_cells local
set tie_separation 1.0

# Scan stitching
# The specification allows a register 24 loads over all its outputs, its scan path among them.
set tx_scan_chains 8
set fanout_limit 24

# Synchronizers' first stages, which the chains keep off their ends
set first_stage_pattern {*meta_q*}

# Corners for the clock tree and routing
# Setup is repaired at the slow corner and hold at both, with the macros' own views in each.
set fast_libs [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
foreach master $macro_masters {
    set lib $platform/lib/${master}_fast_1p32V_m55C.lib
    if {![file exists $lib]} {
        set lib $kit/sg13g2_sram/lib/${master}_fast_1p32V_m55C.lib
    }
    lappend fast_libs $lib
}

# Clock tree
# The kit's fanout limit of 8 binds clock nets too, so clusters of sinks stay at 8. Hold is repaired with
# 0.1 ns in hand, because the SRAMs' address and data pins lose most of a smaller margin after extraction.
set cts_cluster_size 8
set cts_cluster_diameter 60
set hold_margin 0.1
set setup_margin 0

# Buffer distance of the tree
# Above 0, the longest way in um between two cells of the tree, which the tree builder then buffers and
# balances; 0 leaves the tree's spans to the builder. On nizwa_tx's release 2.7 layout, six of its eight nets
# over their noise limits at slow were tree nets 843 to 1,220 um long, of 110 to 155 fF held through 0.8 to
# 1.3 kohm, most of them with cells on both sides of the delay strip, which stops north-south routing below
# Metal5 over 784 um; a split of such nets after the tree is built unbalances the tree (run r20, part a).
# Bounded spans deepen the tree, and the always-on part of tx_clk's tree, which feeds the clock gates and the
# always-on registers, is padded to the new latency, so the bound costs idle power: on nizwa_tx, with glitch
# repair sizing only the gated trees (below), 200, 240, 300 and 400 um left 3/0, 1/1, 4/2 and 3/0 nets over at
# slow/fast with 1.505, 1.514, 1.390 and 1.439 mW in idle (runs x32, x36, x35, x34), against the bound of
# 1.50 mW; with every tree net sized, 200 um left none over but 1.602 mW (x23). nizwa_tx takes 400 um. The
# grade and the two-pass derivative keep 0: with 200 um and each its own tree sizing, the grade left 8 nets
# over at slow (x26, against 9) and the two-pass derivative 26 (x27, against 15).
set cts_buffer_distance 0

# Tool options
# A hook of the place and route tool may add options of its own to these steps.
set cts_options {}

# Tree nets' routing rule
# With default, the tree builder gives its own wide-spacing rule to the levels that it picks (42 of nizwa_tx's
# 1,819 clock nets in release 2.1), as in every release up to 2.4. With spaced, every net above the leaves takes
# it, as in release 2.5.
set clock_tree_rule spaced

# Layers of the tree's trunks
# Given a layer range, the tree nets that carry the tree builder's rule are routed on it. Metal4 and Metal5 have
# less than half the resistance of Metal2 and Metal3 and fewer neighbours, so a long trunk holds its level better
# against their edges. Releases up to 2.4 kept none; release 2.5 takes Metal4 and Metal5.
set clock_trunk_layers Metal4-Metal5

# Width of the tree's trunks
# A factor above 1 routes the trunks that many times as wide, which divides their own resistance, the part of a
# long trunk's holding resistance that a stronger driver cannot lower. Every level keeps 1: in run x4, with the
# wire resistance below, the wider trunks read more capacitance and coupling, and more tree nets went over.
set clock_trunk_width 1
set repair_design_options {}

# Early clock branches
# Each entry names an SRAM instance, its clock pin and how much earlier than its leaf that pin takes the clock;
# the clock tree step then moves the pin up its tree (flow/cts_early.tcl). Only the 135 MHz grade lists any.
set early_clock_branches {}

# Global routing
# Metal2 and Metal3 carry most pin access, so they are derated most to keep detailed routing short.
set route_adjustments {
    Metal2 0.65
    Metal3 0.5
    Metal4 0.15
    Metal5 0.15
}
set diode_cell sg13g2_antennanp

# Glitch-sensitive nets' routing rule
# With spaced, the data nets where a glitch is a fault are routed at twice each layer's spacing, which cuts their
# coupling to the wires beside them. flow/glitch_nets.tcl finds them as the glitch noise check does: the reset
# ports' nets down to the registers, the nets of the registers that those ports reset down to the next ones, the
# synchronizers' first-stage inputs, the test ports' buffer trees and the SRAMs' control pins. Releases up to
# 2.4 kept default; release 2.5 takes spaced.
set glitch_net_rule spaced
set reset_ports {tx_rst_n ring_rst_n}
set test_ports [list $scan_enable_port test_mode]
set sram_control_pins {^[AB]_(MEN|WEN|BIST_EN|BM\[[0-9]+\])$}

# Detailed routing and fill
# Decap cells break the kit's Metal1 spacing, so only plain fill is placed.
set route_threads 8
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Extraction
set rcx_rules $platform/rcx_patterns.rules

# Post-route repair
# Hold is repaired to the same margin as before routing, because sign-off's fast corner takes the wires at
# their least capacitance and reads the thinnest ends (the SRAMs' data pins) about 20 ps lower than the flow.
# Repair stops once a round leaves nothing to repair, or after eco_rounds rounds; glitch repair splits a long net
# once a round, so the rounds bound how often a net is halved.
set eco_hold_margin 0.1
set eco_rounds 8
set eco_setup_options {}
set eco_hold_options {}

# Crosstalk repair
# With crosstalk_repair set, post-route repair times with the place and route tool's crosstalk window model on
# coupled extraction, so that drivers of slow, heavily coupled nets are sized and hold is padded for neighbours
# that switch. Releases up to 2.4 kept it at 0; release 2.5 sets it.
set crosstalk_repair 1

# Slew limit of crosstalk repair
# A slow edge is what a switching neighbour pushes furthest, so crosstalk repair also holds every data net to
# this slew at the slow corner, which sizes up weak drivers on long wires.
set crosstalk_max_slew 0.5

# Setup margin of crosstalk repair
# Repair runs before the metal fill, which the crosstalk figures count, so setup is repaired to this margin,
# the growth of the worst window delta from the layout without fill to the filled one.
set crosstalk_setup_margin 0.35

# Holding drivers of glitch-sensitive nets
# A glitch-sensitive net whose holding resistance times its wire capacitance at the slow corner is well above a
# neighbour's edge rises nearly to the charge-sharing bound. With a time constant above 0, the flow holds every
# such net within it: after global routing, on the router's estimate times glitch_route_scale, and again in
# post-route repair on the extraction. A driver of strength N holds through about 4.4 kohm / N at the slow
# corner (the Liberty delay slope of sg13g2_buf_1). A weak driver is sized up or gets a buffer behind it, a net of
# over glitch_split_capacitance pF is split by a buffer, and the tree's trunks are sized. The estimate is taken
# 1.4 times, because routes grow past it: on nizwa_tx the slow corner's extraction read one net in ten over 1.2
# times its estimate. Releases up to 2.4 kept 0; release 2.5 takes 25 ps (nizwa_tx 20 ps from 2.7, below).
set glitch_time_constant 0.025
set glitch_unit_resistance 4.4
set glitch_route_scale 1.4
set glitch_split_capacitance 0.06

# Wire resistance of glitch-sensitive nets
# The glitch noise check holds a net through its driver and the wire's largest resistance from the driver. On
# the extraction of run x3, data nets of 40 to 200 fF held 11 kohm per pF of their capacitance (median) and tree
# trunks 6. With a value above 0, in kohm per pF, the holding time constant counts the wire too, and a net whose
# wire alone takes half of it is split. Every level keeps 0: in run x4, 11 kohm per pF left post-route repair with
# more nets to split than its rounds could take, and in run x16, 6 kohm per pF on nizwa_tx left a setup miss after
# the last round.
set glitch_wire_resistance 0

# Passes of glitch repair after global routing
# Each pass splits a long net once and routes the change, and the passes stop at the first that repairs nothing.
# With the splits round the macros below, nizwa_tx's passes repaired fewer nets each time and its post-route repair
# left none (run x15).
set glitch_route_passes 10

# Splits round the macros
# The macros block Metal2 to Metal4 and their supply stripes Metal5, so a net whose driver and load lie across a
# macro is routed round the macro's end: on nizwa_tx's release 2.6 layout, the scan enable net glitch_net15987
# ran 851 um between two cells 200 um apart across the delay strip, and nearly every net over its noise limit
# crossed the strip. A split of such a net sets its buffer halfway along the way round, this far in um past the
# macro's halo (flow/glitch_nets.tcl, split_location), where a buffer set halfway on the straight line would land
# on the macro and be legalized back beside the driver. With glitch_clock_splits set, a tree net that goes round a
# macro is split too where no size of its driver holds it. Every level keeps 0: a split after the tree is built
# delays the sinks behind it, and on nizwa_tx the ring_clk and tx_clk registers on port paths went 1.290 and
# 0.578 ns from their mean at slow (run r20, part a), against sign-off's 0.500 and 0.255 ns.
set glitch_macro_clearance 2.0
set glitch_clock_splits 0

# Glitch repair thresholds and tree buffer distance of nizwa_tx
# With the splits round the macros, nizwa_tx still left two scan enable and two reset nets of 50 to 57 fF held
# mostly through their wire, under the split threshold, and two short nets of high coupling share behind size-1
# drivers, within the time constant (8 nets over at slow, run x15). Splitting from 45 fF and a time constant of
# 20 ps left two tree nets over (run x19, with the tree nets split round the macros). The tree's buffer
# distance of 400 um and glitch repair of the gated trees alone (below) leave three tree nets over at slow and
# none at fast (run x34). That tree left the window figure of hold at fast at -0.004 ns (func) and -0.013 ns
# (shift) on scan links into the delay strip's output registers, so nizwa_tx repairs hold after routing to
# 0.12 ns: +0.030 and +0.019 ns (run x37).
if {$top eq "nizwa_tx"} {
    set glitch_split_capacitance 0.045
    set glitch_time_constant 0.020
    set cts_buffer_distance 400
    set eco_hold_margin 0.12
}

# Tree nets that glitch repair sizes
# With all, glitch repair sizes the drivers of every tree net above the leaves; with gated, only those below a
# clock gate, which stop while the macro idles; with none, no tree net. The trees above the gates run in idle, so
# their drivers' size counts against the idle power bound. nizwa_tx takes gated with its tree's buffer distance
# (above), which shortens the always-on trunks: sizing them too cost it 0.097 mW in idle (runs x23 and x32).
set glitch_clock_sizing all
if {$top eq "nizwa_tx"} {
    set glitch_clock_sizing gated
}
set clock_ports {tx_clk ring_clk}

# Roots of the clock ports' trees
# The tree builder sets each clock port's root beside the port's diode, where the spares check holds it. On
# nizwa_tx, glitch repair sized the tx_clk root from inv_8 to inv_16 and placement moved it three rows away
# (7.56 um, run r18), so kept leaves each root as the tree builder sized it. The grade keeps sized.
set glitch_port_roots kept

# Repairs of the two-pass derivative
# The two-pass derivative takes the crosstalk repair, the local tie cells and glitch repair of its data nets, but
# leaves its clock trees as the tree builder makes them: no tree rule on every level, no trunk layers and no
# sizing of tree nets. With every repair on, release 2.2's netlist went over the idle power bound of 1.50 mW
# (1.544 mW, run x5), since glitch repair sized the trees above the clock gates; with the trees left alone, release
# 2.6's netlist meets the window target with 1.474 mW in idle (run x12).
if {$top eq "nizwa_tx_2pass"} {
    set clock_tree_rule default
    set clock_trunk_layers {}
    set glitch_clock_sizing none
}

# Layout stream
set lyt_file $platform/sg13g2.lyt
set layer_map $platform/sg13g2.map
set cell_gds $platform/gds/sg13g2_stdcell.gds
set macro_gds {}
foreach master $macro_masters {
    set gds $platform/gds/$master.gds
    if {![file exists $gds]} {
        set gds $kit/sg13g2_sram/gds/$master.gds
    }
    lappend macro_gds $gds
}
# The SRAM layouts hold empty cells of their bit-cell kit, which may stay empty.
set gds_allow_empty {^RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)$}

# Metal and front-end fill
# Each layer lists its drawn and filler layer, the space between boxes, the clearance to drawn shapes (to
# cell outlines on the front end), the distance from the die's edge, then the box sizes in um, filled
# largest first. Boxes keep to the kit's filler widths (1 to 5 um, 5 to 10 um on TopMetal1), and long ones
# follow the layer's routing direction to fit between wires. Metal1 to Metal3 keep only the kit's clearance
# and spacing, so that boxes fit between the rails of fill cells and between the densest wires. Metal4 and
# Metal5 are sparse, so their boxes are spaced wider to hold them near 40%. GatPoly is measured only,
# because the cells alone give it over 15%. The work is split into square tiles, one at a time on each thread.
set fill_layers {
    {Activ     1/0   1/22   0.6 1.1 1.1 4.0x4.0 2.0x2.0 1.2x1.2}
    {GatPoly   5/0   5/22   0.8 1.1 1.1}
    {Metal1    8/0   8/22   0.6 0.42 1.0 4.0x4.0 4.0x2.4 2.4x2.4 1.2x2.4 1.2x1.2}
    {Metal2    10/0  10/22  0.42 0.42 1.0 4.0x4.0 2.0x4.0 1.0x4.0 2.0x2.0 1.0x2.0 1.0x1.0}
    {Metal3    30/0  30/22  0.42 0.42 1.0 4.0x4.0 4.0x2.0 4.0x1.0 2.0x2.0 2.0x1.0 1.0x1.0}
    {Metal4    50/0  50/22  1.2 0.6 1.0 4.0x4.0 2.0x4.0 1.2x4.0 2.0x2.0 1.2x2.0 1.2x1.2}
    {Metal5    67/0  67/22  1.2 0.6 1.0 4.0x4.0 4.0x2.0 4.0x1.2 2.0x2.0 2.0x1.2 1.2x1.2}
    {TopMetal1 126/0 126/22 3.2 3.2 3.2 8.0x8.0 5.0x5.0}
}
set fill_tile 300.0

# Front-end layers keep their fill off every cell outline and off these layers at the top level.
set fill_front_end {1/0 5/0 6/0 7/0 14/0 26/0 28/0 31/0 32/0}
set fill_boundary 189/4
set fill_rules [list \
    $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_tech_default.json \
    $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/python/sg13g2_pycell_lib/sg13g2_tech_mod.json]

# The 135 MHz grade
if {$top eq "nizwa_tx_135"} {
    source flow/settings_135.tcl
}

# The tall derivative
if {$top eq "nizwa_tx_tall"} {
    source flow/settings_tall.tcl
}
