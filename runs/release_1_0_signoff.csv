# Written by signoff run signoff/island_cwb.toml --record on the fourth full pass (release 1.0, commit 5fcd899); kept unchanged as release 1.0's record
name,figure,value
island_cwb,bench_background_fetches,102
island_cwb,bench_lookup_cycles,4
island_cwb,bench_lookup_stream_halves_updates_per_kcycle,1000
island_cwb,bench_lookup_stream_mixed_updates_per_kcycle,1000
island_cwb,bench_lookup_stream_most_lines_held,3
island_cwb,bench_lookup_stream_split_updates_per_kcycle,1000
island_cwb,bench_lookup_stream_updates_per_kcycle,1000
island_cwb,bench_lookup_wait_cycles,1
island_cwb,bench_partial_sequential_fetches,0
island_cwb,bench_sequential_fetches,0
island_cwb,bench_stall_sequential_fetches,0
island_cwb,bench_updates_per_kcycle,1000
island_cwb,bench_watermark_updates_per_kcycle,1000
island_cwb,cell_area_um2,7642.52
island_cwb,core_area_um2,18446.6
island_cwb,die_area_um2,19623.1
island_cwb,excepted_endpoints,8
island_cwb,exceptions,8
island_cwb,hold_slack_ns,0.0053
island_cwb,max_delays_ns,2.814
island_cwb,period_ns,0.938
island_cwb,power_mw,85.8655
island_cwb,setup_slack_ns,0.003086
island_cwb,synth_cells,43289
island_cwb,timed_endpoints,40828
island_cwb,wire_length_um,408182
