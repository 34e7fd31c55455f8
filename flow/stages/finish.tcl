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
# The DEF is written first, since the extraction reads it.
write_db $stage_dir/$level.odb
write_def $stage_dir/$level.def
write_verilog -remove_cells [concat [list $tap_cell] $fill_cells] $stage_dir/$level.v

# Extract the wires
extract_layout $stage_dir/$level.def $stage_dir/$level.spef
read_constraints

# Report timing on the extracted wires
report_stage_timing extracted
report_port_registers extracted
report_port_slack extracted
report_clock_min_period
report_wire_length -summary
