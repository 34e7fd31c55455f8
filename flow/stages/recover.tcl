# Threshold recovery stage

set stage recover
source flow/stages/corners.tcl

# Read the route and constraints
read_db $level_dir/route/$level.odb
read_constraints
source $rc_tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
run_router_hook

# Name the Vt limits and each flavour's next one up
set block [ord::get_db_block]
set slvt_most 0.32
set rvt_least 0.35
set flavour_of {R RVT L LVT SL SLVT}
set slower {SL L L R}
set twins [dict create]

# Extract the wires of a saved DEF and read them, then the constraints on them
proc extract_wires {label def_file} {
    extract_layout $def_file $::stage_dir/${::level}_$label.spef
    read_constraints
}

# Count the logic cells by flavour
# Taps, fill, decap and hardened blocks are left out, as in the Vt mix report.
proc count_flavours {} {
    set counts [dict create cells 0 RVT 0 LVT 0 SLVT 0]
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
            continue
        }
        dict incr counts cells
        set tag [lindex [split [$master getName] _] end]
        if {[dict exists $::flavour_of $tag]} {
            dict incr counts [dict get $::flavour_of $tag]
        }
    }
    return $counts
}

# Read the figures that the summary compares
proc stage_figures {} {
    set figures [count_flavours]
    foreach flavour {RVT LVT SLVT} {
        dict set figures $flavour [expr {100.0 * [dict get $figures $flavour] / max(1, [dict get $figures cells])}]
    }
    foreach corner $::repair_corners {
        dict set figures setup_$corner [worst_slack -max -corner $corner]
        dict set figures hold_$corner [worst_slack -min -corner $corner]
    }
    unset_case_analysis [get_ports $::scan_enable_port]
    foreach corner $::repair_corners {
        dict set figures free_hold_$corner [worst_slack -min -corner $corner]
    }
    set_case_analysis 0 [get_ports $::scan_enable_port]
    return $figures
}

