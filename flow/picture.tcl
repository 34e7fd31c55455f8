# Layout picture

source flow/platform.tcl
set block_lefs {}
source flow/$::env(LEVEL)/settings.tcl
read_layout $::env(PICTURE_DEF)
set block [ord::get_db_block]

# Find the outline of each spare group
set groups [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^(spare_[0-9]+)_} [$inst getName] -> group]} {
        continue
    }
    set box [$inst getBBox]
    set outline [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[dict exists $groups $group]} {
        lassign [dict get $groups $group] x0 y0 x1 y1
        set outline [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
            [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    }
    dict set groups $group $outline
}

# Mark each group with a frame on M9
# The frames are shapes of a net made for the picture alone, and the supply nets are left out of it, so that
# the frames stand out. Nothing of this session is saved.
set die_width [[$block getDieArea] dx]
set margin [expr {$die_width / 80}]
set frame_width [expr {$die_width / 300}]
set mark_net [odb::dbNet_create $block spare_marks]
$mark_net setSpecial
set marks [odb::dbSWire_create $mark_net ROUTED]
set mark_layer [[ord::get_db_tech] findLayer M9]
# Frame the groups whose spares a metal-only change uses three times as wide, on M8
set used_groups {}
if {[info exists ::env(PICTURE_USED)]} {
    set used_file [open $::env(PICTURE_USED)]
    foreach line [split [read $used_file] \n] {
        if {[regexp {^(spare_[0-9]+)_} $line -> group]} {
            lappend used_groups $group
        }
    }
    close $used_file
}
set used_layer [[ord::get_db_tech] findLayer M8]
dict for {group outline} $groups {
    lassign $outline x0 y0 x1 y1
    set x0 [expr {$x0 - $margin}]
    set y0 [expr {$y0 - $margin}]
    set x1 [expr {$x1 + $margin}]
    set y1 [expr {$y1 + $margin}]
    set layer $mark_layer
    set width $frame_width
    if {$group in $used_groups} {
        set layer $used_layer
        set width [expr {3 * $frame_width}]
    }
    odb::dbSBox_create $marks $layer $x0 $y0 $x1 [expr {$y0 + $width}] STRIPE
    odb::dbSBox_create $marks $layer $x0 [expr {$y1 - $width}] $x1 $y1 STRIPE
    odb::dbSBox_create $marks $layer $x0 $y0 [expr {$x0 + $width}] $y1 STRIPE
    odb::dbSBox_create $marks $layer [expr {$x1 - $width}] $y0 $x1 $y1 STRIPE
}
puts "picture: [dict size $groups] spare groups marked, [llength [lsort -unique $used_groups]] of them in use"

# Save the picture
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE_PNG)
