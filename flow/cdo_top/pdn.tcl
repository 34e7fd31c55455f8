# Top power grid

# Connect the supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Draw the rails and straps of the strips and the spine
# M7 straps join the rails to the M8 and M9 mesh, which runs over the whole die. Each net has a strap every
# 5.4 um, because the stacked vias from the rails carry the current of the clock buffers at the spine's ends:
# at 10.8 um, VSS dropped 2.15% there whatever the bump sites, and at 5.4 um 0.93%.
# The M6-M7 and M8-M9 cut pitches keep the via arrays within the kit's cut spacing.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M7 -width 0.288 -spacing 2.412 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 1.35
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 5.2 -offset 1.3
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Measure the tile and the channel between tile rows
set block [ord::get_db_block]
set tile_master [[ord::get_db] findMaster cdo_tile]
set tile_width [ord::dbu_to_microns [$tile_master getWidth]]
set tile_bottoms {}
foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $tile_master} {
        lappend tile_bottoms [ord::dbu_to_microns [[$inst getBBox] yMin]]
    }
}
set tile_bottoms [lsort -real -unique $tile_bottoms]
set channel [expr {[lindex $tile_bottoms 1] - [lindex $tile_bottoms 0] - [ord::dbu_to_microns [$tile_master getHeight]]}]

# Drop M7 straps onto the tile supply pins
# No strap lies over the free band at each column's inner edge, where routes from the spine can spill over the tiles.
# The grid's halo covers half a channel, so that no strap of the strips' grid is left between tile rows.
set set_width [expr {$tile_strap_pitch / 2 + $tile_strap_width}]
set strap_sets [expr {int(($tile_width - $free_band - $tile_strap_edge - $set_width) / $tile_strap_pitch) + 1}]
set span [expr {($strap_sets - 1) * $tile_strap_pitch + $set_width}]
set offsets [dict create R0 $tile_strap_edge MY [expr {$tile_width - $tile_strap_edge - $span}]]
set halo [expr {$channel / 2}]
foreach orient {R0 MY} {
    define_pdn_grid -macro -name tiles_$orient -cells cdo_tile -orient $orient -grid_over_boundary \
        -voltage_domains CORE -halo [list 0 $halo 0 $halo]
    add_pdn_stripe -grid tiles_$orient -layer M7 -width $tile_strap_width -pitch $tile_strap_pitch \
        -offset [dict get $offsets $orient] -number_of_straps $strap_sets
    add_pdn_connect -grid tiles_$orient -layers {M6 M7} -cut_pitch 0.078
    add_pdn_connect -grid tiles_$orient -layers {M7 M8}
}
pdngen

# Give M8 and M9 a resistance
# The kit gives the top two metals no resistance, which stops any drop analysis, so the extraction rules' values are set.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Lay out the bump sites on the bump pitch of each rail, VSS offset by half a pitch both ways
# The two rails' sites together form one grid of half the pitch, which is centred on the die. Centring each rail
# on its own cost VSS a row and a column at the die edges, and its drop rose to 2.16%.
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]
proc bump_positions {length pitch pad rail} {
    set step [expr {$pitch / 2}]
    set count [expr {int(($length - $pad) / $step) + 1}]
    set first [expr {($length - ($count - 1) * $step) / 2}]
    set positions {}
    for {set index $rail} {$index < $count} {incr index 2} {
        lappend positions [expr {$first + $index * $step}]
    }
    return $positions
}

# Write the feed points on the M9 straps under each bump's pad
# Several points a bump, across the pad, stand for the pad's own spread of current into the mesh.
set sources [open $stage_dir/power_sources.toml w]
puts $sources "# Supply feed points of cdo_top, written by flow/cdo_top/pdn.tcl"
puts $sources "# Each bump, on a $bump_pitch um pitch for each rail, feeds the M9 straps under its $bump_pad um pad at"
puts $sources "# several points. Copy this file to signoff/cdo_top_sources.toml with make power-sources."
puts $sources "\[power.sources\]"
foreach {net_name rail} {VDD 0 VSS 1} {
    set straps {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
                lappend straps [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
            }
        }
    }
    set points {}
    foreach x [bump_positions $die_width $bump_pitch $bump_pad $rail] {
        foreach y [bump_positions $die_height $bump_pitch $bump_pad $rail] {
            foreach strap [lsort -real -unique $straps] {
                if {abs($strap - $x) > $bump_pad / 2} continue
                foreach step {-0.25 0 0.25} {
                    lappend points [format {["M9", %.3f, %.3f]} $strap [expr {$y + $step * $bump_pad}]]
                }
            }
        }
    }
    puts $sources "$net_name = \[\n    [join $points ",\n    "],\n\]"
    puts "pdn: [llength $points] feed points for $net_name"
}
close $sources