# List a master's outline, pins and routing obstructions
proc metal_shapes {master} {
    set shapes [list [$master getWidth] [$master getHeight]]
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    foreach box [$master getObstructions] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getType] in {ROUTING CUT}} {
            lappend shapes [list OBS [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return [lsort $shapes]
}

# Find the twin one flavour up
# The kit's flavours differ only in their implant layers, so a swap between twins leaves every wire in place.
# A twin whose metal differs is refused.
proc slower_twin {master} {
    set name [$master getName]
    set tag [lindex [split $name _] end]
    if {![dict exists $::slower $tag]} {
        return NULL
    }
    if {![dict exists $::twins $name]} {
        set base [string range $name 0 end-[string length $tag]]
        set twin [[ord::get_db] findMaster $base[dict get $::slower $tag]]
        if {$twin ne "NULL" && [metal_shapes $master] ne [metal_shapes $twin]} {
            puts "recover: $name and [$twin getName] differ in outline, pins or metal, so $name keeps its flavour"
            set twin NULL
        }
        dict set ::twins $name $twin
    }
    return [dict get $::twins $name]
}

# Read the worst setup slack through a cell
# A cell with no timed output returns an empty string.
proc cell_slack {inst} {
    set worst ""
    foreach pin [get_pins -of_objects [sta::db_inst_to_sta $inst] -filter "direction == output"] {
        set slack [get_property $pin slack_max]
        if {$slack ne "" && abs($slack) < 1e6 && ($worst eq "" || $slack < $worst)} {
            set worst $slack
        }
    }
    return $worst
}

# Time the first closed database
extract_wires first $level_dir/route/$level.def
report_stage_timing first
report_port_slack first
set first [stage_figures]

# Bring late port register clocks forward
# A level may set port_clock_swap_bound. The leaf buffer above each port register of clk that comes more than
# that many ps after the mean arrival of the clock's registers at SS, on the extracted wires, then moves one
# flavour down, in rounds, where its twin has the same metal. The swap keeps every wire, and the tree builder's
# estimate of the leaves can be 25 ps short of the routed wires. An earlier leaf costs setup on the paths that it
# captures, so the setup floor of the check below counts from the timing after the swaps.
if {[info exists port_clock_swap_bound]} {
    source flow/stages/port_registers.tcl
    set faster {R L L SL}
    set clock_pins {}
    foreach pin [all_registers -clock [get_clocks clk] -clock_pins -edge_triggered] {
        if {![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
            lappend clock_pins $pin
        }
    }
    set port_pins {}
    dict for {name pin} [port_register_clock_pins] {
        if {[get_name [lindex [get_property $pin clocks] 0]] eq "clk"} {
            lappend port_pins $pin
        }
    }
    for {set round 1} {$round <= 4} {incr round} {
        set total 0.0
        foreach pin $clock_pins {
            set total [expr {$total + [get_property $pin arrival_max_rise]}]
        }
        set mean [expr {$total / [llength $clock_pins]}]
        set leaves [dict create]
        set latest -1e9
        foreach pin $port_pins {
            set offset [expr {[get_property $pin arrival_max_rise] - $mean}]
            set latest [expr {max($latest, $offset)}]
            if {$offset > $port_clock_swap_bound} {
                set iterm [[sta::sta_to_db_inst [$pin instance]] findITerm [lindex [split [get_full_name $pin] /] end]]
                foreach driver [[$iterm getNet] getITerms] {
                    if {[$driver isOutputSignal]} {
                        dict set leaves [[$driver getInst] getName] [$driver getInst]
                    }
                }
            }
        }
        set swaps 0
        dict for {name leaf} $leaves {
            set master [$leaf getMaster]
            set tag [lindex [split [$master getName] _] end]
            if {![dict exists $faster $tag]} {
                continue
            }
            set twin [[ord::get_db] findMaster [string range [$master getName] 0 end-[string length $tag]][dict get $faster $tag]]
            if {$twin ne "NULL" && [metal_shapes $master] eq [metal_shapes $twin]} {
                $leaf swapMaster $twin
                puts "recover: leaf $name from [$master getName] to [$twin getName]"
                incr swaps
            }
        }
        puts [format "recover: port clocks round %d: mean %.1f ps, latest port register %+.1f ps, %d leaves swapped" \
            $round $mean $latest $swaps]
        if {!$swaps} {
            break
        }
    }
    report_stage_timing clock_swapped
    set first_floor [stage_figures]
}

# Find the cells that may change flavour
# Clock tree cells and clock gates keep theirs, so that the tree's latency and skew stay as built.
# Find the cells on port paths, which a hardened block keeps as they are
# The level above times these paths through the block's views, against budgets that the block's own slack
# does not show: the tile's recovered scan outputs cost the top 16 ps of setup. The walk runs from each port
# through logic cells to the first register, and leaves the clock ports out.
set port_cells [dict create]
if {[info exists keep_port_paths] && $keep_port_paths} {
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$bterm getName] in $clock_ports || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set forward [expr {[$bterm getIoType] eq "INPUT"}]
        set nets [list $net]
        while {[llength $nets]} {
            set net [lindex $nets end]
            set nets [lrange $nets 0 end-1]
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {($forward && ![$iterm isInputSignal]) || (!$forward && ![$iterm isOutputSignal])
                    || [dict exists $port_cells [$inst getName]]} {
                    continue
                }
                dict set port_cells [$inst getName] 1
                if {[[$inst getMaster] isSequential]} {
                    continue
                }
                foreach next_iterm [$inst getITerms] {
                    set next_net [$next_iterm getNet]
                    if {$next_net ne "NULL" && (($forward && [$next_iterm isOutputSignal]) || (!$forward && [$next_iterm isInputSignal]))} {
                        lappend nets $next_net
                    }
                }
            }
        }
    }
}

set candidates {}
set kept_clock 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [$inst isDoNotTouch] || [string match ICG* [$master getName]]
        || [dict exists $port_cells [$inst getName]]} {
        continue
    }
    set clock_cell 0
    foreach pin [get_pins -of_objects [sta::db_inst_to_sta $inst] -filter "direction == output"] {
        if {[sta::is_clock $pin]} {
            set clock_cell 1
        }
    }
    if {$clock_cell} {
        incr kept_clock
        continue
    }
    if {[lindex [split [$master getName] _] end] ne "R"} {
        lappend candidates $inst
    }
}
puts "recover: [llength $candidates] LVT and SLVT logic cells may move up, $kept_clock clock network cells\
    and [dict size $port_cells] cells on port paths keep their flavour"

# Find the moved cells beside the late paths
# A moved cell changes the load on the nets that it reads, so a path can slow down through a moved neighbour.
proc moves_near_late_paths {moves limit} {
    set near [dict create]
    foreach path_end [find_timing_paths -path_delay max -slack_max $limit -group_path_count 10000 -endpoint_path_count 1] {
        foreach pin [[$path_end path] pins] {
            set net [$pin net]
            if {$net eq "NULL" || $net eq ""} {
                continue
            }
            foreach load [get_pins -of_objects $net] {
                set inst [$load instance]
                if {$inst ne "NULL" && $inst ne ""} {
                    dict set near [[sta::sta_to_db_inst $inst] getName] 1
                }
            }
        }
    }
    set found {}
    foreach move $moves {
        if {[dict exists $near [[lindex $move 0] getName]]} {
            lappend found $move
        }
    }
    return $found
}

