# Tile chain runs

set block [ord::get_db_block]

# Sort the tiles into columns, each from south to north
set die [$block getDieArea]
set middle_x [expr {([$die xMin] + [$die xMax]) / 2}]
set columns {west {} east {}}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set column [expr {([$box xMin] + [$box xMax]) / 2 < $middle_x ? "west" : "east"}]
    dict lappend columns $column [list [$box yMin] $inst]
}
dict for {column tiles} $columns {
    dict set columns $column [lmap entry [lsort -integer -index 0 $tiles] {lindex $entry 1}]
}
set tiles [concat {*}[dict values $columns]]

# List the tile chains of each run and count the flops that each chain takes from the tiles
set tile_runs {}
set scan_held_flops {}
set threaded {}
dict for {index runs} $tile_chain_runs {
    if {![dict exists $scan_chains $index]} {
        error "scan: tile chains are threaded into chain $index, which scan_chains does not list"
    }
    set held 0
    foreach run $runs {
        lassign $run column chain first last
        if {![dict exists $columns $column] || $chain < 0 || $chain >= [llength $tile_chain_flops]} {
            error "scan: run {$run} of chain $index names no column and tile chain"
        }
        set run_tiles [lrange [dict get $columns $column] $first $last]
        if {$first > $last || [llength $run_tiles] != $last - $first + 1} {
            error "scan: run {$run} of chain $index leaves the $column column of [llength [dict get $columns $column]] tiles"
        }
        set elements {}
        foreach inst $run_tiles {
            if {[list $inst $chain] in $threaded} {
                error "scan: tile chain $chain of [$inst getName] is threaded twice"
            }
            lappend threaded [list $inst $chain]
            lappend elements [list $inst $chain]
            incr held [lindex $tile_chain_flops $chain]
        }
        dict lappend tile_runs $index $elements
    }
    dict set scan_held_flops $index $held
}
if {[llength $threaded] != [llength $tiles] * [llength $tile_chain_flops]} {
    error "scan: the runs thread [llength $threaded] tile chains of [llength $tiles] tiles with [llength $tile_chain_flops] each"
}

# Note the RTL's source of each tile scan input, a scan port or another tile's scan output
# Timing-driven placement may have put repeaters on the long links, and the source lies behind them.
set rtl_sources {}
set pending {}
foreach inst $tiles {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || ![regexp {^scan_(in|out)\[(\d+)\]$} [[$iterm getMTerm] getName] -> direction chain]} {
            continue
        }
        lappend pending [$iterm getNet]
        if {$direction eq "out"} {
            continue
        }
        set net [$iterm getNet]
        set source [$net getFirstOutput]
        while {$source ne "NULL" && [[$source getInst] findITerm A] ne "NULL"} {
            set net [[[$source getInst] findITerm A] getNet]
            set source [$net getFirstOutput]
        }
        if {$source eq "NULL" && [llength [$net getBTerms]]} {
            dict set rtl_sources [list $inst $chain] [list port [lindex [$net getBTerms] 0]]
        } elseif {$source ne "NULL" && [[[$source getInst] getMaster] isBlock]} {
            regexp {\[(\d+)\]$} [[$source getMTerm] getName] -> source_chain
            dict set rtl_sources [list $inst $chain] [list tile [$source getInst] $source_chain]
        } else {
            error "scan: scan_in\[$chain\] of [$inst getName] comes from neither a scan port nor a tile"
        }
    }
}

# Take the tile scan pins off the column wiring of the RTL
# The repeaters go with it, and the scan ports keep their nets for the stitching to take up.
set wiring {}
set repeaters {}
set freed 0
while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net in $wiring} {
        continue
    }
    lappend wiring $net
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set signals [lmap mterm [$master getMTerms] {
            if {[$mterm getSigType] in {POWER GROUND}} continue
            $mterm getName
        }]
        if {[$master isBlock] && [regexp {^scan_(in|out)\[\d+\]$} [[$iterm getMTerm] getName]]} {
            $iterm disconnect
            incr freed
        } elseif {[lsort $signals] eq {A Y}} {
            if {$inst ni $repeaters} {
                lappend repeaters $inst
                lappend pending [[$inst findITerm A] getNet] [[$inst findITerm Y] getNet]
            }
        } else {
            error "scan: net [$net getName] joins tile scan pins to [$inst getName], which the RTL does not wire"
        }
    }
}
foreach inst $repeaters {
    odb::dbInst_destroy $inst
}
foreach net $wiring {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
    }
}
puts "scan: [llength $threaded] tile chains in [llength $tiles] tiles, $freed tile scan pins and [llength $repeaters] repeaters taken off the RTL's wiring"

# List the chains whose scan input feeds their first tile, as in the RTL
# Such a chain leaves through its tiles, and its own flops bring it back to its scan output.
set scan_through_blocks {}
dict for {index runs} $tile_runs {
    foreach run $runs {
        set source [dict get $rtl_sources [lindex $run 0]]
        if {[lindex $source 0] eq "port" && [[lindex $source 1] getName] eq "scan_in\[$index\]"} {
            lappend scan_through_blocks $index
        }
    }
    puts "scan: chain $index takes [dict get $scan_held_flops $index] flops in [llength [concat {*}$runs]] tile chains"
}
