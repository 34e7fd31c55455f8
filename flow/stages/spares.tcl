# Spare cells

# Group contents, by kind
# The kit has no 2:1 mux, so AO22 serves as one. The flop has no reset pin, as the design's registers reset
# through their data.
set spare_kinds {
    inv   INVx1_ASAP7_75t_R
    buf   BUFx2_ASAP7_75t_R
    nand2 NAND2x1_ASAP7_75t_R
    nor2  NOR2x1_ASAP7_75t_R
    aoi22 AOI22x1_ASAP7_75t_R
    oai22 OAI22x1_ASAP7_75t_R
    xor2  XOR2x1_ASAP7_75t_R
    mux   AO22x1_ASAP7_75t_R
    flop  DFFHQNx1_ASAP7_75t_R
    tielo TIELOx1_ASAP7_75t_R
    tiehi TIEHIx1_ASAP7_75t_R
}
# Kinds whose inputs go to the high tie; the rest go low, the flop's clock too
set spare_high_kinds {nor2 aoi22 oai22}

set block [ord::get_db_block]
set db [ord::get_db]

# Take the logic cells' centres and areas
set centres {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [$master getName] eq $tap_cell} {
        continue
    }
    lassign [$inst getLocation] x y
    lappend centres [list [expr {$x + [$master getWidth] / 2}] [expr {$y + [$master getHeight] / 2}] \
        [expr {[$master getWidth] * [$master getHeight]}]]
}

# Sort the cells into bands between the hardened blocks
# In the top the strips and the spine then get groups by their own cell counts. Cut across all three at once,
# the parts mixed the south strip with the spine above it and gave the strip too few groups.
set block_low inf
set block_high -inf
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        set box [$inst getBBox]
        set block_low [expr {min($block_low, [$box yMin])}]
        set block_high [expr {max($block_high, [$box yMax])}]
    }
}
set bands [dict create]
foreach centre $centres {
    set y [lindex $centre 1]
    if {$block_low == inf} {
        dict lappend bands core $centre
    } else {
        dict lappend bands [expr {$y < $block_low ? "south" : ($y > $block_high ? "north" : "middle")}] $centre
    }
}

# Measure the cell density on a grid of bins
set bin_size [ord::microns_to_dbu $spare_bin_size]
set bin_area [expr {double($bin_size) * $bin_size}]
set density [dict create]
foreach centre $centres {
    lassign $centre x y area
    dict incr density "[expr {$x / $bin_size}] [expr {$y / $bin_size}]" $area
}
proc bin_density {x y} {
    set key "[expr {$x / $::bin_size}] [expr {$y / $::bin_size}]"
    return [expr {[dict exists $::density $key] ? [dict get $::density $key] / $::bin_area : 0.0}]
}

# Split a band's cells into parts of equal count, one a group
# Each cut runs across the longer side of the part, so that the parts stay near square and the groups
# follow the cells' density.
proc split_parts {points count} {
    if {$count == 1} {
        return [list $points]
    }
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -integer -index $axis $points]
    set first [expr {$count / 2}]
    set cut [expr {int(round([llength $sorted] * double($first) / $count))}]
    return [concat [split_parts [lrange $sorted 0 [expr {$cut - 1}]] $first] \
        [split_parts [lrange $sorted $cut end] [expr {$count - $first}]]]
}

# Find the row nearest a point
# Before legalization a cell can lie off the rows, in a tap halo for example.
proc row_near {x y} {
    set nearest NULL
    set nearest_distance inf
    foreach row [$::block getRows] {
        set box [$row getBBox]
        set dx [expr {max([$box xMin] - $x, 0, $x - [$box xMax])}]
        set dy [expr {max([$box yMin] - $y, 0, $y - [$box yMax])}]
        set distance [expr {hypot($dx, $dy)}]
        if {$distance < $nearest_distance} {
            set nearest $row
            set nearest_distance $distance
        }
    }
    return $nearest
}

# Place each group at the cell nearest its part's mean
set group_width 0
foreach {kind cell} $spare_kinds {
    incr group_width [[$db findMaster $cell] getWidth]
}
set index 0
set parts {}
dict for {band cells} $bands {
    set count [expr {max(1, int(round([llength $cells] / double($spare_logic_cells_per_group))))}]
    puts "spares: [llength $cells] logic cells in the $band band, $count groups of [expr {[llength $spare_kinds] / 2}] cells"
    lappend parts {*}[split_parts $cells $count]
}

# Choose a group's site among some cells
# The site is the cell nearest the cells' mean that lies in a bin no denser than the placement density, so that
# a group keeps off the most crowded spots, where the routes already run short of tracks.
proc choose_site {cells} {
    set mean_x [expr {[tcl::mathop::+ {*}[lmap point $cells {lindex $point 0}]] / double([llength $cells])}]
    set mean_y [expr {[tcl::mathop::+ {*}[lmap point $cells {lindex $point 1}]] / double([llength $cells])}]
    set ranked [lsort -real -index 3 [lmap point $cells {
        list {*}[lrange $point 0 2] [expr {hypot([lindex $point 0] - $mean_x, [lindex $point 1] - $mean_y)}]
    }]]
    foreach point $ranked {
        if {[bin_density [lindex $point 0] [lindex $point 1]] <= $::place_density} {
            return $point
        }
    }
    return [lindex $ranked 0]
}
set sites [lmap part $parts {choose_site $part}]

