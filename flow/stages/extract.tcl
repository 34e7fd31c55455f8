# Extraction of a routed layout
# OpenROAD extracts the wires of the DEF that a stage has just written, as sign-off does. The router's own
# extraction read 6% more capacitance on the same DEF and rules, and the top's worst setup slack on it 15 ps
# over sign-off's (tools/README.rst). The stage then reads the SPEF written here.

# Read the level and the kit
set level $::env(LEVEL)
set def_file $::env(EXTRACT_DEF)
set spef_file $::env(EXTRACT_SPEF)
source flow/platform.tcl
set block_lefs {}
source flow/$level/settings.tcl
if {![file exists $def_file]} {
    puts "extract: FAIL $def_file does not exist"
    exit 2
}
file delete $spef_file

# Read the layout
read_layout $def_file

# Set the layers' resistance from the platform's RC script
# Its units are those of the Liberty, so one corner's files are read first.
read_corner_liberty SS
source $rc_tcl

# Extract at the rules' first process corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rc_rules
write_spef $spef_file
puts "extract: wrote $spef_file from $def_file"
