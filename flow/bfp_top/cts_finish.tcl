source $::env(DESIGN_DIR)/clock_trunk.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
estimate_parasitics -placement

# tile insertion delay from the tile's slow view
source $::env(DESIGN_DIR)/tile_insertion.tcl
set ::insertion [tile_insertion [tile_view slow]]

# early and late rising arrival at a pin, in ps
proc arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "cts_finish.tcl: no rising clock arrival at [get_full_name $pin]"
    }
    list $early $late
}

proc slew_at {pin corner} {
    with_output_to_variable text [list report_slews -corner $corner -digits 3 $pin]
    set values [regexp -all -inline {[0-9]+\.[0-9]+} $text]
    if {![llength $values]} { error "cts_finish.tcl: no slew at [get_full_name $pin]" }
    tcl::mathfunc::max {*}$values
}

# register clock pins in the tree below a net
proc sinks_below {net} {
    set found {}
    set front [list $net]
    while {[llength $front]} {
        set next {}
        foreach net $front {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[passes_clock $inst]} {
                    foreach out [$inst getITerms] {
                        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend next [$out getNet] }
                    }
                } elseif {[clock_iterm $iterm]} {
                    lappend found [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
                }
            }
        }
        set front $next
    }
    return $found
}

# sinks of a tap with the time behind each pin: the tile's own tree for a tile clock pin, none for a register
proc tap_sinks {tap} {
    set net [[[ord::get_db_block] findInst $tap] findITerm Y]
    set sinks {}
    foreach pin [sinks_below [$net getNet]] {
        if {[get_property [$pin instance] is_macro]} {
            set slew [slew_at $pin slow]
            lappend sinks [list $pin [table_at [dict get $::insertion min] $slew] [table_at [dict get $::insertion max] $slew]]
        } else {
            lappend sinks [list $pin 0.0 0.0]
        }
    }
    return $sinks
}

# earliest and latest clock at a group of sinks at the slow corner
proc window {sinks} {
    set low ""
    set high ""
    foreach sink $sinks {
        lassign $sink pin early_offset late_offset
        lassign [arrival $pin slow] early late
        set early [expr {$early + $early_offset}]
        set late [expr {$late + $late_offset}]
        if {$low eq "" || $early < $low} { set low $early }
        if {$high eq "" || $late > $high} { set high $late }
    }
    list $low $high
}

proc middle {window} { expr {([lindex $window 0] + [lindex $window 1]) / 2.0} }

# count delay cells in a chain ahead of an input of an instance
set ::delay_index 0
proc delay_before {input count} {
    lassign $input name term
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set inst [$block findInst $name]
    set iterm [$inst findITerm $term]
    set pin [sta::find_pin $name/$term]
    set cell [sta::find_instance $name]
    set net [sta::find_net [[$iterm getNet] getName]]
    unset_dont_touch $cell
    unset_dont_touch $net
    lassign [$inst getLocation] x y
    for {set added 0} {$added < $count} {incr added} {
        set buffer_name clock_delay_$::delay_index
        incr ::delay_index
        set buffer [insert_buffer -buffer_cell $::env(CLOCK_DELAY_CELL) -load_pins [list $pin] \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name $buffer_name \
            -net_name ${buffer_name}_out]
        set_dont_touch $buffer
    }
    set_dont_touch $net
    set_dont_touch [sta::find_net [[$iterm getNet] getName]]
    if {[$inst getName] in [lmap trunk $::trunk_cells { $trunk getName }]} { set_dont_touch $cell }
}

# groups to align, by clock: every tap below the trunk, and the clock gates behind each gate tap
set groups {}
foreach inst [$block getInsts] {
    if {![regexp {^(core_clk|fabric_clk)_(tiles|registers|gates|port_registers|port_gates)} [$inst getName] -> clock]} continue
    if {[$inst getName] in [lmap cell $::trunk_cells { $cell getName }] && ![regexp {repeater} [$inst getName]]} {
        dict lappend groups $clock [$inst getName]
    }
}

