name,figure,value
psr_lane,bench_latency_cycles,159
psr_lane,bench_pattern_bytes,40
psr_lane,bench_throughput_mbyte_s,469.61
psr_lane,cell_area_um2,922686
psr_lane,core_area_um2,1.74781e+06
psr_lane,die_area_um2,1.76556e+06
psr_lane,excepted_endpoints,0
psr_lane,exceptions,4
psr_lane,hold_slack_ns,0.030839
psr_lane,period_ns,8.51
psr_lane,power_mw,77.6199
psr_lane,setup_slack_ns,0.030354
psr_lane,synth_cells,45842
psr_lane,timed_endpoints,28620
psr_lane,wire_length_um,3.13028e+06
psr_top,bench_latency_cycles,159
psr_top,bench_pattern_bytes,40
psr_top,bench_throughput_mbyte_s,469.61
psr_top,cell_area_um2,625068
psr_top,core_area_um2,8.52344e+06
psr_top,die_area_um2,8.58053e+06
psr_top,excepted_endpoints,352
psr_top,exceptions,20
psr_top,hold_slack_ns,0.069448
psr_top,latency_over_bound_cycles,-1
psr_top,max_delays_ns,8.51
psr_top,period_ns,8.51
psr_top,power_mw,327.104
psr_top,setup_slack_ns,0.43132
psr_top,synth_cells,16366
psr_top,timed_endpoints,24334
psr_top,wire_length_um,2.48035e+06
