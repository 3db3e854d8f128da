name,figure,value
nardoo_mcb,bench_backlog_1500_all_engines_bytes_per_cycle,13.14
nardoo_mcb,bench_backlog_1500_one_engine_bytes_per_cycle,15.622
nardoo_mcb,bench_backlog_65_all_engines_bytes_per_cycle,7.3
nardoo_mcb,bench_backlog_65_one_engine_bytes_per_cycle,15.595
nardoo_mcb,bench_backlog_9216_all_engines_bytes_per_cycle,16
nardoo_mcb,bench_block_bytes_per_cycle,64.424
nardoo_mcb,bench_cycles,43529
nardoo_mcb,bench_engine_bytes_per_cycle,15.915
nardoo_mcb,bench_first_byte_latency_cycles,11
nardoo_mcb,bench_frame_start_idle_beats,0
nardoo_mcb,bench_ingress_bytes_per_cycle,61.506
nardoo_mcb,bench_small_frames_bytes_per_cycle,13.6
nardoo_mcb,cell_area_um2,15939.8
nardoo_mcb,core_area_um2,34463.3
nardoo_mcb,die_area_um2,36102.3
nardoo_mcb,excepted_endpoints,340
nardoo_mcb,exceptions,14
nardoo_mcb,hold_slack_ns,0.006716
nardoo_mcb,max_delays_ns,10.7111
nardoo_mcb,period_ns,0.711112
nardoo_mcb,power_mw,84.2891
nardoo_mcb,setup_slack_ns,0.044956
nardoo_mcb,synth_cells,85843
nardoo_mcb,timed_endpoints,84406
nardoo_mcb,wire_length_um,932845
nardoo_mcb_1g5,bench_backlog_1500_all_engines_bytes_per_cycle,13.14
nardoo_mcb_1g5,bench_backlog_1500_one_engine_bytes_per_cycle,15.622
nardoo_mcb_1g5,bench_backlog_65_all_engines_bytes_per_cycle,7.3
nardoo_mcb_1g5,bench_backlog_65_one_engine_bytes_per_cycle,15.595
nardoo_mcb_1g5,bench_backlog_9216_all_engines_bytes_per_cycle,16
nardoo_mcb_1g5,bench_block_bytes_per_cycle,64.424
nardoo_mcb_1g5,bench_cycles,43529
nardoo_mcb_1g5,bench_engine_bytes_per_cycle,15.915
nardoo_mcb_1g5,bench_first_byte_latency_cycles,11
nardoo_mcb_1g5,bench_frame_start_idle_beats,0
nardoo_mcb_1g5,bench_ingress_bytes_per_cycle,61.506
nardoo_mcb_1g5,bench_small_frames_bytes_per_cycle,13.6
nardoo_mcb_1g5,cell_area_um2,15912.1
nardoo_mcb_1g5,core_area_um2,34463.3
nardoo_mcb_1g5,die_area_um2,36102.3
nardoo_mcb_1g5,excepted_endpoints,340
nardoo_mcb_1g5,exceptions,14
nardoo_mcb_1g5,hold_slack_ns,0.009704
nardoo_mcb_1g5,max_delays_ns,10.6667
nardoo_mcb_1g5,period_ns,0.666666
nardoo_mcb_1g5,power_mw,73.768
nardoo_mcb_1g5,setup_slack_ns,0.017376
nardoo_mcb_1g5,synth_cells,81150
nardoo_mcb_1g5,timed_endpoints,87450
nardoo_mcb_1g5,wire_length_um,946859
nardoo_mcb_e2,bench_backlog_1500_all_engines_bytes_per_cycle,15.999
nardoo_mcb_e2,bench_backlog_1500_one_engine_bytes_per_cycle,15.622
nardoo_mcb_e2,bench_backlog_65_all_engines_bytes_per_cycle,16
nardoo_mcb_e2,bench_backlog_65_one_engine_bytes_per_cycle,15.595
nardoo_mcb_e2,bench_backlog_9216_all_engines_bytes_per_cycle,16
nardoo_mcb_e2,bench_block_bytes_per_cycle,32
nardoo_mcb_e2,bench_cycles,48150
nardoo_mcb_e2,bench_engine_bytes_per_cycle,15.998
nardoo_mcb_e2,bench_first_byte_latency_cycles,11
nardoo_mcb_e2,bench_frame_start_idle_beats,0
nardoo_mcb_e2,bench_ingress_bytes_per_cycle,31.648
nardoo_mcb_e2,bench_small_frames_bytes_per_cycle,15.938
nardoo_mcb_e2,cell_area_um2,9059.81
nardoo_mcb_e2,core_area_um2,23152.3
nardoo_mcb_e2,die_area_um2,24499.3
nardoo_mcb_e2,excepted_endpoints,340
nardoo_mcb_e2,exceptions,14
nardoo_mcb_e2,hold_slack_ns,0.009584
nardoo_mcb_e2,max_delays_ns,10.7111
nardoo_mcb_e2,period_ns,0.711112
nardoo_mcb_e2,power_mw,45.3948
nardoo_mcb_e2,setup_slack_ns,0.032036
nardoo_mcb_e2,synth_cells,43924
nardoo_mcb_e2,timed_endpoints,57372
nardoo_mcb_e2,wire_length_um,574578
nardoo_mcb_eco1,bench_backlog_1500_all_engines_bytes_per_cycle,13.14
nardoo_mcb_eco1,bench_backlog_1500_one_engine_bytes_per_cycle,15.622
nardoo_mcb_eco1,bench_backlog_65_all_engines_bytes_per_cycle,7.3
nardoo_mcb_eco1,bench_backlog_65_one_engine_bytes_per_cycle,15.595
nardoo_mcb_eco1,bench_backlog_9216_all_engines_bytes_per_cycle,16
nardoo_mcb_eco1,bench_block_bytes_per_cycle,64.424
nardoo_mcb_eco1,bench_cycles,43529
nardoo_mcb_eco1,bench_engine_bytes_per_cycle,15.915
nardoo_mcb_eco1,bench_first_byte_latency_cycles,11
nardoo_mcb_eco1,bench_frame_start_idle_beats,0
nardoo_mcb_eco1,bench_ingress_bytes_per_cycle,61.506
nardoo_mcb_eco1,bench_small_frames_bytes_per_cycle,13.6
nardoo_mcb_eco1,cell_area_um2,15939.8
nardoo_mcb_eco1,core_area_um2,34463.3
nardoo_mcb_eco1,die_area_um2,36102.3
nardoo_mcb_eco1,excepted_endpoints,340
nardoo_mcb_eco1,exceptions,14
nardoo_mcb_eco1,hold_slack_ns,0.006716
nardoo_mcb_eco1,max_delays_ns,10.7111
nardoo_mcb_eco1,period_ns,0.711112
nardoo_mcb_eco1,power_mw,84.2897
nardoo_mcb_eco1,setup_slack_ns,0.044956
nardoo_mcb_eco1,synth_cells,85213
nardoo_mcb_eco1,timed_endpoints,84406
nardoo_mcb_eco1,wire_length_um,933103
nardoo_mcb_r13,bench_backlog_1500_all_engines_bytes_per_cycle,13.14
nardoo_mcb_r13,bench_backlog_1500_one_engine_bytes_per_cycle,15.622
nardoo_mcb_r13,bench_backlog_65_all_engines_bytes_per_cycle,7.3
nardoo_mcb_r13,bench_backlog_65_one_engine_bytes_per_cycle,15.595
nardoo_mcb_r13,bench_backlog_9216_all_engines_bytes_per_cycle,16
nardoo_mcb_r13,bench_block_bytes_per_cycle,64.424
nardoo_mcb_r13,bench_cycles,43529
nardoo_mcb_r13,bench_engine_bytes_per_cycle,15.915
nardoo_mcb_r13,bench_first_byte_latency_cycles,11
nardoo_mcb_r13,bench_frame_start_idle_beats,0
nardoo_mcb_r13,bench_ingress_bytes_per_cycle,61.506
nardoo_mcb_r13,bench_small_frames_bytes_per_cycle,13.6
nardoo_mcb_r13,cell_area_um2,16529.7
nardoo_mcb_r13,core_area_um2,34463.3
nardoo_mcb_r13,die_area_um2,36102.3
nardoo_mcb_r13,excepted_endpoints,340
nardoo_mcb_r13,exceptions,14
nardoo_mcb_r13,hold_slack_ns,0.010357
nardoo_mcb_r13,max_delays_ns,10.7111
nardoo_mcb_r13,period_ns,0.711112
nardoo_mcb_r13,power_mw,75.4148
nardoo_mcb_r13,setup_slack_ns,0.018784
nardoo_mcb_r13,synth_cells,79701
nardoo_mcb_r13,timed_endpoints,86982
nardoo_mcb_r13,wire_length_um,926040
