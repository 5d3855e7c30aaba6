name,figure,value
mru,bench_cycles,392
mru,bench_first_beat_latency_cycles,9
mru,bench_resolve_cycles_per_line,4
mru,bench_save_cycles_per_line,4
mru,cell_area_um2,697.303
mru,core_area_um2,43503.6
mru,die_area_um2,44340
mru,excepted_endpoints,72
mru,exceptions,8
mru,hold_slack_ns,0.01111
mru,max_delays_ns,0.8
mru,period_ns,0.909
mru,power_mw,108.04
mru,setup_slack_ns,0.05339
mru,synth_cells,1216
mru,timed_endpoints,16578
mru,wire_length_um,93212.6
mru_slice,bench_cycles,392
mru_slice,bench_first_beat_latency_cycles,9
mru_slice,bench_resolve_cycles_per_line,4
mru_slice,bench_save_cycles_per_line,4
mru_slice,cell_area_um2,2712.89
mru_slice,core_area_um2,5153.16
mru_slice,die_area_um2,5374.77
mru_slice,excepted_endpoints,0
mru_slice,exceptions,2
mru_slice,hold_slack_ns,0.006551
mru_slice,period_ns,0.909
mru_slice,power_mw,20.2824
mru_slice,setup_slack_ns,0.041592
mru_slice,synth_cells,11863
mru_slice,timed_endpoints,15934
mru_slice,wire_length_um,114010
mru_writeback,bench_cycles,392
mru_writeback,bench_first_beat_latency_cycles,9
mru_writeback,bench_resolve_cycles_per_line,4
mru_writeback,bench_save_cycles_per_line,4
mru_writeback,cell_area_um2,2053.55
mru_writeback,core_area_um2,4890.13
mru_writeback,die_area_um2,5540
mru_writeback,excepted_endpoints,0
mru_writeback,exceptions,2
mru_writeback,hold_slack_ns,0.011487
mru_writeback,period_ns,0.909
mru_writeback,power_mw,22.2072
mru_writeback,setup_slack_ns,0.078066
mru_writeback,synth_cells,7479
mru_writeback,timed_endpoints,17920
mru_writeback,wire_length_um,97659.4
