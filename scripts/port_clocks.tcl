# Clock arrival at the port registers

# Read the level, corner and settings
set level $::env(LEVEL)
source flow/platform.tcl
source scripts/check_layout.tcl
set block_lefs {}
source flow/$level/settings.tcl
set corner $::env(CORNER)
set skew_bar 30.0
set sdc_file constraints/$level/func.sdc
if {[info exists ::env(CLOCK_SDC)]} {
    set sdc_file $::env(CLOCK_SDC)
}

# Take the build files from the folder that make names
# The settings name the blocks' views under build/, so they are read from the same folder instead. A level
# whose layout stands elsewhere, as the changed top does, gives its folder in LEVEL_DIR.
set build [setting CLOCK_BUILD build]
rebase_block_views $build
set level_dir [setting LEVEL_DIR $build/$level]
set out_dir $level_dir/port_clocks
if {[info exists ::env(CLOCK_OUT)]} {
    set out_dir $::env(CLOCK_OUT)
}
file mkdir $out_dir
suppress_message STA 1212

# Find the latest database with a clock tree
# The router's own database cannot be read here, so every stage is read from its DEF.
if {[info exists ::env(CLOCK_DEF)]} {
    set def_file $::env(CLOCK_DEF)
    set stage given
} else {
    set def_file ""
    foreach stage {final route cts} {
        if {[file exists $level_dir/$stage/$level.def]} {
            set def_file $level_dir/$stage/$level.def
            break
        }
    }
}
if {$def_file eq "" || ![file exists $def_file]} {
    puts "port_clocks: FAIL $level has no clock tree yet (no cts, route or final DEF: $def_file)"
    exit 2
}
set spef_file [file rootname $def_file].spef
if {$stage ne "final" || ![file exists $spef_file]} {
    set spef_file ""
}
if {[info exists ::env(CLOCK_SPEF)]} {
    set spef_file $::env(CLOCK_SPEF)
    if {![file exists $spef_file]} {
        puts "port_clocks: FAIL the parasitics $spef_file do not exist"
        exit 2
    }
}
puts "port_clocks: $level at $corner from the $stage database $def_file"

# Read the kit, the block abstracts and the layout
read_layout $def_file

# Read Liberty at the corner
read_corner_liberty $corner

# Read the function-mode constraints on the built tree
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Read the extracted wires, or estimate them from the placement
if {$spef_file ne ""} {
    read_spef $spef_file
    puts "port_clocks: parasitics from $spef_file"
} else {
    source $rc_tcl
    if {[info exists clock_wire_layer]} {
        set_wire_rc -clock -layer $clock_wire_layer
    }
    estimate_parasitics -placement
    puts "port_clocks: parasitics estimated from the placement"
}

# Find the registers that capture from an input port
set input_registers {}
set inputs [all_inputs -no_clocks]
set ends [find_timing_paths -from $inputs -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
foreach end $ends {
    if {[$end is_check] && ![$end is_path_delay]} {
        dict set input_registers [get_full_name [[$end target_clk_path] pin]] 1
    }
}

# Find the registers that launch to an output port
set output_registers {}
foreach pin [get_fanin -to [all_outputs] -flat -startpoints_only] {
    dict set output_registers [get_full_name $pin] 1
}

# Measure the arrival at every register of each clock
# The arrival is taken midway between the early and the late arrival, as the port budgets are. Clock gates,
# dividers and hardened blocks are no sinks of the tree and are left out.
set db [ord::get_db]
set failures {}
set measured 0
set report [open $out_dir/$corner.rpt w]
puts $report [format "%-60s %-8s %-7s %10s %10s" "clock pin" clock role "arrival ps" "offset ps"]
foreach clock [all_clocks] {
    set name [get_name $clock]
    set arrivals {}
    foreach pin [all_registers -clock $name -clock_pins -edge_triggered] {
        set inst [$pin instance]
        if {[[$db findMaster [get_property $inst ref_name]] isBlock]} {
            continue
        }
        set drives_clock 0
        foreach output [get_pins -of_objects $inst -filter "direction == output"] {
            if {[sta::is_clock $output]} {
                set drives_clock 1
            }
        }
        if {$drives_clock} {
            continue
        }
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        dict set arrivals [get_full_name $pin] [expr {($early + $late) / 2.0}]
    }
    if {![dict size $arrivals]} {
        puts "port_clocks: $name reaches no register"
        continue
    }

    # Sum up every register of the clock
    set values [dict values $arrivals]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    puts [format "port_clocks: %s: %d registers, insertion mean %.1f ps (min %.1f, max %.1f, spread %.1f)" \
        $name [llength $values] $mean $low $high [expr {$high - $low}]]

    # Sum up the port registers against that mean
    set port_values {}
    set captures 0
    set launches 0
    set worst_offset -1.0
    set worst_pin ""
    dict for {pin arrival} $arrivals {
        set captured [dict exists $input_registers $pin]
        set launched [dict exists $output_registers $pin]
        if {!$captured && !$launched} {
            continue
        }
        incr captures $captured
        incr launches $launched
        lappend port_values $arrival
        set role [expr {$captured && $launched ? "both" : ($captured ? "input" : "output")}]
        set offset [expr {$arrival - $mean}]
        puts $report [format "%-60s %-8s %-7s %10.1f %+10.1f" $pin $name $role $arrival $offset]
        if {abs($offset) > $worst_offset} {
            set worst_offset [expr {abs($offset)}]
            set worst_pin $pin
            set worst_arrival $arrival
        }
    }
    if {![llength $port_values]} {
        puts "port_clocks: $name clocks no port register"
        continue
    }
    incr measured
    set port_low [tcl::mathfunc::min {*}$port_values]
    set port_high [tcl::mathfunc::max {*}$port_values]
    set port_mean [expr {[tcl::mathop::+ {*}$port_values] / [llength $port_values]}]
    puts [format "port_clocks: %s: %d port registers (%d capture from inputs, %d launch to outputs): min %.1f, max %.1f, mean %.1f, spread %.1f ps" \
        $name [llength $port_values] $captures $launches $port_low $port_high $port_mean [expr {$port_high - $port_low}]]
    puts [format "port_clocks: %s: farthest from the mean is %s at %.1f ps, %.1f ps away (at most %.0f ps)" \
        $name $worst_pin $worst_arrival $worst_offset $skew_bar]
    if {$worst_offset > $skew_bar} {
        lappend failures [format "%s: %s is %.1f ps from the mean arrival of %.1f ps" $name $worst_pin $worst_offset $mean]
    }
}
close $report
if {!$measured} {
    puts "port_clocks: FAIL no clock reaches a port register"
    exit 2
}
puts "port_clocks: every port register is listed in $out_dir/$corner.rpt"

# Show where the tree reaches the blocks' clock pins
set block_clock_pins {}
foreach inst [get_cells *] {
    if {[[$db findMaster [get_property $inst ref_name]] isBlock]} {
        foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
            if {[get_property $pin is_register_clock]} {
                lappend block_clock_pins [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
            }
        }
    }
}
if {[llength $block_clock_pins]} {
    puts [format "port_clocks: %d block clock pins: min %.1f, max %.1f ps" [llength $block_clock_pins] \
        [tcl::mathfunc::min {*}$block_clock_pins] [tcl::mathfunc::max {*}$block_clock_pins]]
}

# Report the verdict
foreach failure $failures {
    puts "port_clocks: FAIL $failure"
}
if {[llength $failures]} {
    exit 1
}
puts "port_clocks: PASS"
