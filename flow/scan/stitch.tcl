# Scan chain stitching

set block [ord::get_db_block]
source flow/scan/chain_procs.tcl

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
# Every chain of a clock is made up to one length, counting the block flops threaded into it (scan_held_flops).
# With scan_end_flops each chain is dealt only that many in turn, and takes the rest of its share as a band.
set out_and_back [expr {[info exists scan_out_and_back] && $scan_out_and_back}]
set held {}
foreach index [dict keys $scan_chains] {
    dict set held $index 0
}
if {[info exists scan_held_flops]} {
    set held [dict merge $held $scan_held_flops]
}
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

    # Size the shares
    set total $count
    foreach index $chains {
        incr total [dict get $held $index]
    }
    set shares {}
    set position 0
    foreach index $chains {
        set length [expr {$total / [llength $chains] + ($position < $total % [llength $chains])}]
        set share [expr {$length - [dict get $held $index]}]
        if {$share < 1} {
            error "scan: chain $index holds [dict get $held $index] block flops, which leaves it no share of $length"
        }
        dict set shares $index $share
        dict set chain_flops $index {}
        incr position
    }

    # Deal the flops in turn, then in bands
    set dealt [expr {$out_and_back ? ([info exists scan_end_flops] ? $scan_end_flops : $count) : 0}]
    set next 0
    set open $chains
    set turn 0
    while {[llength $open]} {
        set turn [expr {$turn % [llength $open]}]
        set index [lindex $open $turn]
        if {[llength [dict get $chain_flops $index]] >= min($dealt, [dict get $shares $index])} {
            set open [lreplace $open $turn $turn]
            continue
        }
        dict lappend chain_flops $index [lindex $by_place $next 2]
        incr next
        incr turn
    }
    foreach index $chains {
        set band [expr {[dict get $shares $index] - [llength [dict get $chain_flops $index]]}]
        dict lappend chain_flops $index {*}[lmap entry [lrange $by_place $next [expr {$next + $band - 1}]] {lindex $entry 2}]
        incr next $band
    }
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
        # A chain that leaves through blocks from its scan input comes back through all of its own flops
        if {[info exists scan_through_blocks] && $index in $scan_through_blocks} {
            set outward {}
            set backward $flops
        }
        set order [concat [nearest_order $outward $in_port] [lreverse [nearest_order $backward $out_port]]]
    } else {
        set order [branch_order $flops $in_port $out_port]
    }

    # Keep a first synchronizer stage off the end
    set order [sync_stage_off_end $index $order]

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

if {![info exists tile_chain_runs]} {
    write_chain_reports [format "%-5s %-10s %6s  %s  %s" chain clock flops first last] $report \
        "chain position instance" $order_lines
}
