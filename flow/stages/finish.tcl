# Final stage

set stage final
source flow/stages/corners.tcl
source flow/stages/port_registers.tcl

# Read the recovered route and constraints
read_db $level_dir/recover/$level.odb
read_constraints
source $rc_tcl
run_router_hook

# Check the placement and supplies
check_placement
global_connect

# Save the final layout
# The DEF is written before extraction, because extraction drops the router's patches.
write_db $stage_dir/$level.odb
write_def $stage_dir/$level.def
write_verilog -remove_cells [concat [list $tap_cell] $fill_cells] $stage_dir/$level.v

# Extract the wires
extract_parasitics -ext_model_file $rc_rules
write_spef $stage_dir/$level.spef
read_spef $stage_dir/$level.spef
read_constraints

# Report timing on the extracted wires
report_stage_timing extracted
report_port_registers extracted
report_port_slack extracted
report_clock_min_period
report_wire_length -summary
