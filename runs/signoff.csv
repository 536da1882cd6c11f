name,figure,value
grw,bench_bypass_beats_per_cycle,1
grw,bench_bypass_cycles,2255
grw,bench_cycles,2717
grw,bench_growing_egress_pct,100
grw,bench_header_latency_cycles,15
grw,bench_peak_end_ns,1684.5
grw,bench_peak_start_ns,1018.9
grw,bench_throughput_pct,100
grw,cell_area_um2,20989.6
grw,core_area_um2,59719.7
grw,die_area_um2,61977.8
grw,excepted_endpoints,2830
grw,exceptions,39
grw,hold_slack_ns,-0.003566
grw,max_delays_ns,4.85333
grw,period_ns,0.853333
grw,power_mw,103.196
grw,setup_slack_ns,-0.149673
grw,synth_cells,130448
grw,timed_endpoints,133110
grw,wire_length_um,1.74933e+06
