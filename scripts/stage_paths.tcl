# Worst setup paths by pipeline stage

# Read the level and its settings
source scripts/check_layout.tcl
set level [setting LEVEL ""]
if {$level eq "" || ![file exists flow/$level/settings.tcl]} {
    puts "stage_paths: FAIL LEVEL names no level with settings (flow/$level/settings.tcl)"
    exit 2
}
source flow/platform.tcl
set block_lefs {}
source flow/$level/settings.tcl
if {![info exists design]} {
    set design $level
}

# Take the inputs
set def_file [setting STAGE_DEF ""]
set spef_file [setting STAGE_SPEF ""]
set sdc_file [setting STAGE_SDC constraints/$level/func.sdc]
set period [setting STAGE_PERIOD_PS ""]
set report_file [setting STAGE_OUT ""]
set endpoint_limit [setting STAGE_ENDPOINTS 50000]
set failing_limit [setting STAGE_FAILING 3000]
foreach {name value} [list STAGE_DEF $def_file STAGE_OUT $report_file] {
    if {$value eq ""} {
        puts "stage_paths: FAIL $name is not set"
        exit 2
    }
}
if {$period ne "" && (![string is double -strict $period] || $period <= 0)} {
    puts "stage_paths: FAIL STAGE_PERIOD_PS is $period, not a period in ps"
    exit 2
}
set inputs [list $sdc_file]
if {$spef_file ne ""} {
    lappend inputs $spef_file
}
if {[info exists block_liberty(SS)]} {
    lappend inputs {*}$block_liberty(SS)
}
foreach file $inputs {
    if {![file readable $file]} {
        puts "stage_paths: FAIL $file is missing or unreadable"
        exit 2
    }
}
file delete $report_file

# Stage tables
# Each row is a stage, a group, the patterns of the capturing pins and those of the launching pins. An endpoint
# takes the first row whose patterns match both, so a row that splits by launch comes before the rows that
# take the same registers whole. Names are matched with their bit and array indices taken out
# (g_rhs.u_multiplier.re_sum_p2$_DFF_P_/D), and a port by its name alone.
set stage_table(cdo_tile) {
    {scan "scan links" {*/SI scan_out} *}
    {P1 "input register, from the pins" {lane_p1* bcast_p1* valid_p1* slot_p1* first_p1* last_p1* drain_sel_p1*
        drain_slot_p1*} *}
    {P2 "Booth partial products and compression" {*.u_multiplier.re_sum_p2* *.u_multiplier.re_carry_p2*
        *.u_multiplier.im_sum_p2* *.u_multiplier.im_carry_p2*} *}
    {P2 "beat control" {valid_p2* slot_p2* first_p2* last_p2*} *}
    {P3 "carry-propagate add" {*.u_multiplier.contribution_re* *.u_multiplier.contribution_im*} *}
    {P3 "slot decode" {acc_write_p3* hold_write_p3* read_select_p3*} *}
    {P4 "accumulate loop acc[slot]" {u_accumulator.g_slot.acc_value*} *}
    {P4 "hold[slot]" {u_accumulator.g_slot.hold_value*} *}
    {P4 "slot clock gates" {u_accumulator.g_slot.u_acc_gate.* u_accumulator.g_slot.u_hold_gate.*} *}
    {P5 "drain register" {drain_data*/*} *}
    {port "drain data to the pins" {drain_data} *}
}
set stage_table(cdo_top) {
    {scan "scan links" {*/SI scan_out g_tile.u_tile/scan_in} *}
    {reset "reset synchronizers" {u_core_reset.* u_reg_reset.* u_core_reset_reg.* u_result_reset.*} *}
    {reset "reset fanout" * {u_core_reset.* u_reg_reset.* u_core_reset_reg.* u_result_reset.*}}
    {reg "register port" {u_reg_port.* reg_ack reg_rdata} *}
    {reg "configuration registers" {u_config.*} *}
    {port "port inputs" * {link_data link_valid vec_data vec_valid res_ready}}
    {port "port outputs" {link_ready vec_ready res_data res_valid} *}
    {P0>P1 "tile inputs: lanes, broadcast, beat control" {g_tile.u_tile/lane_data g_tile.u_tile/bcast_data
        g_tile.u_tile/beat_*} *}
    {ctl>P5 "tile inputs: drain command" {g_tile.u_tile/drain_sel g_tile.u_tile/drain_slot} *}
    {P6 "tile outputs: drain merge OR in the spine" {u_drain_merge.merged_q*} {g_tile.u_tile/drain_data}}
    {P0 "lane register and broadcast" {u_lane_register.*} *}
    {P0 "sequencer" {u_sequencer.*} *}
    {P0 "vector FIFO" {u_vector_fifo.*} *}
    {ctl "collector" {u_collector.*} *}
    {P7 "FP32 magnitude and counts" {*.u_convert.sign_q* *.u_convert.zero_q* *.u_convert.magnitude_q*
        *.u_convert.leading_zeros_q* *.u_convert.trailing_zeros_q*} *}
    {P8 "FP32 normalize and scale" {*.u_convert.normal_sign_q* *.u_convert.normal_zero_q* *.u_convert.exponent_q*
        *.u_convert.overflow_q* *.u_convert.mantissa_q* *.u_convert.sticky_q*} *}
    {P9 "FP32 round and pack" {*.u_convert.result_q*} *}
    {P9 "result FIFO" {u_result_fifo.*} *}
}
if {![info exists stage_table($design)]} {
    puts "stage_paths: FAIL no stage table for the module $design"
    exit 2
}
set rows $stage_table($design)
puts "stage_paths: $level ($design) from $def_file"

