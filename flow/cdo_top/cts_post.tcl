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
        set cell [insert_buffer -buffer_cell $branch_cell -load_pins [terminal_pins $inputs] \
            -location $place -buffer_name early_branch -net_name early_branch]
        lappend early_cells $cell
        set input [[$block findInst [get_full_name $cell]] findITerm A]
        $input disconnect
        $input connect $tap
        puts "cts: [llength $inputs] leaves of $pattern leave [$parent getName] for [get_full_name $cell] on [$tap getName],\
            $stages stage(s) up the chain"
    }
    puts "cts: $pattern has [dict size $leaves] leaves, $split of them split from shared ones;\
        $kept registers stay on leaves that they share"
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
