name,figure,value
lut_engine,bench_index_end_ns,1739
lut_engine,bench_index_start_ns,286
lut_engine,bench_throughput_pct,100
lut_engine,cell_area_um2,5600.06
lut_engine,core_area_um2,95644.3
lut_engine,die_area_um2,98600.7
lut_engine,excepted_endpoints,496
lut_engine,exceptions,20
lut_engine,hold_slack_ns,0.007623
lut_engine,max_delays_ns,15.709
lut_engine,period_ns,0.709
lut_engine,power_mw,222.716
lut_engine,setup_slack_ns,0.028849
lut_engine,synth_cells,16918
lut_engine,timed_endpoints,38840
lut_engine,wire_length_um,383514
lut_engine_grid_eco,bench_index_end_ns,1739
lut_engine_grid_eco,bench_index_start_ns,286
lut_engine_grid_eco,bench_throughput_pct,100
lut_engine_grid_eco,cell_area_um2,5600.06
lut_engine_grid_eco,core_area_um2,95644.3
lut_engine_grid_eco,die_area_um2,98600.7
lut_engine_grid_eco,excepted_endpoints,496
lut_engine_grid_eco,exceptions,20
lut_engine_grid_eco,hold_slack_ns,0.007613
lut_engine_grid_eco,max_delays_ns,15.709
lut_engine_grid_eco,period_ns,0.709
lut_engine_grid_eco,power_mw,222.715
lut_engine_grid_eco,setup_slack_ns,0.029279
lut_engine_grid_eco,synth_cells,16918
lut_engine_grid_eco,timed_endpoints,38840
lut_engine_grid_eco,wire_length_um,383514
lut_tile,bench_index_end_ns,1739
lut_tile,bench_index_start_ns,286
lut_tile,bench_throughput_pct,100
lut_tile,cell_area_um2,5211.94
lut_tile,core_area_um2,7947.79
lut_tile,die_area_um2,8397.21
lut_tile,excepted_endpoints,0
lut_tile,exceptions,2
lut_tile,hold_slack_ns,0.006973
lut_tile,period_ns,0.709
lut_tile,power_mw,22.1332
lut_tile,setup_slack_ns,0.016281
lut_tile,synth_cells,22730
lut_tile,timed_endpoints,40836
lut_tile,wire_length_um,141678
lut_tile_grid_eco,bench_index_end_ns,1739
lut_tile_grid_eco,bench_index_start_ns,286
lut_tile_grid_eco,bench_throughput_pct,100
lut_tile_grid_eco,cell_area_um2,5211.94
lut_tile_grid_eco,core_area_um2,7947.79
lut_tile_grid_eco,die_area_um2,8397.21
lut_tile_grid_eco,excepted_endpoints,0
lut_tile_grid_eco,exceptions,2
lut_tile_grid_eco,hold_slack_ns,0.006972
lut_tile_grid_eco,period_ns,0.709
lut_tile_grid_eco,power_mw,22.1323
lut_tile_grid_eco,setup_slack_ns,0.016281
lut_tile_grid_eco,synth_cells,22730
lut_tile_grid_eco,timed_endpoints,40836
lut_tile_grid_eco,wire_length_um,141684
lut_tile_grid_eco_sustained,bench_index_end_ns,851
lut_tile_grid_eco_sustained,bench_index_start_ns,306
lut_tile_grid_eco_sustained,bench_throughput_pct,100
lut_tile_grid_eco_sustained,cell_area_um2,5211.94
lut_tile_grid_eco_sustained,core_area_um2,7947.79
lut_tile_grid_eco_sustained,die_area_um2,8397.21
lut_tile_grid_eco_sustained,excepted_endpoints,0
lut_tile_grid_eco_sustained,exceptions,2
lut_tile_grid_eco_sustained,hold_slack_ns,0.006972
lut_tile_grid_eco_sustained,period_ns,0.709
lut_tile_grid_eco_sustained,power_mw,15.708
lut_tile_grid_eco_sustained,setup_slack_ns,0.016281
lut_tile_grid_eco_sustained,synth_cells,22730
lut_tile_grid_eco_sustained,timed_endpoints,40836
lut_tile_grid_eco_sustained,wire_length_um,141684
lut_tile_sustained,bench_index_end_ns,851
lut_tile_sustained,bench_index_start_ns,306
lut_tile_sustained,bench_throughput_pct,100
lut_tile_sustained,cell_area_um2,5211.94
lut_tile_sustained,core_area_um2,7947.79
lut_tile_sustained,die_area_um2,8397.21
lut_tile_sustained,excepted_endpoints,0
lut_tile_sustained,exceptions,2
lut_tile_sustained,hold_slack_ns,0.006973
lut_tile_sustained,period_ns,0.709
lut_tile_sustained,power_mw,15.7083
lut_tile_sustained,setup_slack_ns,0.016281
lut_tile_sustained,synth_cells,22730
lut_tile_sustained,timed_endpoints,40836
lut_tile_sustained,wire_length_um,141678
