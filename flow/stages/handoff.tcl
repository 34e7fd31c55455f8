# Hand-off abstract and constraints

set stage handoff
source flow/stages/common.tcl
read_db $level_dir/final/$level.odb

# Write the abstract
write_abstract_lef -bloat_occupied_layers $stage_dir/$level.lef

# Write the constraints as timed on the tree
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
write_sdc $stage_dir/$level.sdc
