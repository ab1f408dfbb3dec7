# grc_range functional constraints

# Clocks
create_clock -name core_clk -period 8.333 [get_ports core_clk]
set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

create_clock -name adc_clk -period 16.667 [get_ports adc_clk]
set_clock_uncertainty -setup 0.5 [get_clocks adc_clk]
set_clock_uncertainty -hold 0.05 [get_clocks adc_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test controls
# Hold scan_en and test_mode low only in the sign-off run. The flow leaves them free, so that shift paths get hold repair too.
if {[info exists ::env(SIGNOFF_MODE)]} {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
}

# Drivers and loads
# Leave the clock drivers out when the timing views are written, because write_timing_model counts them into every arc.
set clock_ports [get_ports {core_clk adc_clk}]
if {![info exists ::env(GRC_VIEWS)]} {
    set_driving_cell -lib_cell sg13g2_buf_8 -pin X $clock_ports
}
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl

# core_clk ports
set core_arrival [at_mean_arrival core_clk]
set core_inputs [get_ports {core_rst_n stream_run stream_tick err_sign err_valid cfg_sel cfg_write cfg_read cfg_addr* cfg_wdata* scan_en test_mode}]
set_input_delay {*}$core_arrival -max 5.4 $core_inputs
set_input_delay {*}$core_arrival -min 0.0 $core_inputs

set core_outputs [get_ports {lane_ready lane_slip look_data* look_valid eq_data* est_clip* est_snr* tap_clip cfg_rdata* cfg_ack}]
set_output_delay {*}$core_arrival -max 5.4 $core_outputs
set_output_delay {*}$core_arrival -min 0.0 $core_outputs

set core_chains [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_input_delay {*}$core_arrival -max 5.4 $core_chains
set_input_delay {*}$core_arrival -min 0.0 $core_chains
set core_chain_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_output_delay {*}$core_arrival -max 5.4 $core_chain_outputs
set_output_delay {*}$core_arrival -min 0.0 $core_chain_outputs

# Lane window
# Time the lane against the pin edge. The top's port buffers take 0.1 ns of the window on each side.
set lane_inputs [get_ports {adc_data* adc_ovr}]
set_input_delay -clock adc_clk -max 15.167 $lane_inputs
set_input_delay -clock adc_clk -min 1.5 $lane_inputs

# adc_clk chain
set lane_arrival [at_mean_arrival adc_clk]
set_input_delay {*}$lane_arrival -max 5.4 [get_ports {scan_in[4]}]
set_input_delay {*}$lane_arrival -min 0.0 [get_ports {scan_in[4]}]
set_output_delay {*}$lane_arrival -max 5.4 [get_ports {scan_out[4]}]
set_output_delay {*}$lane_arrival -min 0.0 [get_ports {scan_out[4]}]

# Lane crossings
# Bound the lane FIFO's Gray pointers and words and the lane reset to one core_clk period, and drop their hold checks, because adc_clk has no fixed phase to core_clk.
set_max_delay -ignore_clock_latency 8.333 -from [get_clocks adc_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks adc_clk] -to [get_clocks core_clk]
# Bound the read pointer, the lane reset and the scan controls into the adc_clk domain the same way, for the same reason.
set_max_delay -ignore_clock_latency 8.333 -from [get_clocks core_clk] -to [get_clocks adc_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks adc_clk]
