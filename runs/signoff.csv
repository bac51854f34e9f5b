name,figure,value
mlse_tile,bench_decided_per_cycle,7
mlse_tile,cell_area_um2,3370.12
mlse_tile,core_area_um2,5764.45
mlse_tile,die_area_um2,6106.95
mlse_tile,excepted_endpoints,0
mlse_tile,exceptions,2
mlse_tile,hold_slack_ns,0.018438
mlse_tile,period_ns,0.889
mlse_tile,power_mw,11.3088
mlse_tile,setup_slack_ns,0.028551
mlse_tile,synth_cells,17418
mlse_tile,timed_endpoints,17610
mlse_tile,wire_length_um,102924
mlse_tile_1250,bench_decided_per_cycle,7
mlse_tile_1250,cell_area_um2,3455.33
mlse_tile_1250,core_area_um2,5764.45
mlse_tile_1250,die_area_um2,6106.95
mlse_tile_1250,excepted_endpoints,0
mlse_tile_1250,exceptions,2
mlse_tile_1250,hold_slack_ns,0.018397
mlse_tile_1250,period_ns,0.8
mlse_tile_1250,power_mw,12.781
mlse_tile_1250,setup_slack_ns,0.028084
mlse_tile_1250,synth_cells,17595
mlse_tile_1250,timed_endpoints,17610
mlse_tile_1250,wire_length_um,104467
mlse_top,bench_decided_per_cycle,7
mlse_top,cell_area_um2,6431.24
mlse_top,core_area_um2,81233.8
mlse_top,die_area_um2,82490.5
mlse_top,excepted_endpoints,2028
mlse_top,exceptions,18
mlse_top,hold_slack_ns,0.008373
mlse_top,max_delays_ns,0.889
mlse_top,period_ns,0.889
mlse_top,power_mw,135.346
mlse_top,setup_slack_ns,0.03182
mlse_top,synth_cells,25532
mlse_top,timed_endpoints,42132
mlse_top,wire_length_um,528604
mlse_top_1250,bench_decided_per_cycle,7
mlse_top_1250,cell_area_um2,6235.84
mlse_top_1250,core_area_um2,81233.8
mlse_top_1250,die_area_um2,82490.5
mlse_top_1250,excepted_endpoints,2028
mlse_top_1250,exceptions,18
mlse_top_1250,hold_slack_ns,0.006236
mlse_top_1250,max_delays_ns,0.8
mlse_top_1250,period_ns,0.8
mlse_top_1250,power_mw,150.286
mlse_top_1250,setup_slack_ns,0.021678
mlse_top_1250,synth_cells,25988
mlse_top_1250,timed_endpoints,42132
mlse_top_1250,wire_length_um,517150
