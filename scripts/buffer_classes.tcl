source $::env(SCRIPTS_DIR)/load.tcl

proc fail {message} {
    puts stderr "buffer_classes: $message"
    exit 1
}

foreach name {BUFFER_SESSION BUFFER_DATA RESULTS_DIR CORNERS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
set session $::env(BUFFER_SESSION)
if {$session ni {stages final prerepair}} { fail "BUFFER_SESSION $session is not stages, final or prerepair" }
set results $::env(RESULTS_DIR)
set data [open $::env(BUFFER_DATA) w]

proc record {args} {
    puts $::data [join $args \t]
}

proc is_repeater {inst} {
    regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

# a repeater is in the clock tree when one of its outputs is a clock pin or its net is a clock net
proc drives_clock {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {[$net getSigType] eq "CLOCK"} { return 1 }
        set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
        if {$pin ne "NULL" && [sta::is_clock $pin]} { return 1 }
    }
    return 0
}

# repeaters of each stage, by name
if {$session eq "stages"} {
    foreach stage {1_synth 3_1_place_gp_skip_io 3_3_place_gp 3_4_place_resized 4_1_cts 5_1_grt 6_final} {
        set file $results/$stage.odb
        if {![file isfile $file]} { fail "no stage database $file" }
        read_db $file
        set count 0
        foreach inst [[ord::get_db_block] getInsts] {
            if {[is_repeater $inst]} {
                record stage $stage [$inst getName] [[$inst getMaster] getName]
                incr count
            }
        }
        record stage_count $stage $count
        ord::clear
    }
    close $data
    exit
}

set sdc [file tail [lindex [find_sdc_file 6_final.odb] 1]]
if {$sdc eq ""} { fail "no constraints of 6_final in $results" }
load_design 6_final.odb $sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
record design [$block getName] $results/$sdc

# final layout on its extracted parasitics
if {$session eq "final"} {
    set spef $results/6_final.spef
    if {![file isfile $spef]} { fail "no extracted parasitics $spef" }
    foreach corner $::env(CORNERS) { read_spef -corner $corner $spef }
    set_propagated_clock [all_clocks]

    # instances without fill, taps and decap
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set type [$master getType]
        if {[$master isFiller] || [regexp {^(DECAP|TAPCELL)} [$master getName]]} continue
        if {$type in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} continue
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
        set clock [expr {[is_repeater $inst] ? [drives_clock $inst] : 0}]
        record instance [$inst getName] [$master getName] $type [format %.3f $x] [format %.3f $y] \
            [format %.4f $area] $clock
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            record pin [$inst getName] [[$iterm getMTerm] getName] [$iterm getIoType] [$net getName]
        }
    }
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set box [$bterm getBBox]
        record port [$bterm getName] [$bterm getIoType] [$net getName] \
            [format %.3f [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]] \
            [format %.3f [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
    foreach net [$block getNets] {
        if {[$net getSigType] eq "CLOCK"} { record clock_net [$net getName] }
    }
} else {
    # the hold buffers taken out again
    # remove_buffers without a list, or with names that match nothing, takes out every buffer of the design,
    # so the list is checked before and the design counted after.
    set hold {}
    set repeaters 0
    foreach inst [$block getInsts] {
        if {![is_repeater $inst]} continue
        incr repeaters
        if {[string match hold* [$inst getName]] && ![drives_clock $inst]} { lappend hold [$inst getName] }
    }
    if {![llength $hold]} { fail "no hold buffers in 6_final" }
    set cells [get_cells $hold]
    if {[llength $cells] != [llength $hold]} { fail "[llength $hold] hold buffers named, [llength $cells] found" }
    remove_buffers $cells

    foreach name $hold { set listed($name) 1 }
    set left 0
    set kept {}
    foreach inst [$block getInsts] {
        if {![is_repeater $inst]} continue
        incr left
        if {[info exists listed([$inst getName])]} {
            lappend kept [$inst getName]
            unset listed([$inst getName])
        }
    }
    set removed [expr {$repeaters - $left}]
    if {$removed != [array size listed]} {
        fail "remove_buffers took out $removed repeaters for [llength $hold] hold buffers, [llength $kept] kept"
    }
    foreach name [array names listed] { record removed $name }
    foreach name $kept { record kept $name }

    estimate_parasitics -placement
    set_propagated_clock [all_clocks]
}

# clock arrival, early and late, at each corner on the clock pins of registers, macros and blocks
set pins [all_registers -clock_pins]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
        if {[sta::is_clock $pin] && $pin ni $pins} { lappend pins $pin }
    }
}
if {![llength $pins]} { fail "no register clock pins" }
foreach pin $pins {
    set fields [list clock_pin [get_full_name $pin]]
    foreach corner {fast slow} {
        with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
        if {[regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
            lappend fields $early $late
        } else {
            lappend fields - -
        }
    }
    record {*}$fields
}

# the worst hold path into every endpoint at the fast corner; the first data point gives the launch
# arrival of a path that starts at a port
set count 0
foreach path_end [find_timing_paths -path_delay min -corner fast -group_path_count 100000000 -endpoint_path_count 1] {
    set first [lindex [$path_end points] 0]
    set times {}
    foreach value [list [$path_end slack] [$first arrival] [$path_end target_clk_arrival] [$path_end check_crpr]] {
        lappend times [format %.3f [sta::time_sta_ui $value]]
    }
    lassign $times slack arrival capture crpr
    record hold_path [get_full_name [$path_end pin]] $slack [get_full_name [$path_end startpoint]] $arrival $capture \
        $crpr [$path_end path_group_name]
    incr count
}
if {!$count} { fail "no hold paths at the fast corner" }
close $data
