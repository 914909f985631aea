# after the global route's repairs: slew and capacitance once more, with a margin
# The setup and hold repairs at global route upsize loads and add buffers after the flow's own repair of
# slew, and left up to 22 pins over the 80 ps limit on global-route parasitics, 3 of them still over it
# once extracted. repair_design runs again here, aiming GRT_SLEW_MARGIN percent under the limit so that
# extraction keeps within it, and the moved cells' nets are routed again.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin $::env(GRT_SLEW_MARGIN) -cap_margin $::env(GRT_SLEW_MARGIN) -verbose
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_slew_repair.rpt
estimate_parasitics -global_routing
check_placement -verbose
