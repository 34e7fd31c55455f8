# Early clock branches

# Find the cell that drives a net
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

# Name the pins of instance terminals for the timer
proc terminal_pins {iterms} {
    get_pins [lmap iterm $iterms {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
}

# Find the middle of the cells of instance terminals
proc terminal_centre {iterms} {
    set x 0
    set y 0
    foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] inst_x inst_y
        incr x $inst_x
        incr y $inst_y
    }
    list [ord::dbu_to_microns [expr {$x / [llength $iterms]}]] [ord::dbu_to_microns [expr {$y / [llength $iterms]}]]
}

# Move each group to a branch of its own
# The tree balances every register against the registers inside the tiles, so the strips hang at the end of
# chains of buffers. A group skips the last stages of its chain. A branch buffer, fed from further up, drives
# the group's leaves in place of their parent. The branch buffer stands beside the cell that feeds it, so that
# cell gets one more input and no long wire, and the rest of the chain keeps its timing. A leaf shared with
# other registers is split where the group holds at least half of its loads. A smaller share stays on the
# shared leaf, because a leaf split off for a few registers would clock them far earlier than the rest.
set block [ord::get_db_block]
set early_cells {}
estimate_parasitics -placement
set_propagated_clock [all_clocks]

# Latest arrival of the clock at a list of instance terminals
proc latest_arrival {iterms} {
    set latest 0.0
    foreach pin [terminal_pins $iterms] {
        set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
    }
    return $latest
}
set taps [dict create]
set branch_parents [dict create]

# The kit's buffers of a master's flavour, from the weakest to the strongest
proc buffer_sizes {master} {
    set flavour [lindex [split $master _] end]
    set sizes {}
    foreach name [lsort -unique [lmap cell [get_lib_cells */BUFx*_ASAP7_75t_$flavour] {get_name $cell}]] {
        if {[regexp {^BUFx([0-9]+)(f?)_} $name -> drive fast]} {
            lappend sizes [list $name [expr {$drive + ($fast eq "f" ? 0.5 : 0.0)}]]
        }
    }
    return [lmap size [lsort -real -index 1 $sizes] {lindex $size 0}]
}
foreach {pattern stages branch_cell} $early_clock_groups {
    set leaves [dict create]
    foreach inst [$block getInsts] {
        if {[string match $pattern [$inst getName]]} {
            set clock_pin [$inst findITerm CLK]
            dict lappend leaves [[$clock_pin getNet] getName] $clock_pin
        }
    }

    # Give the group leaves of its own
    set parents [dict create]
    set split 0
    set kept 0
    dict for {leaf_name clock_pins} $leaves {
        set leaf_net [$block findNet $leaf_name]
        set leaf [net_driver $leaf_net]
        set parent_net [[$leaf findITerm A] getNet]
        set loads [expr {[llength [$leaf_net getITerms]] - 1}]
        if {2 * [llength $clock_pins] < $loads} {
            incr kept [llength $clock_pins]
            continue
        }
        if {$loads > [llength $clock_pins]} {
            set cell [insert_buffer -buffer_cell [[$leaf getMaster] getName] -load_pins [terminal_pins $clock_pins] \
                -location [terminal_centre $clock_pins] -buffer_name early_leaf -net_name early_leaf]
            lappend early_cells $cell
            set leaf [$block findInst [get_full_name $cell]]
            set input [$leaf findITerm A]
            $input disconnect
            $input connect $parent_net
            incr split
        }
        dict lappend parents [$parent_net getName] [$leaf findITerm A]
    }

    # Feed the leaves from further up the chain
    dict for {parent_name inputs} $parents {
        set parent [net_driver [$block findNet $parent_name]]
        set tap [[$parent findITerm A] getNet]
        for {set step 0} {$step < $stages} {incr step} {
            set tap [[[net_driver $tap] findITerm A] getNet]
        }
        set place [lmap value [[net_driver $tap] getLocation] {ord::dbu_to_microns $value}]
        if {![dict exists $taps [$tap getName]]} {
            set loads {}
            foreach iterm [$tap getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend loads $iterm
                }
            }
            dict set taps [$tap getName] [list $loads [latest_arrival $loads]]
        }
        set cell [insert_buffer -buffer_cell $branch_cell -load_pins [terminal_pins $inputs] \
            -location $place -buffer_name early_branch -net_name early_branch]
        lappend early_cells $cell
        dict set branch_parents [get_full_name $cell] $parent_name
        set input [[$block findInst [get_full_name $cell]] findITerm A]
        $input disconnect
        $input connect $tap
        puts "cts: [llength $inputs] leaves of $pattern leave [$parent getName] for [get_full_name $cell] on [$tap getName],\
            $stages stage(s) up the chain"
    }
    puts "cts: $pattern has [dict size $leaves] leaves, $split of them split from shared ones;\
        $kept registers stay on leaves that they share"
}

