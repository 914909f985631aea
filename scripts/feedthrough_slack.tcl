# worst setup slack at the slow corner into the feedthrough's east stage, on the layout's extracted parasitics
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set spef $::env(RESULTS_DIR)/6_final.spef
if {![file isfile $spef]} { puts stderr "feedthrough_slack: no parasitics $spef"; exit 1 }
foreach corner $::env(CORNERS) { read_spef -corner $corner $spef }
set_propagated_clock [all_clocks]

set pins [get_pins -of_objects [get_cells u_feedthrough_east.*] -filter "name == D"]
if {[llength $pins] != 520} { puts stderr "feedthrough_slack: [llength $pins] east-stage inputs, not 520"; exit 1 }
set paths [find_timing_paths -to $pins -path_delay max -corner slow -group_path_count 1000 -endpoint_path_count 1]
if {![llength $paths]} { puts stderr "feedthrough_slack: no setup path into the east stage"; exit 1 }
set worst [tcl::mathfunc::min {*}[lmap path $paths { sta::time_sta_ui [$path slack] }]]
puts [format "worst setup slack slow into the east stage %.1f ps over %d paths" $worst [llength $paths]]
