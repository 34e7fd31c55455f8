# Stage set-up at several corners

# Read the level, folders and settings
source flow/stages/level.tcl
source flow/stages/ports.tcl
puts "$stage: $level at corners $repair_corners"

# Read Liberty at each repair corner
# The first corner's files are read first, so its time unit (ps) holds.
define_corners {*}$repair_corners
foreach corner $repair_corners {
    foreach lib $liberty_files($corner) {
        read_liberty -corner $corner $lib
    }
    if {[info exists block_liberty($corner)]} {
        foreach lib $block_liberty($corner) {
            read_liberty -corner $corner $lib
        }
    }
}

# Run the router's own settings for the stage
# They may add options to every timing repair of the stage.
set repair_options {}
proc run_router_hook {} {
    if {![info exists ::env(ROUTER_HOOKS)]} {
        return
    }
    set hook $::env(ROUTER_HOOKS)/$::stage.tcl
    if {[file exists $hook]} {
        puts "$::stage: router settings from $hook"
        uplevel #0 [list source $hook]
    }
}

# Extract the wires of a DEF that the stage has written, and read them
# The extraction runs in a session of its own (flow/stages/extract.tcl), by the command that the Makefile gives
# in EXTRACT_CMD. A failed extraction or a missing SPEF stops the stage.
proc extract_layout {def_file spef_file} {
    set ::env(EXTRACT_DEF) $def_file
    set ::env(EXTRACT_SPEF) $spef_file
    set log [file rootname $spef_file]_extract.log
    if {[catch {exec {*}$::env(EXTRACT_CMD) flow/stages/extract.tcl >& $log} message]} {
        puts "$::stage: extraction of $def_file failed ($message), see $log"
        exit 1
    }
    if {![file exists $spef_file]} {
        puts "$::stage: extraction of $def_file wrote no $spef_file, see $log"
        exit 1
    }
    read_spef $spef_file
}

# Report timing at each corner and write the path reports
proc report_stage_timing {label} {
    set stage_dir $::stage_dir
    foreach corner $::repair_corners {
        set setup [worst_slack -max -corner $corner]
        set hold [worst_slack -min -corner $corner]
        set tns [total_negative_slack -max -corner $corner]
        puts [format "%s: %s at %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" \
            $::stage $label $corner $setup $tns $hold]
    }
    report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $stage_dir/setup_$label.rpt
    report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $stage_dir/hold_$label.rpt
    # Check slew and load with scan enable free, since sign-off also checks its tree
    unset_case_analysis [get_ports $::scan_enable_port]
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/electrical_$label.rpt
    set_case_analysis 0 [get_ports $::scan_enable_port]
    set report [open $stage_dir/electrical_$label.rpt]
    set violators [regexp -all -line {\(VIOLATED\)} [read $report]]
    close $report
    puts "$::stage: $label electrical: $violators slew, capacitance or fanout violations"
    report_clock_skew > $stage_dir/skew_$label.rpt
    report_design_area
}

# Read the constraints on the built tree
# at_mean_arrival picks the reference register of the port budgets as the constraints are read, from the
# arrivals that the session has then. On release 1.0's layouts a pick made before the wires were estimated
# stood up to 3.7 ps from the mean of the extracted tree, so each stage reads them again after every estimate
# or extraction.
# Reading the same file again replaces each port's delay for the same clock and edge, which is safe with a
# reference pin. Giving such a port another clock, or unsetting its delay, is not.
proc read_constraints {} {
    set ::clock_tree_built 1
    read_sdc $::sdc_file
    set_propagated_clock [all_clocks]

    # Note each clock's pick for the reports
    set ::port_references {}
    foreach clock [all_clocks] {
        if {![get_property $clock is_virtual]} {
            set name [get_name $clock]
            dict set ::port_references $name [lindex [at_mean_arrival $name] end]
        }
    }
}

# Report the worst port slack at each corner
# Paths from input ports and to output ports are timed apart, clock ports and scan enable aside. Each clock's
# reference register is listed with its offset from the mean arrival at each corner, by which these figures
# stand apart from a session of that corner alone.
proc report_port_slack {label} {
    set inputs [data_inputs]
    set classes [list input setup [list -from $inputs -path_delay max] input hold [list -from $inputs -path_delay min] \
        output setup [list -to [all_outputs] -path_delay max] output hold [list -to [all_outputs] -path_delay min]]
    set report [open $::stage_dir/port_slack_$label.rpt w]
    puts $report [format "%-6s %-7s %-6s %10s  %s" corner class check slack_ps path]

    # Find the worst path of each class
    foreach corner $::repair_corners {
        set figures {}
        foreach {class check options} $classes {
            set worst ""
            foreach path [find_timing_paths {*}$options -corner $corner -group_path_count 1] {
                set slack [get_property $path slack]
                if {$worst eq "" || $slack < $worst} {
                    set worst $slack
                    set ends "[get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"
                }
            }
            if {$worst eq ""} {
                puts $report [format "%-6s %-7s %-6s %10s" $corner $class $check none]
                lappend figures "$class $check none"
            } else {
                puts $report [format "%-6s %-7s %-6s %10.1f  %s" $corner $class $check $worst $ends]
                lappend figures [format "%s %s %.1f ps" $class $check $worst]
            }
        }
        puts "$::stage: $label port slack at $corner: [join $figures {, }]"
    }

    # Place each reference register against the mean arrival
    dict for {name reference} $::port_references {
        if {$reference eq $name} {
            continue
        }
        with_output_to_variable text [list report_clock_properties $name]
        regexp -line "^$name\\s+\\S+\\s+(\\S+)" $text -> rise
        set offsets {}
        foreach corner $::repair_corners {
            with_output_to_variable text [list report_arrival -scene $corner -digits 3 $reference]
            if {![regexp "\\($name \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
                error "report_port_slack: no rising arrival of $name at [get_full_name $reference] at $corner"
            }
            set mean [mean_clock_arrival $name $corner]
            lappend offsets [format "%s %+.2f ps" $corner [expr {($early + $late) / 2 - $rise - $mean}]]
        }
        set line "$::stage: $label reference of $name [get_full_name $reference], offset from the mean [join $offsets {, }]"
        puts $line
        puts $report $line
    }
    close $report
}
