# Scan chain procedures, shared by the stitch at placement and on the tree

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# Follow a clock pin back through clock gates and buffers to its port
# With at_gate set, the walk stops at the first clock gate and returns that gate's name instead.
proc clock_port {iterm {at_gate 0}} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [net_driver $net]
        if {$driver eq ""} {
            return ""
        }
        set input [$driver findITerm CLK]
        if {$input ne "NULL" && $at_gate} {
            return [$driver getName]
        }
        if {$input eq "NULL"} {
            set input [$driver findITerm A]
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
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

# Keep a first synchronizer stage off the end of a chain
# Its output may be metastable in function mode, so it must never drive the scan output. The last flop that is
# no first stage moves to the end.
proc sync_stage_off_end {index order} {
    set last [expr {[llength $order] - 1}]
    while {$last >= 0 && [first_sync_stage [lindex $order $last]]} {
        incr last -1
    }
    if {$last < 0} {
        error "scan: chain $index holds only first synchronizer stages"
    }
    return [concat [lreplace $order $last $last] [list [lindex $order $last]]]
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
