# tile utilization: standard cells with taps (no fill or decap) and macros, over the core area
# Run in the router's flow setting (make's layout_script) with UTILIZATION_DESIGN (a placed or routed
# .odb or .def), UTILIZATION_REPORT and the band UTILIZATION_LOW to UTILIZATION_HIGH in percent. Exit 1
# outside the band (an oversized outline as well as a crowded one), or when anything is missing.

proc fail {message} {
    puts stderr "utilization: $message"
    exit 1
}

foreach name {UTILIZATION_DESIGN UTILIZATION_REPORT UTILIZATION_LOW UTILIZATION_HIGH} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
set design $::env(UTILIZATION_DESIGN)
set low $::env(UTILIZATION_LOW)
set high $::env(UTILIZATION_HIGH)
if {![file isfile $design]} { fail "no layout $design" }
foreach bound [list $low $high] {
    if {![string is double -strict $bound] || $bound <= 0 || $bound > 100} { fail "band bound '$bound' is no percentage" }
}
if {$low >= $high} { fail "band $low% to $high% is empty" }

if {[file extension $design] eq ".odb"} {
    read_db $design
} elseif {[file extension $design] eq ".def"} {
    foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) [expr {[info exists ::env(ADDITIONAL_LEFS)] ? $::env(ADDITIONAL_LEFS) : ""}]] {
        read_lef $lef
    }
    read_def $design
} else {
    fail "$design is neither .odb nor .def"
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
if {$core_area <= 0} { fail "$design has no core area" }

# fill and decap cells are spacers in the cell library
set counts [dict create cell 0 tap 0 macro 0 spacer 0]
set areas [dict create cell 0.0 tap 0.0 macro 0.0 spacer 0.0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set kind macro
    } elseif {[$master isFiller]} {
        set kind spacer
    } elseif {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST ENDCAP_TOPLEFT ENDCAP_TOPRIGHT ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}} {
        set kind tap
    } else {
        set kind cell
    }
    if {$kind ne "spacer" && ![$inst isPlaced]} { fail "[$inst getName] is not placed" }
    dict incr counts $kind
    dict set areas $kind [expr {[dict get $areas $kind] + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
}
if {![dict get $counts cell]} { fail "$design holds no standard cells" }
set used [expr {[dict get $areas cell] + [dict get $areas tap] + [dict get $areas macro]}]
set utilization [expr {100.0 * $used / $core_area}]
set passed [expr {$utilization >= $low && $utilization <= $high}]

set report [open $::env(UTILIZATION_REPORT) w]
puts $report "utilization of [file tail $design]"
puts $report [format "%-16s %8s %12s" kind count area_um2]
foreach {kind label} {cell "standard cells" tap taps macro macros spacer "fill and decap"} {
    puts $report [format "%-16s %8d %12.1f" $label [dict get $counts $kind] [dict get $areas $kind]]
}
puts $report [format "core %.2f x %.2f um, %.1f um2" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] $core_area]
puts $report [format "utilization %.2f%% against the band %.1f%% to %.1f%%" $utilization $low $high]
puts $report "result: [expr {$passed ? "pass" : "fail"}]"
close $report
puts [string trimright [read [set channel [open $::env(UTILIZATION_REPORT)]]]]
close $channel
if {!$passed} { exit 1 }
