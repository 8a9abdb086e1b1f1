name,figure,value
rfu_slice,bench_beat_rate_pct,100
rfu_slice,bench_hit_latency_cycles,7
rfu_slice,cell_area_um2,9928.82
rfu_slice,core_area_um2,20738.6
rfu_slice,die_area_um2,21366.1
rfu_slice,excepted_endpoints,36
rfu_slice,exceptions,7
rfu_slice,hold_slack_ns,0.005003
rfu_slice,max_delays_ns,0.6896
rfu_slice,period_ns,0.6896
rfu_slice,power_mw,123.941
rfu_slice,setup_slack_ns,0.007312
rfu_slice,synth_cells,53123
rfu_slice,timed_endpoints,52362
rfu_slice,wire_length_um,504906
