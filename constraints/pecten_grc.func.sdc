# pecten_grc functional constraints

# Clocks
create_clock -name core_clk -period 8.333 [get_ports core_clk]
set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

foreach lane {0 1 2 3} {
    create_clock -name adc_clk$lane -period 16.667 [get_ports adc_clk$lane]
    set_clock_uncertainty -setup 0.5 [get_clocks adc_clk$lane]
    set_clock_uncertainty -hold 0.05 [get_clocks adc_clk$lane]
}

create_clock -name ring_clk -period 50.0 [get_ports ring_clk]
set_clock_uncertainty -setup 1.5 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [get_clocks ring_clk]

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
} else {
    # Bound the free test controls into the lane clocks to one lane period and drop hold. They are static in use, and the partitions' views time them against adc_clk.
    set_max_delay -ignore_clock_latency 16.667 -from [get_ports {scan_en test_mode}] -to [get_clocks {adc_clk0 adc_clk1 adc_clk2 adc_clk3}]
    set_false_path -hold -from [get_ports {scan_en test_mode}] -to [get_clocks {adc_clk0 adc_clk1 adc_clk2 adc_clk3}]
    # Time them into core_clk and ring_clk at the shift period, and keep their hold checks.
    # Their fanout trees across the strip take several ns, and the partitions' views give scan_en about 4 ns of setup, which the functional period would count as a miss.
    set_max_delay 40.0 -from [get_ports {scan_en test_mode}] -to [get_clocks {core_clk ring_clk}]
}

# Drivers and loads
# Leave the clock drivers out when the timing views are written, because write_timing_model counts them into every arc.
set clock_ports [get_ports {core_clk adc_clk0 adc_clk1 adc_clk2 adc_clk3 ring_clk}]
if {![info exists ::env(GRC_VIEWS)]} {
    set_driving_cell -lib_cell sg13g2_buf_8 -pin X $clock_ports
}
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl

# Combined output and core reset
set core_arrival [at_mean_arrival core_clk]
set_output_delay {*}$core_arrival -max 3.7 [get_ports {out_data* out_valid}]
set_output_delay {*}$core_arrival -min 0.0 [get_ports {out_data* out_valid}]
set_input_delay {*}$core_arrival -max 3.3 [get_ports core_rst_n]
set_input_delay {*}$core_arrival -min 0.0 [get_ports core_rst_n]

# Register ring
set ring_arrival [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_rst_n ring_in_data* ring_in_valid scan_in[23]}]
set_input_delay {*}$ring_arrival -max 20.0 $ring_inputs
set_input_delay {*}$ring_arrival -min 0.0 $ring_inputs
set ring_outputs [get_ports {ring_out_data* ring_out_valid scan_out[23]}]
set_output_delay {*}$ring_arrival -max 20.0 $ring_outputs
set_output_delay {*}$ring_arrival -min 0.0 $ring_outputs

# Converter lanes
# Time each lane against its pin edge, since the converter forwards the clock with the data.
foreach lane {0 1 2 3} {
    set lane_inputs [get_ports "adc_data${lane}* adc_ovr$lane"]
    set_input_delay -clock adc_clk$lane -max 15.067 $lane_inputs
    set_input_delay -clock adc_clk$lane -min 1.6 $lane_inputs
}

# Scan ports
set core_scan_inputs {scan_en test_mode}
set core_scan_outputs {}
foreach chain {0 1 2 3 5 6 7 8 10 11 12 13 15 16 17 18 20 21 22} {
    lappend core_scan_inputs "scan_in\[$chain\]"
    lappend core_scan_outputs "scan_out\[$chain\]"
}
set core_scan_inputs [get_ports $core_scan_inputs]
set core_scan_outputs [get_ports $core_scan_outputs]
set_input_delay {*}$core_arrival -max 3.3 $core_scan_inputs
set_input_delay {*}$core_arrival -min 0.0 $core_scan_inputs
set_output_delay {*}$core_arrival -max 3.7 $core_scan_outputs
set_output_delay {*}$core_arrival -min 0.0 $core_scan_outputs

foreach lane {0 1 2 3} {
    set chain [expr {5 * $lane + 4}]
    set lane_arrival [at_mean_arrival adc_clk$lane]
    set_input_delay {*}$lane_arrival -max 3.3 [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$lane_arrival -min 0.0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$lane_arrival -max 3.7 [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$lane_arrival -min 0.0 [get_ports "scan_out\[$chain\]"]
}

# Ring handshake
# Bound the request and its held frame into core_clk to one core_clk period and drop hold, because ring_clk is asynchronous to core_clk.
set_max_delay -ignore_clock_latency 8.333 -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Bound the acknowledge and its held read data back into ring_clk the same way, for the same reason.
set_max_delay -ignore_clock_latency 8.333 -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
