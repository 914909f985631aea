name,figure,value
bfp_tile,bench_tile_tuples_per_cycle,1
bfp_tile,cell_area_um2,4099.31
bfp_tile,core_area_um2,20673.6
bfp_tile,die_area_um2,21306.6
bfp_tile,excepted_endpoints,0
bfp_tile,exceptions,1
bfp_tile,hold_slack_ns,0.009099
bfp_tile,period_ns,1
bfp_tile,power_mw,63.8372
bfp_tile,setup_slack_ns,0.041603
bfp_tile,synth_cells,16212
bfp_tile,timed_endpoints,21750
bfp_tile,wire_length_um,168631
bfp_top,bench_block_tuples_per_cycle,8
bfp_top,cell_area_um2,9480.63
bfp_top,core_area_um2,251478
bfp_top,die_area_um2,253857
bfp_top,excepted_endpoints,8
bfp_top,exceptions,5
bfp_top,hold_slack_ns,0.010696
bfp_top,max_delays_ns,12.111
bfp_top,period_ns,1
bfp_top,power_mw,546.002
bfp_top,setup_slack_ns,0.072801
bfp_top,synth_cells,20173
bfp_top,timed_endpoints,34742
bfp_top,wire_length_um,1.1147e+06
