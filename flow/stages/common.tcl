# Stage set-up

# Read the level, folders and settings
source flow/stages/level.tcl
puts "$stage: $level"

# Read Liberty at the stage's corner
set corner SS
if {[info exists ::env(CORNER)]} {
    set corner $::env(CORNER)
}
foreach lib $liberty_files($corner) {
    read_liberty $lib
}
if {[info exists block_liberty($corner)]} {
    foreach lib $block_liberty($corner) {
        read_liberty $lib
    }
}
