name,figure,value
spa_cluster,bench_idle_end_ns,2138.75
spa_cluster,bench_idle_start_ns,1638.75
spa_cluster,bench_slice_ops_per_cycle,128
spa_cluster,bench_steady_end_ns,4776.25
spa_cluster,bench_steady_start_ns,3496.25
spa_cluster,cell_area_um2,10420.1
spa_cluster,core_area_um2,472287
spa_cluster,die_area_um2,475441
spa_cluster,excepted_endpoints,648
spa_cluster,exceptions,18
spa_cluster,hold_slack_ns,-0.010192
spa_cluster,max_delays_ns,12.85
spa_cluster,period_ns,1.25
spa_cluster,power_mw,233.932
spa_cluster,setup_slack_ns,-0.075628
spa_cluster,synth_cells,36320
spa_cluster,timed_endpoints,47408
spa_tile,bench_slice_ops_per_cycle,128
spa_tile,bench_steady_end_ns,4776.25
spa_tile,bench_steady_start_ns,3496.25
spa_tile,cell_area_um2,4265.51
spa_tile,core_area_um2,7785.72
spa_tile,die_area_um2,8179.38
spa_tile,excepted_endpoints,0
spa_tile,exceptions,2
spa_tile,hold_slack_ns,0.012686
spa_tile,period_ns,1.25
spa_tile,power_mw,12.3102
spa_tile,setup_slack_ns,0.003871
spa_tile,synth_cells,30401
spa_tile,timed_endpoints,10252
spa_tile,wire_length_um,232562
spa_tile_eco,bench_slice_ops_per_cycle,128
spa_tile_eco,bench_steady_end_ns,4776.25
spa_tile_eco,bench_steady_start_ns,3496.25
spa_tile_eco,cell_area_um2,4265.6
spa_tile_eco,core_area_um2,7785.72
spa_tile_eco,die_area_um2,8179.38
spa_tile_eco,excepted_endpoints,0
spa_tile_eco,exceptions,2
spa_tile_eco,hold_slack_ns,0.012686
spa_tile_eco,period_ns,1.25
spa_tile_eco,power_mw,12.3105
spa_tile_eco,setup_slack_ns,0.003886
spa_tile_eco,synth_cells,30524
spa_tile_eco,timed_endpoints,10252
spa_tile_eco,wire_length_um,232577
