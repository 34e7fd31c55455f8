# Timing view at one corner

set stage views
source flow/stages/common.tcl
read_db $level_dir/$::env(VIEW_STAGE)/$level.odb

# Write the model from constraints without the driving cell
# A driving cell on the clock port would be counted into every arc of the model.
read_sdc $stage_dir/views.sdc
source $rc_tcl
estimate_parasitics -placement
write_timing_model -library_name ${level}_$corner $stage_dir/${level}_$corner.lib
