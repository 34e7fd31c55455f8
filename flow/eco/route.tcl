# Routing of the touched nets

set stage final
source flow/stages/level.tcl
set_thread_count $::env(THREADS)

# Read the edited layout
# The session starts from the DEF, because holding wires on the saved database stopped the router.
read_layout $stage_dir/${level}_edited.def
set block [ord::get_db_block]
set touched [split [string trim [read [open $stage_dir/touched.rpt]]] \n]

# Hold every other net
# The router moves neighbouring wires to make room, whatever their wire type. Each other routed net becomes
# special, with its shapes as special wires, so that the router sees them only as obstacles.
set held 0
set shapes 0
set shape [odb::dbShape]
foreach net [$block getNets] {
    if {[$net getName] in $touched || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
        continue
    }
    set special [odb::dbSWire_create $net ROUTED]
    set iterator [odb::dbWireShapeItr]
    $iterator begin [$net getWire]
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            lassign [$shape getViaXY] x y
            odb::dbSBox_create $special $via $x $y NONE
        } else {
            odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
        incr shapes
    }
    odb::dbWire_destroy [$net getWire]
    $net setSpecial
    incr held
}
puts "eco: $held nets held with $shapes shapes, [llength $touched] nets to route"

# Route the touched nets on M2 to M4
# Each layer that the change reaches is a mask to cut again, so the wires keep to the lowest three.
set_routing_layers -signal M2-M4 -clock $clock_layers
global_route -verbose
detailed_route -output_drc $stage_dir/drc.rpt -verbose 1
write_def $stage_dir/${level}_routed.def

# Fail on violations left by the router
set drc [open $stage_dir/drc.rpt]
set violations [regexp -all -line {^violation type} [read $drc]]
close $drc
if {$violations} {
    error "eco: the router left $violations violations, see $stage_dir/drc.rpt"
}
puts "eco: the touched nets are routed with no violations"
