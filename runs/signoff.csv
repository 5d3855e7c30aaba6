name,figure,value
mru,bench_cycles,2120
mru,bench_first_beat_latency_cycles,9
mru,bench_resolve_cycles_per_line,4
mru,bench_save_cycles_per_line,4
mru,cell_area_um2,710.236
mru,core_area_um2,35299.7
mru,die_area_um2,36017.6
mru,excepted_endpoints,72
mru,exceptions,8
mru,hold_slack_ns,0.014416
mru,max_delays_ns,0.8
mru,period_ns,0.909
mru,power_mw,116.995
mru,setup_slack_ns,0.023351
mru,synth_cells,1216
mru,timed_endpoints,16578
mru,wire_length_um,93238.2
mru_b0,bench_cycles,2120
mru_b0,bench_first_beat_latency_cycles,9
mru_b0,bench_resolve_cycles_per_line,4
mru_b0,bench_save_cycles_per_line,4
mru_b0,cell_area_um2,710.819
mru_b0,core_area_um2,35299.7
mru_b0,die_area_um2,36017.6
mru_b0,excepted_endpoints,72
mru_b0,exceptions,8
mru_b0,hold_slack_ns,0.009416
mru_b0,max_delays_ns,0.8
mru_b0,period_ns,0.909
mru_b0,power_mw,117.037
mru_b0,setup_slack_ns,0.023351
mru_b0,synth_cells,1216
mru_b0,timed_endpoints,16578
mru_b0,wire_length_um,93247.4
mru_slice,bench_cycles,2120
mru_slice,bench_first_beat_latency_cycles,9
mru_slice,bench_resolve_cycles_per_line,4
mru_slice,bench_save_cycles_per_line,4
mru_slice,cell_area_um2,2702.08
mru_slice,core_area_um2,5405.33
mru_slice,die_area_um2,5633.56
mru_slice,excepted_endpoints,0
mru_slice,exceptions,2
mru_slice,hold_slack_ns,0.007958
mru_slice,period_ns,0.909
mru_slice,power_mw,21.9939
mru_slice,setup_slack_ns,0.045558
mru_slice,synth_cells,11863
mru_slice,timed_endpoints,15934
mru_slice,wire_length_um,116684
mru_slice_b0,bench_cycles,2120
mru_slice_b0,bench_first_beat_latency_cycles,9
mru_slice_b0,bench_resolve_cycles_per_line,4
mru_slice_b0,bench_save_cycles_per_line,4
mru_slice_b0,cell_area_um2,2705.11
mru_slice_b0,core_area_um2,5405.33
mru_slice_b0,die_area_um2,5633.56
mru_slice_b0,excepted_endpoints,0
mru_slice_b0,exceptions,2
mru_slice_b0,hold_slack_ns,0.005589
mru_slice_b0,period_ns,0.909
mru_slice_b0,power_mw,22.0026
mru_slice_b0,setup_slack_ns,0.045558
mru_slice_b0,synth_cells,11863
mru_slice_b0,timed_endpoints,15934
mru_slice_b0,wire_length_um,116722
mru_writeback,bench_cycles,2120
mru_writeback,bench_first_beat_latency_cycles,9
mru_writeback,bench_resolve_cycles_per_line,4
mru_writeback,bench_save_cycles_per_line,4
mru_writeback,cell_area_um2,2054.29
mru_writeback,core_area_um2,4818.4
mru_writeback,die_area_um2,5323.01
mru_writeback,excepted_endpoints,0
mru_writeback,exceptions,2
mru_writeback,hold_slack_ns,0.006498
mru_writeback,period_ns,0.909
mru_writeback,power_mw,23.6952
mru_writeback,setup_slack_ns,0.099548
mru_writeback,synth_cells,7479
mru_writeback,timed_endpoints,17920
mru_writeback,wire_length_um,128679
mru_writeback_b0,bench_cycles,2120
mru_writeback_b0,bench_first_beat_latency_cycles,9
mru_writeback_b0,bench_resolve_cycles_per_line,4
mru_writeback_b0,bench_save_cycles_per_line,4
mru_writeback_b0,cell_area_um2,2057.37
mru_writeback_b0,core_area_um2,4818.4
mru_writeback_b0,die_area_um2,5323.01
mru_writeback_b0,excepted_endpoints,0
mru_writeback_b0,exceptions,2
mru_writeback_b0,hold_slack_ns,0.006797
mru_writeback_b0,period_ns,0.909
mru_writeback_b0,power_mw,23.7008
mru_writeback_b0,setup_slack_ns,0.097675
mru_writeback_b0,synth_cells,7479
mru_writeback_b0,timed_endpoints,17920
mru_writeback_b0,wire_length_um,128746
