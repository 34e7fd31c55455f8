# Scan chain restitching on the clock tree

set block [ord::get_db_block]
source flow/scan/chain_procs.tcl
if {[info exists tile_chain_runs]} {
    error "scan: chains that thread tile chains cannot be stitched again on the tree"
}

# Count loads and look up repeaters
proc load_count {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        incr count [$iterm isInputSignal]
    }
    return $count
}

proc is_repeater {inst} {
    set name [[$inst getMaster] getName]
    if {![info exists ::repeater_masters($name)]} {
        set cell [lindex [get_lib_cells */$name] 0]
        set ::repeater_masters($name) [expr {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])}]
    }
    return $::repeater_masters($name)
}

proc repeater_pin {inst output} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND} && [$iterm isOutputSignal] == $output} {
            return $iterm
        }
    }
    return ""
}

proc is_scan_flop {inst} {
    set master [$inst getMaster]
    return [expr {[$master findMTerm SI] ne "NULL" && [$master findMTerm SE] ne "NULL"}]
}

# Name a flop's clock branch, the clock gate or port that its clock comes from
proc clock_branch {inst} {
    set name [$inst getName]
    if {![info exists ::flop_branches($name)]} {
        set ::flop_branches($name) [clock_port [$inst findITerm CLK] 1]
    }
    return $::flop_branches($name)
}

# Name the clock leaf, the net at the clock pin
proc clock_leaf {inst} {
    set net [[$inst findITerm CLK] getNet]
    return [expr {$net eq "NULL" ? "" : [$net getName]}]
}

# Find the scan inputs and output ports that a net reaches through repeaters
# Repair may put inverter pairs on a link, so the walk passes inverters as well as buffers.
proc chain_loads {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend found $bterm
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI" && [is_scan_flop $inst]} {
                lappend found $iterm
            } elseif {[is_repeater $inst]} {
                set output [[repeater_pin $inst 1] getNet]
                if {$output ne "NULL"} {
                    lappend nets $output
                }
            }
        }
    }
    return $found
}

# Trace a chain from its scan input port
proc traced_chain {index} {
    set block [ord::get_db_block]
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set order {}
    while 1 {
        set inputs {}
        set ports {}
        foreach pin [chain_loads $net] {
            if {[string match *dbITerm* $pin]} {
                lappend inputs $pin
            } else {
                lappend ports [$pin getName]
            }
        }
        if {[llength $inputs] > 1} {
            error "scan: chain $index forks after [llength $order] flops"
        }
        if {![llength $inputs]} {
            break
        }
        set inst [[lindex $inputs 0] getInst]
        if {[info exists seen([$inst getName])]} {
            error "scan: chain $index loops back to [$inst getName]"
        }
        set seen([$inst getName]) 1
        lappend order $inst
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} {
            error "scan: chain $index breaks at [$inst getName], whose QN is open"
        }
    }
    if {"scan_out\[$index\]" ni $ports} {
        error "scan: chain $index does not reach scan_out\[$index\] after [llength $order] flops"
    }
    return $order
}

# Count the links between clock leaves
proc leaf_crossings {order} {
    set crossings 0
    set previous ""
    foreach inst $order {
        set leaf [clock_leaf $inst]
        if {$previous ne "" && $leaf ne $previous} {
            incr crossings
        }
        set previous $leaf
    }
    return $crossings
}

proc pin_point {pin} {
    set box [$pin getBBox]
    return [list [$box xMin] [$box yMin]]
}

# Walk flops from a point in groups, each entered at its flop nearest the last one stitched
# Each key proc in the list splits a group into the groups walked inside it.
proc walk_groups {flops keys here_x here_y} {
    if {![llength $keys]} {
        return [nearest_from $flops $here_x $here_y]
    }
    set key [lindex $keys 0]
    set groups [dict create]
    foreach inst $flops {
        dict lappend groups [$key $inst] $inst
    }
    set order {}
    while {[dict size $groups]} {
        set rest [concat {*}[dict values $groups]]
        set group [$key [lindex $rest [nearest_flop $rest $here_x $here_y]]]
        lappend order {*}[walk_groups [dict get $groups $group] [lrange $keys 1 end] $here_x $here_y]
        lassign [[lindex $order end] getLocation] here_x here_y
        set groups [dict remove $groups $group]
    }
    return $order
}

