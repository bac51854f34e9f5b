name,figure,value
mlse_tile,bench_decided_per_cycle,7
mlse_tile,cell_area_um2,3396.28
mlse_tile,core_area_um2,5838.49
mlse_tile,die_area_um2,6181.1
mlse_tile,excepted_endpoints,0
mlse_tile,exceptions,1
mlse_tile,hold_slack_ns,0.017517
mlse_tile,period_ns,0.889
mlse_tile,power_mw,11.3736
mlse_tile,setup_slack_ns,0.036717
mlse_tile,synth_cells,17418
mlse_tile,timed_endpoints,22049
mlse_tile,wire_length_um,102378
mlse_tile_1250,bench_decided_per_cycle,7
mlse_tile_1250,cell_area_um2,3523.05
mlse_tile_1250,core_area_um2,5838.49
mlse_tile_1250,die_area_um2,6181.1
mlse_tile_1250,excepted_endpoints,0
mlse_tile_1250,exceptions,1
mlse_tile_1250,hold_slack_ns,0.019036
mlse_tile_1250,period_ns,0.8
mlse_tile_1250,power_mw,13.1749
mlse_tile_1250,setup_slack_ns,0.033103
mlse_tile_1250,synth_cells,17595
mlse_tile_1250,timed_endpoints,22049
mlse_tile_1250,wire_length_um,105764
mlse_top,bench_decided_per_cycle,7
mlse_top,bench_decided_per_cycle_7_engines,5.973
mlse_top,cell_area_um2,6494.81
mlse_top,core_area_um2,82081.2
mlse_top,die_area_um2,83344.6
mlse_top,excepted_endpoints,32068
mlse_top,exceptions,19
mlse_top,hold_slack_ns,0.008252
mlse_top,max_delays_ns,5.889
mlse_top,period_ns,0.889
mlse_top,power_mw,117.92
mlse_top,setup_slack_ns,0.013045
mlse_top,synth_cells,25393
mlse_top,timed_endpoints,52278
mlse_top,wire_length_um,537099
mlse_top_1250,bench_decided_per_cycle,7
mlse_top_1250,bench_decided_per_cycle_7_engines,5.973
mlse_top_1250,cell_area_um2,6523.73
mlse_top_1250,core_area_um2,82081.2
mlse_top_1250,die_area_um2,83344.6
mlse_top_1250,excepted_endpoints,32068
mlse_top_1250,exceptions,19
mlse_top_1250,hold_slack_ns,0.008041
mlse_top_1250,max_delays_ns,5.8
mlse_top_1250,period_ns,0.8
mlse_top_1250,power_mw,133.197
mlse_top_1250,setup_slack_ns,0.015274
mlse_top_1250,synth_cells,25506
mlse_top_1250,timed_endpoints,52278
mlse_top_1250,wire_length_um,527296
