# Clock arrival at the port registers

# Keep the lines of a report that name a pin
proc lines_naming {text marker} {
    set found {}
    foreach line [split $text \n] {
        if {[string first $marker $line] >= 0} {
            lappend found $line
        }
    }
    return $found
}

# Find the clock pin of every register on a port path, by its register's name
# A port register captures from a data input or launches to an output. Hardened blocks are left out.
proc port_register_clock_pins {} {
    set cells [concat [get_fanout -from [data_inputs] -endpoints_only -only_cells] \
        [get_fanin -to [all_outputs] -startpoints_only -only_cells]]
    set pins [dict create]
    foreach cell $cells {
        set name [get_full_name $cell]
        if {$name eq "" || [dict exists $pins $name] || ![get_property $cell is_sequential]
            || [get_property $cell is_macro]} {
            continue
        }
        set pin [lindex [get_pins -of_objects $cell -filter "is_register_clock"] 0]
        if {$pin ne ""} {
            dict set pins $name $pin
        }
    }
    return $pins
}

# Report the clock arrival at every register on a port path, corner by corner
# The timer gives a pin's arrival over all corners at once, so each arrival is read from the clock
# line of a path report at one corner: the launch edge of a path from the register, or else the
# capture edge of a hold path into it. Both are the late arrival, with derates. Paths are kept within
# the register's own clock, because a bound between clocks is timed without clock latency.
proc report_port_registers {label} {
    # Find each register's clock pin and place
    set registers [dict create]
    dict for {name pin} [port_register_clock_pins] {
        set cell [$pin instance]
        set box [[sta::sta_to_db_inst $cell] getBBox]
        dict set registers $name [list $pin [lindex [get_property $pin clocks] 0] \
            [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] $cell]
    }

    # Read the arrivals
    set arrivals [dict create]
    dict for {name entry} $registers {
        lassign $entry pin clock x y cell
        set marker " [get_full_name $pin] ("
        foreach corner $::repair_corners {
            with_output_to_variable text \
                [list report_checks -from $pin -to $clock -corner $corner -path_delay max -format full_clock_expanded]
            set lines [lines_naming $text $marker]
            if {![llength $lines]} {
                set data_pins [get_pins -of_objects $cell -filter "direction == input"]
                with_output_to_variable text \
                    [list report_checks -from $clock -to $data_pins -corner $corner -path_delay min -format full_clock_expanded]
                set lines [lrange [lines_naming $text $marker] end end]
            }
            if {[llength $lines] && [regexp {^\s*\S+\s+(\S+)} [lindex $lines 0] -> time]} {
                dict set arrivals $name $corner $time
            }
        }
    }

    # Write each register and the spread of each clock at each corner
    set report [open $::stage_dir/port_registers_$label.rpt w]
    puts $report [format "%-10s %-60s %9s %9s %s" clock register x_um y_um [join $::repair_corners "_ps "]_ps]
    dict for {name entry} $registers {
        lassign $entry pin clock x y
        set clock [get_name $clock]
        set times {}
        foreach corner $::repair_corners {
            lappend times [expr {[dict exists $arrivals $name $corner] ? [format %.1f [dict get $arrivals $name $corner]] : "none"}]
        }
        puts $report [format "%-10s %-60s %9.2f %9.2f %s" $clock $name $x $y [join $times "  "]]
    }
    foreach clock [all_clocks] {
        set clock_name [get_name $clock]
        foreach corner $::repair_corners {
            set times {}
            set units [dict create]
            set missing 0
            dict for {name entry} $registers {
                if {[get_name [lindex $entry 1]] ne $clock_name} {
                    continue
                }
                if {[dict exists $arrivals $name $corner]} {
                    lappend times [dict get $arrivals $name $corner]
                    regexp {^[^.\\\[]+} $name unit
                    dict lappend units $unit [dict get $arrivals $name $corner]
                } else {
                    incr missing
                }
            }
            if {![llength $times]} {
                continue
            }
            set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
            set line [format "%s: %s at %s: %d port registers of %s, arrival %.1f to %.1f ps, mean %.1f ps, spread %.1f ps, %d without a path" \
                $::stage $label $corner [llength $times] $clock_name [tcl::mathfunc::min {*}$times] \
                [tcl::mathfunc::max {*}$times] $mean [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}] $missing]
            puts $line
            puts $report $line

            # Sum up each unit
            set unit_lines {}
            dict for {unit values} $units {
                lappend unit_lines [format "%s %.1f (%.1f to %.1f)" $unit [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
                    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
            }
            set line "$::stage: $label at $corner: mean arrival of the $clock_name port registers by unit, ps: [join $unit_lines {, }]"
            puts $line
            puts $report $line
        }
    }
    close $report
}
