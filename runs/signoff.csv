name,figure,value
diaspore_spmm,bench_chunks_per_kcycle,1000
diaspore_spmm,bench_close_latency_max,35
diaspore_spmm,bench_cycles,2998
diaspore_spmm,bench_load_stall_max,256
diaspore_spmm,bench_pass_end_latency_max,37
diaspore_spmm,bench_row_latency_max,36
diaspore_spmm,bench_stream_end_ns,2806
diaspore_spmm,bench_stream_start_ns,304
diaspore_spmm,cell_area_um2,9776.24
diaspore_spmm,core_area_um2,22062.6
diaspore_spmm,die_area_um2,23793.2
diaspore_spmm,excepted_endpoints,0
diaspore_spmm,exceptions,2
diaspore_spmm,hold_slack_ns,0.007023
diaspore_spmm,period_ns,1
diaspore_spmm,power_mw,95.2672
diaspore_spmm,setup_slack_ns,0.041851
diaspore_spmm,synth_cells,56914
diaspore_spmm,timed_endpoints,56380
diaspore_spmm,wire_length_um,278321
diaspore_spmm_1200,bench_chunks_per_kcycle,1000
diaspore_spmm_1200,bench_close_latency_max,35
diaspore_spmm_1200,bench_cycles,3010
diaspore_spmm_1200,bench_load_stall_max,256
diaspore_spmm_1200,bench_pass_end_latency_max,37
diaspore_spmm_1200,bench_row_latency_max,36
diaspore_spmm_1200,bench_stream_end_ns,2343
diaspore_spmm_1200,bench_stream_start_ns,259
diaspore_spmm_1200,cell_area_um2,10161.3
diaspore_spmm_1200,core_area_um2,22062.6
diaspore_spmm_1200,die_area_um2,23793.2
diaspore_spmm_1200,excepted_endpoints,0
diaspore_spmm_1200,exceptions,2
diaspore_spmm_1200,hold_slack_ns,0.008083
diaspore_spmm_1200,period_ns,0.833
diaspore_spmm_1200,power_mw,115.326
diaspore_spmm_1200,setup_slack_ns,0.029484
diaspore_spmm_1200,synth_cells,58560
diaspore_spmm_1200,timed_endpoints,56708
diaspore_spmm_1200,wire_length_um,293655
diaspore_spmm_compact,bench_chunks_per_kcycle,1000
diaspore_spmm_compact,bench_close_latency_max,35
diaspore_spmm_compact,bench_cycles,3010
diaspore_spmm_compact,bench_load_stall_max,256
diaspore_spmm_compact,bench_pass_end_latency_max,37
diaspore_spmm_compact,bench_row_latency_max,36
diaspore_spmm_compact,bench_stream_end_ns,2813
diaspore_spmm_compact,bench_stream_start_ns,311
diaspore_spmm_compact,cell_area_um2,10377.6
diaspore_spmm_compact,core_area_um2,19744.8
diaspore_spmm_compact,die_area_um2,21383.6
diaspore_spmm_compact,excepted_endpoints,0
diaspore_spmm_compact,exceptions,2
diaspore_spmm_compact,hold_slack_ns,0.007905
diaspore_spmm_compact,period_ns,1
diaspore_spmm_compact,power_mw,80.1382
diaspore_spmm_compact,setup_slack_ns,0.042414
diaspore_spmm_compact,synth_cells,57617
diaspore_spmm_compact,timed_endpoints,58972
diaspore_spmm_compact,wire_length_um,291281
diaspore_spmm_eco1,bench_chunks_per_kcycle,1000
diaspore_spmm_eco1,bench_close_latency_max,35
diaspore_spmm_eco1,bench_cycles,3004
diaspore_spmm_eco1,bench_load_stall_max,256
diaspore_spmm_eco1,bench_pass_end_latency_max,37
diaspore_spmm_eco1,bench_row_latency_max,36
diaspore_spmm_eco1,bench_stream_end_ns,2806
diaspore_spmm_eco1,bench_stream_start_ns,304
diaspore_spmm_eco1,cell_area_um2,9871.02
diaspore_spmm_eco1,core_area_um2,22062.6
diaspore_spmm_eco1,die_area_um2,23793.2
diaspore_spmm_eco1,excepted_endpoints,0
diaspore_spmm_eco1,exceptions,2
diaspore_spmm_eco1,hold_slack_ns,0.003818
diaspore_spmm_eco1,period_ns,1
diaspore_spmm_eco1,power_mw,95.4642
diaspore_spmm_eco1,setup_slack_ns,0.042032
diaspore_spmm_eco1,synth_cells,56300
diaspore_spmm_eco1,timed_endpoints,56708
diaspore_spmm_eco1,wire_length_um,298950
diaspore_spmm_eco2,bench_chunks_per_kcycle,1000
diaspore_spmm_eco2,bench_close_latency_max,35
diaspore_spmm_eco2,bench_cycles,3010
diaspore_spmm_eco2,bench_load_stall_max,256
diaspore_spmm_eco2,bench_pass_end_latency_max,37
diaspore_spmm_eco2,bench_row_latency_max,36
diaspore_spmm_eco2,bench_stream_end_ns,2813
diaspore_spmm_eco2,bench_stream_start_ns,311
diaspore_spmm_eco2,cell_area_um2,10019.7
diaspore_spmm_eco2,core_area_um2,22062.6
diaspore_spmm_eco2,die_area_um2,23793.2
diaspore_spmm_eco2,excepted_endpoints,0
diaspore_spmm_eco2,exceptions,2
diaspore_spmm_eco2,hold_slack_ns,0.003809
diaspore_spmm_eco2,period_ns,1
diaspore_spmm_eco2,power_mw,95.4694
diaspore_spmm_eco2,setup_slack_ns,0.041981
diaspore_spmm_eco2,synth_cells,56379
diaspore_spmm_eco2,timed_endpoints,56708
diaspore_spmm_eco2,wire_length_um,300056
diaspore_spmm_eco3,bench_chunks_per_kcycle,1000
diaspore_spmm_eco3,bench_close_latency_max,35
diaspore_spmm_eco3,bench_cycles,3010
diaspore_spmm_eco3,bench_load_stall_max,256
diaspore_spmm_eco3,bench_pass_end_latency_max,37
diaspore_spmm_eco3,bench_row_latency_max,36
diaspore_spmm_eco3,bench_stream_end_ns,2813
diaspore_spmm_eco3,bench_stream_start_ns,311
diaspore_spmm_eco3,cell_area_um2,10401.3
diaspore_spmm_eco3,core_area_um2,19744.8
diaspore_spmm_eco3,die_area_um2,21383.6
diaspore_spmm_eco3,excepted_endpoints,0
diaspore_spmm_eco3,exceptions,2
diaspore_spmm_eco3,hold_slack_ns,0.007894
diaspore_spmm_eco3,period_ns,1
diaspore_spmm_eco3,power_mw,79.9648
diaspore_spmm_eco3,setup_slack_ns,0.03729
diaspore_spmm_eco3,synth_cells,58192
diaspore_spmm_eco3,timed_endpoints,58972
diaspore_spmm_eco3,wire_length_um,290670
diaspore_spmm_eco3_lane1,bench_chunks_per_kcycle,1000
diaspore_spmm_eco3_lane1,bench_close_latency_max,35
diaspore_spmm_eco3_lane1,bench_cycles,3010
diaspore_spmm_eco3_lane1,bench_load_stall_max,256
diaspore_spmm_eco3_lane1,bench_pass_end_latency_max,36
diaspore_spmm_eco3_lane1,bench_row_latency_max,36
diaspore_spmm_eco3_lane1,bench_stream_end_ns,2813
diaspore_spmm_eco3_lane1,bench_stream_start_ns,311
diaspore_spmm_eco3_lane1,cell_area_um2,5806.73
diaspore_spmm_eco3_lane1,core_area_um2,12774.4
diaspore_spmm_eco3_lane1,die_area_um2,14098.3
diaspore_spmm_eco3_lane1,excepted_endpoints,0
diaspore_spmm_eco3_lane1,exceptions,2
diaspore_spmm_eco3_lane1,hold_slack_ns,0.007416
diaspore_spmm_eco3_lane1,period_ns,1
diaspore_spmm_eco3_lane1,power_mw,67.5156
diaspore_spmm_eco3_lane1,setup_slack_ns,0.043618
diaspore_spmm_eco3_lane1,synth_cells,31811
diaspore_spmm_eco3_lane1,timed_endpoints,34706
diaspore_spmm_eco3_lane1,wire_length_um,154525
diaspore_spmm_lane1,bench_chunks_per_kcycle,1000
diaspore_spmm_lane1,bench_close_latency_max,35
diaspore_spmm_lane1,bench_cycles,3010
diaspore_spmm_lane1,bench_load_stall_max,256
diaspore_spmm_lane1,bench_pass_end_latency_max,36
diaspore_spmm_lane1,bench_row_latency_max,36
diaspore_spmm_lane1,bench_stream_end_ns,2813
diaspore_spmm_lane1,bench_stream_start_ns,311
diaspore_spmm_lane1,cell_area_um2,5812.9
diaspore_spmm_lane1,core_area_um2,12774.4
diaspore_spmm_lane1,die_area_um2,14098.3
diaspore_spmm_lane1,excepted_endpoints,0
diaspore_spmm_lane1,exceptions,2
diaspore_spmm_lane1,hold_slack_ns,0.007096
diaspore_spmm_lane1,period_ns,1
diaspore_spmm_lane1,power_mw,67.5085
diaspore_spmm_lane1,setup_slack_ns,0.055288
diaspore_spmm_lane1,synth_cells,31804
diaspore_spmm_lane1,timed_endpoints,34706
diaspore_spmm_lane1,wire_length_um,156018
diaspore_spmm_low_power,bench_chunks_per_kcycle,1000
diaspore_spmm_low_power,bench_close_latency_max,35
diaspore_spmm_low_power,bench_cycles,3010
diaspore_spmm_low_power,bench_load_stall_max,256
diaspore_spmm_low_power,bench_pass_end_latency_max,37
diaspore_spmm_low_power,bench_row_latency_max,36
diaspore_spmm_low_power,bench_stream_end_ns,2813
diaspore_spmm_low_power,bench_stream_start_ns,311
diaspore_spmm_low_power,cell_area_um2,10312.2
diaspore_spmm_low_power,core_area_um2,22062.6
diaspore_spmm_low_power,die_area_um2,23793.2
diaspore_spmm_low_power,excepted_endpoints,0
diaspore_spmm_low_power,exceptions,2
diaspore_spmm_low_power,hold_slack_ns,0.007152
diaspore_spmm_low_power,period_ns,1
diaspore_spmm_low_power,power_mw,80.113
diaspore_spmm_low_power,setup_slack_ns,0.035465
diaspore_spmm_low_power,synth_cells,57617
diaspore_spmm_low_power,timed_endpoints,58972
diaspore_spmm_low_power,wire_length_um,295545
diaspore_spmm_spares,bench_chunks_per_kcycle,1000
diaspore_spmm_spares,bench_close_latency_max,35
diaspore_spmm_spares,bench_cycles,3004
diaspore_spmm_spares,bench_load_stall_max,256
diaspore_spmm_spares,bench_pass_end_latency_max,37
diaspore_spmm_spares,bench_row_latency_max,36
diaspore_spmm_spares,bench_stream_end_ns,2806
diaspore_spmm_spares,bench_stream_start_ns,304
diaspore_spmm_spares,cell_area_um2,10019.7
diaspore_spmm_spares,core_area_um2,22062.6
diaspore_spmm_spares,die_area_um2,23793.2
diaspore_spmm_spares,excepted_endpoints,0
diaspore_spmm_spares,exceptions,2
diaspore_spmm_spares,hold_slack_ns,0.003809
diaspore_spmm_spares,period_ns,1
diaspore_spmm_spares,power_mw,95.4685
diaspore_spmm_spares,setup_slack_ns,0.041981
diaspore_spmm_spares,synth_cells,56300
diaspore_spmm_spares,timed_endpoints,56708
diaspore_spmm_spares,wire_length_um,299901
