source $::env(SCRIPTS_DIR)/load.tcl

proc fail {message} {
    puts stderr "bus_repeaters: $message"
    exit 1
}

foreach name {BUFFER_DATA RESULTS_DIR CORNERS DONT_USE_CELLS SLOW_LIB_FILES} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
set data [open $::env(BUFFER_DATA) w]

proc record {args} {
    puts $::data [join $args \t]
}

proc slew_at {pin} {
    with_output_to_variable text [list report_slews -corner slow -digits 3 $pin]
    if {![regexp {\^ [-0-9.]+:([-0-9.]+) v [-0-9.]+:([-0-9.]+)} $text -> rise fall]} {
        fail "no slow slew at [get_full_name $pin]: $text"
    }
    expr {max($rise, $fall)}
}

set sdc [file tail [lindex [find_sdc_file 6_final.odb] 1]]
if {$sdc eq ""} { fail "no constraints of 6_final in $::env(RESULTS_DIR)" }
load_design 6_final.odb $sdc
set spef $::env(RESULTS_DIR)/6_final.spef
if {![file isfile $spef]} { fail "no extracted parasitics $spef" }
foreach corner $::env(CORNERS) { read_spef -corner $corner $spef }
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
record setting DONT_USE_CELLS $::env(DONT_USE_CELLS)
record setting SLOW_LIB_FILES $::env(SLOW_LIB_FILES)

# routed wire of every signal net by layer
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    incr routed
    set lengths [dict create]
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    set shape [odb::dbShape]
    while {[$shapes next $shape]} {
        if {[$shape isVia]} continue
        set length [expr {abs(([$shape xMax] - [$shape xMin]) - ([$shape yMax] - [$shape yMin]))}]
        dict incr lengths [[$shape getTechLayer] getName] $length
    }
    dict for {layer length} $lengths {
        record wire [$net getName] $layer [format %.3f [expr {double($length) / $dbu}]]
    }
}
if {!$routed} { fail "no routed nets in 6_final" }

# pins of the blocks, where the buses meet them
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} continue
        set box [$iterm getBBox]
        record block_pin [$inst getName]/[[$iterm getMTerm] getName] \
            [format %.3f [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]] \
            [format %.3f [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
}

# slow-corner slews of the nets from one buffer or inverter to another, for the check of the wire model
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} continue
    set iterms [$net getITerms]
    if {[llength $iterms] != 2} continue
    set driver ""
    set load ""
    foreach iterm $iterms {
        if {[$iterm isOutputSignal]} { set driver $iterm } else { set load $iterm }
    }
    if {$driver eq "" || $load eq ""} continue
    set cells {}
    foreach iterm [list $driver $load] {
        lappend cells [[$iterm getInst] getName] [[[$iterm getInst] getMaster] getName]
    }
    if {![regexp {^(BUF|INV)} [lindex $cells 1]] || ![regexp {^(BUF|INV)} [lindex $cells 3]]} continue
    set inputs [get_pins -of_objects [get_cells [lindex $cells 0]] -filter "direction == input"]
    if {[llength $inputs] != 1} { fail "[lindex $cells 0] has [llength $inputs] inputs" }
    set load_pin [get_pins [lindex $cells 2]/[[$load getMTerm] getName]]
    set driver_pin [get_pins [lindex $cells 0]/[[$driver getMTerm] getName]]
    record slew [$net getName] {*}$cells [slew_at [lindex $inputs 0]] [slew_at $driver_pin] [slew_at $load_pin]
}
close $data
