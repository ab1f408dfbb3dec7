# grc_range scan shift constraints

# Clocks
create_clock -name core_clk -period 40.0 [get_ports core_clk]
create_clock -name adc_clk -period 40.0 [get_ports adc_clk]
set_clock_uncertainty -setup 1.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test controls
# Hold shift: scan enable and test mode high, which opens the clock gates and bypasses the lane reset synchronizer.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set clock_ports [get_ports {core_clk adc_clk}]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X $clock_ports
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl

# core_clk ports and chains
set core_arrival [at_mean_arrival core_clk]
set core_inputs [get_ports {core_rst_n stream_run stream_tick err_sign err_valid cfg_sel cfg_write cfg_read cfg_addr* cfg_wdata* scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_input_delay {*}$core_arrival -max 16.0 $core_inputs
set_input_delay {*}$core_arrival -min 0.0 $core_inputs

set core_outputs [get_ports {lane_ready lane_slip look_data* look_valid eq_data* est_clip* est_snr* tap_clip cfg_rdata* cfg_ack scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_output_delay {*}$core_arrival -max 16.0 $core_outputs
set_output_delay {*}$core_arrival -min 0.0 $core_outputs

# adc_clk ports and chain
set lane_arrival [at_mean_arrival adc_clk]
set lane_inputs [get_ports {adc_data* adc_ovr scan_in[4]}]
set_input_delay {*}$lane_arrival -max 16.0 $lane_inputs
set_input_delay {*}$lane_arrival -min 0.0 $lane_inputs
set_output_delay {*}$lane_arrival -max 16.0 [get_ports {scan_out[4]}]
set_output_delay {*}$lane_arrival -min 0.0 [get_ports {scan_out[4]}]

# Lane crossings
# Bound the functional paths between the two clocks as in the functional mode and drop their hold checks. Every chain stays within one clock, and the tester pulses the clocks apart.
set_max_delay -ignore_clock_latency 8.333 -from [get_clocks adc_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks adc_clk] -to [get_clocks core_clk]
# Bound the paths into the adc_clk domain the same way, for the same reason.
set_max_delay -ignore_clock_latency 8.333 -from [get_clocks core_clk] -to [get_clocks adc_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks adc_clk]
