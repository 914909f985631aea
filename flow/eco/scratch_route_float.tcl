# the touched nets routed alone beside the wiring that the ECO leaves floating: every other net is held as
# special wiring with its shapes, and the floating pieces of the touched nets stand as special nets of their own
proc eco_fail {message} {
    puts stderr "eco: $message"
    exit 1
}

foreach name {ECO_PATCHED_DEF ECO_NETS ECO_ROUTED_DEF ECO_LEFS ECO_LAYERS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { eco_fail "$name is not set" }
}
foreach lef $::env(ECO_LEFS) {
    read_lef $lef
}
read_def $::env(ECO_PATCHED_DEF)
set block [ord::get_db_block]

set handle [open $::env(ECO_NETS)]
set changed [dict create]
foreach name [split [string trim [read $handle]] \n] {
    if {[$block findNet $name] eq "NULL"} { eco_fail "no net $name in the patched layout" }
    dict set changed $name 1
}
close $handle

# held nets: wires and vias copied as special shapes, the router's wiring dropped
# The via's origin follows from its shape, offset by the via's own box.
set held 0
set shape [odb::dbShape]
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            eco_fail "held net [$net getName] has no wiring"
        }
        continue
    }
    set special [odb::dbSWire_create $net ROUTED]
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
                set box [$via getBBox]
            } else {
                set box [$via getBBox]
            }
            set x [expr {[$shape xMin] - [$box xMin]}]
            set y [expr {[$shape yMin] - [$box yMin]}]
            odb::dbSBox_create $special $via $x $y NONE
        } else {
            odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
puts "eco: $held nets held, [dict size $changed] to route"

# floating pieces of the touched nets, held apart from the nets that are routed again
set floating 0
foreach name [dict keys $changed] {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set holder [odb::dbNet_create $block eco_floating_[incr floating]]
    $holder setSigType SIGNAL
    set special [odb::dbSWire_create $holder ROUTED]
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            set box [$via getBBox]
            odb::dbSBox_create $special $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
        } else {
            odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
    }
    odb::dbWire_destroy $wire
    $holder setSpecial
}
puts "eco: floating wiring of $floating touched nets held apart"

# route the touched nets on the level's layers
lassign $::env(ECO_LAYERS) bottom top
set_routing_layers -signal $bottom-$top
global_route -verbose
detailed_route -output_drc $::env(ECO_ROUTED_DEF).drc -verbose 1
set markers 0
if {[file exists $::env(ECO_ROUTED_DEF).drc]} {
    set handle [open $::env(ECO_ROUTED_DEF).drc]
    set markers [regexp -all -line {^violation type} [read $handle]]
    close $handle
}
puts "eco: router violations $markers"
if {$markers > 0} { eco_fail "the routed nets leave $markers router violations" }
write_def $::env(ECO_ROUTED_DEF)
