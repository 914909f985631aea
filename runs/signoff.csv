name,figure,value
bfp_tile,bench_tile_tuples_per_cycle,1
bfp_tile,cell_area_um2,4333.44
bfp_tile,core_area_um2,21611.8
bfp_tile,die_area_um2,22258.9
bfp_tile,excepted_endpoints,0
bfp_tile,exceptions,1
bfp_tile,hold_slack_ns,0.008546
bfp_tile,period_ns,1
bfp_tile,power_mw,64.028
bfp_tile,setup_slack_ns,0.033133
bfp_tile,synth_cells,17220
bfp_tile,timed_endpoints,22624
bfp_tile,wire_length_um,181654
