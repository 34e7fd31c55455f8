# Pin slack of the signed-off layout

set stage final
source flow/stages/corners.tcl

# Read the layout, constraints and extracted wires
read_db $::env(ECO_BASE_DIR)/$level.odb
read_constraints
source $rc_tcl
read_spef $::env(ECO_BASE_DIR)/$level.spef

# Write every input pin's worst setup and hold slack over the corners, in ps
# The database escapes the brackets in names, and the slack file gives names as the netlist does.
set out [open $stage_dir/slack.rpt w]
set count 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set name "[$inst getName]/[[$iterm getMTerm] getName]"
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            continue
        }
        puts $out "[string map {\\ {}} $name] [get_property $pin slack_max] [get_property $pin slack_min]"
        incr count
    }
}
close $out
puts "eco: slack of $count pins written to $stage_dir/slack.rpt"
