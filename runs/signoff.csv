name,figure,value
rfu_slice,bench_beat_rate_pct,100
rfu_slice,bench_hit_latency_cycles,7
rfu_slice,cell_area_um2,9460.89
rfu_slice,core_area_um2,20738.6
rfu_slice,die_area_um2,21366.1
rfu_slice,excepted_endpoints,36
rfu_slice,exceptions,6
rfu_slice,hold_slack_ns,0.008048
rfu_slice,max_delays_ns,0.625
rfu_slice,period_ns,0.625
rfu_slice,power_mw,125.908
rfu_slice,setup_slack_ns,0.012752
rfu_slice,synth_cells,47369
rfu_slice,timed_endpoints,65203
rfu_slice,wire_length_um,506118
rfu_slice_min_lod,bench_beat_rate_pct,100
rfu_slice_min_lod,bench_hit_latency_cycles,7
rfu_slice_min_lod,cell_area_um2,9982.81
rfu_slice_min_lod,core_area_um2,20738.6
rfu_slice_min_lod,die_area_um2,21366.1
rfu_slice_min_lod,excepted_endpoints,36
rfu_slice_min_lod,exceptions,7
rfu_slice_min_lod,hold_slack_ns,0.005213
rfu_slice_min_lod,max_delays_ns,0.6896
rfu_slice_min_lod,period_ns,0.6896
rfu_slice_min_lod,power_mw,124.051
rfu_slice_min_lod,setup_slack_ns,0.006229
rfu_slice_min_lod,synth_cells,53231
rfu_slice_min_lod,timed_endpoints,52398
rfu_slice_min_lod,wire_length_um,517109
rfu_top,bench_beat_rate_pct,100
rfu_top,bench_hit_latency_cycles,7
rfu_top,cell_area_um2,10743.1
rfu_top,core_area_um2,231752
rfu_top,die_area_um2,233887
rfu_top,excepted_endpoints,37640
rfu_top,exceptions,17
rfu_top,hold_slack_ns,0.00665
rfu_top,max_delays_ns,11.534
rfu_top,period_ns,0.625
rfu_top,power_mw,604.241
rfu_top,setup_slack_ns,0.011152
rfu_top,synth_cells,39304
rfu_top,timed_endpoints,96418
rfu_top,wire_length_um,812262
rfu_top_min_lod,bench_beat_rate_pct,100
rfu_top_min_lod,bench_hit_latency_cycles,7
rfu_top_min_lod,cell_area_um2,11027.6
rfu_top_min_lod,core_area_um2,231752
rfu_top_min_lod,die_area_um2,233887
rfu_top_min_lod,excepted_endpoints,3700
rfu_top_min_lod,exceptions,18
rfu_top_min_lod,hold_slack_ns,0.003259
rfu_top_min_lod,max_delays_ns,11.5986
rfu_top_min_lod,period_ns,0.6896
rfu_top_min_lod,power_mw,594.646
rfu_top_min_lod,setup_slack_ns,0.011615
rfu_top_min_lod,synth_cells,49719
rfu_top_min_lod,timed_endpoints,79472
rfu_top_min_lod,wire_length_um,830339
