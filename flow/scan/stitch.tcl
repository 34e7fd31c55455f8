# Scan chain stitching

set block [ord::get_db_block]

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

# Group the scan flops by clock port
set scan_flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm SI] ne "NULL" && [$master findMTerm SE] ne "NULL"} {
        dict lappend scan_flops [clock_port [$inst findITerm CLK]] $inst
    }
}
dict for {clock flops} $scan_flops {
    puts "scan: [llength $flops] scan flops on clock port '$clock'"
    if {$clock ni [dict values $scan_chains]} {
        error "scan: no chain takes the flops on clock port '$clock'"
    }
}

# Share each clock's flops among its chains in bands from south to north
# A level that sets scan_out_and_back deals them out in turn from south to north instead, so that every chain
# has flops beside its pins. A chain that lay wholly in the top's north strip drove its scan output 400 um away.
set out_and_back [expr {[info exists scan_out_and_back] && $scan_out_and_back}]
set chain_flops {}
foreach clock [lsort -unique [dict values $scan_chains]] {
    set chains [lsort -integer [dict keys [dict filter $scan_chains value $clock]]]
    set by_place {}
    foreach inst [dict get $scan_flops $clock] {
        lassign [$inst getLocation] x y
        lappend by_place [list $y $x $inst]
    }
    set by_place [lsort -integer -index 0 [lsort -integer -index 1 $by_place]]
    set count [llength $by_place]
    if {$out_and_back} {
        set position 0
        foreach entry $by_place {
            dict lappend chain_flops [lindex $chains [expr {$position % [llength $chains]}]] [lindex $entry 2]
            incr position
        }
        continue
    }
    set start 0
    set position 0
    foreach index $chains {
        set share [expr {$count / [llength $chains] + ($position < $count % [llength $chains])}]
        dict set chain_flops $index [lmap entry [lrange $by_place $start [expr {$start + $share - 1}]] {lindex $entry 2}]
        incr start $share
        incr position
    }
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

# Order flops by nearest neighbour from a pin
proc nearest_order {flops pin} {
    set box [$pin getBBox]
    return [nearest_from $flops [$box xMin] [$box yMin]]
}

# Order flops one clock branch after another, by nearest neighbour within each
# A branch is the clock gate or port that a flop's clock comes from. Two branches share only the trunk of the
# tree, so the 5% derates fall on most of both insertion delays, and at FF a link between them needs about 15 ps
# more hold than a link inside a branch, which most of them then took as a buffer. The branch nearest the scan
# input starts the chain, and the branch nearest the scan output ends it, ordered back from that pin.
proc branch_order {flops in_pin out_pin} {
    set branches [dict create]
    foreach inst $flops {
        dict lappend branches [clock_port [$inst findITerm CLK] 1] $inst
    }
    if {[dict size $branches] < 2} {
        return [nearest_order $flops $in_pin]
    }

    # Pick the first and last branches
    set box [$in_pin getBBox]
    set here_x [$box xMin]
    set here_y [$box yMin]
    set first [clock_port [[lindex $flops [nearest_flop $flops $here_x $here_y]] findITerm CLK] 1]
    set others [concat {*}[dict values [dict remove $branches $first]]]
    set box [$out_pin getBBox]
    set last [clock_port [[lindex $others [nearest_flop $others [$box xMin] [$box yMin]]] findITerm CLK] 1]
    set tail [lreverse [nearest_order [dict get $branches $last] $out_pin]]
    set branches [dict remove $branches $last]

    # Walk the other branches, each entered at its flop nearest the last one stitched
    set order {}
    while {[dict size $branches]} {
        set rest [concat {*}[dict values $branches]]
        set branch [clock_port [[lindex $rest [nearest_flop $rest $here_x $here_y]] findITerm CLK] 1]
        lappend order {*}[nearest_from [dict get $branches $branch] $here_x $here_y]
        lassign [[lindex $order end] getLocation] here_x here_y
        set branches [dict remove $branches $branch]
    }
    return [concat $order $tail]
}

# Stitch each chain
set report {}
set order_lines {}
dict for {index flops} $chain_flops {
    set in_port [$block findBTerm "scan_in\[$index\]"]
    set out_port [$block findBTerm "scan_out\[$index\]"]
    if {$in_port eq "NULL" || $out_port eq "NULL"} {
        error "scan: chain $index has no scan_in\[$index\] or scan_out\[$index\] port"
    }

    # Order the flops from the scan input pin
    # Out and back, every other flop goes out from the scan input, and the rest come back, ordered from the
    # scan output, so that the chain also ends beside its output.
    if {$out_and_back} {
        set outward {}
        set backward {}
        foreach {first second} $flops {
            lappend outward $first
            if {$second ne ""} {
                lappend backward $second
            }
        }
        set order [concat [nearest_order $outward $in_port] [lreverse [nearest_order $backward $out_port]]]
    } else {
        set order [branch_order $flops $in_port $out_port]
    }

    # Keep a first synchronizer stage off the end of the chain
    # Its output may be metastable in function mode, so it must never drive the scan output.
    set last [expr {[llength $order] - 1}]
    while {$last >= 0 && [first_sync_stage [lindex $order $last]]} {
        incr last -1
    }
    if {$last < 0} {
        error "scan: chain $index holds only first synchronizer stages"
    }
    set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

    # Join scan_in, each QN to the next SI, and the last QN towards scan_out
    set net [$in_port getNet]
    set crossings 0
    set previous ""
    foreach inst $order {
        set branch [clock_port [$inst findITerm CLK] 1]
        if {$previous ne "" && $branch ne $previous} {
            incr crossings
        }
        set previous $branch
        [$inst findITerm SI] connect $net
        set output [$inst findITerm QN]
        set net [$output getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_chain${index}_[$inst getName]"]
            $output connect $net
        }
    }

    # Take scan_out off its tie cell, behind the port buffers that synthesis left
    set sink ""
    set tail [$out_port getNet]
    set driver [net_driver $tail]
    while {$driver ne "" && [[$driver getMaster] findMTerm A] ne "NULL"} {
        set sink [$driver findITerm A]
        set tail [$sink getNet]
        set driver [net_driver $tail]
    }
    if {$sink eq ""} {
        $out_port disconnect
        $out_port connect $net
    } else {
        $sink disconnect
        $sink connect $net
    }
    if {$driver ne "" && [llength [$tail getITerms]] == 1 && [llength [$tail getBTerms]] == 0} {
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $tail
    }

    set first [[lindex $order 0] getName]
    set end [[lindex $order end] getName]
    puts "scan: chain $index has [llength $order] flops and $crossings links between clock branches, from $first to $end"
    lappend report [format "%-5s %-10s %6d  %s  %s" $index [dict get $scan_chains $index] [llength $order] $first $end]
    set position 0
    foreach inst $order {
        lappend order_lines "$index $position [$inst getName]"
        incr position
    }
}

# Write the chain report
set report_file [open $stage_dir/chains.rpt w]
puts $report_file [format "%-5s %-10s %6s  %s  %s" chain clock flops first last]
puts $report_file [join $report "\n"]
close $report_file

# Write the order of every chain, a flop a line from scan_in
set order_file [open $stage_dir/chain_order.rpt w]
puts $order_file "chain position instance"
puts $order_file [join $order_lines "\n"]
close $order_file
