# Synthesis

# Take the top, output folder, constraints and sources
set top [lindex $argv 0]
set out_dir [lindex $argv 1]
set sdc_file [lindex $argv 2]
set sources [lrange $argv 3 end]
file mkdir $out_dir
set_thread_count $::env(THREADS)

# Read the libraries at the slow corner, every flavour
source flow/platform.tcl
read_lef $tech_lef
read_lef {*}$cell_lefs
read_liberty {*}$liberty_files(SS)

# Read hardened blocks last, as Liberty views
if {[info exists ::env(SYNTH_BLOCK_LIBS)]} {
    foreach view $::env(SYNTH_BLOCK_LIBS) {
        read_liberty $view
    }
}
set_dont_use $dont_use_cells

# Keep the registers
# The RTL registers stay by name and polarity, so that the layout checks can pair them with the source.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the sources and constraints
read_rtl -top $top {*}$sources
read_sdc -read_dir /opt/signoff $sdc_file

# Keep the nets that the floorplan counts on
if {[info exists ::env(SYNTH_KEEP_NETS)]} {
    set kept [get_nets $::env(SYNTH_KEEP_NETS)]
    if {[llength $kept] == 0} {
        error "synthesis: no net matches $::env(SYNTH_KEEP_NETS)"
    }
    puts "synthesis: keeping [llength $kept] nets of $::env(SYNTH_KEEP_NETS)"
    set_dont_touch $kept
}

# Synthesize
synthesize -stages $out_dir/stages
report_results

# Write the netlist and reports
write_netlist $out_dir/synth.v
report_cell_usage > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 20 > $out_dir/timing.rpt

# Count the threshold flavour mix
set netlist_file [open $out_dir/synth.v]
set netlist [read $netlist_file]
close $netlist_file
set total [regexp -all -line {^\s+\S+_ASAP7_75t_(R|L|SL)\s} $netlist]
set mix_file [open $out_dir/vt_mix.rpt w]
foreach {tag flavor} {R RVT L LVT SL SLVT} {
    set count [regexp -all -line "^\\s+\\S+_ASAP7_75t_$tag\\s" $netlist]
    set line [format "%-5s %6d cells %5.1f%%" $flavor $count [expr {100.0 * $count / max($total, 1)}]]
    puts $mix_file $line
    puts "synthesis: $line"
}
close $mix_file
