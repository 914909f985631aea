# the router's own commands and repair options
source $::env(ROUTER_HOOKS_TCL)

# clock trunk layers from the long-life set-up
# The router keeps nets that reach no register or macro clock pin, the trunk, within these layers.
set channel [open $::env(LONGLIFE_TCL) r]
set longlife [read $channel]
close $channel
if {![regexp -line {^set longlife_trunk_layers \{(\S+) (\S+)\}$} $longlife -> trunk_bottom trunk_top]} {
    error "clock_trunk.tcl: no trunk layers in $::env(LONGLIFE_TCL)"
}
set_routing_layers -clock $trunk_bottom-$trunk_top
set ::trunk_layers [list $trunk_bottom $trunk_top]

# each trunk net by name too, which the detailed router also keeps to
# Without it the detailed router jogs a trunk net onto the layer below for a fraction of a micron
# where it changes tracks.
proc clock_iterm {iterm} {
    sta::is_clock [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}
proc passes_clock {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [clock_iterm $iterm]} { return 1 }
    }
    return 0
}
set trunk_nets {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set driven 0
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT" && [sta::is_clock [sta::find_pin [$bterm getName]]]} { set driven 1 }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [clock_iterm $iterm]} { set driven 1 }
    }
    if {!$driven} continue
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [clock_iterm $iterm] && [passes_clock [$iterm getInst]]} {
            lappend trunk_nets [sta::find_net [$net getName]]
            break
        }
    }
}
if {[llength $trunk_nets]} { route_on_layers $trunk_bottom-$trunk_top $trunk_nets }
puts "clock trunk on $trunk_bottom-$trunk_top, [llength $trunk_nets] trunk nets"
