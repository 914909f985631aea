source [file join [file dirname [info script]] clock_trunk.tcl]

# macro clock pins leave the tree builder
# The builder gives macros a tree of their own, which clocks them well ahead of the registers. Their
# pins are taken off the clock here and hung on the register tree once it stands.
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal]} continue
        if {![sta::is_clock [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]]} continue
        lappend ::macro_clock_pins [list $inst [[$iterm getMTerm] getName] [$net getName]]
        $iterm disconnect
    }
}
if {![llength $::macro_clock_pins]} { error "cts_prepare.tcl: no macro clock pins found" }
puts "cts_prepare: [llength $::macro_clock_pins] macro clock pins held back from the tree"

# a buffer at every input port
# Setup repair at placement can take a port's buffer out to gain time, while sign-off wants one at every
# port that switches. A missing one is put back here and kept from later repairs.
proc is_buffer {master} {
    set cell [lindex [get_lib_cells */[$master getName]] 0]
    expr {$cell ne "" && [$cell is_buffer]}
}
set block [ord::get_db_block]
set inputs {}
set port_buffer ""
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [sta::is_clock [sta::find_pin [$bterm getName]]]} continue
    set loads [$net getITerms]
    if {![llength $loads]} continue
    if {[llength $loads] == 1 && [is_buffer [[[lindex $loads 0] getInst] getMaster]]} {
        set port_buffer [[[lindex $loads 0] getInst] getMaster]
    } else {
        lappend inputs $bterm
    }
}
if {[llength $inputs] && $port_buffer eq ""} { error "cts_prepare.tcl: no input port buffer to copy" }
foreach bterm $inputs {
    set name [string map {[ _ ] _} [$bterm getName]]
    set buffer [insert_buffer -buffer_cell [$port_buffer getName] -net [[$bterm getNet] getName] \
        -buffer_name port_buffer_$name -net_name ${name}_buffered]
    set_dont_touch $buffer
    puts "cts_prepare: [$bterm getName] buffered again by [get_full_name $buffer]"
}