# Each group is delayed to the latest middle of the windows of its clock. The delay of one cell of
# a chain is measured on the first group that needs one.
# Port budgets count from the mean arrival, and an input's least delay there is 0, so a port register
# clocked at the mean needs its whole hold time and uncertainty as buffers on every bit. The port taps of a
# clock named in PORT_CLOCK_LEAD are aligned that many ps ahead of its other taps, which leaves them ahead of
# the mean. Sign-off holds every port register within 50 ps of the mean, and one delay cell is nearly 40 ps,
# so only a clock whose port registers are half its registers takes a lead: the feedthrough's fabric_clk.
set delay_step ""
proc lead {name} {
    if {![string match *_port_* $name] || ![regexp {^(core_clk|fabric_clk)_} $name -> clock]} { return 0.0 }
    if {![dict exists $::env(PORT_CLOCK_LEAD) $clock]} { return 0.0 }
    dict get $::env(PORT_CLOCK_LEAD) $clock
}
proc align {clock names sinks_of pin_of} {
    upvar 1 delay_step delay_step
    set windows {}
    foreach name $names { dict set windows $name [window [{*}$sinks_of $name]] }
    set target [tcl::mathfunc::max {*}[lmap name $names { expr {[middle [dict get $windows $name]] + [lead $name]} }]]
    foreach name $names {
        set need [expr {$target - [lead $name] - [middle [dict get $windows $name]]}]
        set input [{*}$pin_of $name]
        set pin [sta::find_pin [join $input /]]
        if {$delay_step eq ""} {
            if {$need < 5.0} continue
            set before [lindex [arrival $pin slow] 1]
            delay_before $input 1
            estimate_parasitics -placement
            set delay_step [expr {[lindex [arrival $pin slow] 1] - $before}]
            puts [format "cts_finish: %.1f ps a delay cell" $delay_step]
            set need [expr {$need - $delay_step}]
        }
        set count [expr {int(round($need / $delay_step))}]
        if {$count > 0} { delay_before $input [expr {min($count, $::env(CLOCK_DELAY_LIMIT))}] }
    }
    estimate_parasitics -placement
    foreach name $names {
        lassign [window [{*}$sinks_of $name]] low high
        puts [format "cts_finish: %s %s at %.1f to %.1f ps" $clock $name $low $high]
    }
}

proc gate_sinks {gate} {
    set net [[[ord::get_db_block] findInst $gate] findITerm GCLK]
    lmap pin [sinks_below [$net getNet]] { list $pin 0.0 0.0 }
}
proc gate_pin {gate} { list $gate CLK }
proc tap_pin {tap} { list $tap A }

# clock gates in the tree below a net
proc gates_below {net} {
    set found {}
    set front [list $net]
    while {[llength $front]} {
        set next {}
        foreach net $front {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[string match ICG* [[$inst getMaster] getName]]} {
                    lappend found [$inst getName]
                } elseif {[passes_clock $inst]} {
                    foreach out [$inst getITerms] {
                        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend next [$out getNet] }
                    }
                }
            }
        }
        set front $next
    }
    return $found
}

# clock gates of one tap alike first, then the taps of each clock
dict for {clock names} $groups {
    foreach name $names {
        if {![string match *gates* $name]} continue
        set gates [gates_below [[[$block findInst $name] findITerm Y] getNet]]
        if {[llength $gates] > 1} { align $clock $gates gate_sinks gate_pin }
    }
}
dict for {clock names} $groups {
    align $clock $names tap_sinks tap_pin
}

# reset synchronizers' first stages against the port registers of their clock
# Sign-off counts a register behind a reset pin among the port registers, which it holds within 50 ps of their
# mean; the tree builder gives the first stage a short branch of its own, 58 to 64 ps ahead of that mean at SS
# and TT in the first layouts with the second pass of spare islands. Delay cells ahead of its clock pin bring it
# to within RESET_STAGE_AIM ps of the mean of the port taps' registers.
proc reset_first_stages {port} {
    set found {}
    set front [list [[[ord::get_db_block] findBTerm $port] getNet]]
    while {[llength $front]} {
        set next {}
        foreach net $front {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set cell [[$inst getMaster] getName]
                if {[regexp {^(DFF|SDF)} $cell] && [[$iterm getMTerm] getName] eq "D"} {
                    lappend found [$inst getName]
                } elseif {[regexp {^(BUF|HB)} $cell]} {
                    foreach out [$inst getITerms] {
                        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend next [$out getNet] }
                    }
                }
            }
        }
        set front $next
    }
    return $found
}
set port_means {}
foreach {port clock} {core_rst_n core_clk fabric_rst_n fabric_clk} {
    set arrivals {}
    foreach name [dict get $groups $clock] {
        if {![string match *_port_registers* $name] || [string match *repeater* $name]} continue
        foreach sink [tap_sinks $name] { lappend arrivals [lindex [arrival [lindex $sink 0] slow] 1] }
    }
    if {![llength $arrivals]} { error "cts_finish.tcl: no port registers on $clock" }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
    set stages [reset_first_stages $port]
    if {![llength $stages]} { error "cts_finish.tcl: no register behind $port" }
    foreach stage $stages {
        set pin [sta::find_pin $stage/CLK]
        set before [lindex [arrival $pin slow] 1]
        set need [expr {$mean - $before}]
        if {$need > $::env(RESET_STAGE_AIM)} {
            if {$delay_step eq ""} { error "cts_finish.tcl: no delay step measured for $stage" }
            delay_before [list $stage CLK] [expr {max(1, int(round($need / $delay_step)))}]
            estimate_parasitics -placement
        }
        puts [format "cts_finish: %s at %.1f ps, then %.1f ps, port registers of %s at %.1f ps on average" \
            $stage $before [lindex [arrival $pin slow] 1] $clock $mean]
    }
    dict set port_means $clock $mean
}