# Read the kit, the block abstracts and the layout
suppress_message STA 1212
set block [read_check_layout stage_paths $def_file]

# Strip escapes and indices from a name
proc bare {name} {
    return [regsub -all {\[[0-9]+\]} [string map [list \\ ""] $name] ""]
}

# List the register, block and port names that the patterns may match
# A register is a cell with a clock pin, which takes in the clock gates.
set names {}
set logic_cells [dict create R 0 L 0 SL 0 other 0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[left_out_kind $master] eq ""} {
        if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
            dict incr logic_cells $flavour
        } else {
            dict incr logic_cells other
        }
    }
    set clocked [$master isBlock]
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "CLOCK"} {
            set clocked 1
        }
    }
    if {$clocked} {
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                lappend names [bare [$inst getName]/[$mterm getName]]
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    lappend names [bare [$bterm getName]]
}
set names [lsort -unique $names]

# Check that every pattern matches a register or port
set failures {}
foreach row $rows {
    lassign $row stage group captures launches
    foreach pattern [concat $captures $launches] {
        if {$pattern ne "*" && [lsearch -glob $names $pattern] < 0} {
            lappend failures "pattern $pattern of $stage $group matches no register or port"
        }
    }
}
if {[llength $failures]} {
    foreach failure $failures {
        puts "stage_paths: FAIL $failure"
    }
    exit 2
}
puts "stage_paths: [llength $rows] groups, every pattern matches a register or port"

# Read Liberty at SS
read_corner_liberty SS

# Read the wires and the constraints
# A layout without SPEF is taken as placed, before the clock tree, so its wires are estimated and its clocks
# stay ideal, as at the placement stage. Extracted wires are read before the constraints, because the port
# budgets count from the mean clock arrival.
if {$spef_file ne ""} {
    if {[catch {read_spef $spef_file} message]} {
        puts "stage_paths: FAIL $spef_file could not be read ($message)"
        exit 2
    }
    set ::clock_tree_built 1
}
if {[catch {read_sdc $sdc_file} message]} {
    puts "stage_paths: FAIL $sdc_file could not be read ($message)"
    exit 2
}
if {$spef_file ne ""} {
    set_propagated_clock [all_clocks]
    set wires "extracted wires from $spef_file, propagated clocks"
} else {
    source $rc_tcl
    estimate_parasitics -placement
    set wires "wires estimated from the placement, ideal clocks"
}

