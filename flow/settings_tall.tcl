# Nizwa-TX tall derivative settings
# Read at the end of flow/settings.tcl when TOP is nizwa_tx_tall; each value here replaces nizwa_tx's.

# Floorplan
# The derivative is nizwa_tx's floorplan turned a quarter turn counterclockwise onto a portrait outline: the
# MAC pins on the south edge, the front end's on the north edge, and the clock, reset, ring and scan pins on
# the west edge. Macro rows, the strip and the pin groups keep nizwa_tx's settings in its frame, and the
# aspect is the die's own, width over height. The outline was sized from release 2.1's netlist, which the
# derivative keeps, for 52% starting utilization of its 826,690 um2 of cells with scan flops over the core less
# the macros. The strip's middle, counted in the frame from the core's south edge, holds the back end at 58.6%.
set floorplan_turn 1
set aspect [expr {2.0 / 3.0}]
set core_width 1153.44
set core_height 1731.24
set strip_middle 647.40

# Pins
# The frame's west and east edges become the south and north edges, where the pins take the vertical Metal4,
# and the frame's north edge becomes the west edge, on Metal3. The pitch of 3.36 um is seven Metal4 tracks and
# eight Metal3 tracks.
set side_pin_layer Metal4
set north_pin_layer Metal3

# The derivative's locked limits set its own die goal.
set locked_die_limit 1

# Tree nets that glitch repair sizes
# With every tree net sized, the always-on tree drew 0.776 mW in idle against release 2.4's 0.605 mW, and idle
# power went to 1.516 mW, over the bound of 1.50 mW (run r18). Sized below the clock gates alone, it is 1.366 mW
# with the crosstalk window target met and no net over its noise limit (run x6).
set glitch_clock_sizing gated

# Glitch repair thresholds
# The derivative is nizwa_tx's netlist, and takes nizwa_tx's thresholds (flow/settings.tcl): with the splits round
# the macros and release 2.5's thresholds, its scan enable net glitch_net13951 of 59.3 fF, under the split
# threshold of 60 fF, stayed 5 mV over its limit at slow (run r20, part b).
set glitch_split_capacitance 0.045
set glitch_time_constant 0.020
