# Top floorplan hook

# Keep each held unit inside its strip
# This runs after the scan swap, because the swap makes new instances that would not keep a region.
# A region fences out every other cell, the port buffers included, so it leaves the strip's rows at the
# die edge to the buffers between the pins and the held registers.
set block [ord::get_db_block]
set row_height [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set edge_band [expr {$port_buffer_rows * $row_height}]
foreach {unit strip} $held_units {
    lassign [set ${strip}_strip] x0 y0 x1 y1
    if {$strip eq "south"} {
        set y0 [expr {$y0 + $edge_band}]
    } else {
        set y1 [expr {$y1 - $edge_band}]
    }
    set region [odb::dbRegion_create $block ${unit}_region]
    odb::dbBox_create $region {*}[lmap value [list $x0 $y0 $x1 $y1] {ord::microns_to_dbu $value}]
    set members 0
    foreach inst [$block getInsts] {
        if {[string match $unit [lindex [split [string trimleft [$inst getName] \\] ./] 0]]} {
            $region addInst $inst
            incr members
        }
    }
    puts "floorplan: $members cells of $unit held in the $strip strip above y = [format %.3f $y0] um"
}
