name,figure,value
grc_range,bench_core_cycles_per_output,2
grc_range,cell_area_um2,392605
grc_range,core_area_um2,1.26938e+06
grc_range,die_area_um2,1.29675e+06
grc_range,excepted_endpoints,612
grc_range,exceptions,12
grc_range,hold_slack_ns,0.057101
grc_range,max_delays_ns,8.333
grc_range,period_ns,8.333
grc_range,power_mw,17.9956
grc_range,setup_slack_ns,0.453667
grc_range,synth_cells,31592
grc_range,timed_endpoints,9456
grc_range,wire_length_um,1.10451e+06
pecten_grc,bench_core_cycles_per_output,2
pecten_grc,cell_area_um2,652476
pecten_grc,core_area_um2,6.56795e+06
pecten_grc,die_area_um2,6.69518e+06
pecten_grc,excepted_endpoints,544
pecten_grc,exceptions,13
pecten_grc,hold_slack_ns,0.050071
pecten_grc,max_delays_ns,8.333
pecten_grc,period_ns,8.333
pecten_grc,power_mw,110.742
pecten_grc,setup_slack_ns,0.155794
pecten_grc,synth_cells,27045
pecten_grc,timed_endpoints,25048
pecten_grc,wire_length_um,2.20762e+06
pecten_grc_eco,bench_core_cycles_per_output,2
pecten_grc_eco,cell_area_um2,774460
pecten_grc_eco,core_area_um2,6.56795e+06
pecten_grc_eco,die_area_um2,6.69518e+06
pecten_grc_eco,excepted_endpoints,544
pecten_grc_eco,exceptions,13
pecten_grc_eco,hold_slack_ns,0.011049
pecten_grc_eco,max_delays_ns,8.333
pecten_grc_eco,period_ns,8.333
pecten_grc_eco,power_mw,150.785
pecten_grc_eco,setup_slack_ns,0.035709
pecten_grc_eco,synth_cells,34078
pecten_grc_eco,timed_endpoints,26244
pecten_grc_eco,wire_length_um,2.26524e+06
