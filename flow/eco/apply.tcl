# Metal-only change

set stage final
source flow/stages/level.tcl

# Read the signed-off layout and the edits
read_db $::env(ECO_BASE_DIR)/$level.odb
source $::env(ECO_EDITS)
set block [ord::get_db_block]

# Connect the spares and move the ties
# A spare input leaves its tie net for a signal, and a new net takes each spare output.
set touched [dict create]
set cells_before [llength [$block getInsts]]
foreach edit $eco_edits {
    lassign $edit action name pin net_name
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no instance $name"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: no pin $name/$pin"
    }
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        if {$action ne "output"} {
            error "eco: no net $net_name for $name/$pin"
        }
        set net [odb::dbNet_create $block $net_name]
        $net setSigType SIGNAL
    }
    # Lift the spares' and ties' dont_touch for the edit, and set it again after
    set old [$iterm getNet]
    set kept [list $inst [$inst isDoNotTouch] $net [$net isDoNotTouch]]
    if {$old ne "NULL"} {
        lappend kept $old [$old isDoNotTouch]
    }
    foreach {object flag} $kept {
        $object setDoNotTouch 0
    }
    if {$old ne "NULL"} {
        dict set touched [$old getName] $old
        $iterm disconnect
    }
    $iterm connect $net
    foreach {object flag} $kept {
        $object setDoNotTouch $flag
    }
    dict set touched $net_name $net
    puts "eco: $name/$pin on $net_name[expr {$old eq "NULL" ? "" : ", was [$old getName]"}]"
}
if {[llength [$block getInsts]] != $cells_before} {
    error "eco: the cell count changed"
}

# Take the touched nets' wires off
# They are routed in a session of their own, in which every other net is held (flow/eco/route.tcl).
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
set report [open $stage_dir/touched.rpt w]
foreach name [lsort [dict keys $touched]] {
    puts $report $name
}
close $report
puts "eco: [dict size $touched] nets touched"

# Save the edited layout
check_placement
write_db $stage_dir/${level}_edited.odb
write_def $stage_dir/${level}_edited.def
