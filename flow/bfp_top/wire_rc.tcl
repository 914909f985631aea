source $::env(PLATFORM_DIR)/setRC.tcl

# The top's nets are long and are routed on M4 to M7, so the estimate of signal wires takes the mean of
# the platform's values for those layers, not its average over all layers. Clock wires take the same,
# because the trunks and the upper levels of the register trees run on M6 and M7, where the platform's
# clock value of 51 ohm/um is four times too high.
set channel [open $::env(PLATFORM_DIR)/setRC.tcl]
set text [read $channel]
close $channel
set resistance 0.0
set capacitance 0.0
set layers {M4 M5 M6 M7}
foreach layer $layers {
    if {![regexp "set_layer_rc -layer $layer -resistance (\\S+) -capacitance (\\S+)" $text -> r c]} {
        error "wire_rc.tcl: no wire values for $layer in the platform"
    }
    set resistance [expr {$resistance + $r / [llength $layers]}]
    set capacitance [expr {$capacitance + $c / [llength $layers]}]
}
set_wire_rc -signal -resistance $resistance -capacitance $capacitance
set_wire_rc -clock -resistance $resistance -capacitance $capacitance