# Add groups where logic lies too far from any
# Sparse logic, such as a long stretch of the spine between the rows' own units, gets few groups from its
# count alone. A new group goes among the uncovered cells around the farthest one, until every logic cell has
# a group within spare_max_distance.
set reach [ord::microns_to_dbu $spare_max_distance]

# Leave out the cells that global placement left off the rows, over a block for example
# Legalization moves them into the nearest rows, among the cells there.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_base [tcl::mathfunc::min {*}[lmap row [$block getRows] {[$row getBBox] yMin}]]
set row_spans [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend row_spans [expr {([$box yMin] - $row_base) / $row_height}] [list [$box xMin] [$box xMax]]
}
set on_rows {}
foreach centre $centres {
    lassign $centre x y
    set key [expr {($y - $row_base) / $row_height}]
    if {[dict exists $row_spans $key]} {
        foreach span [dict get $row_spans $key] {
            if {$x >= [lindex $span 0] && $x <= [lindex $span 1]} {
                lappend on_rows $centre
                break
            }
        }
    }
}
puts "spares: [llength $on_rows] of [llength $centres] logic cells lie on the rows"
set distances [lmap centre $on_rows {expr {inf}}]
set checked 0
while {1} {
    set distances [lmap centre $on_rows distance $distances {
        set nearest $distance
        foreach site [lrange $sites $checked end] {
            set nearest [expr {min($nearest, hypot([lindex $centre 0] - [lindex $site 0], [lindex $centre 1] - [lindex $site 1]))}]
        }
        set nearest
    }]
    set checked [llength $sites]
    set farthest [lindex [lsort -real -decreasing -indices $distances] 0]
    if {[lindex $distances $farthest] <= $reach} {
        break
    }
    lassign [lindex $on_rows $farthest] far_x far_y
    set uncovered {}
    foreach centre $on_rows distance $distances {
        if {$distance > $reach && hypot([lindex $centre 0] - $far_x, [lindex $centre 1] - $far_y) <= $reach} {
            lappend uncovered $centre
        }
    }
    lappend sites [choose_site $uncovered]
    puts [format "spares: a logic cell at (%.2f, %.2f) um lies %.1f um from any group, so one more goes among %d cells\
        around it" [ord::dbu_to_microns $far_x] [ord::dbu_to_microns $far_y] \
        [expr {[lindex $distances $farthest] / [$block getDbUnitsPerMicron]}] [llength $uncovered]]
}

# Place the groups
foreach best $sites {
    lassign $best x y
    set row [row_near $x $y]
    set row_box [$row getBBox]
    set site_width [[$row getSite] getWidth]
    set start [expr {max([$row_box xMin], min($x - $group_width / 2, [$row_box xMax] - $group_width))}]
    set start [expr {[$row_box xMin] + ($start - [$row_box xMin]) / $site_width * $site_width}]

    # Keep the group in the placement region under it
    set region NULL
    foreach candidate [$block getRegions] {
        foreach box [$candidate getBoundaries] {
            if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
                set region $candidate
            }
        }
    }

    # Make the cells side by side along the row
    set name [format spare_%02d $index]
    set low_net [odb::dbNet_create $block ${name}_low]
    set high_net [odb::dbNet_create $block ${name}_high]
    foreach {kind cell} $spare_kinds {
        set inst [odb::dbInst_create $block [$db findMaster $cell] ${name}_$kind]
        $inst setOrient [$row getOrient]
        $inst setLocation $start [$row_box yMin]
        $inst setPlacementStatus PLACED
        if {$region ne "NULL"} {
            $region addInst $inst
        }
        incr start [[$inst getMaster] getWidth]

        # Tie every input, and drive the ties' nets
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} {
                continue
            }
            if {[$iterm isInputSignal]} {
                $iterm connect [expr {$kind in $spare_high_kinds ? $high_net : $low_net}]
            } elseif {$kind eq "tielo"} {
                $iterm connect $low_net
            } elseif {$kind eq "tiehi"} {
                $iterm connect $high_net
            }
        }
        $inst setDoNotTouch 1
    }
    $low_net setDoNotTouch 1
    $high_net setDoNotTouch 1
    puts [format "spares: %s at (%.2f, %.2f) um, %.1f um from the mean of its cells, bin density %.2f%s" $name \
        [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [expr {[lindex $best 3] / [$block getDbUnitsPerMicron]}] [bin_density $x $y] \
        [expr {$region eq "NULL" ? "" : ", in [$region getName]"}]]
    incr index
}
global_connect
