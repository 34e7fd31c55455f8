# Level set-up

# Read the level, folders and settings
set level $::env(LEVEL)
set level_dir build/$level
if {[info exists ::env(LEVEL_DIR)]} {
    set level_dir $::env(LEVEL_DIR)
}
set stage_dir $level_dir/$stage
file mkdir $stage_dir
source flow/platform.tcl
set block_lefs {}
source flow/$level/settings.tcl

# Name the module
# A grade of another level names that level's module, whose hooks in flow/$design it shares.
if {![info exists design]} {
    set design $level
}
