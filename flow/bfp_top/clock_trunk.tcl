# the router's own commands and repair options
source $::env(ROUTER_HOOKS_TCL)

# clock trunk layers from the long-life set-up
# Every clock net that feeds another tree cell, the hand-built trunks and the upper levels of the
# register trees alike, is held to these layers by name as well, which the detailed router keeps to.
set channel [open $::env(LONGLIFE_TCL) r]
set longlife [read $channel]
close $channel
if {![regexp -line {^set longlife_trunk_layers \{(\S+) (\S+)\}$} $longlife -> trunk_bottom trunk_top]} {
    error "clock_trunk.tcl: no trunk layers in $::env(LONGLIFE_TCL)"
}
set_routing_layers -clock $trunk_bottom-$trunk_top
set ::trunk_layers [list $trunk_bottom $trunk_top]

proc clock_iterm {iterm} {
    set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    expr {$pin ne "NULL" && $pin ne "" && [sta::is_clock $pin]}
}

proc passes_clock {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [clock_iterm $iterm]} { return 1 }
    }
    return 0
}

proc trunk_nets {} {
    set found {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set driven 0
        foreach bterm [$net getBTerms] {
            set pin [sta::find_pin [$bterm getName]]
            if {[$bterm getIoType] eq "INPUT" && $pin ne "" && [sta::is_clock $pin]} { set driven 1 }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [clock_iterm $iterm]} { set driven 1 }
        }
        if {!$driven} continue
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [clock_iterm $iterm] && [passes_clock [$iterm getInst]]} {
                lappend found $net
                break
            }
        }
    }
    return $found
}
