name,figure,value
cdo_tile,bench_result_latency,7
cdo_tile,bench_site_cycles,2304
cdo_tile,cell_area_um2,2629.04
cdo_tile,core_area_um2,3814.49
cdo_tile,die_area_um2,3880.89
cdo_tile,excepted_endpoints,0
cdo_tile,exceptions,2
cdo_tile,hold_slack_ns,0.006652
cdo_tile,period_ns,1
cdo_tile,power_mw,8.62608
cdo_tile,setup_slack_ns,0.045106
cdo_tile,synth_cells,12838
cdo_tile,timed_endpoints,12972
cdo_tile,wire_length_um,79518.7
