# Top floorplan hook

# Keep each held unit inside its strip
# This runs after the scan swap, because the swap makes new instances that would not keep a region.
set block [ord::get_db_block]
foreach {unit strip} $held_units {
    set region [odb::dbRegion_create $block ${unit}_region]
    lassign [lmap value [set ${strip}_strip] {ord::microns_to_dbu $value}] x0 y0 x1 y1
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    set members 0
    foreach inst [$block getInsts] {
        if {[string match $unit [lindex [split [string trimleft [$inst getName] \\] ./] 0]]} {
            $region addInst $inst
            incr members
        }
    }
    puts "floorplan: $members cells of $unit held in the $strip strip"
}
