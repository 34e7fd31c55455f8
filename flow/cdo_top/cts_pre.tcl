# Top clock trunk

# Find the spine and the middle of the tile rows
source flow/cdo_top/spine.tcl
set middle_y $rows_middle
puts "cts: spine centre line at x = $spine_x um, middle of the tile rows at y = $middle_y um"

# Find the clock pin
set clock_term [$block findBTerm $clock_trunk_port]
set pin_box [[lindex [$clock_term getBPins] 0] getBBox]
set pin_x [ord::dbu_to_microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set pin_y [ord::dbu_to_microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]

# Lay out the root wire from the pin along the south strip and up the spine
# Buffers stand at most one step apart, the first next to the pin and the last at the middle of the spine.
set legs [list [list $pin_x $pin_y $spine_x $pin_y] [list $spine_x $pin_y $spine_x $middle_y]]
set length 0.0
foreach leg $legs {
    lassign $leg x0 y0 x1 y1
    set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
}
set stages [expr {int(ceil($length / $clock_trunk_step))}]
set places {}
for {set index 0} {$index <= $stages} {incr index} {
    set distance [expr {$index == 0 ? $clock_trunk_start : $length * $index / $stages}]
    foreach leg $legs {
        lassign $leg x0 y0 x1 y1
        set span [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        if {$distance <= $span || $leg eq [lindex $legs end]} {
            break
        }
        set distance [expr {$distance - $span}]
    }
    set distance [expr {min($distance, $span)}]
    set fraction [expr {$span > 0 ? $distance / $span : 0}]
    lappend places [list [expr {$x0 + ($x1 - $x0) * $fraction}] [expr {$y0 + ($y1 - $y0) * $fraction}]]
}

# Insert the trunk buffers
# Each new buffer goes between the last one and the loads, so the loads keep the net that the last buffer drives.
set net [[$clock_term getNet] getName]
set trunk_cells {}
foreach place $places {
    set index [llength $trunk_cells]
    set cell [insert_buffer -net $net -buffer_cell $clock_trunk_cell -location $place \
        -buffer_name ${clock_trunk_port}_trunk_$index -net_name ${clock_trunk_port}_trunk_$index]
    lappend trunk_cells [get_full_name $cell]
    set net [get_full_name [get_nets -of_objects [get_pins [get_full_name $cell]/Y]]]
    puts [format "cts: trunk buffer %s at (%.1f, %.1f) um" [get_full_name $cell] {*}$place]
}
puts [format "cts: root wire of %.1f um in %d buffers, the tree starts from net %s" $length [llength $trunk_cells] $net]

# Keep the trunk out of repair
# The repair steps resize or remove buffers put in by hand, which would move the root of the tree.
set trunk_nets {}
foreach cell $trunk_cells {
    lappend trunk_nets [get_full_name [get_nets -of_objects [get_pins $cell/A]]]
}
set_dont_touch [get_cells $trunk_cells]
set_dont_touch [get_nets $trunk_nets]

# Mark the trunk nets as clock nets
# Wire estimates and the router's clock layers go by the net's type, which a new buffer's net does not take.
foreach name [concat $trunk_nets [list $net]] {
    [$block findNet $name] setSigType CLOCK
}

# Build the trees from the trunk end and from the other clocks' pins
set clock_tree_nets [list $net]
foreach port $clock_tree_ports {
    lappend clock_tree_nets [[[$block findBTerm $port] getNet] getName]
}
