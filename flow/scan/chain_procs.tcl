# Scan chain procedures, shared by the stitch at placement and on the tree

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc first_sync_stage {inst} {
    foreach pattern $::sync_first_stages {
        if {[string match $pattern [$inst getName]]} {
            return 1
        }
    }
    return 0
}

# Find the flop nearest a point, as its position in the list
proc nearest_flop {flops here_x here_y} {
    set best 0
    set best_distance -1
    set position 0
    foreach inst $flops {
        lassign [$inst getLocation] x y
        set distance [expr {abs($x - $here_x) + abs($y - $here_y)}]
        if {$best_distance < 0 || $distance < $best_distance} {
            set best $position
            set best_distance $distance
        }
        incr position
    }
    return $best
}

# Order flops by nearest neighbour from a point
proc nearest_from {flops here_x here_y} {
    set order {}
    while {[llength $flops]} {
        set best [nearest_flop $flops $here_x $here_y]
        set inst [lindex $flops $best]
        lappend order $inst
        set flops [lreplace $flops $best $best]
        lassign [$inst getLocation] here_x here_y
    }
    return $order
}

# Write the chain report and the order of every chain, a flop a line from scan_in
# A level that threads tile chains writes both once its chains are threaded (flow/scan/thread_tiles.tcl).
proc write_chain_reports {header lines order_header order_lines} {
    set report_file [open $::stage_dir/chains.rpt w]
    puts $report_file $header
    puts $report_file [join $lines "\n"]
    close $report_file
    set order_file [open $::stage_dir/chain_order.rpt w]
    puts $order_file $order_header
    puts $order_file [join $order_lines "\n"]
    close $order_file
}