# Set the core clock period
# The clock is defined again on its own port, which keeps its uncertainty and the port delays that refer to it.
if {![llength [get_clocks -quiet clk]]} {
    puts "stage_paths: FAIL $sdc_file defines no clock clk"
    exit 2
}
if {$period ne ""} {
    create_clock -name clk -period $period [get_ports clk]
}
set period_ps [get_property [get_clocks clk] period]
puts "stage_paths: SS, function mode, clk at [format %.0f $period_ps] ps, $wires"

# Find the worst setup path of every endpoint
set start [clock seconds]
set path_ends [find_timing_paths -path_delay max -group_path_count $endpoint_limit -endpoint_path_count 1]
if {![llength $path_ends]} {
    puts "stage_paths: FAIL no setup path is timed"
    exit 2
}
if {[llength $path_ends] >= $endpoint_limit} {
    puts "stage_paths: FAIL the search stopped at $endpoint_limit paths, so some endpoints were not seen\
        (STAGE_ENDPOINTS)"
    exit 2
}

# Keep the worst path of each endpoint
# An endpoint can be timed in more than one path group, for example under a clock and a path delay bound.
set worst_of [dict create]
foreach path_end $path_ends {
    set endpoint [get_full_name [get_property $path_end endpoint]]
    set slack [get_property $path_end slack]
    if {![dict exists $worst_of $endpoint] || $slack < [lindex [dict get $worst_of $endpoint] 0]} {
        dict set worst_of $endpoint [list $slack $path_end]
    }
}
set unchecked [expr {[sta::endpoint_count] - [dict size $worst_of]}]
puts "stage_paths: [dict size $worst_of] endpoints timed in [expr {[clock seconds] - $start}] s,\
    [expr {max($unchecked, 0)}] endpoints of the timer have no setup check"

# Sort the endpoints into groups
proc group_of {endpoint startpoint} {
    set key "$endpoint $startpoint"
    if {[info exists ::group_memo($key)]} {
        return $::group_memo($key)
    }
    set found other
    foreach row $::rows {
        lassign $row stage group captures launches
        set captured 0
        foreach pattern $captures {
            if {[string match $pattern $endpoint]} {
                set captured 1
                break
            }
        }
        if {!$captured} {
            continue
        }
        foreach pattern $launches {
            if {[string match $pattern $startpoint]} {
                set found [list $stage $group]
                break
            }
        }
        if {$found ne "other"} {
            break
        }
    }
    set ::group_memo($key) $found
    return $found
}

set groups [dict create]
foreach row $rows {
    dict set groups [lrange $row 0 1] [dict create count 0 fails 0 worst "" path ""]
}
dict set groups other [dict create count 0 fails 0 worst "" path ""]
set failing {}
set strays [dict create]
dict for {endpoint entry} $worst_of {
    lassign $entry slack path_end
    set startpoint [get_full_name [get_property $path_end startpoint]]
    set key [group_of [bare $endpoint] [bare $startpoint]]
    if {$key eq "other"} {
        dict incr strays [bare $endpoint]
    }
    dict with groups $key {
        incr count
        if {$slack < 0} {
            incr fails
        }
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
            set path $path_end
        }
    }
    if {$slack < 0} {
        lappend failing [list $slack $path_end]
    }
}
set grouped 0
dict for {key entry} $groups {
    incr grouped [dict get $entry count]
}
if {$grouped != [dict size $worst_of]} {
    puts "stage_paths: FAIL $grouped endpoints were grouped of [dict size $worst_of]"
    exit 2
}

# Walk a path's cells, in order, with the flavour of each
proc path_cells {path_end} {
    set cells {}
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if {[$pin is_top_level_port]} {
            continue
        }
        set name [get_full_name [$pin instance]]
        if {[lindex $cells end] ne $name} {
            lappend cells $name
        }
    }
    return $cells
}

proc flavour {cell} {
    if {![info exists ::flavour_memo($cell)]} {
        set ::flavour_memo($cell) ""
        regexp {_ASAP7_75t_(R|L|SL)$} [get_property [get_cells $cell] ref_name] -> ::flavour_memo($cell)
    }
    return $::flavour_memo($cell)
}

