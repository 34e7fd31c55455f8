# Abstract view

set stage views
source flow/stages/common.tcl
read_db $level_dir/$::env(VIEW_STAGE)/$level.odb
write_abstract_lef -bloat_occupied_layers $stage_dir/$level.lef
