name,figure,value
island_cwb,bench_background_fetches,112
island_cwb,bench_lookup_cycles,4
island_cwb,bench_lookup_stream_updates_per_kcycle,1000
island_cwb,bench_lookup_wait_cycles,0
island_cwb,bench_sequential_fetches,0
island_cwb,bench_updates_per_kcycle,1000
island_cwb,bench_watermark_updates_per_kcycle,1000
island_cwb,cell_area_um2,7338.64
island_cwb,core_area_um2,18446.6
island_cwb,die_area_um2,19623.1
island_cwb,excepted_endpoints,8
island_cwb,exceptions,8
island_cwb,hold_slack_ns,0.00458
island_cwb,max_delays_ns,2.814
island_cwb,period_ns,0.938
island_cwb,power_mw,84.5457
island_cwb,setup_slack_ns,0.010358
island_cwb,synth_cells,41465
island_cwb,timed_endpoints,39240
island_cwb,wire_length_um,390323
