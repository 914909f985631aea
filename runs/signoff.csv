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
bfp_top,bench_block_tuples_per_cycle,8
bfp_top,cell_area_um2,9983.09
bfp_top,core_area_um2,261122
bfp_top,die_area_um2,263546
bfp_top,excepted_endpoints,8
bfp_top,exceptions,5
bfp_top,hold_slack_ns,0.005826
bfp_top,max_delays_ns,12.111
bfp_top,period_ns,1
bfp_top,power_mw,549.695
bfp_top,setup_slack_ns,0.051754
bfp_top,synth_cells,20171
bfp_top,timed_endpoints,34742
bfp_top,wire_length_um,1.14528e+06
