name,figure,value
bfp_tile,bench_tile_tuples_per_cycle,1
bfp_tile,cell_area_um2,3967.01
bfp_tile,core_area_um2,20148
bfp_tile,die_area_um2,20773
bfp_tile,excepted_endpoints,0
bfp_tile,exceptions,1
bfp_tile,hold_slack_ns,0.005619
bfp_tile,period_ns,1
bfp_tile,power_mw,64.3176
bfp_tile,setup_slack_ns,0.03114
bfp_tile,synth_cells,16212
bfp_tile,timed_endpoints,21750
bfp_tile,wire_length_um,180280
bfp_tile-inverter_pair,bench_tile_tuples_per_cycle,1
bfp_tile-inverter_pair,cell_area_um2,3967.01
bfp_tile-inverter_pair,core_area_um2,20148
bfp_tile-inverter_pair,die_area_um2,20773
bfp_tile-inverter_pair,excepted_endpoints,0
bfp_tile-inverter_pair,exceptions,1
bfp_tile-inverter_pair,hold_slack_ns,0.005619
bfp_tile-inverter_pair,period_ns,1
bfp_tile-inverter_pair,power_mw,64.3176
bfp_tile-inverter_pair,setup_slack_ns,0.03114
bfp_tile-inverter_pair,synth_cells,16212
bfp_tile-inverter_pair,timed_endpoints,21750
bfp_tile-inverter_pair,wire_length_um,180280
bfp_top,bench_block_tuples_per_cycle,8
bfp_top,cell_area_um2,8323.02
bfp_top,core_area_um2,246633
bfp_top,die_area_um2,248989
bfp_top,excepted_endpoints,8
bfp_top,exceptions,5
bfp_top,hold_slack_ns,0.001572
bfp_top,max_delays_ns,12.111
bfp_top,period_ns,1
bfp_top,power_mw,549.202
bfp_top,setup_slack_ns,0.048863
bfp_top,synth_cells,20618
bfp_top,timed_endpoints,34750
bfp_top,wire_length_um,1.17292e+06
bfp_top-revision_0103,bench_block_tuples_per_cycle,8
bfp_top-revision_0103,cell_area_um2,8445.28
bfp_top-revision_0103,core_area_um2,246633
bfp_top-revision_0103,die_area_um2,248989
bfp_top-revision_0103,excepted_endpoints,8
bfp_top-revision_0103,exceptions,5
bfp_top-revision_0103,hold_slack_ns,0.003708
bfp_top-revision_0103,max_delays_ns,12.111
bfp_top-revision_0103,period_ns,1
bfp_top-revision_0103,power_mw,549.281
bfp_top-revision_0103,setup_slack_ns,0.038558
bfp_top-revision_0103,synth_cells,20637
bfp_top-revision_0103,timed_endpoints,34742
bfp_top-revision_0103,wire_length_um,1.12323e+06
bfp_top-revision_0201,bench_block_tuples_per_cycle,8
bfp_top-revision_0201,cell_area_um2,8323.02
bfp_top-revision_0201,core_area_um2,246633
bfp_top-revision_0201,die_area_um2,248989
bfp_top-revision_0201,excepted_endpoints,8
bfp_top-revision_0201,exceptions,5
bfp_top-revision_0201,hold_slack_ns,0.002196
bfp_top-revision_0201,max_delays_ns,12.111
bfp_top-revision_0201,period_ns,1
bfp_top-revision_0201,power_mw,549.202
bfp_top-revision_0201,setup_slack_ns,0.048863
bfp_top-revision_0201,synth_cells,20652
bfp_top-revision_0201,timed_endpoints,34750
bfp_top-revision_0201,wire_length_um,1.17292e+06
bfp_top-start_phase,bench_block_tuples_per_cycle,8
bfp_top-start_phase,cell_area_um2,8445.28
bfp_top-start_phase,core_area_um2,246633
bfp_top-start_phase,die_area_um2,248989
bfp_top-start_phase,excepted_endpoints,8
bfp_top-start_phase,exceptions,5
bfp_top-start_phase,hold_slack_ns,0.005509
bfp_top-start_phase,max_delays_ns,12.111
bfp_top-start_phase,period_ns,1
bfp_top-start_phase,power_mw,549.282
bfp_top-start_phase,setup_slack_ns,0.038558
bfp_top-start_phase,synth_cells,20572
bfp_top-start_phase,timed_endpoints,34750
bfp_top-start_phase,wire_length_um,1.12346e+06
