# static drop of the routed tile with the specification's macro powers: every other instance takes
# its power from the sign-off power report, each bank exactly 1.2 mW and each line buffer 1.0 mW
# Environment: IR_DESIGN (routed .odb), IR_POWER (instances.tsv of the sign-off power check),
# IR_SOURCES (TOML with [power] sources), IR_REPORT, IR_LIMIT_PCT, IR_VOLTS.
set macro_mw [dict create fakeram_256x64 1.2 fakeregfile_64x64 1.0]
set volts $::env(IR_VOLTS)
set limit_pct $::env(IR_LIMIT_PCT)

# sheet resistance in ohm per square and via resistance per cut, as the sign-off run takes them
set ohms [dict create M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8 M5 0.463 V5 11.8 \
    M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401 V9 6.3]

read_db $::env(IR_DESIGN)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
dict for {layer value} $ohms { [$tech findLayer $layer] setResistance $value }

# instance powers
set power_file [open $::env(IR_POWER)]
gets $power_file header
if {[lrange [split $header \t] 0 1] ne {instance cell} || [lindex [split $header \t] end] ne "total_w"} {
    error "ir_spec_power: $::env(IR_POWER) is not a table of instance powers"
}
set watts [dict create]
while {[gets $power_file line] >= 0} {
    set fields [split $line \t]
    dict set watts [lindex $fields 0] [lindex $fields end]
}
close $power_file
set total 0.0
set macros 0
set unmatched 0
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    set master [[$inst getMaster] getName]
    if {[dict exists $macro_mw $master]} {
        set power [expr {[dict get $macro_mw $master] * 1e-3}]
        incr macros
    } elseif {[dict exists $watts $name]} {
        set power [dict get $watts $name]
    } elseif {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP} || [string match DECAP* $master]} {
        continue
    } else {
        if {$unmatched < 5} { puts "no power figure: $name" }
        incr unmatched
        continue
    }
    set_pdnsim_inst_power -inst [$inst getName] -power $power
    set total [expr {$total + $power}]
}
if {$macros != 12} { error "ir_spec_power: found $macros macros, not 8 banks and 4 line buffers" }
if {$unmatched > 0.01 * [llength [$block getInsts]]} {
    error "ir_spec_power: $unmatched instances are missing from $::env(IR_POWER)"
}
foreach net [$block getNets] {
    if {[$net getSigType] eq "POWER"} { set_pdnsim_net_voltage -net [$net getName] -voltage $volts }
    if {[$net getSigType] eq "GROUND"} { set_pdnsim_net_voltage -net [$net getName] -voltage 0 }
}

# feed points
set sources_file [open $::env(IR_SOURCES)]
set sources_text [read $sources_file]
close $sources_file
set report [open $::env(IR_REPORT) w]
puts $report [format "power %.2f mW, macros at the specification's powers, %d instances without a figure" \
    [expr {$total * 1e3}] $unmatched]
set failed 0
foreach net_name {VDD VSS} {
    if {![regexp "sources\\.$net_name = \\\[(.*?)\n\\\]" $sources_text -> list]} {
        error "ir_spec_power: $::env(IR_SOURCES) has no sources.$net_name"
    }
    set points [regexp -all -inline {\["M6", ([-0-9.]+), ([-0-9.]+)\]} $list]
    if {![llength $points]} { error "ir_spec_power: sources.$net_name lists no M6 point" }
    set net [$block findNet $net_name]
    set m6 [$tech findLayer M6]

    # Each point becomes a square of its strap's width, and the block pins plain wires, so that
    # current enters only at the points.
    set straps {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $m6} {
                lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    set wire [odb::dbSWire_create $net ROUTED]
    foreach port [$net getBTerms] {
        foreach pin [$port getBPins] {
            foreach box [$pin getBoxes] {
                odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
            }
            odb::dbBPin_destroy $pin
        }
    }
    set pin [odb::dbBPin_create [lindex [$net getBTerms] 0]]
    set count 0
    foreach {match x y} $points {
        set x [expr {round($x * $dbu)}]
        set y [expr {round($y * $dbu)}]
        set under {}
        foreach strap $straps {
            lassign $strap x0 y0 x1 y1
            if {$x0 <= $x && $x <= $x1 && $y0 <= $y && $y <= $y1} { set under $strap; break }
        }
        if {$under eq ""} { error "ir_spec_power: $net_name point [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] lies on no M6 strap" }
        lassign $under x0 y0 x1 y1
        set width [expr {min($x1 - $x0, $y1 - $y0)}]
        set left [expr {min(max($x - $width / 2, $x0), $x1 - $width)}]
        set low [expr {min(max($y - $width / 2, $y0), $y1 - $width)}]
        odb::dbBox_create $pin $m6 $left $low [expr {$left + $width}] [expr {$low + $width}]
        incr count
    }
    $pin setPlacementStatus FIRM
    analyze_power_grid -net $net_name -voltage_file $::env(IR_REPORT).$net_name.csv

    # worst pin of the net
    set csv [open $::env(IR_REPORT).$net_name.csv]
    gets $csv
    set worst -1.0
    while {[gets $csv line] >= 0} {
        lassign [split $line ,] inst_name terminal layer x y voltage
        set drop [expr {$net_name eq "VDD" ? $volts - $voltage : $voltage}]
        if {$drop > $worst} { set worst $drop; set where [list $inst_name $x $y] }
    }
    close $csv
    if {$worst < 0} { error "ir_spec_power: the solver wrote no voltage for $net_name" }
    set pct [expr {100.0 * $worst / $volts}]
    set verdict [expr {$pct <= $limit_pct ? "pass" : "fail"}]
    if {$verdict eq "fail"} { set failed 1 }
    puts $report [format "drop/%s %s %.3f %% (at most %s), %.2f mV at %s (%s, %s), %d points" \
        $net_name $verdict $pct $limit_pct [expr {$worst * 1e3}] {*}$where $count]
}
close $report
puts [exec cat $::env(IR_REPORT)]
if {$failed} { exit 1 }
