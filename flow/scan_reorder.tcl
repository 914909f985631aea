# chains ordered again by clock leaf, once the tree stands
# The chains were stitched by location before the tree was built, so many hops join flip-flops on different
# leaves, and the skew between those leaves then needs hold buffers in shift mode. Each chain keeps its
# flip-flops, its first and its last one, and now takes its flip-flops leaf by leaf: a leaf comes in the place
# of the mean of its flip-flops in the first order, and inside a leaf the first order stays.
source $::env(PROJECT_ROOT)/flow/scan_common.tcl

proc scan_buffer {inst} {
    regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]
}

# loads of a net and of the buffers behind it, and the buffers passed
proc scan_loads {net} {
    set loads {}
    set buffers {}
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[scan_buffer $inst]} {
                lappend buffers $inst
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
                }
            } else {
                lappend loads $iterm
            }
        }
        foreach bterm [$net getBTerms] { lappend loads $bterm }
    }
    list $loads $buffers
}

# flip-flops of chain INDEX in their order, from scan_in[INDEX] on
proc scan_chain_members {index} {
    set scan_out [scan_port "scan_out\[$index\]"]
    set net [[scan_port "scan_in\[$index\]"] getNet]
    set members {}
    while 1 {
        lassign [scan_loads $net] loads
        set next ""
        foreach load $loads {
            if {[string match *dbBTerm* $load]} {
                if {[$load getName] eq [$scan_out getName]} { return $members }
                continue
            }
            set inst [$load getInst]
            if {[string match SDFH* [[$inst getMaster] getName]] && [[$load getMTerm] getName] eq "SI"} {
                if {$next ne ""} { error "scan_reorder.tcl: chain $index forks at [$inst getName]" }
                set next $inst
            }
        }
        if {$next eq ""} { error "scan_reorder.tcl: chain $index ends before scan_out" }
        if {[llength $members] > 100000} { error "scan_reorder.tcl: chain $index does not end" }
        lappend members $next
        set net [[$next findITerm QN] getNet]
    }
}

# buffers left without loads, and their nets
proc scan_remove_idle {buffers} {
    set removed 0
    set again 1
    while {$again} {
        set again 0
        foreach inst $buffers {
            if {$inst in $::scan_removed} continue
            set output ""
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal]} { set output [$iterm getNet] }
            }
            if {$output ne "NULL" && $output ne ""} {
                set used [llength [$output getBTerms]]
                foreach iterm [$output getITerms] {
                    if {[$iterm isInputSignal]} { incr used }
                }
                if {$used} continue
            }
            lappend ::scan_removed $inst
            odb::dbInst_destroy $inst
            if {$output ne "NULL" && $output ne ""} { odb::dbNet_destroy $output }
            incr removed
            set again 1
        }
    }
    return $removed
}

proc leaf_hops {order} {
    set hops 0
    for {set at 1} {$at < [llength $order]} {incr at} {
        set before [[[lindex $order [expr {$at - 1}]] findITerm CLK] getNet]
        if {$before ne [[[lindex $order $at] findITerm CLK] getNet]} { incr hops }
    }
    return $hops
}

set ::scan_removed {}
set hops_before 0
set hops_after 0
set idle 0
foreach {clock first count} $::env(SCAN_CHAINS) {
    for {set index $first} {$index < $first + $count} {incr index} {
        set members [scan_chain_members $index]
        if {[llength $members] < 3} continue
        incr hops_before [leaf_hops $members]

        # leaves in the order of their mean place in the chain
        set inner [lrange $members 1 end-1]
        set leaves {}
        set at 0
        foreach inst $inner {
            dict lappend leaves [[$inst findITerm CLK] getNet] [list $at $inst]
            incr at
        }
        set ranked {}
        dict for {leaf entries} $leaves {
            set sum 0
            foreach entry $entries { incr sum [lindex $entry 0] }
            lappend ranked [list [expr {double($sum) / [llength $entries]}] $entries]
        }
        set order [list [lindex $members 0]]
        foreach leaf [lsort -real -index 0 $ranked] {
            foreach entry [lindex $leaf 1] { lappend order [lindex $entry 1] }
        }
        lappend order [lindex $members end]
        incr hops_after [leaf_hops $order]

        # each scan input to the plain output of its new predecessor
        set passed {}
        for {set at 1} {$at < [llength $order]} {incr at} {
            set inst [lindex $order $at]
            set source [[[lindex $order [expr {$at - 1}]] findITerm QN] getNet]
            set input [$inst findITerm SI]
            if {[$input getNet] eq $source} continue
            lassign [scan_loads [$input getNet]] loads buffers
            set driver ""
            foreach iterm [[$input getNet] getITerms] {
                if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
            }
            if {$driver ne "" && [scan_buffer $driver]} { lappend passed $driver }
            $input disconnect
            $input connect $source
        }
        # buffers of the old hops, traced back to the flip-flop outputs
        set trail $passed
        while {[llength $trail]} {
            set inst [lindex $trail 0]
            set trail [lrange $trail 1 end]
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
                foreach other [[$iterm getNet] getITerms] {
                    if {[$other isOutputSignal] && [scan_buffer [$other getInst]] && [$other getInst] ni $passed} {
                        lappend passed [$other getInst]
                        lappend trail [$other getInst]
                    }
                }
            }
        }
        incr idle [scan_remove_idle [lsort -unique $passed]]
    }
}
puts "scan_reorder: hops between clock leaves $hops_before before, $hops_after after; $idle idle buffers removed"