# Order a chain leaf by leaf, with the leaves of a branch together
# The branch nearest the scan input starts the chain, as at placement. The branch nearest the scan output
# ends it, and within that branch the leaf nearest the scan output comes last, ordered back from that pin.
proc leaf_order {flops in_pin out_pin} {
    lassign [pin_point $in_pin] here_x here_y
    lassign [pin_point $out_pin] out_x out_y
    set start [lindex $flops [nearest_flop $flops $here_x $here_y]]

    # Pick the last branch and its last leaf
    set others [lmap inst $flops {if {[clock_branch $inst] ne [clock_branch $start]} {set inst} else continue}]
    if {![llength $others]} {
        set others [lmap inst $flops {if {[clock_leaf $inst] ne [clock_leaf $start]} {set inst} else continue}]
    }
    if {![llength $others]} {
        set others $flops
    }
    set end [lindex $others [nearest_flop $others $out_x $out_y]]
    set before {}
    set last_branch {}
    set tail {}
    foreach inst $flops {
        if {[clock_branch $inst] ne [clock_branch $end]} {
            lappend before $inst
        } elseif {[clock_leaf $inst] ne [clock_leaf $end]} {
            lappend last_branch $inst
        } else {
            lappend tail $inst
        }
    }

    # Walk the other branches, then the last branch's other leaves
    set order [walk_groups $before {clock_branch clock_leaf} $here_x $here_y]
    if {[llength $order]} {
        lassign [[lindex $order end] getLocation] here_x here_y
    }
    lappend order {*}[walk_groups $last_branch clock_leaf $here_x $here_y]
    return [concat $order [lreverse [nearest_from $tail $out_x $out_y]]]
}

# Take a net out once nothing loads it, with the repeaters that only fed it
proc remove_unloaded {name} {
    set block [ord::get_db_block]
    set removed 0
    set net [$block findNet $name]
    while {$net ne "NULL" && [load_count $net] == 0} {
        set driver [net_driver $net]
        if {$driver ne "" && ![is_repeater $driver]} {
            break
        }
        set input NULL
        if {$driver ne ""} {
            set input [[repeater_pin $driver 0] getNet]
            odb::dbInst_destroy $driver
            incr removed
        }
        odb::dbNet_destroy $net
        set net $input
    }
    return $removed
}

# Stitch each chain again on the tree
puts "scan: stitching [dict size $scan_chains] chains again, leaf by leaf on the clock tree"
set report {}
set order_lines {}
set total_links 0
set total_before 0
set total_after 0
dict for {index clock} $scan_chains {
    set in_port [$block findBTerm "scan_in\[$index\]"]
    set out_port [$block findBTerm "scan_out\[$index\]"]
    if {$in_port eq "NULL" || $out_port eq "NULL"} {
        error "scan: chain $index has no scan_in\[$index\] or scan_out\[$index\] port"
    }
    set flops [traced_chain $index]
    set order [leaf_order $flops $in_port $out_port]

    # Keep a first synchronizer stage off the end
    set order [sync_stage_off_end $index $order]

    # Find the pin that takes the last flop towards scan_out
    # The walk back from the port passes only repeaters that feed nothing else. QN is also the flop's functional
    # output, and a repeater that repair put on it may feed the logic as well, so such a repeater keeps its input.
    set sink $out_port
    set net [$out_port getNet]
    while 1 {
        set driver [net_driver $net]
        if {$driver eq "" || ![is_repeater $driver] || [load_count $net] != 1} {
            break
        }
        set sink [repeater_pin $driver 0]
        set net [$sink getNet]
    }

    # Join the scan input's net, each QN to the next SI, and the last QN to the sink
    set in_net [[[lindex $flops 0] findITerm SI] getNet]
    set old_nets [lmap inst $flops {[[$inst findITerm SI] getNet] getName}]
    lappend old_nets [$net getName]
    set net $in_net
    foreach inst $order {
        set input [$inst findITerm SI]
        $input disconnect
        $input connect $net
        set net [[$inst findITerm QN] getNet]
    }
    $sink disconnect
    $sink connect $net

    # Remove the repeaters left on the old links
    set removed 0
    foreach name [lsort -unique $old_nets] {
        incr removed [remove_unloaded $name]
    }

    set before [leaf_crossings $flops]
    set after [leaf_crossings $order]
    incr total_links [expr {[llength $order] - 1}]
    incr total_before $before
    incr total_after $after
    set first [[lindex $order 0] getName]
    set end [[lindex $order end] getName]
    puts "scan: chain $index has [llength $order] flops and $after links between clock leaves, $before before\
        restitching, from $first to $end"
    if {$removed} {
        puts "scan: chain $index left $removed repeaters on its old links, which are removed"
    }
    lappend report [format "%-5s %-10s %6d  %s  %s" $index $clock [llength $order] $first $end]
    set position 0
    foreach inst $order {
        lappend order_lines "$index $position [$inst getName]"
        incr position
    }
}
puts "scan: $total_after of $total_links links between clock leaves, $total_before before restitching"

# Write the chain report and the order of every chain, a flop a line from scan_in
write_chain_reports [format "%-5s %-10s %6s  %s  %s" chain clock flops first last] $report "chain position instance" \
    $order_lines
