# Top floorplan hook

# Keep each held unit inside its strip
# This runs after the scan swap, because the swap makes new instances that would not keep a region.
# A region fences out every other cell, the port buffers included, so it leaves the strip's rows at the
# die edge to the buffers between the pins and the held registers.
set block [ord::get_db_block]
set row_height [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set edge_band [expr {$port_buffer_rows * $row_height}]
source $stage_dir/held_cells.tcl
foreach strip {south north} {
    if {$held_cells($strip) eq ""} {
        continue
    }

    # Make one region a strip, since the legalizer cannot share rows between overlapping regions
    lassign [set ${strip}_strip] x0 y0 x1 y1
    if {$strip eq "south"} {
        set y0 [expr {$y0 + $edge_band}]
    } else {
        set y1 [expr {$y1 - $edge_band}]
    }
    set region [odb::dbRegion_create $block ${strip}_region]
    odb::dbBox_create $region {*}[lmap value [list $x0 $y0 $x1 $y1] {ord::microns_to_dbu $value}]
    foreach name $held_cells($strip) {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "floorplan: held cell $name is not in the netlist"
        }
        $region addInst $inst
    }
    puts "floorplan: [llength $held_cells($strip)] cells held in the $strip strip, x [format %.3f $x0] to [format %.3f $x1] um,\
        y [format %.3f $y0] to [format %.3f $y1] um"
}
