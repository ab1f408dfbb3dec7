name,figure,value
grc_range,bench_core_cycles_per_output,2
grc_range,cell_area_um2,432517
grc_range,core_area_um2,1.26938e+06
grc_range,die_area_um2,1.29675e+06
grc_range,excepted_endpoints,612
grc_range,exceptions,12
grc_range,hold_slack_ns,0.031423
grc_range,max_delays_ns,8.333
grc_range,period_ns,8.333
grc_range,power_mw,26.2056
grc_range,setup_slack_ns,0.58756
grc_range,synth_cells,31592
grc_range,timed_endpoints,9456
grc_range,wire_length_um,1.08146e+06
