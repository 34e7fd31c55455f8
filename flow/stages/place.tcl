# Placement stage

set stage place
source flow/stages/common.tcl

# Read the floorplan and constraints
read_db $level_dir/floorplan/$level.odb
read_sdc $sdc_file
source $rc_tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# Place globally, timing driven at the slow corner
global_placement -timing_driven -density $place_density

# Stitch the scan chains by location
# A level with tile chains takes them off the RTL's wiring first, and threads them into the stitched chains.
if {[info exists tile_chain_runs]} {
    source flow/scan/tile_runs.tcl
}
source flow/scan/stitch.tcl
if {[info exists tile_chain_runs]} {
    source flow/scan/thread_tiles.tcl
}

# Buffer the ports and place again
buffer_ports
global_placement -incremental -timing_driven -density $place_density

# Repair slew, capacitance and fanout
# Case analysis holds the scan enable, and the repair leaves such a net alone, so it is released here
# to give the scan enable its buffer tree. Function mode holds it low again afterwards.
estimate_parasitics -placement
unset_case_analysis [get_ports $scan_enable_port]
repair_design
set_case_analysis 0 [get_ports $scan_enable_port]

# Add the spare cells
# They are added once the cells are placed, so that the groups follow the logic's density, and fixed once
# legal, so that the clock tree, repair and recovery work around them.
source flow/stages/spares.tcl

# Legalize
detailed_placement
check_placement
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        $inst setPlacementStatus FIRM
    }
}

# Run the level hook
if {[file exists flow/$design/place_post.tcl]} {
    source flow/$design/place_post.tcl
}

# Report timing at the slow corner
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $stage_dir/setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $stage_dir/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/electrical.rpt
report_design_area

# Save the placement
write_db $stage_dir/$level.odb
write_def $stage_dir/$level.def
write_verilog -remove_cells [list $tap_cell] $stage_dir/$level.v