# Move cells back
# A cell that comes back a second time, or from a batch of the smallest size, is left out of later batches.
proc move_back {moves batch_size} {
    set count 0
    foreach move $moves {
        lassign $move inst master twin
        if {[$inst getMaster] ne $twin} {
            continue
        }
        $inst swapMaster $master
        incr count
        set name [$inst getName]
        if {[dict exists $::returns $name] || $batch_size <= $::smallest_batch} {
            dict set ::frozen $name 1
        }
        dict set ::returns $name 1
    }
    return $count
}

# Move cells to a higher threshold in batches, by slack
# SLVT cells go to LVT first, because an SLVT cell here leaks about nine times as much as an LVT one, and LVT
# cells go to RVT after. Each batch takes the cells with the most setup slack above the margin, moves them one
# flavour up and times the result. A moved cell whose slack then falls under the margin is moved back, as are
# moved cells beside any path that falls under the floor, and the batch shrinks where most came back. Moves
# keep some headroom over the margin (2 ps unless the level sets recovery_headroom), which the hold repair's
# wires and the second extraction can take. Scan enable is left free, so that the shift paths are timed too.
unset_case_analysis [get_ports $scan_enable_port]
if {![info exists recovery_headroom]} {
    set recovery_headroom 2.0
}
set keep [expr {$setup_margin + $recovery_headroom}]
set floor [expr {min($keep, [worst_slack -max])}]
set smallest_batch 25
set frozen [dict create]
set returns [dict create]
set first_masters [dict create]
foreach inst $candidates {
    dict set first_masters [$inst getName] [[$inst getMaster] getName]
}
set batch 0
foreach step {SL L} {
    set batch_size [expr {max(50, [llength $candidates] / 20)}]
    while {1} {
        set ranked {}
        foreach inst $candidates {
            set master [$inst getMaster]
            if {[lindex [split [$master getName] _] end] ne $step || [dict exists $frozen [$inst getName]]
                || [set twin [slower_twin $master]] eq "NULL"} {
                continue
            }
            set slack [cell_slack $inst]
            if {$slack eq ""} {
                set slack 1e6
            }
            if {$slack >= $keep} {
                lappend ranked [list $inst $master $twin $slack]
            }
        }
        if {![llength $ranked]} {
            break
        }
        set moves [lrange [lsort -real -decreasing -index 3 $ranked] 0 $batch_size-1]
        foreach move $moves {
            lassign $move inst master twin
            $inst swapMaster $twin
        }

        # Take back the moves that ate into the margin
        set late {}
        foreach move $moves {
            set slack [cell_slack [lindex $move 0]]
            if {$slack ne "" && $slack < $keep} {
                lappend late $move
            }
        }
        set returned [move_back $late $batch_size]
        if {[worst_slack -max] < $floor} {
            incr returned [move_back [moves_near_late_paths $moves $floor] $batch_size]
        }
        if {[worst_slack -max] < $floor} {
            incr returned [move_back $moves $batch_size]
        }
        incr batch
        set lowest [lindex $moves end 3]
        puts [format "recover: batch %d, %s up one flavour: %d cells moved, %d moved back, lowest slack moved %s, setup WNS %.1f ps" \
            $batch $step [llength $moves] $returned [expr {$lowest < 1e6 ? [format "%.1f ps" $lowest] : "none"}] \
            [worst_slack -max]]

        # Shrink the batch where most moves came back
        if {2 * $returned > [llength $moves]} {
            set batch_size [expr {max($smallest_batch, $batch_size / 2)}]
        }
    }
}
set_case_analysis 0 [get_ports $scan_enable_port]

# Write each moved cell's first and last master
set report [open $stage_dir/swaps.rpt w]
set moved 0
dict for {name master} $first_masters {
    set now [[[$block findInst $name] getMaster] getName]
    if {$now ne $master} {
        puts $report "$name $master $now"
        incr moved
    }
}
close $report
report_stage_timing swapped

set swapped [stage_figures]

