name,figure,value
psr_lane,bench_latency_cycles,144
psr_lane,bench_pattern_bytes,40
psr_lane,bench_throughput_mbyte_s,469.71
psr_lane,cell_area_um2,912763
psr_lane,core_area_um2,1.74781e+06
psr_lane,die_area_um2,1.76556e+06
psr_lane,excepted_endpoints,0
psr_lane,exceptions,4
psr_lane,hold_slack_ns,0.052136
psr_lane,period_ns,8.51
psr_lane,power_mw,76.3728
psr_lane,setup_slack_ns,0.01258
psr_lane,synth_cells,46043
psr_lane,timed_endpoints,28660
psr_lane,wire_length_um,3.15059e+06
psr_top,bench_latency_cycles,144
psr_top,bench_pattern_bytes,40
psr_top,bench_throughput_mbyte_s,469.71
psr_top,cell_area_um2,641254
psr_top,core_area_um2,8.573e+06
psr_top,die_area_um2,8.58053e+06
psr_top,excepted_endpoints,352
psr_top,exceptions,20
psr_top,hold_slack_ns,0.045415
psr_top,latency_over_bound_cycles,-2
psr_top,max_delays_ns,8.51
psr_top,period_ns,8.51
psr_top,power_mw,321.003
psr_top,setup_slack_ns,0.116716
psr_top,synth_cells,16096
psr_top,timed_endpoints,24306
psr_top,wire_length_um,2.54706e+06
