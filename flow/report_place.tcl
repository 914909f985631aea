# placed timing, utilization and a DEF for the picture
# Setup is worst at the slow corner and hold at the fast one, so the summaries over both corners stand for those.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set reports $::env(REPORTS_DIR)
report_checks -path_delay max -corner slow -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $reports/placed_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 > $reports/placed_hold.rpt
report_worst_slack -max -digits 1 > $reports/placed_summary.rpt
report_tns -max -digits 1 >> $reports/placed_summary.rpt
report_worst_slack -min -digits 1 >> $reports/placed_summary.rpt
report_check_types -max_slew -max_capacitance -violators >> $reports/placed_summary.rpt

# utilization: standard cells with taps and macros over the core
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller]} {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
set channel [open $reports/placed_summary.rpt a]
puts $channel [format "cells %d, cell area %.1f um2, macro area %.1f um2, core %.2f x %.2f um, utilization %.1f%%" \
    $cells $cell_area $macro_area [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] \
    [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
close $channel

write_def $::env(RESULTS_DIR)/3_place.def
