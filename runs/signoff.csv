name,figure,value
psr_lane,bench_latency_cycles,144
psr_lane,bench_pattern_bytes,40
psr_lane,bench_throughput_mbyte_s,469.71
psr_lane,cell_area_um2,916736
psr_lane,core_area_um2,1.74781e+06
psr_lane,die_area_um2,1.76556e+06
psr_lane,excepted_endpoints,0
psr_lane,exceptions,4
psr_lane,hold_slack_ns,0.038229
psr_lane,period_ns,8.51
psr_lane,power_mw,76.57
psr_lane,setup_slack_ns,0.052603
psr_lane,synth_cells,45798
psr_lane,timed_endpoints,28620
psr_lane,wire_length_um,3.16896e+06
psr_top,bench_latency_cycles,144
psr_top,bench_pattern_bytes,40
psr_top,bench_throughput_mbyte_s,469.71
psr_top,cell_area_um2,633950
psr_top,core_area_um2,8.52344e+06
psr_top,die_area_um2,8.58053e+06
psr_top,excepted_endpoints,352
psr_top,exceptions,20
psr_top,hold_slack_ns,0.068403
psr_top,latency_over_bound_cycles,-2
psr_top,max_delays_ns,8.51
psr_top,period_ns,8.51
psr_top,power_mw,322.032
psr_top,setup_slack_ns,0.014702
psr_top,synth_cells,16096
psr_top,timed_endpoints,24306
psr_top,wire_length_um,2.55505e+06
