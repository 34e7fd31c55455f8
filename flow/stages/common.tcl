# Stage set-up

# Read the level, folders and settings
source flow/stages/level.tcl
puts "$stage: $level"

# Read Liberty at the stage's corner
set corner SS
if {[info exists ::env(CORNER)]} {
    set corner $::env(CORNER)
}
read_corner_liberty $corner
