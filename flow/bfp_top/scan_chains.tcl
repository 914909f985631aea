# a first placement without timing gives the locations for the chains
global_placement -density $::env(PLACE_DENSITY)

# Chains by location, as in the tile, from scan_in[n] to scan_out[n]. The top's scan ports stand far
# from most of its flip-flops, so each chain runs out from its ports and turns back to them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc clock_port_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} break
        set input ""
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} { set input $iterm }
        }
        if {$input eq ""} break
        set net [$input getNet]
    }
    return ""
}

proc port_of {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} { error "scan_chains.tcl: no port $name" }
    return $bterm
}

proc centre_of {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# flip-flops of each clock
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set clock [clock_port_of $inst]
    if {$clock eq ""} { error "scan_chains.tcl: no clock port found for [$inst getName]" }
    lassign [centre_of [$inst getBBox]] x y
    dict lappend flops $clock [list $x $y $inst]
}

set band [expr {round(5.0 * $dbu)}]
foreach {clock first count} $::env(SCAN_CHAINS) {
    if {![dict exists $flops $clock]} { error "scan_chains.tcl: no scan flip-flops on $clock" }
    set members [lsort -integer -index 0 [dict get $flops $clock]]
    set total [llength $members]

    for {set chain 0} {$chain < $count} {incr chain} {
        set index [expr {$first + $chain}]
        set scan_in [port_of "scan_in\[$index\]"]
        set scan_out [port_of "scan_out\[$index\]"]
        lassign [centre_of [$scan_in getBBox]] in_x in_y
        lassign [centre_of [$scan_out getBBox]] out_x out_y
        set port_x [expr {($in_x + $out_x) / 2}]
        set port_y [expr {($in_y + $out_y) / 2}]

        # a column of flip-flops for each chain, run out and back along its longer side where the ports lie
        # off that side, so that both ends come as close to the ports as the column allows
        set column [lrange $members [expr {$chain * $total / $count}] [expr {($chain + 1) * $total / $count - 1}]]
        set xs [lmap member $column { lindex $member 0 }]
        set ys [lmap member $column { lindex $member 1 }]
        set low_x [tcl::mathfunc::min {*}$xs]
        set high_x [tcl::mathfunc::max {*}$xs]
        set width [expr {$high_x - $low_x}]
        set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        if {($port_x < $low_x || $port_x > $high_x) && $width > $height} {
            lassign [list 0 1 $port_x $port_y] along across home side
        } else {
            lassign [list 1 0 $port_y $port_x] along across home side
        }

        # out along one half and back along the other, in bands that snake across; the first row starts
        # and the last row ends on the side of the ports
        # The half nearer the ports comes back to scan_out, whose budget is the tighter one.
        set column [lsort -integer -index $across $column]
        set half [expr {[llength $column] / 2}]
        set parts [list [lrange $column 0 [expr {$half - 1}]] [lrange $column $half end]]
        if {$side < [lindex $column $half $across]} { set parts [lreverse $parts] }
        set order {}
        foreach part $parts direction {out back} {
            set bands {}
            foreach member $part {
                dict lappend bands [expr {abs([lindex $member $along] - $home) / $band}] $member
            }
            set keys [lsort -integer [dict keys $bands]]
            if {$direction eq "back"} { set keys [lreverse $keys] }
            set ends [dict get $bands [lindex $keys [expr {$direction eq "out" ? 0 : "end"}]]]
            set middle [expr {([tcl::mathfunc::min {*}[lmap member $ends { lindex $member $across }]] + \
                [tcl::mathfunc::max {*}[lmap member $ends { lindex $member $across }]]) / 2}]
            set toward [expr {$direction eq "out" ? $side < $middle : $side >= $middle}]
            set turn [expr {$direction eq "out" ? !$toward : ([llength $keys] - 1 + !$toward) % 2}]
            foreach key $keys {
                set row [lsort -integer -index $across [dict get $bands $key]]
                if {$turn % 2} { set row [lreverse $row] }
                lappend order {*}$row
                incr turn
            }
        }

        # a synchronizer's first stage never ends a chain
        set last [lindex $order end 2]
        foreach bterm [[[$last findITerm D] getNet] getBTerms] {
            if {[$bterm getIoType] eq "INPUT" && [llength $order] > 1} {
                set order [concat [lrange $order 0 end-2] [list [lindex $order end] [lindex $order end-1]]]
            }
        }

        set net [$scan_in getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_in\[$index\]"]
            $scan_in connect $net
        }
        foreach member $order {
            set inst [lindex $member 2]
            [$inst findITerm SI] connect $net
            set net [[$inst findITerm QN] getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "[$inst getName]_scan"]
                [$inst findITerm QN] connect $net
            }
        }

        # the output port leaves its tie cell for the last flip-flop
        set tied [$scan_out getNet]
        $scan_out disconnect
        $scan_out connect $net
        if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
            foreach iterm [$tied getITerms] {
                set tie [$iterm getInst]
                if {[string match TIE* [[$tie getMaster] getName]]} { odb::dbInst_destroy $tie }
            }
            if {[llength [$tied getITerms]] == 0} { odb::dbNet_destroy $tied }
        }
        puts [format "scan_chains: chain %d on %s with %d flip-flops, running along %s" $index $clock [llength $order] \
            [expr {$along ? "y" : "x"}]]
    }
}