# Name a path's end by its cell, or by its pin where that is a port or a block's pin
proc end_cell {pin} {
    if {[$pin is_top_level_port]} {
        return ""
    }
    return [get_full_name [$pin instance]]
}

proc end_name {pin} {
    set cell [end_cell $pin]
    if {$cell eq "" || [flavour $cell] eq ""} {
        return [get_full_name $pin]
    }
    return $cell
}

# Report each group's worst path
set lines {}
lappend lines "$level at SS, function mode, clk [format %.0f $period_ps] ps, $wires" "layout $def_file" \
    "constraints $sdc_file" ""
lappend lines "The worst path of each group counts its cells by flavour, registers included, and its depth counts the\
    cells between its start and end." ""
lappend lines [format "%-6s %-44s %9s %7s %9s %4s %4s %4s %5s  %s" stage group endpoints failing worst_ps R L SL \
    depth "start > end"]
dict for {key entry} $groups {
    lassign [expr {$key eq "other" ? [list - other] : $key}] stage group
    dict with entry {
        if {!$count} {
            lappend lines [format "%-6s %-44s %9d %7s %9s" $stage $group 0 - -]
            continue
        }
        set counts [dict create R 0 L 0 SL 0]
        set depth 0
        set ends [list [end_cell [get_property $path startpoint]] [end_cell [get_property $path endpoint]]]
        foreach cell [path_cells $path] {
            set tag [flavour $cell]
            if {$tag ne ""} {
                dict incr counts $tag
            }
            if {$cell ni $ends} {
                incr depth
            }
        }
        set first [end_name [get_property $path startpoint]]
        set last [end_name [get_property $path endpoint]]
        lappend lines [format "%-6s %-44s %9d %7d %9.1f %4d %4d %4d %5d  %s > %s" $stage $group $count $fails \
            $worst {*}[dict values $counts] $depth $first $last]
    }
}
if {[dict size $strays]} {
    lappend lines "" "endpoints in no stage, by name:"
    foreach {name number} [lrange [lsort -stride 2 -index 1 -integer -decreasing $strays] 0 39] {
        lappend lines [format "%7d  %s" $number $name]
    }
}
puts "stage_paths: [llength $failing] failing endpoints, [dict get $groups other count] endpoints in no stage"

# Count the cells on the failing paths
# The worst failing endpoints are walked up to the limit, each by its own worst path.
set failing [lsort -real -index 0 $failing]
set walked [lrange $failing 0 [expr {$failing_limit - 1}]]
set path_cell_set [dict create]
foreach entry $walked {
    foreach cell [path_cells [lindex $entry 1]] {
        dict set path_cell_set $cell 1
    }
}
set counts [dict create R 0 L 0 SL 0]
foreach cell [dict keys $path_cell_set] {
    set tag [flavour $cell]
    if {$tag ne ""} {
        dict incr counts $tag
    }
}
set logic_total [tcl::mathop::+ {*}[dict values $logic_cells]]
set on_paths [tcl::mathop::+ {*}[dict values $counts]]
set share [expr {$logic_total ? 100.0 * $on_paths / $logic_total : 0.0}]
set rvt_share [expr {$logic_total ? 100.0 * [dict get $counts R] / $logic_total : 0.0}]
lappend lines "" [format "failing endpoints %d, of which %d walked" [llength $failing] [llength $walked]]
lappend lines [format "cells on their worst paths: R %d, L %d, SL %d, %d in all, %.1f%% of %d logic cells" \
    {*}[dict values $counts] $on_paths $share $logic_total]
lappend lines [format "share of cells that must leave RVT: %.1f%% (%d of %d logic cells)" $rvt_share \
    [dict get $counts R] $logic_total]
lappend lines [format "logic cells of the level: R %d, L %d, SL %d" [dict get $logic_cells R] \
    [dict get $logic_cells L] [dict get $logic_cells SL]]
if {[llength $failing] > [llength $walked]} {
    lappend lines "the cell counts take the worst $failing_limit failing endpoints only (STAGE_FAILING)"
}

# Write the report
file mkdir [file dirname $report_file]
set report [open $report_file w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
puts "stage_paths: report written to $report_file"
