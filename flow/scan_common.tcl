# scan chain helpers of both levels: the scan flip-flops of each clock with their locations, the rule on a
# chain's last flip-flop, and the stitching of one chain from scan_in[n] to scan_out[n]
# Each level orders its chains in a script of its own (flow/scan_stitch.tcl for the tile,
# flow/bfp_top/scan_chains.tcl for the top) and sources this file first.

# the clock port that drives a flip-flop, through the buffers and clock gates of the tree
proc scan_clock_port {inst} {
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

proc scan_port {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} { error "scan chains: no port $name" }
    return $bterm
}

proc scan_centre {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# scan flip-flops by clock port, each as {x y inst}
proc scan_flops {} {
    set flops {}
    set spares 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        if {[string match spare_* [$inst getName]]} {
            incr spares
            continue
        }
        set clock [scan_clock_port $inst]
        if {$clock eq ""} { error "scan chains: no clock port found for [$inst getName]" }
        lassign [scan_centre [$inst getBBox]] x y
        dict lappend flops $clock [list $x $y $inst]
    }
    puts "scan chains: spare flip-flops: $spares, on no chain"
    return $flops
}

# a synchronizer's first stage never ends a chain: where the last flip-flop reads an input port, the last
# two change places
proc scan_synchronizer_inside {order} {
    set last [lindex $order end 2]
    foreach bterm [[[$last findITerm D] getNet] getBTerms] {
        if {[$bterm getIoType] eq "INPUT" && [llength $order] > 1} {
            set order [concat [lrange $order 0 end-2] [list [lindex $order end] [lindex $order end-1]]]
        }
    }
    return $order
}

# chain INDEX through the flip-flops of ORDER; the output port leaves its tie cell for the last flip-flop
proc scan_stitch_chain {index order} {
    set block [ord::get_db_block]
    set scan_in [scan_port "scan_in\[$index\]"]
    set scan_out [scan_port "scan_out\[$index\]"]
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
}
