name,figure,value
psr_lane,bench_latency_cycles,144
psr_lane,bench_pattern_bytes,40
psr_lane,bench_throughput_mbyte_s,469.71
psr_lane,cell_area_um2,910767
psr_lane,core_area_um2,1.74781e+06
psr_lane,die_area_um2,1.76556e+06
psr_lane,excepted_endpoints,0
psr_lane,exceptions,4
psr_lane,hold_slack_ns,-0.012217
psr_lane,period_ns,8.51
psr_lane,power_mw,76.361
psr_lane,setup_slack_ns,0.027689
psr_lane,synth_cells,46043
psr_lane,timed_endpoints,28660
psr_lane,wire_length_um,3.14949e+06
