name,figure,value
fragment_engine,bench_beat_rate_pct,100
fragment_engine,bench_frames,1061
fragment_engine,bench_held_frames,59
fragment_engine,bench_latency_cycles,15
fragment_engine,bench_mbist_cycles,5130
fragment_engine,bench_same_stream_distance_1_pairs,457
fragment_engine,bench_same_stream_distance_1_written,250
fragment_engine,bench_same_stream_distance_2_pairs,607
fragment_engine,bench_same_stream_distance_2_written,221
fragment_engine,bench_same_stream_distance_3_pairs,615
fragment_engine,bench_same_stream_distance_3_written,90
fragment_engine,bench_traffic_end_ns,20387.7
fragment_engine,bench_traffic_start_ns,17200.6
fragment_engine,cell_area_um2,9754.53
fragment_engine,core_area_um2,48809.2
fragment_engine,die_area_um2,50776
fragment_engine,excepted_endpoints,478
fragment_engine,exceptions,29
fragment_engine,hold_slack_ns,0.008578
fragment_engine,max_delays_ns,0.888
fragment_engine,period_ns,0.888
fragment_engine,power_mw,164.671
fragment_engine,setup_slack_ns,0.066326
fragment_engine,synth_cells,49450
fragment_engine,timed_endpoints,115096
fragment_engine,wire_length_um,681115
fragment_engine_1g25,bench_beat_rate_pct,100
fragment_engine_1g25,bench_frames,1140
fragment_engine_1g25,bench_held_frames,62
fragment_engine_1g25,bench_latency_cycles,15
fragment_engine_1g25,bench_mbist_cycles,5130
fragment_engine_1g25,bench_same_stream_distance_1_pairs,452
fragment_engine_1g25,bench_same_stream_distance_1_written,247
fragment_engine_1g25,bench_same_stream_distance_2_pairs,571
fragment_engine_1g25,bench_same_stream_distance_2_written,183
fragment_engine_1g25,bench_same_stream_distance_3_pairs,769
fragment_engine_1g25,bench_same_stream_distance_3_written,163
fragment_engine_1g25,bench_traffic_end_ns,18533
fragment_engine_1g25,bench_traffic_start_ns,15679.5
fragment_engine_1g25,cell_area_um2,9631.72
fragment_engine_1g25,core_area_um2,48809.2
fragment_engine_1g25,die_area_um2,50776
fragment_engine_1g25,excepted_endpoints,482
fragment_engine_1g25,exceptions,29
fragment_engine_1g25,hold_slack_ns,0.008154
fragment_engine_1g25,max_delays_ns,0.8
fragment_engine_1g25,period_ns,0.8
fragment_engine_1g25,power_mw,182.779
fragment_engine_1g25,setup_slack_ns,0.071375
fragment_engine_1g25,synth_cells,50515
fragment_engine_1g25,timed_endpoints,115099
fragment_engine_1g25,wire_length_um,689826
fragment_engine_1g25_metal,bench_beat_rate_pct,100
fragment_engine_1g25_metal,bench_frames,1140
fragment_engine_1g25_metal,bench_held_frames,62
fragment_engine_1g25_metal,bench_latency_cycles,15
fragment_engine_1g25_metal,bench_mbist_cycles,5130
fragment_engine_1g25_metal,bench_same_stream_distance_1_pairs,452
fragment_engine_1g25_metal,bench_same_stream_distance_1_written,247
fragment_engine_1g25_metal,bench_same_stream_distance_2_pairs,571
fragment_engine_1g25_metal,bench_same_stream_distance_2_written,183
fragment_engine_1g25_metal,bench_same_stream_distance_3_pairs,769
fragment_engine_1g25_metal,bench_same_stream_distance_3_written,163
fragment_engine_1g25_metal,bench_traffic_end_ns,18533
fragment_engine_1g25_metal,bench_traffic_start_ns,15679.5
fragment_engine_1g25_metal,cell_area_um2,9769.93
fragment_engine_1g25_metal,core_area_um2,48809.2
fragment_engine_1g25_metal,die_area_um2,50776
fragment_engine_1g25_metal,excepted_endpoints,490
fragment_engine_1g25_metal,exceptions,33
fragment_engine_1g25_metal,hold_slack_ns,0.008247
fragment_engine_1g25_metal,max_delays_ns,0.8
fragment_engine_1g25_metal,period_ns,0.8
fragment_engine_1g25_metal,power_mw,183.314
fragment_engine_1g25_metal,setup_slack_ns,0.052594
fragment_engine_1g25_metal,synth_cells,50624
fragment_engine_1g25_metal,timed_endpoints,115134
fragment_engine_1g25_metal,wire_length_um,693819
fragment_engine_1g25_spares,bench_beat_rate_pct,100
fragment_engine_1g25_spares,bench_frames,1140
fragment_engine_1g25_spares,bench_held_frames,62
fragment_engine_1g25_spares,bench_latency_cycles,15
fragment_engine_1g25_spares,bench_mbist_cycles,5130
fragment_engine_1g25_spares,bench_same_stream_distance_1_pairs,452
fragment_engine_1g25_spares,bench_same_stream_distance_1_written,247
fragment_engine_1g25_spares,bench_same_stream_distance_2_pairs,571
fragment_engine_1g25_spares,bench_same_stream_distance_2_written,183
fragment_engine_1g25_spares,bench_same_stream_distance_3_pairs,769
fragment_engine_1g25_spares,bench_same_stream_distance_3_written,163
fragment_engine_1g25_spares,bench_traffic_end_ns,18533
fragment_engine_1g25_spares,bench_traffic_start_ns,15679.5
fragment_engine_1g25_spares,cell_area_um2,9769.93
fragment_engine_1g25_spares,core_area_um2,48809.2
fragment_engine_1g25_spares,die_area_um2,50776
fragment_engine_1g25_spares,excepted_endpoints,482
fragment_engine_1g25_spares,exceptions,29
fragment_engine_1g25_spares,hold_slack_ns,0.008247
fragment_engine_1g25_spares,max_delays_ns,0.8
fragment_engine_1g25_spares,period_ns,0.8
fragment_engine_1g25_spares,power_mw,183.309
fragment_engine_1g25_spares,setup_slack_ns,0.052258
fragment_engine_1g25_spares,synth_cells,50515
fragment_engine_1g25_spares,timed_endpoints,115099
fragment_engine_1g25_spares,wire_length_um,691802
fragment_engine_compact,bench_beat_rate_pct,100
fragment_engine_compact,bench_frames,1061
fragment_engine_compact,bench_held_frames,55
fragment_engine_compact,bench_latency_cycles,15
fragment_engine_compact,bench_mbist_cycles,5130
fragment_engine_compact,bench_same_stream_distance_1_pairs,457
fragment_engine_compact,bench_same_stream_distance_1_written,250
fragment_engine_compact,bench_same_stream_distance_2_pairs,607
fragment_engine_compact,bench_same_stream_distance_2_written,221
fragment_engine_compact,bench_same_stream_distance_3_pairs,615
fragment_engine_compact,bench_same_stream_distance_3_written,90
fragment_engine_compact,bench_traffic_end_ns,20387.7
fragment_engine_compact,bench_traffic_start_ns,17200.6
fragment_engine_compact,cell_area_um2,9875.44
fragment_engine_compact,core_area_um2,41156.7
fragment_engine_compact,die_area_um2,42965.8
fragment_engine_compact,excepted_endpoints,486
fragment_engine_compact,exceptions,33
fragment_engine_compact,hold_slack_ns,0.006394
fragment_engine_compact,max_delays_ns,0.888
fragment_engine_compact,period_ns,0.888
fragment_engine_compact,power_mw,165.169
fragment_engine_compact,setup_slack_ns,0.063697
fragment_engine_compact,synth_cells,50024
fragment_engine_compact,timed_endpoints,115128
fragment_engine_compact,wire_length_um,778650
fragment_engine_eco,bench_beat_rate_pct,100
fragment_engine_eco,bench_frames,1061
fragment_engine_eco,bench_held_frames,59
fragment_engine_eco,bench_latency_cycles,15
fragment_engine_eco,bench_mbist_cycles,5130
fragment_engine_eco,bench_same_stream_distance_1_pairs,457
fragment_engine_eco,bench_same_stream_distance_1_written,250
fragment_engine_eco,bench_same_stream_distance_2_pairs,607
fragment_engine_eco,bench_same_stream_distance_2_written,221
fragment_engine_eco,bench_same_stream_distance_3_pairs,615
fragment_engine_eco,bench_same_stream_distance_3_written,90
fragment_engine_eco,bench_traffic_end_ns,20387.7
fragment_engine_eco,bench_traffic_start_ns,17200.6
fragment_engine_eco,cell_area_um2,9756.75
fragment_engine_eco,core_area_um2,48809.2
fragment_engine_eco,die_area_um2,50776
fragment_engine_eco,excepted_endpoints,478
fragment_engine_eco,exceptions,29
fragment_engine_eco,hold_slack_ns,0.008578
fragment_engine_eco,max_delays_ns,0.888
fragment_engine_eco,period_ns,0.888
fragment_engine_eco,power_mw,164.676
fragment_engine_eco,setup_slack_ns,0.066326
fragment_engine_eco,synth_cells,49273
fragment_engine_eco,timed_endpoints,115096
fragment_engine_eco,wire_length_um,682548
