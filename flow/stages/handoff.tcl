# Hand-off abstract and constraints of one mode

set stage handoff
source flow/stages/common.tcl
read_db $level_dir/final/$level.odb

# Write the abstract once, with the function mode
set mode $::env(MODE)
if {$mode eq "func"} {
    write_abstract_lef -bloat_occupied_layers $stage_dir/$level.lef
}

# Write the mode's constraints as timed on the extracted tree
# The port budgets' reference register is picked as the constraints are read, so the wires come first.
read_spef $level_dir/final/$level.spef
set ::clock_tree_built 1
read_sdc constraints/$level/$mode.sdc
set_propagated_clock [all_clocks]
write_sdc $stage_dir/${level}_$mode.sdc