detailed_placement

# scan chains by clock leaf
source $::env(PROJECT_ROOT)/flow/scan_reorder.tcl

# constraints again, with port budgets against the built tree
set ::clock_tree_built 1
read_sdc $::env(TOP_CONSTRAINTS)
estimate_parasitics -placement

# timing repair on the tree
# The platform bars every cell of fractional drive, and with them the delay cells HB1xp67 to HB4xp67. Hold
# repair after the tree may use these: one HB4xp67 gives the delay of three BUFx2 at the fast corner.
set delay_cells [get_lib_cells */HB*xp67_ASAP7*]
if {![llength $delay_cells]} { error "cts_finish.tcl: no delay cells HB*xp67 in the libraries" }
unset_dont_use $delay_cells
repair_timing_unbuffered
set_dont_use $delay_cells
detailed_placement

# other registers that sign-off counts among the port registers, off the port taps
# The reset controller's registers and the registers that drive an output through buffers and inverters alone
# are clocked where the tree puts them. In release 2.0's top u_reset_ctrl.fabric_logic_rst_n came 65.6 ps and
# u_output.m_line_tvalid 56.3 ps ahead of their clock's port registers at SS in sign-off, over the limits of 55.6
# and 50 ps, where this estimate put them 48 and about 25 ps ahead. Those more than PORT_REGISTER_AIM ps ahead
# get delay cells, after the repair, so that the repair on the tree is that of the tree as built; the hold repair
# of global routing takes up what the later edge costs at their inputs.
proc output_registers {} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} continue
        set net [$bterm getNet]
        for {set hops 0} {$hops < 8} {incr hops} {
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} { set driver $iterm }
            }
            if {$driver eq ""} break
            set inst [$driver getInst]
            set cell [[$inst getMaster] getName]
            if {[regexp {^(DFF|SDF)} $cell]} { lappend found [$inst getName]; break }
            if {![regexp {^(BUF|INV|HB)} $cell]} break
            set input ""
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set input [$iterm getNet] }
            }
            if {$input eq ""} break
            set net $input
        }
    }
    return [lsort -unique $found]
}
set placed_early {}
foreach inst [$block getInsts] {
    if {[string match u_reset_ctrl.* [$inst getName]] && [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
        lappend placed_early [$inst getName]
    }
}
foreach name [lsort -unique [concat $placed_early [output_registers]]] {
    set pin [sta::find_pin $name/CLK]
    if {$pin eq ""} { error "cts_finish.tcl: no clock pin on $name" }
    with_output_to_variable text [list report_arrival -scene slow -digits 3 $pin]
    if {![regexp {\((\S+) \^\) r } $text -> clock] || ![dict exists $port_means $clock]} continue
    set before [lindex [arrival $pin slow] 1]
    set need [expr {[dict get $port_means $clock] - $before}]
    if {$need <= $::env(PORT_REGISTER_AIM)} continue
    if {$delay_step eq ""} { error "cts_finish.tcl: no delay step measured for $name" }
    delay_before [list $name CLK] [expr {max(1, int(round($need / $delay_step)))}]
    estimate_parasitics -placement
    puts [format "cts_finish: %s at %.1f ps, then %.1f ps, port registers of %s at %.1f ps on average" \
        $name $before [lindex [arrival $pin slow] 1] $clock [dict get $port_means $clock]]
}

detailed_placement

# area and power recovery
# The slack that repair leaves beyond its margin goes back into smaller and slower cells; global routing
# repairs again whatever that costs.
if {$::env(POWER_RECOVERY) > 0} {
    repair_timing -recover_power $::env(POWER_RECOVERY)
    detailed_placement
}

# registers far ahead of the rest of their clock
# The skew limit holds through both levels, and with the aging factor on the clock cells flat timing put
# release 2.0's core_clk at 100.3 ps: u_output.status_done stood 23.6 ps ahead of the next register at the
# tree step and 26.6 ps at sign-off. A register more than EARLY_REGISTER_GAP ps ahead of its clock's first
# percentile of register arrivals gets delay cells up to that percentile, after the recovery, which resizes cells
# on the clock's last stage too.
foreach clock [dict keys $port_means] {
    set arrivals {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_macro]} continue
        set gate 0
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
            if {[sta::is_clock $output]} { set gate 1 }
        }
        if {$gate} continue
        lappend arrivals [list [lindex [arrival $pin slow] 1] [get_full_name $pin]]
    }
    set arrivals [lsort -real -index 0 $arrivals]
    if {[llength $arrivals] < 100} continue
    set floor [lindex $arrivals [expr {[llength $arrivals] / 100}] 0]
    foreach entry $arrivals {
        lassign $entry before label
        if {$before >= $floor - $::env(EARLY_REGISTER_GAP)} break
        set pin [sta::find_pin $label]
        set name [[sta::sta_to_db_inst [$pin instance]] getName]
        delay_before [list $name [get_name [$pin port]]] [expr {max(1, int(round(($floor - $before) / $delay_step)))}]
        estimate_parasitics -placement
        puts [format "cts_finish: %s at %.1f ps, then %.1f ps, first percentile of %s at %.1f ps" \
            $name $before [lindex [arrival $pin slow] 1] $clock $floor]
    }
}

