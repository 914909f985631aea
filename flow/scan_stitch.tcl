# chains by location, from the placed scan flip-flops
# SCAN_CHAINS lists {clock port, first chain, chains} for each clock; chain n runs from scan_in[n] to scan_out[n]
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

proc location_of {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} { error "scan_stitch.tcl: no port $name" }
    return $bterm
}

# flip-flops of each clock
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set clock [clock_port_of $inst]
    if {$clock eq ""} { error "scan_stitch.tcl: no clock port found for [$inst getName]" }
    lassign [location_of $inst] x y
    dict lappend flops $clock [list $x $y $inst]
}

set band [expr {round(5.0 * $dbu)}]
foreach {clock first count} $::env(SCAN_CHAINS) {
    if {![dict exists $flops $clock]} { error "scan_stitch.tcl: no scan flip-flops on $clock" }
    set members [lsort -integer -index 0 [dict get $flops $clock]]
    set total [llength $members]

    for {set chain 0} {$chain < $count} {incr chain} {
        # a column of flip-flops for each chain, climbing its west half and coming down its east half
        set column [lrange $members [expr {$chain * $total / $count}] [expr {($chain + 1) * $total / $count - 1}]]
        set half [expr {[llength $column] / 2}]
        set order {}
        foreach part [list [lrange $column 0 [expr {$half - 1}]] [lrange $column $half end]] direction {up down} {
            set rows {}
            foreach member $part {
                lassign $member x y inst
                dict lappend rows [expr {$y / $band}] $member
            }
            set keys [lsort -integer [dict keys $rows]]
            if {$direction eq "down"} { set keys [lreverse $keys] }
            set turn 0
            foreach key $keys {
                set row [lsort -integer -index 0 [dict get $rows $key]]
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

        set index [expr {$first + $chain}]
        set scan_in [port_net "scan_in\[$index\]"]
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
        set scan_out [port_net "scan_out\[$index\]"]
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
        puts "scan_stitch: chain $index on $clock with [llength $order] flip-flops"
    }
}
