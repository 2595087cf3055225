name,figure,value
psr_lane,bench_latency_cycles,159
psr_lane,bench_pattern_bytes,40
psr_lane,bench_throughput_mbyte_s,469.61
psr_lane,cell_area_um2,915690
psr_lane,core_area_um2,1.74781e+06
psr_lane,die_area_um2,1.76556e+06
psr_lane,excepted_endpoints,0
psr_lane,exceptions,4
psr_lane,hold_slack_ns,0.069187
psr_lane,period_ns,8.51
psr_lane,power_mw,78.537
psr_lane,setup_slack_ns,0.043805
psr_lane,synth_cells,45891
psr_lane,timed_endpoints,28626
psr_lane,wire_length_um,3.1469e+06
psr_top,bench_latency_cycles,159
psr_top,bench_pattern_bytes,40
psr_top,bench_throughput_mbyte_s,469.61
psr_top,cell_area_um2,662782
psr_top,core_area_um2,8.52344e+06
psr_top,die_area_um2,8.58053e+06
psr_top,excepted_endpoints,352
psr_top,exceptions,20
psr_top,hold_slack_ns,0.056116
psr_top,latency_over_bound_cycles,-1
psr_top,max_delays_ns,8.51
psr_top,period_ns,8.51
psr_top,power_mw,331.945
psr_top,setup_slack_ns,0.273743
psr_top,synth_cells,18748
psr_top,timed_endpoints,25010
psr_top,wire_length_um,2.61962e+06
