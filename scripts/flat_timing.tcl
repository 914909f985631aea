proc fail {message} {
    puts stderr "flat_timing: $message"
    exit 1
}

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    if {$default ne ""} { return $default }
    fail "$name is not set"
}

set mode [setting FLAT_MODE]
set corner [setting FLAT_CORNER]
set report_file [setting FLAT_REPORT]
set tile_netlist [setting FLAT_TILE_NETLIST]
set tile_spef [setting FLAT_TILE_SPEF]
if {$mode ni {func shift}} { fail "unknown mode $mode" }
if {$corner ni {SS FF}} { fail "unknown corner $corner" }
set top_netlist ""
set top_spef ""
if {[info exists ::env(FLAT_TOP_NETLIST)]} { set top_netlist $::env(FLAT_TOP_NETLIST) }
if {[info exists ::env(FLAT_TOP_SPEF)]} { set top_spef $::env(FLAT_TOP_SPEF) }
set top_spef_kind [setting FLAT_TOP_SPEF_KIND extracted]
# FLAT_TILE_VIEW: the tile's slow timing view, which stands for the tiles in place of their netlist and
# parasitics, so that the top is timed as its own level
set tile_view ""
if {[info exists ::env(FLAT_TILE_VIEW)]} { set tile_view $::env(FLAT_TILE_VIEW) }
if {$tile_view ne "" && $top_netlist eq ""} { fail "a tile view needs the top's netlist" }
if {$tile_view ne ""} {
    set tile_netlist ""
    set tile_spef ""
}
foreach file [concat $tile_netlist $tile_spef $top_netlist $top_spef $tile_view] {
    if {![file isfile $file]} { fail "no file $file" }
}
# FLAT_AGING: "data" keeps the aging factor on data cells, as the constraints set it; "all" puts it on
# every cell, clock cells too, for a setup analysis at SS in which hold is not judged
set aging [setting FLAT_AGING data]
if {$aging ni {data all}} { fail "unknown aging setting $aging" }
if {$aging eq "all" && ($mode ne "func" || $corner ne "SS")} { fail "aging on every cell is a setup analysis of func at SS" }

set limits [dict create skew_ps 100.0 aged_derate 1.092 plain_derate 1.05 early_derate 0.95 tolerance 0.005]
set misses {}
set unchecked {}
set scope {}
set lines {}
proc note {text} {
    lappend ::lines $text
    puts "flat_timing: $text"
}

# libraries of the corner, every threshold flavour, and the macros' typical-only views
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavour {RVT LVT SLVT} {
    foreach library [list AO_${flavour}_${corner}_nldm_211120.lib.gz INVBUF_${flavour}_${corner}_nldm_220122.lib.gz \
            OA_${flavour}_${corner}_nldm_211120.lib.gz SIMPLE_${flavour}_${corner}_nldm_211120.lib.gz \
            SEQ_${flavour}_${corner}_nldm_220123.lib] {
        if {![file isfile $library_dir/asap7sc7p5t_$library]} { fail "no library asap7sc7p5t_$library" }
        read_liberty $library_dir/asap7sc7p5t_$library
    }
}
foreach macro {fakeram_256x64 fakeregfile_64x64} {
    read_liberty $library_dir/$macro.lib
}

# netlists of both levels, or the top's with the tile's view
if {$tile_view ne ""} {
    read_liberty $tile_view
} else {
    read_verilog $tile_netlist
}
if {$top_netlist ne ""} {
    read_verilog $top_netlist
    link_design bfp_top
    set tiles {}
    foreach inst [get_cells *] {
        if {[get_property $inst ref_name] eq "bfp_tile"} { lappend tiles [get_full_name $inst] }
    }
    set tiles [lsort -dictionary $tiles]
    if {[llength $tiles] != 8} { fail "the top holds [llength $tiles] tiles, not 8" }
    set level bfp_top
    if {$tile_view ne ""} {
        lappend scope "the top as its own level: the tiles are timed by their view [file tail $tile_view], whose arcs hold the tile's own derates"
    }
} else {
    link_design bfp_tile
    set tiles {}
    set level bfp_tile
    if {[setting FLAT_LEVEL flat] eq "tile"} {
        lappend scope "the tile as its own level, with its own constraints"
    } else {
        lappend unchecked "the top: no top netlist, so the tile is timed alone with its own constraints"
    }
}

