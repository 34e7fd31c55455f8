# Timing of a metal-only change at one mode and corner

set stage final
source flow/stages/common.tcl
source flow/stages/ports.tcl
set mode $::env(MODE)
suppress_message STA 1212

# Read the changed layout, its wires and the mode's constraints
# The wires come first, because the port budgets pick their reference register as the constraints are read.
read_layout $stage_dir/$level.def
read_spef $stage_dir/$level.spef
set ::clock_tree_built 1
read_sdc constraints/$level/$mode.sdc
set_propagated_clock [all_clocks]

# Report the worst slack and paths
set setup [worst_slack -max]
set hold [worst_slack -min]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $stage_dir/setup_${mode}_$corner.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $stage_dir/hold_${mode}_$corner.rpt
puts [format "eco: %s at %s: setup WNS %.1f ps, hold WNS %.1f ps" $mode $corner $setup $hold]
if {$setup < 0 || $hold < 0} {
    puts "eco: FAIL the changed layout misses timing in $mode mode at $corner"
    exit 1
}
