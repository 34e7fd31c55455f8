# Routing stage

set stage route
source flow/stages/corners.tcl
source flow/stages/port_buffers.tcl

# Read the tree and constraints
read_db $level_dir/cts/$level.odb
read_constraints
source $rc_tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
run_router_hook

# Run the level hook
# A level may name regions here, each as {x0 y0 x1 y1} in um, to have global-route overflow summed by region.
set overflow_regions {}
if {[file exists flow/$design/route_pre.tcl]} {
    source flow/$design/route_pre.tcl
}

# Sum the overflow in the congestion report by region
proc report_overflow {label} {
    set totals [dict create total 0]
    foreach {name box} $::overflow_regions {
        dict set totals $name 0
    }
    dict set totals elsewhere 0
    set lines {}
    if {[file exists $::stage_dir/congestion.rpt]} {
        set report [open $::stage_dir/congestion.rpt]
        set lines [split [read $report] \n]
        close $report
    }
    foreach line $lines {
        regexp {congestion:(\d+)} $line -> congestion
        if {![regexp {bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $line -> x0 y0 x1 y1]} {
            continue
        }
        set x [expr {($x0 + $x1) / 2}]
        set y [expr {($y0 + $y1) / 2}]
        set region elsewhere
        foreach {name box} $::overflow_regions {
            lassign $box left bottom right top
            if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
                set region $name
                break
            }
        }
        dict incr totals $region $congestion
        dict incr totals total $congestion
    }
    puts "$::stage: $label overflow [join [lmap {name tracks} $totals {string cat "$name $tracks"}] {, }] tracks"
}

# Route globally
# The congestion table goes to the log, and each gcell edge that is left over capacity to the congestion report.
set_global_routing_layer_adjustment $signal_layers $route_adjustment
file delete $stage_dir/congestion.rpt
global_route -verbose -guide_file $stage_dir/$level.guide -congestion_report_file $stage_dir/congestion.rpt
report_overflow global
estimate_parasitics -global_routing
read_constraints
report_stage_timing global
report_port_slack global

# Repair on the global routes
if {[info exists hold_cells]} {
    unset_dont_use [get_lib_cells $hold_cells]
}
unset_case_analysis [get_ports $scan_enable_port]
global_route -start_incremental
repair_design
repair_timing -setup_margin $setup_margin -hold_margin $hold_margin {*}$repair_options

# Repair slew again after the timing repair
# Timing repair can leave a small driver on a long net: an INVx1 on the scan enable tree drove a BUFx8 30 um
# away at 0.39 ns in sign-off, over the 0.32 ns limit.
repair_design
buffer_bare_ports
detailed_placement
file delete $stage_dir/congestion.rpt
global_route -end_incremental
set_case_analysis 0 [get_ports $scan_enable_port]
report_overflow global_repaired
check_placement
estimate_parasitics -global_routing
read_constraints
report_stage_timing global_repaired
report_port_slack global_repaired
write_db $stage_dir/${level}_global.odb

# Stop before detailed routing if setup is still short
set worst [worst_slack -max]
if {$worst < $route_slack_floor} {
    error "route: setup WNS $worst ps at global route is below the floor of $route_slack_floor ps"
}

# Fill the rows
# Fill goes in before detailed routing, so that the router sees the metal of the decap cells.
filler_placement $fill_cells
global_connect
check_placement

# Route in detail
detailed_route -output_drc $stage_dir/drc.rpt -verbose 1
report_wire_length -summary

# Save the route
write_db $stage_dir/$level.odb
write_def $stage_dir/$level.def

# Fail on violations left by the router
set report [open $stage_dir/drc.rpt]
set violations [regexp -all -line {^violation type} [read $report]]
close $report
if {$violations} {
    error "route: the router left $violations violations, see $stage_dir/drc.rpt"
}
puts "route: no violations left"
