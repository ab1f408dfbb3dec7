# pecten_grc scan shift constraints

# Clocks
create_clock -name core_clk -period 40.0 [get_ports core_clk]
foreach lane {0 1 2 3} {
    create_clock -name adc_clk$lane -period 40.0 [get_ports adc_clk$lane]
}
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_uncertainty -setup 1.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test controls
# Hold shift: scan enable and test mode high, which opens the clock gates and bypasses the lane reset synchronizers.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set clock_ports [get_ports {core_clk adc_clk0 adc_clk1 adc_clk2 adc_clk3 ring_clk}]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X $clock_ports
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl

# core_clk ports and chains
set core_arrival [at_mean_arrival core_clk]
set core_inputs {core_rst_n}
set core_outputs {out_data* out_valid}
foreach chain {0 1 2 3 5 6 7 8 10 11 12 13 15 16 17 18 20 21 22} {
    lappend core_inputs "scan_in\[$chain\]"
    lappend core_outputs "scan_out\[$chain\]"
}
set core_inputs [get_ports $core_inputs]
set core_outputs [get_ports $core_outputs]
set_input_delay {*}$core_arrival -max 16.0 $core_inputs
set_input_delay {*}$core_arrival -min 0.0 $core_inputs
set_output_delay {*}$core_arrival -max 16.0 $core_outputs
set_output_delay {*}$core_arrival -min 0.0 $core_outputs

# ring_clk ports and chain
set ring_arrival [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_rst_n ring_in_data* ring_in_valid scan_in[23]}]
set_input_delay {*}$ring_arrival -max 16.0 $ring_inputs
set_input_delay {*}$ring_arrival -min 0.0 $ring_inputs
set ring_outputs [get_ports {ring_out_data* ring_out_valid scan_out[23]}]
set_output_delay {*}$ring_arrival -max 16.0 $ring_outputs
set_output_delay {*}$ring_arrival -min 0.0 $ring_outputs

# adc_clk ports and chains
foreach lane {0 1 2 3} {
    set chain [expr {5 * $lane + 4}]
    set lane_arrival [at_mean_arrival adc_clk$lane]
    set lane_inputs [get_ports "adc_data${lane}* adc_ovr$lane scan_in\[$chain\]"]
    set_input_delay {*}$lane_arrival -max 16.0 $lane_inputs
    set_input_delay {*}$lane_arrival -min 0.0 $lane_inputs

    # Drop the lane data paths in shift
    # The lane capture flops load their scan input while scan_en is high, so no lane data bit is captured. The partitions'
    # views are written in the functional mode and keep the data arcs. The scan shift simulation changes the lane data
    # at every clock edge and shows the chains unaffected.
    set_false_path -from [get_ports "adc_data${lane}* adc_ovr$lane"]
    set_output_delay {*}$lane_arrival -max 16.0 [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$lane_arrival -min 0.0 [get_ports "scan_out\[$chain\]"]
}

# Ring handshake
# Bound the functional crossings as in the functional mode and drop their hold checks. Every chain stays within one clock, and the tester pulses the clocks apart.
set_max_delay -ignore_clock_latency 8.333 -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Bound the way back into ring_clk the same way, for the same reason.
set_max_delay -ignore_clock_latency 8.333 -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
