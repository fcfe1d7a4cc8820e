name,figure,value
ancona_lsq,bench_cycles,1348
ancona_lsq,bench_drains_per_kcycle,1000
ancona_lsq,bench_load_forward_latency_cycles,5
ancona_lsq,bench_load_lookups_per_kcycle,2000
ancona_lsq,bench_store_flush_latency_cycles,4
ancona_lsq,bench_store_searches_per_kcycle,1000
ancona_lsq,bench_store_writes_per_kcycle,1000
ancona_lsq,bench_window_end_ns,1648
ancona_lsq,bench_window_start_ns,398
ancona_lsq,cell_area_um2,8658.39
ancona_lsq,core_area_um2,21678.6
ancona_lsq,die_area_um2,23006.9
ancona_lsq,excepted_endpoints,0
ancona_lsq,exceptions,1
ancona_lsq,hold_slack_ns,0.003515
ancona_lsq,period_ns,1.25
ancona_lsq,power_mw,53.4649
ancona_lsq,setup_slack_ns,0.075653
ancona_lsq,synth_cells,47257
ancona_lsq,timed_endpoints,60518
ancona_lsq,wire_length_um,482305
ancona_lsq_base,bench_cycles,1348
ancona_lsq_base,bench_drains_per_kcycle,1000
ancona_lsq_base,bench_load_forward_latency_cycles,5
ancona_lsq_base,bench_load_lookups_per_kcycle,2000
ancona_lsq_base,bench_store_flush_latency_cycles,4
ancona_lsq_base,bench_store_searches_per_kcycle,1000
ancona_lsq_base,bench_store_writes_per_kcycle,1000
ancona_lsq_base,bench_window_end_ns,1648
ancona_lsq_base,bench_window_start_ns,398
ancona_lsq_base,cell_area_um2,8657.52
ancona_lsq_base,core_area_um2,21678.6
ancona_lsq_base,die_area_um2,23006.9
ancona_lsq_base,excepted_endpoints,0
ancona_lsq_base,exceptions,1
ancona_lsq_base,hold_slack_ns,0.00121
ancona_lsq_base,period_ns,1.25
ancona_lsq_base,power_mw,53.464
ancona_lsq_base,setup_slack_ns,0.092204
ancona_lsq_base,synth_cells,47138
ancona_lsq_base,timed_endpoints,60514
ancona_lsq_base,wire_length_um,481782
ancona_lsq_compact,bench_cycles,1348
ancona_lsq_compact,bench_drains_per_kcycle,1000
ancona_lsq_compact,bench_load_forward_latency_cycles,5
ancona_lsq_compact,bench_load_lookups_per_kcycle,2000
ancona_lsq_compact,bench_store_flush_latency_cycles,4
ancona_lsq_compact,bench_store_searches_per_kcycle,1000
ancona_lsq_compact,bench_store_writes_per_kcycle,1000
ancona_lsq_compact,bench_window_end_ns,1648
ancona_lsq_compact,bench_window_start_ns,398
ancona_lsq_compact,cell_area_um2,8718.58
ancona_lsq_compact,core_area_um2,17198.2
ancona_lsq_compact,die_area_um2,18383.5
ancona_lsq_compact,excepted_endpoints,0
ancona_lsq_compact,exceptions,1
ancona_lsq_compact,hold_slack_ns,0.00796
ancona_lsq_compact,period_ns,1.25
ancona_lsq_compact,power_mw,53.5274
ancona_lsq_compact,setup_slack_ns,0.069713
ancona_lsq_compact,synth_cells,47257
ancona_lsq_compact,timed_endpoints,60524
ancona_lsq_compact,wire_length_um,466687
ancona_lsq_g900,bench_cycles,1348
ancona_lsq_g900,bench_drains_per_kcycle,1000
ancona_lsq_g900,bench_load_forward_latency_cycles,5
ancona_lsq_g900,bench_load_lookups_per_kcycle,2000
ancona_lsq_g900,bench_store_flush_latency_cycles,4
ancona_lsq_g900,bench_store_searches_per_kcycle,1000
ancona_lsq_g900,bench_store_writes_per_kcycle,1000
ancona_lsq_g900,bench_window_end_ns,1466
ancona_lsq_g900,bench_window_start_ns,354
ancona_lsq_g900,cell_area_um2,8769.23
ancona_lsq_g900,core_area_um2,21678.6
ancona_lsq_g900,die_area_um2,23006.9
ancona_lsq_g900,excepted_endpoints,0
ancona_lsq_g900,exceptions,1
ancona_lsq_g900,hold_slack_ns,0.006744
ancona_lsq_g900,period_ns,1.111
ancona_lsq_g900,power_mw,60.2714
ancona_lsq_g900,setup_slack_ns,0.012098
ancona_lsq_g900,synth_cells,47354
ancona_lsq_g900,timed_endpoints,60524
ancona_lsq_g900,wire_length_um,481826