# cells of the tree out of reach of the spare islands
# Every cell has to lie within 40 um of an island, and the islands stand where placement put cells. The tree
# builder can put a buffer where none stood: in release 2.0's top, clkbuf_6_1_0_core_clk_registers3_out stood in the
# south margin, 48.6 um from island 066. A cell farther than SPARE_REACH from every island slides toward the
# nearest one until it is within that reach, and legalization follows.
set island_boxes {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_} [$inst getName] -> number]} continue
    set box [$inst getBBox]
    if {[dict exists $island_boxes $number]} {
        lassign [dict get $island_boxes $number] x0 y0 x1 y1
        dict set island_boxes $number [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
            [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    } else {
        dict set island_boxes $number [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set reach_dbu [expr {round($::env(SPARE_REACH) * $dbu)}]
foreach inst [$block getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] getType] ne "CORE" || [string match spare_* [$inst getName]]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    dict for {number island} $island_boxes {
        lassign $island x0 y0 x1 y1
        set gap_x [expr {$x < $x0 ? $x0 - $x : ($x > $x1 ? $x - $x1 : 0)}]
        set gap_y [expr {$y < $y0 ? $y0 - $y : ($y > $y1 ? $y - $y1 : 0)}]
        if {$best eq "" || $gap_x + $gap_y < [lindex $best 0]} {
            set best [list [expr {$gap_x + $gap_y}] $number $gap_x $gap_y [expr {$x < $x0 ? 1 : -1}] [expr {$y < $y0 ? 1 : -1}]]
        }
    }
    if {$best eq "" || [lindex $best 0] <= $reach_dbu} continue
    lassign $best gap number gap_x gap_y sign_x sign_y
    set excess [expr {$gap - $reach_dbu}]
    set step_x [expr {min($gap_x, $excess)}]
    set step_y [expr {min($gap_y, $excess - $step_x)}]
    lassign [$inst getLocation] left bottom
    $inst setLocation [expr {$left + $sign_x * $step_x}] [expr {$bottom + $sign_y * $step_y}]
    puts [format "cts_finish: %s %.1f um from island %s, moved %.1f um" [$inst getName] [expr {double($gap) / $dbu}] \
        $number [expr {double($step_x + $step_y) / $dbu}]]
}
detailed_placement
check_placement -verbose
