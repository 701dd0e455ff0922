name,figure,value
island_cwb,bench_background_fetches,115
island_cwb,bench_full_line_fetches,0
island_cwb,bench_lookup_cycles,4
island_cwb,bench_lookup_stream_checked_burst_edges,230
island_cwb,bench_lookup_stream_checked_updates_per_kcycle,1000
island_cwb,bench_lookup_stream_halves_updates_per_kcycle,1000
island_cwb,bench_lookup_stream_mixed_updates_per_kcycle,1000
island_cwb,bench_lookup_stream_most_lines_held,3
island_cwb,bench_lookup_stream_split_updates_per_kcycle,1000
island_cwb,bench_lookup_stream_updates_per_kcycle,1000
island_cwb,bench_lookup_wait_cycles,1
island_cwb,bench_partial_sequential_fetches,0
island_cwb,bench_scarce_fetches,0
island_cwb,bench_scarce_stream_fetches,0
island_cwb,bench_sequential_fetches,0
island_cwb,bench_stall_sequential_fetches,0
island_cwb,bench_updates_per_kcycle,1000
island_cwb,bench_watermark_updates_per_kcycle,1000
island_cwb,cell_area_um2,7720.49
island_cwb,core_area_um2,18925.8
island_cwb,die_area_um2,20117.1
island_cwb,excepted_endpoints,8
island_cwb,exceptions,8
island_cwb,hold_slack_ns,0.005047
island_cwb,max_delays_ns,2.814
island_cwb,period_ns,0.938
island_cwb,power_mw,38.8518
island_cwb,setup_slack_ns,0.003026
island_cwb,synth_cells,43640
island_cwb,timed_endpoints,40884
island_cwb,wire_length_um,416847
island_cwb_eco1,bench_background_fetches,102
island_cwb_eco1,bench_lookup_cycles,4
island_cwb_eco1,bench_lookup_stream_halves_updates_per_kcycle,1000
island_cwb_eco1,bench_lookup_stream_mixed_updates_per_kcycle,1000
island_cwb_eco1,bench_lookup_stream_most_lines_held,3
island_cwb_eco1,bench_lookup_stream_split_updates_per_kcycle,1000
island_cwb_eco1,bench_lookup_stream_updates_per_kcycle,1000
island_cwb_eco1,bench_lookup_wait_cycles,1
island_cwb_eco1,bench_partial_sequential_fetches,0
island_cwb_eco1,bench_scarce_fetches,0
island_cwb_eco1,bench_scarce_stream_fetches,0
island_cwb_eco1,bench_sequential_fetches,0
island_cwb_eco1,bench_stall_sequential_fetches,0
island_cwb_eco1,bench_updates_per_kcycle,1000
island_cwb_eco1,bench_watermark_updates_per_kcycle,1000
island_cwb_eco1,cell_area_um2,7628.18
island_cwb_eco1,core_area_um2,18925.8
island_cwb_eco1,die_area_um2,20117.1
island_cwb_eco1,excepted_endpoints,8
island_cwb_eco1,exceptions,8
island_cwb_eco1,hold_slack_ns,0.005006
island_cwb_eco1,max_delays_ns,2.814
island_cwb_eco1,period_ns,0.938
island_cwb_eco1,power_mw,85.8366
island_cwb_eco1,setup_slack_ns,0.002398
island_cwb_eco1,synth_cells,43377
island_cwb_eco1,timed_endpoints,40820
island_cwb_eco1,wire_length_um,409330
