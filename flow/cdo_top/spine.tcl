# Spine and strips of the placed top

# Measure the tile columns and rows
set block [ord::get_db_block]
set tile_master [[ord::get_db] findMaster cdo_tile]
set column_edges {}
set row_bottoms {}
set row_tops {}
foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $tile_master} {
        continue
    }
    set box [$inst getBBox]
    if {[$inst getOrient] eq "R0"} {
        lappend column_edges [$box xMax]
    } else {
        lappend column_edges [$box xMin]
    }
    lappend row_bottoms [$box yMin]
    lappend row_tops [$box yMax]
}

# Derive the spine, its centre line and the strips
set column_edges [lsort -integer -unique $column_edges]
set spine_left [ord::dbu_to_microns [lindex $column_edges 0]]
set spine_right [ord::dbu_to_microns [lindex $column_edges end]]
set spine_x [expr {($spine_left + $spine_right) / 2}]
set rows_bottom [ord::dbu_to_microns [tcl::mathfunc::min {*}$row_bottoms]]
set rows_top [ord::dbu_to_microns [tcl::mathfunc::max {*}$row_tops]]
set rows_middle [expr {($rows_bottom + $rows_top) / 2}]
set die_box [$block getDieArea]
set die_width [ord::dbu_to_microns [$die_box xMax]]
set die_height [ord::dbu_to_microns [$die_box yMax]]
