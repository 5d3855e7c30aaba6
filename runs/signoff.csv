name,figure,value
mru,bench_cycles,2120
mru,bench_first_beat_latency_cycles,9
mru,bench_resolve_cycles_per_line,4
mru,bench_save_cycles_per_line,4
mru,cell_area_um2,711.65
mru,core_area_um2,35299.7
mru,die_area_um2,36017.6
mru,excepted_endpoints,72
mru,exceptions,8
mru,hold_slack_ns,0.015899
mru,max_delays_ns,0.8
mru,period_ns,0.909
mru,power_mw,117.089
mru,setup_slack_ns,0.015187
mru,synth_cells,1228
mru,timed_endpoints,16578
mru,wire_length_um,91712.8
mru_1200,bench_cycles,2120
mru_1200,bench_first_beat_latency_cycles,9
mru_1200,bench_resolve_cycles_per_line,4
mru_1200,bench_save_cycles_per_line,4
mru_1200,cell_area_um2,829.675
mru_1200,core_area_um2,35299.7
mru_1200,die_area_um2,36017.6
mru_1200,excepted_endpoints,72
mru_1200,exceptions,8
mru_1200,hold_slack_ns,0.00999
mru_1200,max_delays_ns,0.733
mru_1200,period_ns,0.833
mru_1200,power_mw,132.676
mru_1200,setup_slack_ns,0.014406
mru_1200,synth_cells,1215
mru_1200,timed_endpoints,16578
mru_1200,wire_length_um,91034.5
mru_1200_meco,bench_cycles,2120
mru_1200_meco,bench_first_beat_latency_cycles,9
mru_1200_meco,bench_resolve_cycles_per_line,4
mru_1200_meco,bench_save_cycles_per_line,4
mru_1200_meco,cell_area_um2,829.675
mru_1200_meco,core_area_um2,35299.7
mru_1200_meco,die_area_um2,36017.6
mru_1200_meco,excepted_endpoints,72
mru_1200_meco,exceptions,8
mru_1200_meco,hold_slack_ns,0.00999
mru_1200_meco,max_delays_ns,0.733
mru_1200_meco,period_ns,0.833
mru_1200_meco,power_mw,132.711
mru_1200_meco,setup_slack_ns,0.014406
mru_1200_meco,synth_cells,1215
mru_1200_meco,timed_endpoints,16578
mru_1200_meco,wire_length_um,91034.5
mru_b0,bench_cycles,2120
mru_b0,bench_first_beat_latency_cycles,9
mru_b0,bench_resolve_cycles_per_line,4
mru_b0,bench_save_cycles_per_line,4
mru_b0,cell_area_um2,712.116
mru_b0,core_area_um2,35299.7
mru_b0,die_area_um2,36017.6
mru_b0,excepted_endpoints,72
mru_b0,exceptions,8
mru_b0,hold_slack_ns,0.010894
mru_b0,max_delays_ns,0.8
mru_b0,period_ns,0.909
mru_b0,power_mw,117.129
mru_b0,setup_slack_ns,0.015187
mru_b0,synth_cells,1228
mru_b0,timed_endpoints,16578
mru_b0,wire_length_um,91717.9
mru_l2,bench_cycles,3144
mru_l2,bench_first_beat_latency_cycles,13
mru_l2,bench_resolve_cycles_per_line,8
mru_l2,bench_save_cycles_per_line,4
mru_l2,cell_area_um2,809.729
mru_l2,core_area_um2,32101.7
mru_l2,die_area_um2,32798.6
mru_l2,excepted_endpoints,72
mru_l2,exceptions,8
mru_l2,hold_slack_ns,0.008351
mru_l2,max_delays_ns,0.8
mru_l2,period_ns,0.909
mru_l2,power_mw,105.094
mru_l2,setup_slack_ns,0.034014
mru_l2,synth_cells,1223
mru_l2,timed_endpoints,16578
mru_l2,wire_length_um,87374.8
mru_slice,bench_cycles,2120
mru_slice,bench_first_beat_latency_cycles,9
mru_slice,bench_resolve_cycles_per_line,4
mru_slice,bench_save_cycles_per_line,4
mru_slice,cell_area_um2,2707.67
mru_slice,core_area_um2,5405.33
mru_slice,die_area_um2,5633.56
mru_slice,excepted_endpoints,0
mru_slice,exceptions,2
mru_slice,hold_slack_ns,0.008277
mru_slice,period_ns,0.909
mru_slice,power_mw,22.0867
mru_slice,setup_slack_ns,0.035619
mru_slice,synth_cells,11832
mru_slice,timed_endpoints,15934
mru_slice,wire_length_um,119399
mru_slice_1200,bench_cycles,2120
mru_slice_1200,bench_first_beat_latency_cycles,9
mru_slice_1200,bench_resolve_cycles_per_line,4
mru_slice_1200,bench_save_cycles_per_line,4
mru_slice_1200,cell_area_um2,2963.85
mru_slice_1200,core_area_um2,5405.33
mru_slice_1200,die_area_um2,5633.56
mru_slice_1200,excepted_endpoints,0
mru_slice_1200,exceptions,2
mru_slice_1200,hold_slack_ns,0.006625
mru_slice_1200,period_ns,0.833
mru_slice_1200,power_mw,25.0991
mru_slice_1200,setup_slack_ns,0.026934
mru_slice_1200,synth_cells,11834
mru_slice_1200,timed_endpoints,16026
mru_slice_1200,wire_length_um,124648
mru_slice_1200_meco,bench_cycles,2120
mru_slice_1200_meco,bench_first_beat_latency_cycles,9
mru_slice_1200_meco,bench_resolve_cycles_per_line,4
mru_slice_1200_meco,bench_save_cycles_per_line,4
mru_slice_1200_meco,cell_area_um2,2963.85
mru_slice_1200_meco,core_area_um2,5405.33
mru_slice_1200_meco,die_area_um2,5633.56
mru_slice_1200_meco,excepted_endpoints,0
mru_slice_1200_meco,exceptions,2
mru_slice_1200_meco,hold_slack_ns,0.006625
mru_slice_1200_meco,period_ns,0.833
mru_slice_1200_meco,power_mw,25.1066
mru_slice_1200_meco,setup_slack_ns,0.026935
mru_slice_1200_meco,synth_cells,11812
mru_slice_1200_meco,timed_endpoints,16028
mru_slice_1200_meco,wire_length_um,124827
mru_slice_b0,bench_cycles,2120
mru_slice_b0,bench_first_beat_latency_cycles,9
mru_slice_b0,bench_resolve_cycles_per_line,4
mru_slice_b0,bench_save_cycles_per_line,4
mru_slice_b0,cell_area_um2,2709.72
mru_slice_b0,core_area_um2,5405.33
mru_slice_b0,die_area_um2,5633.56
mru_slice_b0,excepted_endpoints,0
mru_slice_b0,exceptions,2
mru_slice_b0,hold_slack_ns,0.006327
mru_slice_b0,period_ns,0.909
mru_slice_b0,power_mw,22.0919
mru_slice_b0,setup_slack_ns,0.035616
mru_slice_b0,synth_cells,11832
mru_slice_b0,timed_endpoints,15934
mru_slice_b0,wire_length_um,119424
mru_slice_l2,bench_cycles,3144
mru_slice_l2,bench_first_beat_latency_cycles,13
mru_slice_l2,bench_resolve_cycles_per_line,8
mru_slice_l2,bench_save_cycles_per_line,4
mru_slice_l2,cell_area_um2,2463.03
mru_slice_l2,core_area_um2,4684.44
mru_slice_l2,die_area_um2,4897.01
mru_slice_l2,excepted_endpoints,0
mru_slice_l2,exceptions,2
mru_slice_l2,hold_slack_ns,0.007263
mru_slice_l2,period_ns,0.909
mru_slice_l2,power_mw,19.3576
mru_slice_l2,setup_slack_ns,0.042328
mru_slice_l2,synth_cells,9110
mru_slice_l2,timed_endpoints,13486
mru_slice_l2,wire_length_um,103166
mru_writeback,bench_cycles,2120
mru_writeback,bench_first_beat_latency_cycles,9
mru_writeback,bench_resolve_cycles_per_line,4
mru_writeback,bench_save_cycles_per_line,4
mru_writeback,cell_area_um2,2014.78
mru_writeback,core_area_um2,4818.4
mru_writeback,die_area_um2,5323.01
mru_writeback,excepted_endpoints,0
mru_writeback,exceptions,2
mru_writeback,hold_slack_ns,0.005172
mru_writeback,period_ns,0.909
mru_writeback,power_mw,23.5174
mru_writeback,setup_slack_ns,0.127123
mru_writeback,synth_cells,7479
mru_writeback,timed_endpoints,17920
mru_writeback,wire_length_um,128748
mru_writeback_1200,bench_cycles,2120
mru_writeback_1200,bench_first_beat_latency_cycles,9
mru_writeback_1200,bench_resolve_cycles_per_line,4
mru_writeback_1200,bench_save_cycles_per_line,4
mru_writeback_1200,cell_area_um2,2267.88
mru_writeback_1200,core_area_um2,4818.4
mru_writeback_1200,die_area_um2,5323.01
mru_writeback_1200,excepted_endpoints,0
mru_writeback_1200,exceptions,2
mru_writeback_1200,hold_slack_ns,0.006937
mru_writeback_1200,period_ns,0.833
mru_writeback_1200,power_mw,25.9442
mru_writeback_1200,setup_slack_ns,0.008475
mru_writeback_1200,synth_cells,7468
mru_writeback_1200,timed_endpoints,18016
mru_writeback_1200,wire_length_um,134639
mru_writeback_1200_meco,bench_cycles,2120
mru_writeback_1200_meco,bench_first_beat_latency_cycles,9
mru_writeback_1200_meco,bench_resolve_cycles_per_line,4
mru_writeback_1200_meco,bench_save_cycles_per_line,4
mru_writeback_1200_meco,cell_area_um2,2267.88
mru_writeback_1200_meco,core_area_um2,4818.4
mru_writeback_1200_meco,die_area_um2,5323.01
mru_writeback_1200_meco,excepted_endpoints,0
mru_writeback_1200_meco,exceptions,2
mru_writeback_1200_meco,hold_slack_ns,0.006936
mru_writeback_1200_meco,period_ns,0.833
mru_writeback_1200_meco,power_mw,25.9501
mru_writeback_1200_meco,setup_slack_ns,0.00764
mru_writeback_1200_meco,synth_cells,7459
mru_writeback_1200_meco,timed_endpoints,18018
mru_writeback_1200_meco,wire_length_um,134890
mru_writeback_b0,bench_cycles,2120
mru_writeback_b0,bench_first_beat_latency_cycles,9
mru_writeback_b0,bench_resolve_cycles_per_line,4
mru_writeback_b0,bench_save_cycles_per_line,4
mru_writeback_b0,cell_area_um2,2026.15
mru_writeback_b0,core_area_um2,4818.4
mru_writeback_b0,die_area_um2,5323.01
mru_writeback_b0,excepted_endpoints,0
mru_writeback_b0,exceptions,2
mru_writeback_b0,hold_slack_ns,0.005198
mru_writeback_b0,period_ns,0.909
mru_writeback_b0,power_mw,23.5355
mru_writeback_b0,setup_slack_ns,0.127087
mru_writeback_b0,synth_cells,7479
mru_writeback_b0,timed_endpoints,17920
mru_writeback_b0,wire_length_um,129005
