# Tile chain threading

set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]

proc term_point {term} {
    set box [$term getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {from to} {
    lassign $from x0 y0
    lassign $to x1 y1
    return [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}

# Follow each stitched chain as links from scan_in to scan_out
# A link is a net, the term that drives it towards scan_out, the term that it feeds and whether it lies inside
# a run of tile chains. The last link ends at scan_out or at the port buffer that synthesis left before it.
set chain_links {}
set most_links [llength [$block getInsts]]
foreach index [lsort -integer [dict keys $scan_chains]] {
    set out_port [$block findBTerm "scan_out\[$index\]"]
    set end $out_port
    set end_net [$out_port getNet]
    while {1} {
        set driver [$end_net getFirstOutput]
        if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} {
            break
        }
        set end [[$driver getInst] findITerm A]
        set end_net [$end getNet]
    }
    set from [$block findBTerm "scan_in\[$index\]"]
    set net [$from getNet]
    set links {}
    while {$net ne $end_net} {
        set sink ""
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq "SI"} {
                set sink $iterm
            }
        }
        if {$sink eq "" || [llength $links] > $most_links} {
            error "scan: chain $index breaks at net [$net getName] before scan_out\[$index\]"
        }
        lappend links [list $net $from $sink 0]
        set from [[$sink getInst] findITerm QN]
        set net [$from getNet]
    }
    lappend links [list $net $from $end 0]
    dict set chain_links $index $links
}

# Splice each run of tile chains into the link that it lengthens least
# A run enters at its first tile's scan input and leaves at its last tile's scan output, and the tile chains
# within it are joined in turn. A later run never goes between the tiles of an earlier one. A run whose first
# tile the RTL feeds from this chain's scan input takes that input directly.
dict for {index runs} $tile_runs {
    set links [dict get $chain_links $index]
    set in_port [$block findBTerm "scan_in\[$index\]"]
    foreach run $runs {
        set from_port [expr {[dict get $rtl_sources [lindex $run 0]] eq [list port $in_port]}]
        lassign [lindex $run 0] inst chain
        set entry [term_point [$inst findITerm "scan_in\[$chain\]"]]
        lassign [lindex $run end] inst chain
        set exit [term_point [$inst findITerm "scan_out\[$chain\]"]]
        set best -1
        set best_cost 0
        set position 0
        foreach link $links {
            lassign $link net from sink inside
            if {$inside || ($from_port && $from ne $in_port)} {
                incr position
                continue
            }
            set from_point [term_point $from]
            set sink_point [term_point $sink]
            set cost [expr {[distance $from_point $entry] + [distance $exit $sink_point] - [distance $from_point $sink_point]}]
            if {$best < 0 || $cost < $best_cost} {
                set best $position
                set best_cost $cost
            }
            incr position
        }

        lassign [lindex $links $best] net from sink
        $sink disconnect
        set spliced {}
        foreach element $run {
            lassign $element inst chain
            set input [$inst findITerm "scan_in\[$chain\]"]
            $input connect $net
            lappend spliced [list $net $from $input [expr {[llength $spliced] > 0}]]
            set from [$inst findITerm "scan_out\[$chain\]"]
            set net [odb::dbNet_create $block "scan_chain${index}_[$inst getName]_out$chain"]
            $from connect $net
        }
        $sink connect $net
        lappend spliced [list $net $from $sink 0]
        set links [lreplace $links $best $best {*}$spliced]
        lassign [lindex $run 0] inst chain
        puts [format "scan: chain %d threads tile chain %d of %d tiles from %s at link %d, %+.1f um" \
            $index $chain [llength $run] [$inst getName] $best [expr {double($best_cost) / $microns}]]
    }
    dict set chain_links $index $links
}

