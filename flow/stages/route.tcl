# Routing stage

set stage route
source flow/stages/corners.tcl

# Read the tree and constraints
read_db $level_dir/cts/$level.odb
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source $rc_tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
run_router_hook

# Route globally
# The router stops with an error if any overflow is left. The congestion table goes to the log.
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -verbose -guide_file $stage_dir/$level.guide -congestion_report_file $stage_dir/congestion.rpt
estimate_parasitics -global_routing
report_stage_timing global

# Repair on the global routes
unset_case_analysis [get_ports $scan_enable_port]
global_route -start_incremental
repair_design
repair_timing -setup_margin $setup_margin -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
set_case_analysis 0 [get_ports $scan_enable_port]
check_placement
estimate_parasitics -global_routing
report_stage_timing global_repaired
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