# Size up the driver of each tap
# A branch buffer's input loads its tap, so every branch that the tap fed before arrives later. In the first
# build of release 1.1 the top's vector FIFO and sequencer leaves under such taps came 30 ps after the mean
# arrival at SS. The driver takes the smallest buffer of its flavour, from its own size up, that brings the
# clock to the tap's former loads no later than before the branches were added. Where none does, it takes the
# one that comes closest, since a larger driver also loads the buffer above it.
estimate_parasitics -placement
dict for {tap_name record} $taps {
    lassign $record loads before
    set driver [net_driver [$block findNet $tap_name]]
    set old_master [[$driver getMaster] getName]
    set names [buffer_sizes $old_master]
    set start [lsearch -exact $names $old_master]
    if {$start < 0} {
        puts "cts: tap $tap_name: driver [$driver getName] ($old_master) is no buffer of the kit and keeps its size"
        continue
    }
    set after [latest_arrival $loads]
    set best [list $old_master $after]
    foreach name [lrange $names $start end] {
        replace_cell [$driver getName] $name
        set now [latest_arrival $loads]
        if {$now < [lindex $best 1]} {
            set best [list $name $now]
        }
        if {$now <= $before + 0.5} {
            break
        }
    }
    lassign $best name now
    replace_cell [$driver getName] $name
    puts [format "cts: tap %s: driver %s from %s to %s, its former loads at %.1f ps before the branches, %.1f with\
        them, %.1f now" $tap_name [$driver getName] $old_master $name $before $after $now]
}

# Hold the port registers near the mean arrival
# The port budgets count from the mean clock arrival of the registers, and the port clock check holds each port
# register within 30 ps of it at SS and FF. How much earlier a branch clocks its registers depends on the buffer
# that it skips: on a trial top the lanes came 42 ps before the mean at SS on the extracted wires. Timed on the
# estimated wires, at the late arrival at SS, each branch above port registers that come more than
# port_clock_bound before the mean takes the strongest buffer, from its own size down, that keeps them within
# the bound. Where none does, its leaves go back to the buffer that fed them. Then, in rounds, the leaf buffer
# of port registers more than the bound after the mean is sized up one step, until none is or no step is left.
proc clock_sinks {clock} {
    set sinks {}
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {![[$inst getMaster] isBlock]} {
            lappend sinks $pin
        }
    }
    return $sinks
}
proc mean_arrival {sinks} {
    set total 0.0
    foreach pin $sinks {
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$total / [llength $sinks]}]
}
# The clock pins of the port registers under a clock buffer, through at most two levels of buffers
proc port_pins_below {inst depth} {
    set pins {}
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
            continue
        }
        set load [$iterm getInst]
        set pin_name "[get_full_name [sta::db_inst_to_sta $load]]/[[$iterm getMTerm] getName]"
        if {[dict exists $::port_pins $pin_name]} {
            lappend pins [dict get $::port_pins $pin_name]
        } elseif {$depth > 1 && [$load findITerm Y] ne "NULL"} {
            lappend pins {*}[port_pins_below $load [expr {$depth - 1}]]
        }
    }
    return $pins
}
proc earliest_offset {pins mean} {
    set low 1e9
    foreach pin $pins {
        set low [expr {min($low, [get_property $pin arrival_max_rise] - $mean)}]
    }
    return $low
}
set port_pins [dict create]
foreach pin [dict values [port_register_clock_pins]] {
    dict set port_pins [get_full_name $pin] $pin
}
set clk_sinks [clock_sinks $clock_trunk_port]
puts "cts: [llength $clk_sinks] registers on $clock_trunk_port, [dict size $port_pins] port registers"