# Give each tile scan input that the threading takes from another source than the RTL a scan path select
# The select passes the RTL's source while scan_en is low and the threaded chain while it is high.
set scan_enable_net [[$block findBTerm $scan_enable_port] getNet]
set die [$block getDieArea]
set middle_x [expr {([$die xMin] + [$die xMax]) / 2}]
set selects {}
dict for {index links} $chain_links {
    foreach link [lrange $links 0 end-1] {
        lassign $link net from sink
        set inst [$sink getInst]
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        regexp {\[(\d+)\]$} [[$sink getMTerm] getName] -> chain
        lassign [dict get $rtl_sources [list $inst $chain]] kind source source_chain
        if {$kind eq "tile"} {
            set source [$source findITerm "scan_out\[$source_chain\]"]
        }
        if {$source ne $from} {
            lappend selects [list $sink $chain $net [$source getNet]]
        }
    }
}
if {[llength $selects]} {
    set inverter [odb::dbInst_create $block [[ord::get_db] findMaster $scan_select_inverter] scan_select_inverter]
    set enable_n [odb::dbNet_create $block scan_select_enable_n]
    [$inverter findITerm A] connect $scan_enable_net
    [$inverter findITerm Y] connect $enable_n
    set inverter_x 0
    set inverter_y 0
}
foreach select $selects {
    lassign $select sink chain net source_net
    set name "scan_select_[[$sink getInst] getName]_$chain"
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster $scan_select_cell] $name]
    set output [odb::dbNet_create $block "${name}_output"]
    $sink disconnect
    [$cell findITerm A1] connect $net
    [$cell findITerm A2] connect $scan_enable_net
    [$cell findITerm B1] connect $source_net
    [$cell findITerm B2] connect $enable_n
    [$cell findITerm Y] connect $output
    $sink connect $output
    lassign [term_point $sink] x y
    set x [expr {($x + $middle_x) / 2}]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    set inverter_x [expr {$inverter_x + $x / [llength $selects]}]
    set inverter_y [expr {$inverter_y + $y / [llength $selects]}]
    puts "scan: scan_in\[$chain\] of [[$sink getInst] getName] gets a scan path select"
}
if {[llength $selects]} {
    $inverter setLocation $inverter_x $inverter_y
    $inverter setPlacementStatus PLACED
}

# Remove the scan port nets that the stitching left empty
foreach net [$block getNets] {
    if {[string match scan_out* [$net getName]] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
    }
}

# Rewrite the chain reports with the tile chains in place
# A tile chain is listed by its tile instance and the tile's chain index.
set report {}
set order_lines {}
set lengths {}
dict for {index links} $chain_links {
    set elements {}
    set flops 0
    set own 0
    set tile_chains 0
    set wire 0
    foreach link $links {
        lassign $link net from sink
        set wire [expr {$wire + [distance [term_point $from] [term_point $sink]]}]
    }
    foreach link [lrange $links 0 end-1] {
        set inst [[lindex $link 2] getInst]
        if {[[$inst getMaster] isBlock]} {
            regexp {\[(\d+)\]$} [[[lindex $link 2] getMTerm] getName] -> chain
            lappend elements [list [$inst getName] $chain]
            incr flops [lindex $tile_chain_flops $chain]
            incr tile_chains
        } else {
            lappend elements [list [$inst getName]]
            incr flops
            incr own
        }
    }
    set clock [dict get $scan_chains $index]
    dict lappend lengths $clock $flops
    set first [join [lindex $elements 0] /]
    set last [join [lindex $elements end] /]
    puts [format "scan: chain %d holds %d flops, %d of its own and %d tile chains, from %s to %s, %.1f um of links" \
        $index $flops $own $tile_chains $first $last [expr {double($wire) / $microns}]]
    lappend report [format "%-5s %-10s %6d %6d %6d %9.1f  %s  %s" $index $clock $flops $own $tile_chains \
        [expr {double($wire) / $microns}] $first $last]
    set position 0
    foreach element $elements {
        lappend order_lines "$index $position [join $element { }]"
        incr position
    }
}
dict for {clock counts} $lengths {
    set counts [lsort -integer $counts]
    puts "scan: chains on $clock hold [lindex $counts 0] to [lindex $counts end] flops"
}

write_chain_reports [format "%-5s %-10s %6s %6s %6s %9s  %s  %s" chain clock flops own tiles link_um first last] \
    $report "chain position instance tile_chain" $order_lines
