name,figure,value
grw,bench_bypass_beats_per_cycle,1
grw,bench_bypass_cycles,2255
grw,bench_cycles,2717
grw,bench_growing_egress_pct,100
grw,bench_header_latency_cycles,15
grw,bench_peak_end_ns,1684.5
grw,bench_peak_start_ns,1018.9
grw,bench_throughput_pct,100
grw,cell_area_um2,21041.8
grw,core_area_um2,59719.7
grw,die_area_um2,61977.8
grw,synth_cells,130448
