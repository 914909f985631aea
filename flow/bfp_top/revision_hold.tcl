# revision ties and their nets dont_touch, ahead of dead-logic removal and tie-fanout repair
# Each bit has a tie of each polarity and only one of them is read. Without this the unread tie is
# removed as dead logic and the read one is replaced by a new tie beside its load.
set revision_ties 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match u_output.u_revision.* [$inst getName]]} continue
    $inst setDoNotTouch 1
    incr revision_ties
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { [$iterm getNet] setDoNotTouch 1 }
    }
}
if {$revision_ties != 32} { error "revision_hold.tcl: $revision_ties revision ties, 32 expected" }
puts "revision_hold: $revision_ties revision ties and their nets held"
