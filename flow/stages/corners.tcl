# Stage set-up at several corners

# Read the level, folders and settings
source flow/stages/level.tcl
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
