# the two ties of each revision bit side by side, FIXED where placement put the read one
# Moving the reader from one tie to the other is then a change of one short wire.
set block [ord::get_db_block]
set ties [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^u_output\.u_revision\.g_bit\\?\[(\d+)\\?\]\.pair\.tie_(high|low)$} [$inst getName] -> bit]} continue
    dict lappend ties $bit $inst
}
set pairs 0
for {set bit 0} {$bit < 16} {incr bit} {
    set read ""
    set pair [expr {[dict exists $ties $bit] ? [dict get $ties $bit] : {}}]
    foreach inst $pair {
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            if {[llength [[$iterm getNet] getITerms]] > 1} { set read $inst }
        }
    }
    if {[llength $pair] != 2 || $read eq ""} { error "revision_pairs.tcl: bit $bit has [llength $pair] ties, read one '$read'" }
    set other [lindex [lsearch -all -inline -not -exact $pair $read] 0]
    set box [$read getBBox]
    fixed_place_run [list $read $other] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    incr pairs
}
puts "revision_pairs: $pairs pairs placed side by side"
