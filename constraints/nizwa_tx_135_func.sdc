# Nizwa-TX 135 MHz grade, functional mode
# The transmit clock is 7.40 ns with 3% setup uncertainty; the port budgets stay in nanoseconds, since the
# delays outside lie in the chip's wiring and the neighbours' logic.

# Clocks
create_clock -name tx_clk -period 7.40 [get_ports tx_clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.222 [get_clocks tx_clk]
set_clock_uncertainty -setup 1.2 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Test controls
# Scan shift and the reset bypass are off in functional mode.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# Port drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Port budgets
source /opt/signoff/sdc.tcl
set tx_reference [at_mean_arrival tx_clk]
set ring_reference [at_mean_arrival ring_clk]

# MAC interface
set mac_inputs [get_ports {mac_valid mac_first mac_tag[*] mac_data[*]}]
set mac_outputs [get_ports {mac_ready[*] mac_busy[*]}]
set_input_delay {*}$tx_reference -max 3.8 $mac_inputs
set_input_delay {*}$tx_reference -min 0.0 $mac_inputs
set_output_delay {*}$tx_reference -max 4.3 $mac_outputs
set_output_delay {*}$tx_reference -min 0.0 $mac_outputs

# DFE interface
set dfe_inputs [get_ports {dfe_credit[*]}]
set dfe_outputs [get_ports {dfe_valid dfe_tag[*] dfe_i[*] dfe_q[*] dfe_sof dfe_eof}]
set_input_delay {*}$tx_reference -max 3.8 $dfe_inputs
set_input_delay {*}$tx_reference -min 0.0 $dfe_inputs
set_output_delay {*}$tx_reference -max 4.3 $dfe_outputs
set_output_delay {*}$tx_reference -min 0.0 $dfe_outputs

# Transmit test ports
set tx_test_inputs [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set tx_test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$tx_reference -max 3.8 $tx_test_inputs
set_input_delay {*}$tx_reference -min 0.0 $tx_test_inputs
set_output_delay {*}$tx_reference -max 4.3 $tx_test_outputs
set_output_delay {*}$tx_reference -min 0.0 $tx_test_outputs

# Configuration ring and ring test ports
set ring_inputs [get_ports {ring_in ring_shift ring_update scan_in[8]}]
set ring_outputs [get_ports {ring_out scan_out[8]}]
set_input_delay {*}$ring_reference -max 16.0 $ring_inputs
set_input_delay {*}$ring_reference -min 0.0 $ring_inputs
set_output_delay {*}$ring_reference -max 16.0 $ring_outputs
set_output_delay {*}$ring_reference -min 0.0 $ring_outputs
