# Final layout of a metal-only change

set stage final
source flow/stages/corners.tcl
source flow/stages/port_registers.tcl

# Read the spliced layout and constraints
read_layout $stage_dir/$level.def
read_constraints
source $rc_tcl

# Check the placement and supplies
check_placement
global_connect

# Save the changed layout
write_db $stage_dir/$level.odb
write_verilog -remove_cells [concat [list $tap_cell] $fill_cells] $stage_dir/$level.v

# Time the extracted wires
extract_layout $stage_dir/$level.def $stage_dir/$level.spef
read_constraints
report_stage_timing extracted
report_port_registers extracted
report_port_slack extracted
report_wire_length -summary