# parasitics, each tile's under its instance
if {$tile_view eq ""} {
    foreach tile $tiles {
        read_spef -path $tile $tile_spef
    }
}
if {$top_netlist eq ""} {
    read_spef $tile_spef
} elseif {$top_spef eq ""} {
    lappend unchecked "top wires: no parasitics for the top, whose nets are timed without wires"
} else {
    read_spef $top_spef
    if {$top_spef_kind ne "extracted"} {
        lappend unchecked "top wires: parasitics are a $top_spef_kind, not extracted from a routed top"
    }
}

# constraints of the mode and corner, port budgets against the built tree
# Every set_timing_derate of the constraints is recorded on its way in, for the report.
set derates {}
rename set_timing_derate flat_set_timing_derate
proc set_timing_derate {args} {
    set words [lmap word $args {
        expr {[string match _*_p_* $word] ? "\[[join [lmap object $word { get_name $object }]]\]" : $word}
    }]
    lappend ::derates [join $words]
    uplevel 1 [list flat_set_timing_derate {*}$args]
}
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) $corner
set ::clock_tree_built 1

# port budget reference
# The top's port budgets count from the register nearest the mean clock arrival over the top's own registers,
# which is what at_mean_arrival picks when the tiles are timing views. Flat, that helper would also average
# the tile registers and pick one of them, which arrives earlier. So whenever the constraints source a file
# that defines at_mean_arrival, it is replaced by top_reference, which leaves the tiles out. The tile alone
# keeps the helper.
set references 0
proc register_arrival {pin edge} {
    set times [lmap side {min max} { get_property $pin arrival_${side}_$edge }]
    if {[llength [lsearch -all -not -regexp $times {^-?[0-9.]+(e[-+]?[0-9]+)?$}]]} { return "" }
    expr {([lindex $times 0] + [lindex $times 1]) / 2.0}
}

