# Hand-off timing view at one corner

set stage handoff
source flow/stages/common.tcl
read_db $level_dir/final/$level.odb

# Time the routed tile on its extracted wires
# The constraints have no driving cell, which would be counted into every arc of the model.
set ::clock_tree_built 1
read_sdc $stage_dir/model.sdc
set_propagated_clock [all_clocks]
read_spef $level_dir/final/$level.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Write the model
write_timing_model -library_name ${level}_$corner $stage_dir/${level}_$corner.lib
