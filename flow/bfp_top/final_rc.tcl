# M8 and M9 carry only the supply mesh, and the platform gives them no resistance, which stops the
# drop analysis of the final report; they take the resistance of the extraction rules
set channel [open $::env(RCX_RULES)]
set rules [read $channel]
close $channel
foreach {layer number} {M8 8 M9 9} {
    if {![regexp "Metal $number RESOVER 0\\s+DIST count \\d+ width \\S+\\s+\\S+ \\S+ \\S+ (\\S+)" $rules -> resistance]} {
        error "final_rc.tcl: no resistance for $layer in the extraction rules"
    }
    set_layer_rc -layer $layer -resistance $resistance
    puts "final_rc: $layer at $resistance per um"
}
