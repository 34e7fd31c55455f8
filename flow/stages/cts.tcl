# Clock tree stage

set stage cts
source flow/stages/corners.tcl
source flow/stages/port_registers.tcl
source flow/stages/port_buffers.tcl

# Read the placement and constraints
read_db $level_dir/place/$level.odb
read_sdc $sdc_file
source $rc_tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
run_router_hook

# Run the level hook
# A level may lay out its own clock trunk here and name the nets that the trees start from.
set clock_tree_nets {}
if {[file exists flow/$design/cts_pre.tcl]} {
    source flow/$design/cts_pre.tcl
}

# Build the tree
# Blocks count with the insertion delay of their timing views, so the tree is balanced to their own registers.
set tree_options {}
if {[llength $clock_tree_nets]} {
    lappend tree_options -clk_nets $clock_tree_nets
}
clock_tree_synthesis -max_skew $clock_max_skew {*}$tree_options

# Run the level hook on the built tree
# A level may hang register groups on branches of their own here, before the ports are budgeted.
if {[file exists flow/$design/cts_post.tcl]} {
    source flow/$design/cts_post.tcl
}
report_clock_latency -include_internal_latency > $stage_dir/latency.rpt

# Stitch the scan chains again on the tree
if {[info exists scan_restitch_after_tree] && $scan_restitch_after_tree} {
    source flow/scan/restitch.tcl
}

# Budget the ports against the tree
# The constraints are read again once the tree stands and its wires are estimated, so that port delays count
# from the mean clock arrival of the loaded tree.
estimate_parasitics -placement
read_constraints
report_stage_timing tree
report_port_registers tree
report_port_slack tree

# Repair setup and hold at every corner
# Scan enable is left free here so that hold is also repaired on the shift paths between chained flops.
# A level may free delay cells for the repair, once the tree is built from the usual cells.
if {[info exists hold_cells]} {
    unset_dont_use [get_lib_cells $hold_cells]
}
unset_case_analysis [get_ports $scan_enable_port]
repair_timing -setup_margin $setup_margin -hold_margin $hold_margin {*}$repair_options
set_case_analysis 0 [get_ports $scan_enable_port]
buffer_bare_ports

# Legalize
detailed_placement
check_placement

# Report timing
estimate_parasitics -placement
read_constraints
report_stage_timing repaired
report_port_registers repaired
report_port_slack repaired

# Save the tree
write_db $stage_dir/$level.odb
write_def $stage_dir/$level.def
