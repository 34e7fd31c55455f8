# Port slack at one corner

# Read the level, corner and settings
set level $::env(LEVEL)
source flow/platform.tcl
set block_lefs {}
source flow/$level/settings.tcl
source flow/stages/ports.tcl
set corner $::env(CORNER)
set def_file build/$level/final/$level.def
set spef_file build/$level/final/$level.spef
set out_dir build/$level/final
foreach {name variable} {PORT_DEF def_file PORT_SPEF spef_file PORT_OUT out_dir} {
    if {[info exists ::env($name)]} {
        set $variable $::env($name)
    }
}
foreach file [list $def_file $spef_file] {
    if {![file exists $file]} {
        puts "port_slack: FAIL $file does not exist"
        exit 2
    }
}
file mkdir $out_dir
suppress_message STA 1212
puts "port_slack: $level at $corner from $def_file and $spef_file"

# Read the kit, the block abstracts and the layout
read_layout $def_file

# Read Liberty at the corner
read_corner_liberty $corner

# Read the wires, then the constraints
# The reference register of the port budgets is picked as the constraints are read, so the wires come first.
read_spef $spef_file
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Find the ports whose paths count
set inputs [data_inputs]

# Find the worst path of each class
set classes [list input setup [list -from $inputs -path_delay max] input hold [list -from $inputs -path_delay min] \
    output setup [list -to [all_outputs] -path_delay max] output hold [list -to [all_outputs] -path_delay min]]
set report [open $out_dir/port_slack_$corner.rpt w]
puts $report [format "%-7s %-6s %10s  %s" class check slack_ps path]
set figures {}
foreach {class check options} $classes {
    set worst ""
    foreach path [find_timing_paths {*}$options -group_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
            set ends "[get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"
        }
    }
    if {$worst eq ""} {
        puts "port_slack: FAIL no $class path is timed for $check"
        exit 2
    }
    puts $report [format "%-7s %-6s %10.1f  %s" $class $check $worst $ends]
    lappend figures [format "%s %s %.1f ps" $class $check $worst]
}

# List each clock's reference register
foreach clock [all_clocks] {
    if {[get_property $clock is_virtual]} {
        continue
    }
    set name [get_name $clock]
    set reference [lindex [at_mean_arrival $name] end]
    if {$reference eq $name} {
        continue
    }
    set line [format "port_slack: reference of %s is %s, mean arrival %.1f ps" $name [get_full_name $reference] \
        [mean_clock_arrival $name]]
    puts $line
    puts $report $line
}
close $report
puts "port_slack: $level at $corner: [join $figures {, }]"
