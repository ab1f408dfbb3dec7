name,figure,value
grc_range,bench_core_cycles_per_output,2
grc_range,cell_area_um2,433008
grc_range,core_area_um2,1.26938e+06
grc_range,die_area_um2,1.29675e+06
grc_range,excepted_endpoints,612
grc_range,exceptions,12
grc_range,hold_slack_ns,0.050206
grc_range,max_delays_ns,8.333
grc_range,period_ns,8.333
grc_range,power_mw,26.2071
grc_range,setup_slack_ns,0.570544
grc_range,synth_cells,31592
grc_range,timed_endpoints,9456
grc_range,wire_length_um,1.0788e+06
pecten_grc,bench_core_cycles_per_output,2
pecten_grc,cell_area_um2,774255
pecten_grc,core_area_um2,6.56795e+06
pecten_grc,die_area_um2,6.69518e+06
pecten_grc,excepted_endpoints,544
pecten_grc,exceptions,13
pecten_grc,hold_slack_ns,0.010916
pecten_grc,max_delays_ns,8.333
pecten_grc,period_ns,8.333
pecten_grc,power_mw,150.762
pecten_grc,setup_slack_ns,0.034193
pecten_grc,synth_cells,27899
pecten_grc,timed_endpoints,26244
pecten_grc,wire_length_um,2.25631e+06
