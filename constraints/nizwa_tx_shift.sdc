# Nizwa-TX scan shift mode

# Clocks
create_clock -name tx_clk -period 40.0 [get_ports tx_clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_uncertainty -setup 1.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Test controls
# Shift holds scan enable and bypasses the reset synchronizers.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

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

# Transmit clock ports
set tx_inputs [get_ports {mac_valid mac_first mac_tag[*] mac_data[*] dfe_credit[*] scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set tx_outputs [get_ports {mac_ready[*] mac_busy[*] dfe_valid dfe_tag[*] dfe_i[*] dfe_q[*] dfe_sof dfe_eof scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$tx_reference -max 16.0 $tx_inputs
set_input_delay {*}$tx_reference -min 0.0 $tx_inputs
set_output_delay {*}$tx_reference -max 16.0 $tx_outputs
set_output_delay {*}$tx_reference -min 0.0 $tx_outputs

# Ring clock ports
set ring_inputs [get_ports {ring_in ring_shift ring_update scan_in[8]}]
set ring_outputs [get_ports {ring_out scan_out[8]}]
set_input_delay {*}$ring_reference -max 16.0 $ring_inputs
set_input_delay {*}$ring_reference -min 0.0 $ring_inputs
set_output_delay {*}$ring_reference -max 16.0 $ring_outputs
set_output_delay {*}$ring_reference -min 0.0 $ring_outputs
