# revision 0x0200 to 0x0201: bit 0's readers move from its tie-low net to the tie-high net beside it
set low {u_output.u_revision.g_bit[0].pair.low}
set high {u_output.u_revision.g_bit[0].pair.high}
set readers {}
foreach pin [[eco_net $low] getITerms] {
    if {[$pin isOutputSignal]} continue
    lappend readers "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
}
if {[llength $readers] == 0} { eco_fail "no reader on $low" }
foreach reader $readers {
    eco_connect $reader $high
}
