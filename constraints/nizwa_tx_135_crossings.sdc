# Nizwa-TX 135 MHz grade, clock crossings and resets

# Ring to transmit clock
# Configuration words are held in the ring domain and taken by the transmit clock only after a synchronized
# request, so their paths get one transmit period at most and no hold check.
set_max_delay 7.40 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks tx_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks tx_clk]

# Transmit to ring clock
# The acknowledge, the configured flag and the status bits are levels, each taken through its own synchronizer,
# so they get the same bound and no hold check.
set_max_delay 7.40 -ignore_clock_latency -from [get_clocks tx_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks tx_clk] -to [get_clocks ring_clk]

# Reset inputs
# Both resets are asserted asynchronously and released through a synchronizer, or reach the registers straight
# in test mode. They have no input delay, and their paths are bounded to one transmit period with no hold check.
set_max_delay 7.40 -ignore_clock_latency -from [get_ports {tx_rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {tx_rst_n ring_rst_n}]
