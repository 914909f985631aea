# hold slack of every endpoint at the fast corner, on a stage's own parasitics
source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(REPORT_STAGE)
load_design $stage.odb [file tail [lindex [find_sdc_file $stage.odb] 1]]
set_propagated_clock [all_clocks]
source $::env(PROJECT_ROOT)/flow/report_common.tcl
stage_parasitics $stage

report_checks -path_delay min -corner fast -format end -group_path_count 1000000 -endpoint_path_count 1 \
    -digits 2 > $::env(SLACK_OUT)