proc in_tile {pin} {
    set name [get_full_name [$pin instance]]
    foreach tile $::tiles {
        if {$name eq $tile || [string match $tile/* $name]} { return 1 }
    }
    return 0
}

proc top_reference {clock_name} {
    set clock [get_clocks -quiet $clock_name]
    if {[llength $clock] != 1} { error "at_mean_arrival: no single clock $clock_name" }
    set name [get_name $clock]
    set_propagated_clock [all_clocks]

    # In shift the constraints hold scan_en at 1, and OpenSTA passes no edge through a clock gate held open.
    # The registers behind the gates would then drop out of the mean, which sign-off counts, so scan_en is
    # freed while the arrivals are read.
    if {$::mode eq "shift"} { unset_case_analysis [get_ports scan_en] }
    set tile_registers 0
    set unclocked 0
    foreach pin [all_registers -fall_clock $name -edge_triggered -clock_pins] {
        if {![in_tile $pin]} { error "at_mean_arrival: $name: top register [get_full_name $pin] is clocked on the falling edge" }
    }
    foreach pin [all_registers -clock $name -level_sensitive -clock_pins] {
        if {![in_tile $pin] && ![string match ICG* [get_property [$pin instance] ref_name]]} {
            error "at_mean_arrival: $name: top latch [get_full_name $pin] is no clock gate"
        }
    }
    set arrivals {}
    foreach pin [all_registers -rise_clock $name -edge_triggered -clock_pins] {
        if {[in_tile $pin]} {
            incr tile_registers
            continue
        }
        set arrival [register_arrival $pin rise]
        if {$arrival eq ""} {
            incr unclocked
            continue
        }
        lappend arrivals [list [get_full_name $pin] $pin $arrival]
    }
    if {$::mode eq "shift"} { set_case_analysis 1 [get_ports scan_en] }
    if {![llength $arrivals]} {
        error "at_mean_arrival: $name reaches no top register ($tile_registers in the tiles), so the port budgets have no reference"
    }

    set mean [expr {[tcl::mathop::+ {*}[lmap entry $arrivals { lindex $entry 2 }]] / [llength $arrivals]}]
    set ranked [lmap entry $arrivals { list [expr {abs([lindex $entry 2] - $mean)}] {*}$entry }]
    lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] gap label pin arrival
    note [format "reference %s %s at %.2f ps, mean %.2f ps over %d top registers (%d in the tiles, %d unclocked left out)" \
        $name $label $arrival $mean [llength $arrivals] $tile_registers $unclocked]
    incr ::references
    list -clock $name -reference_pin $pin
}

proc tile_reference {clock_name} {
    set words [signoff_at_mean_arrival $clock_name]
    set at [lsearch -exact $words -reference_pin]
    if {$at >= 0} {
        set pin [lindex $words $at+1]
        note [format "reference %s %s at %.2f ps, as the constraints' helper picks it" [lindex $words 1] \
            [get_full_name $pin] [register_arrival $pin rise]]
        incr ::references
    }
    return $words
}

rename source flat_source
proc source {args} {
    catch {uplevel 1 [list flat_source {*}$args]} result options
    if {[llength [info procs ::at_mean_arrival]]} {
        if {[llength [info commands ::signoff_at_mean_arrival]]} { rename ::signoff_at_mean_arrival {} }
        rename ::at_mean_arrival ::signoff_at_mean_arrival
        interp alias {} ::at_mean_arrival {} [expr {[llength $::tiles] ? "top_reference" : "tile_reference"}]
    }
    return -options $options $result
}
set read [catch {read_sdc [setting FLAT_SDC constraints/$level.sdc]} message]
rename source {}
rename flat_source source
if {$read} { fail "constraints: $message" }
if {[llength $tiles] && !$references} { fail "the top's constraints took no port budget reference from at_mean_arrival" }
set_propagated_clock [all_clocks]

# OpenSTA passes no edge through a clock gate whose enable is held at 1, so shift mode would leave the
# registers behind the gates untimed. scan_en is left free instead, which times the functional paths
# at the shift period too.
if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
    note "shift: scan_en left free, so that the registers behind clock gates are clocked"
    # scan_en has an input delay on each clock, for that clock's registers. The two clocks are asynchronous,
    # so a path from one clock's reference through scan_en to the other's registers is false, as in the
    # flow's constraints.
    if {[llength [get_clocks -quiet fabric_clk]] && [llength [get_clocks -quiet core_clk]]} {
        set_false_path -from [get_clocks fabric_clk] -through [get_ports scan_en] -to [get_clocks core_clk]
        set_false_path -from [get_clocks core_clk] -through [get_ports scan_en] -to [get_clocks fabric_clk]
        note "shift: scan_en paths from one clock's reference to the other clock's registers are false"
    }
}

# The tiles' derates on their typical-only macros are not in the top's constraints. They are taken
# from the tile's constraints, read in an interpreter of their own that passes on only derates on
# library cells, since the rest of that file constrains the tile's own ports.
if {$top_netlist ne "" && $tile_view eq ""} {
    interp create tile_constraints
    tile_constraints eval { proc unknown {args} { return "" } }
    interp alias tile_constraints get_lib_cells {} get_lib_cells
    proc tile_derate {args} {
        if {[string match _*_p_LibertyCell [lindex $args end]]} { uplevel #0 [list set_timing_derate {*}$args] }
    }
    interp alias tile_constraints set_timing_derate {} tile_derate
    tile_constraints eval [list source [setting FLAT_TILE_SDC constraints/bfp_tile.sdc]]
    interp delete tile_constraints
}

# Aging on every cell: the requirement's 4% late derate on cell delays for setup, on the launch clock
# beyond its divergence from the capture clock too. The constraints keep it off clock cells, since a
# late clock cell also delays the capture edge of a hold check, so this session judges setup alone.
set checks {setup max hold min}
if {$aging eq "all"} {
    set aged_clock_derate [format %.4f [dict get $limits aged_derate]]
    set_timing_derate -late -cell_delay -clock $aged_clock_derate
    set checks {setup max}
    lappend scope "setup alone: hold is judged in the sessions that keep the aging factor off clock cells"
}

# slack
proc ui {seconds} { format %.2f [sta::time_sta_ui $seconds] }
foreach {check side} $checks {
    set worst [ui [sta::worst_slack_cmd $side]]
    set total [ui [sta::total_negative_slack_cmd $side]]
    note [format "%-5s WNS %9s ps  TNS %11s ps" $check $worst $total]
    if {$worst < 0} { lappend misses "$check WNS $worst ps" }
}

# derate in force on data cells of the worst paths, against the unscaled delay of each arc
# Hold paths that end on a scan input often hold no cell at all, so the search widens until it finds some.
# section "data": arcs of data cells; section "launch": arcs of the clock cells of the launch clock path,
# from the clock's source to the launching register's clock pin
proc arc_ratios {side {section data}} {
    set format [expr {$section eq "data" ? "full" : "full_clock_expanded"}]
    foreach count {50 500 5000} {
        with_output_to_variable text [list report_checks -path_delay $side -group_path_count $count -format $format \
            -fields {input_pin} -digits 5]
        set ratios {}
        set previous ""
        set part ""
        foreach line [split $text \n] {
            if {[string match "Startpoint:*" [string trim $line]]} { set part "" }
            if {$part eq "" && [regexp {clock \S+ \((rise|fall) edge\)} $line]} { set part launch }
            if {[string match "*data arrival time*" $line]} { set part capture }
            if {![regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+([v^])\s+(\S+)\s+\((\S+)\)} $line -> delay arrival edge pin cell]} {
                set previous ""
                continue
            }
            if {$part eq "launch" && [regexp {^(SDFH|DFF)} $cell]} { set part data }
            set wanted [expr {$section eq "data" ? ![regexp {^(SDFH|DFF|ICG)} $cell] : $part eq "launch"}]
            if {$previous ne "" && $wanted && [llength $ratios] < 400} {
                lassign $previous from_pin from_edge
                set inst [file dirname $pin]
                if {$inst eq [file dirname $from_pin] && [string match {*_ASAP7_75t_*} $cell]} {
                    with_output_to_variable arcs [list report_dcalc -from $from_pin -to $pin -$side -digits 5]
                    set head "[file tail $from_pin] $from_edge -> [file tail $pin] $edge"
                    set at [string first $head $arcs]
                    if {$at >= 0 && [regexp {Delay = (-?[0-9.]+)} [string range $arcs $at end] -> unscaled] && $unscaled > 1.0} {
                        lappend ratios [expr {$delay / $unscaled}]
                    }
                }
            }
            set previous [list $pin $edge]
        }
        if {[llength $ratios]} { return [list $count $ratios] }
    }
    return [list $count {}]
}

proc middle {values} {
    set sorted [lsort -real $values]
    lindex $sorted [expr {[llength $sorted] / 2}]
}

lassign [arc_ratios max] late_paths late
lassign [arc_ratios min] early_paths early
if {![llength $late] || ![llength $early]} { fail "no data cell arc on the $late_paths worst setup or $early_paths worst hold paths" }
set late_factor [middle $late]
set early_factor [middle $early]
note [format "late derate on data cells %.4f (%d arcs of the %d worst setup paths, %.4f to %.4f)" $late_factor \
    [llength $late] $late_paths [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late]]
note [format "early derate on data cells %.4f (%d arcs of the %d worst hold paths, %.4f to %.4f)" $early_factor \
    [llength $early] $early_paths [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$early]]
set expected_late [dict get $limits [expr {$corner eq "SS" ? "aged_derate" : "plain_derate"}]]
if {abs($late_factor - $expected_late) > [dict get $limits tolerance]} {
    lappend misses [format "late derate in force %.4f, not %.4f" $late_factor $expected_late]
}
if {abs($early_factor - [dict get $limits early_derate]) > [dict get $limits tolerance]} {
    lappend misses [format "early derate in force %.4f, not %.4f" $early_factor [dict get $limits early_derate]]
}
# late derate on the clock cells of the launch clock paths: the aging factor on every cell puts
# 1.05 x 1.04 there, the constraints' own setting the OCV factor of 1.05 alone
lassign [arc_ratios max launch] clock_paths clock_late
if {![llength $clock_late]} { fail "no clock cell arc on the launch clock of the $clock_paths worst setup paths" }
set clock_factor [middle $clock_late]
note [format "late derate on launch clock cells %.4f (%d arcs of the %d worst setup paths, %.4f to %.4f)" $clock_factor \
    [llength $clock_late] $clock_paths [tcl::mathfunc::min {*}$clock_late] [tcl::mathfunc::max {*}$clock_late]]
set expected_clock [dict get $limits [expr {$aging eq "all" ? "aged_derate" : "plain_derate"}]]
if {abs($clock_factor - $expected_clock) > [dict get $limits tolerance]} {
    lappend misses [format "late derate on launch clock cells %.4f, not %.4f" $clock_factor $expected_clock]
}
foreach derate $derates {
    note "derate set by $derate"
}

# skew per domain over every flip-flop of both levels, from the rising edge at each clock pin
foreach clock [all_clocks] {
    set name [get_name $clock]
    set latencies {}
    set unclocked 0
    foreach pin [all_registers -rise_clock $name -clock_pins -edge_triggered] {
        if {![regexp {^(SDFH|DFF)} [get_property [$pin instance] ref_name]]} continue
        set arrivals [lmap side {max min} { get_property $pin arrival_${side}_rise }]
        if {[llength [lsearch -all -not -regexp $arrivals {^-?[0-9.]+(e[-+]?[0-9]+)?$}]]} {
            incr unclocked
            continue
        }
        dict lappend latencies max [lindex $arrivals 0]
        dict lappend latencies min [lindex $arrivals 1]
    }
    # OpenSTA passes no edge through a clock gate whose enable the mode holds at 1, as scan_en does in shift.
    if {$unclocked} {
        lappend unchecked "$name skew: $unclocked flip-flops get no clock edge in this session, behind clock gates held open"
    }
    if {![dict exists $latencies max]} {
        lappend misses "$name reaches no flip-flop"
        continue
    }
    set late_spread [expr {[tcl::mathfunc::max {*}[dict get $latencies max]] - [tcl::mathfunc::min {*}[dict get $latencies max]]}]
    set early_spread [expr {[tcl::mathfunc::max {*}[dict get $latencies min]] - [tcl::mathfunc::min {*}[dict get $latencies min]]}]
    set skew [expr {max($late_spread, $early_spread)}]
    note [format "%s skew %.1f ps over %d flip-flops (latency %.1f to %.1f ps, late)" $name $skew \
        [llength [dict get $latencies max]] [tcl::mathfunc::min {*}[dict get $latencies max]] \
        [tcl::mathfunc::max {*}[dict get $latencies max]]]
    if {$skew > [dict get $limits skew_ps]} { lappend misses [format "%s skew %.1f ps above %.0f ps" $name $skew [dict get $limits skew_ps]] }
}

# FLAT_HOLD_ENDPOINTS: the hold slack of every endpoint, for a comparison with the repairing stage
if {[info exists ::env(FLAT_HOLD_ENDPOINTS)] && $::env(FLAT_HOLD_ENDPOINTS) ne ""} {
    set endpoints_file $::env(FLAT_HOLD_ENDPOINTS)
    report_checks -path_delay min -format end -group_path_count 1000000 -endpoint_path_count 1 -digits 2 > $endpoints_file
}

# report
foreach miss $misses {
    note "MISS $miss"
}
foreach item $unchecked {
    note "NOT CHECKED $item"
}
foreach item $scope {
    note "SCOPE $item"
}
note "$level $mode $corner: [llength $misses] misses, [llength $unchecked] not checked"
set channel [open $report_file w]
puts $channel [join $lines \n]
close $channel
if {[llength $misses]} { exit 1 }
if {[llength $unchecked]} { exit 2 }
exit 0