# Slow the branches whose port registers come too early
# A branch buffer goes no lower than BUFx4, so that the slew at its leaves stays that of a tree buffer.
set removed {}
set early_names [lmap cell $early_cells {get_full_name $cell}]
dict for {name parent_name} $branch_parents {
    set branch [$block findInst $name]
    set pins [port_pins_below $branch 2]
    if {![llength $pins]} {
        continue
    }
    set old_master [[$branch getMaster] getName]
    set names [buffer_sizes $old_master]
    set weakest [lsearch -glob $names BUFx4_*]
    set first [earliest_offset $pins [mean_arrival $clk_sinks]]
    set chosen ""
    for {set index [lsearch -exact $names $old_master]} {$index >= max(0, $weakest)} {incr index -1} {
        replace_cell $name [lindex $names $index]
        set offset [earliest_offset $pins [mean_arrival $clk_sinks]]
        if {$offset >= -$port_clock_bound} {
            set chosen [lindex $names $index]
            break
        }
    }
    if {$chosen ne ""} {
        puts [format "cts: %s: %d port registers from %+.1f ps, %s to %s, now from %+.1f ps" \
            $name [llength $pins] $first $old_master $chosen $offset]
        continue
    }
    set parent_net [$block findNet $parent_name]
    set branch_net [[$branch findITerm Y] getNet]
    foreach iterm [$branch_net getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $parent_net
        }
    }
    odb::dbInst_destroy $branch
    odb::dbNet_destroy $branch_net
    lappend removed $name
    estimate_parasitics -placement
    set offset [earliest_offset $pins [mean_arrival $clk_sinks]]
    puts [format "cts: %s: %d port registers from %+.1f ps, no size keeps them within %.0f ps, so its leaves go\
        back to %s, now from %+.1f ps" $name [llength $pins] $first $port_clock_bound $parent_name $offset]
}
set early_cells [lmap name $early_names {expr {$name in $removed ? [continue] : [get_cells $name]}}]

# Speed up the leaves whose port registers come too late
# A level may bound the late side tighter than the early one (port_clock_late_bound), where its routed clock
# wires come later than the estimate.
set late_bound $port_clock_bound
if {[info exists port_clock_late_bound]} {
    set late_bound $port_clock_late_bound
}
for {set round 1} {$round <= 6} {incr round} {
    set mean [mean_arrival $clk_sinks]
    set late_leaves [dict create]
    set high -1e9
    foreach pin $clk_sinks {
        if {[dict exists $port_pins [get_full_name $pin]]} {
            set offset [expr {[get_property $pin arrival_max_rise] - $mean}]
            set high [expr {max($high, $offset)}]
            if {$offset > $late_bound} {
                set inst [sta::sta_to_db_inst [$pin instance]]
                set leaf [net_driver [[$inst findITerm [lindex [split [get_full_name $pin] /] end]] getNet]]
                dict set late_leaves [$leaf getName] $leaf
            }
        }
    }
    puts [format "cts: round %d: mean %.1f ps, latest port register %+.1f ps, %d leaves to size up" \
        $round $mean $high [dict size $late_leaves]]
    set steps 0
    dict for {name leaf} $late_leaves {
        set master [[$leaf getMaster] getName]
        set names [buffer_sizes $master]
        set index [lsearch -exact $names $master]
        if {$index >= 0 && $index + 1 < [llength $names]} {
            replace_cell $name [lindex $names [expr {$index + 1}]]
            incr steps
        }
    }
    if {!$steps} {
        break
    }
}

# Mark the new nets as clock nets and keep the branches out of repair
set early_nets {}
foreach cell $early_cells {
    set net [[[$block findInst [get_full_name $cell]] findITerm Y] getNet]
    $net setSigType CLOCK
    lappend early_nets [$net getName]
}
if {[llength $early_cells]} {
    set_dont_touch $early_cells
    set_dont_touch [get_nets $early_nets]
}
