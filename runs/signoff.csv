name,figure,value
cdo_tile,bench_result_latency,7
cdo_tile,bench_site_cycles,2304
cdo_tile,cell_area_um2,2535.93
cdo_tile,core_area_um2,3814.49
cdo_tile,die_area_um2,3880.89
cdo_tile,excepted_endpoints,0
cdo_tile,exceptions,2
cdo_tile,hold_slack_ns,0.012209
cdo_tile,period_ns,1
cdo_tile,power_mw,8.32715
cdo_tile,setup_slack_ns,0.01223
cdo_tile,synth_cells,12838
cdo_tile,timed_endpoints,12972
cdo_tile,wire_length_um,82962.8
cdo_tile_fast,bench_result_latency,7
cdo_tile_fast,bench_site_cycles,2304
cdo_tile_fast,cell_area_um2,2594.6
cdo_tile_fast,core_area_um2,3814.49
cdo_tile_fast,die_area_um2,3880.89
cdo_tile_fast,excepted_endpoints,0
cdo_tile_fast,exceptions,2
cdo_tile_fast,hold_slack_ns,0.012141
cdo_tile_fast,period_ns,0.909
cdo_tile_fast,power_mw,9.44263
cdo_tile_fast,setup_slack_ns,0.011514
cdo_tile_fast,synth_cells,13288
cdo_tile_fast,timed_endpoints,12972
cdo_tile_fast,wire_length_um,84173.9
cdo_top,bench_result_latency,7
cdo_top,bench_site_cycles,2304
cdo_top,cell_area_um2,3333.82
cdo_top,core_area_um2,82252.7
cdo_top,die_area_um2,83572.6
cdo_top,excepted_endpoints,392
cdo_top,exceptions,22
cdo_top,hold_slack_ns,0.01505
cdo_top,max_delays_ns,1
cdo_top,period_ns,1
cdo_top,power_mw,145.843
cdo_top,setup_slack_ns,0.020595
cdo_top,synth_cells,15327
cdo_top,timed_endpoints,21356
cdo_top,wire_length_um,490155
cdo_top_eco,bench_result_latency,7
cdo_top_eco,bench_site_cycles,2304
cdo_top_eco,cell_area_um2,3368.11
cdo_top_eco,core_area_um2,82252.7
cdo_top_eco,die_area_um2,83572.6
cdo_top_eco,excepted_endpoints,396
cdo_top_eco,exceptions,22
cdo_top_eco,hold_slack_ns,0.016032
cdo_top_eco,max_delays_ns,1
cdo_top_eco,period_ns,1
cdo_top_eco,power_mw,145.812
cdo_top_eco,setup_slack_ns,0.022844
cdo_top_eco,synth_cells,15317
cdo_top_eco,timed_endpoints,21352
cdo_top_eco,wire_length_um,483223
cdo_top_fast,bench_result_latency,7
cdo_top_fast,bench_site_cycles,2304
cdo_top_fast,cell_area_um2,3443.66
cdo_top_fast,core_area_um2,82252.7
cdo_top_fast,die_area_um2,83572.6
cdo_top_fast,excepted_endpoints,392
cdo_top_fast,exceptions,22
cdo_top_fast,hold_slack_ns,0.003188
cdo_top_fast,max_delays_ns,0.909
cdo_top_fast,period_ns,0.909
cdo_top_fast,power_mw,165.105
cdo_top_fast,setup_slack_ns,0.022605
cdo_top_fast,synth_cells,15765
cdo_top_fast,timed_endpoints,21356
cdo_top_fast,wire_length_um,509025