# Repair hold at every corner
# Scan enable is left free, as at the clock tree and route, so that the shift paths are repaired too. A level
# may aim over its hold margin by recovery_hold_headroom, because the extraction after the repair can read a
# mended end lower than the repair did.
if {![info exists recovery_hold_headroom]} {
    set recovery_hold_headroom 0.0
}
set hold_aim [expr {$hold_margin + $recovery_hold_headroom}]
set hold_short 0
foreach corner $repair_corners {
    foreach key [list hold_$corner free_hold_$corner] {
        if {[dict get $swapped $key] < $hold_aim} {
            set hold_short 1
        }
    }
}
set changed {}
if {$hold_short} {
    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [$inst getMaster] [$inst getPlacementStatus]]
    }

    # Take the fill out and repair
    remove_fillers
    if {[info exists hold_cells]} {
        unset_dont_use [get_lib_cells $hold_cells]
    }
    unset_case_analysis [get_ports $scan_enable_port]
    global_route -start_incremental
    repair_timing -hold -hold_margin $hold_aim -setup_margin $setup_margin {*}$repair_options
    repair_design
    set_case_analysis 0 [get_ports $scan_enable_port]

    # Place the new and resized cells around the locked ones
    # A cell that only changed flavour keeps its place and its wires.
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name]} {
            lappend changed $inst
            continue
        }
        set master [lindex [dict get $before $name] 0]
        set now [$inst getMaster]
        if {$now ne $master && [metal_shapes $now] ne [metal_shapes $master]} {
            lappend changed $inst
        } else {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name]} {
            $inst setPlacementStatus [lindex [dict get $before $name] 1]
        }
    }
    check_placement

    # Remove the wires of every net whose pins changed
    set nets [dict create]
    foreach inst $changed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set nets [$net getName] $net
            }
        }
    }
    dict for {name net} $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "recover: hold repair added or resized [llength $changed] cells, [dict size $nets] nets are routed again"
    global_route -end_incremental

    # Fill the rows again and route the changes
    filler_placement $fill_cells
    global_connect
    check_placement
    detailed_route -output_drc $stage_dir/drc.rpt -verbose 1
} else {
    puts "recover: hold meets the aim of $hold_aim ps at every corner, so no cells are added and every wire stands"
    file delete $stage_dir/drc.rpt
}

# Save the recovered route
# The DEF is written first, since the extraction reads it.
write_db $stage_dir/$level.odb
write_def $stage_dir/$level.def

# Time the recovered database
extract_wires recovered $stage_dir/$level.def
report_stage_timing recovered
report_port_slack recovered
set recovered [stage_figures]

# Print the summary
set line_format {recover: %s: first %s, recovered %s}
puts [format $line_format cells [dict get $first cells] [dict get $recovered cells]]
foreach flavour {RVT LVT SLVT} {
    puts [format $line_format "$flavour share" [format %.1f%% [dict get $first $flavour]] \
        [format %.1f%% [dict get $recovered $flavour]]]
}
foreach {figure key} {"setup WNS at SS" setup_SS "setup WNS at FF" setup_FF "hold WNS at SS" hold_SS \
        "hold WNS at FF" hold_FF "hold WNS at FF with scan enable free" free_hold_FF} {
    puts [format $line_format $figure [format "%.1f ps" [dict get $first $key]] [format "%.1f ps" [dict get $recovered $key]]]
}
puts "recover: $moved cells moved up, [llength $changed] cells added or resized by hold repair"

# Check the recovered database
set failures {}
if {[file exists $stage_dir/drc.rpt]} {
    set report [open $stage_dir/drc.rpt]
    set violations [regexp -all -line {^violation type} [read $report]]
    close $report
    if {$violations} {
        lappend failures "the router left $violations violations, see $stage_dir/drc.rpt"
    }
}
# A first database under the setup margin may stay there, but recovery may cost it no more than 0.5 ps,
# which the wires of the hold repair can take.
if {![info exists first_floor]} {
    set first_floor $first
}
foreach corner $repair_corners {
    set setup_floor [expr {min($setup_margin, [dict get $first_floor setup_$corner]) - 0.5}]
    if {[dict get $recovered setup_$corner] < $setup_floor} {
        lappend failures [format "setup WNS %.1f ps at %s is under %.1f ps, the margin or the first database's figure" \
            [dict get $recovered setup_$corner] $corner $setup_floor]
    }
    if {[dict get $recovered hold_$corner] < 0} {
        lappend failures [format "hold WNS %.1f ps at %s misses" [dict get $recovered hold_$corner] $corner]
    }
    if {[dict get $recovered free_hold_$corner] < 0} {
        lappend failures [format "hold WNS %.1f ps at %s with scan enable free misses" \
            [dict get $recovered free_hold_$corner] $corner]
    }
}
if {[dict get $recovered SLVT] > 100 * $slvt_most} {
    lappend failures [format "SLVT share %.1f%% is above %.0f%%" [dict get $recovered SLVT] [expr {100 * $slvt_most}]]
}
if {[dict get $recovered RVT] < 100 * $rvt_least} {
    lappend failures [format "RVT share %.1f%% is below %.0f%%" [dict get $recovered RVT] [expr {100 * $rvt_least}]]
}
if {[llength $failures]} {
    error "recover: [join $failures {; }]"
}
puts "recover: setup, hold and the Vt mix meet their limits"
