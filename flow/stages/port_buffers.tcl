# Port buffers

# Put a buffer back on each switching port that repair has left bare
# Timing repair may remove a port's buffer along with the others on a path. Each such port gets a buffer of
# the kind that most other ports have, hold delay cells aside, so that every port keeps a buffer between it
# and the logic.
proc buffer_bare_ports {} {
    set block [ord::get_db_block]
    set clock_ports {}
    foreach clock [all_clocks] {
        lappend clock_ports {*}[get_full_name [get_property $clock sources]]
    }
    set delay_cells {}
    if {[info exists ::hold_cells]} {
        set delay_cells [lmap cell [get_lib_cells $::hold_cells] {get_name $cell}]
    }
    set bare {}
    set kinds [dict create]
    foreach term [$block getBTerms] {
        set name [$term getName]
        set net [$term getNet]
        if {$name in $clock_ports || $name eq $::scan_enable_port || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set cells [lmap iterm [$net getITerms] {$iterm getInst}]
        set master [expr {[llength $cells] == 1 ? [[lindex $cells 0] getMaster] : ""}]
        if {$master ne "" && [get_property [lindex [get_lib_cells */[$master getName]] 0] is_buffer]} {
            if {[$master getName] ni $delay_cells} {
                dict incr kinds [$master getName]
            }
        } else {
            lappend bare [list $name [$net getName] [$term getIoType]]
        }
    }
    if {![llength $bare]} {
        puts "$::stage: every port has its buffer"
        return
    }
    set kind [lindex [lsort -stride 2 -index 1 -integer -decreasing $kinds] 0]
    foreach entry $bare {
        lassign $entry name net direction
        insert_buffer -net $net -buffer_cell $kind -buffer_name port_buffer -net_name port_net
        puts "$::stage: $direction port $name had no buffer and gets a $kind"
    }
}
