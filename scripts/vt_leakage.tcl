# Vt mix and typical leakage

# Read the level and its settings
set level $::env(LEVEL)
source flow/platform.tcl
source scripts/check_layout.tcl
set block_lefs {}
source flow/$level/settings.tcl
set slvt_most 0.32
set rvt_least 0.35

# Take the build files from the folder that make names
# The settings name the blocks' views under build/, so they are read from the same folder instead. A level
# whose layout stands elsewhere, as the changed top does, gives its folder in LEVEL_DIR.
set build [setting VT_BUILD build]
rebase_block_views $build
set level_dir [setting LEVEL_DIR $build/$level]
set out_dir $level_dir/vt_leakage
if {[info exists ::env(VT_OUT)]} {
    set out_dir $::env(VT_OUT)
}
file mkdir $out_dir
set script_file [info script]

# Count one layout in a session of its own
# A session holds one layout, so each database is counted by this script in a session that it starts itself
# with VT_COUNT_DEF set. That session writes its counts to VT_COUNT_FILE and ends.
if {[info exists ::env(VT_COUNT_DEF)]} {
    set def_file $::env(VT_COUNT_DEF)
    suppress_message STA 1212

    # Read the kit, the block abstracts and the layout
    read_layout $def_file

    # Read Liberty at the typical corner, with each block's typical view
    foreach lib $liberty_files(TT) {
        read_liberty $lib
    }
    if {![info exists block_liberty(TT)]} {
        set block_liberty(TT) [lmap lef $block_lefs {string cat [file rootname $lef] _TT.lib}]
    }
    foreach view $block_liberty(TT) {
        if {![file exists $view]} {
            puts "vt_leakage: FAIL the block view $view is missing"
            exit 2
        }
        read_liberty $view
    }

    # Sort the cells by kind and threshold flavour
    # Taps, fill and decap carry no logic and are left out of the shares. So are the hardened blocks,
    # which are counted at their own level.
    set flavours {R RVT L LVT SL SLVT}
    set counts [dict create RVT 0 LVT 0 SLVT 0 taps 0 fill 0 decap 0 blocks 0]
    set leakage [dict create RVT 0.0 LVT 0.0 SLVT 0.0 blocks 0.0]
    set blocks {}
    set unknown {}
    set scene [sta::cmd_scene]
    foreach inst [get_cells *] {
        set master_name [get_property $inst ref_name]
        set master [[ord::get_db] findMaster $master_name]
        set type [$master getType]
        if {[$master isBlock]} {
            dict incr counts blocks
            lappend blocks $master_name
            dict set leakage blocks [expr {[dict get $leakage blocks] + [lindex [sta::instance_power $inst $scene] 2]}]
            continue
        }
        if {$type eq "CORE_WELLTAP"} {
            dict incr counts taps
            continue
        }
        if {$type eq "CORE_SPACER"} {
            dict incr counts [expr {[string match DECAP* $master_name] ? "decap" : "fill"}]
            continue
        }
        set tag [lindex [split $master_name _] end]
        if {![dict exists $flavours $tag] || [get_lib_cells -quiet */$master_name] eq ""} {
            lappend unknown $master_name
            continue
        }
        set flavour [dict get $flavours $tag]
        dict incr counts $flavour
        dict set leakage $flavour [expr {[dict get $leakage $flavour] + [lindex [sta::instance_power $inst $scene] 2]}]
    }
    if {[llength $unknown]} {
        puts "vt_leakage: FAIL [llength $unknown] logic cells have no flavour or no typical Liberty: [lrange [lsort -unique $unknown] 0 4]"
        exit 2
    }
    set logic [expr {[dict get $counts RVT] + [dict get $counts LVT] + [dict get $counts SLVT]}]
    if {$logic == 0} {
        puts "vt_leakage: FAIL no logic cells in $def_file"
        exit 2
    }
    puts [format "vt_leakage: %d logic cells counted in %s; left out %d taps, %d fill, %d decap and %d hardened blocks" \
        $logic $def_file [dict get $counts taps] [dict get $counts fill] [dict get $counts decap] [dict get $counts blocks]]

    # Write the counts for the session that started this one
    set count_file [open $::env(VT_COUNT_FILE) w]
    puts $count_file [list set counts $counts]
    puts $count_file [list set leakage $leakage]
    puts $count_file [list set blocks $blocks]
    close $count_file
    exit 0
}

# Find the databases
# The router's own database cannot be read here, so every stage is read from its DEF. Once the level is
# routed, both the first closed database (the route) and the recovered one (the final layout) are counted,
# and a missing one fails the check. Before routing, the latest stage is counted alone.
set databases {}
set stage_defs [dict create]
foreach stage {place cts route recover final} {
    dict set stage_defs $stage $level_dir/$stage/$level.def
}
if {[info exists ::env(VT_FIRST_DEF)] || [info exists ::env(VT_RECOVERED_DEF)]} {
    foreach {label variable} {first VT_FIRST_DEF recovered VT_RECOVERED_DEF} {
        if {![info exists ::env($variable)]} {
            puts "vt_leakage: FAIL $variable is not set, and both databases are needed"
            exit 2
        }
        lappend databases $label $::env($variable)
    }
} elseif {[file exists [dict get $stage_defs route]] || [file exists [dict get $stage_defs recover]]
          || [file exists [dict get $stage_defs final]]} {
    lappend databases first [dict get $stage_defs route] recovered [dict get $stage_defs final]
    if {[file exists [dict get $stage_defs final]] && ![file exists [dict get $stage_defs recover]]} {
        puts "vt_leakage: FAIL the final layout of $level was not made from a recovered database\
            ([dict get $stage_defs recover] is missing)"
        exit 2
    }
} else {
    foreach stage {cts place} {
        if {[file exists [dict get $stage_defs $stage]]} {
            lappend databases latest [dict get $stage_defs $stage]
            puts "vt_leakage: note $level is not routed yet, so its $stage stage is counted alone"
            break
        }
    }
    if {![llength $databases]} {
        puts "vt_leakage: FAIL no placed or later database of $level to read"
        exit 2
    }
}
foreach {label def_file} $databases {
    if {![file exists $def_file]} {
        puts "vt_leakage: FAIL the $label database of $level is missing ($def_file)"
        exit 2
    }
    puts "vt_leakage: $level $label database $def_file"
}

# Count each database in its own session
# The sessions run side by side, and share this session's threads.
set threads [expr {max(1, [thread_count] / ([llength $databases] / 2))}]
set sessions [dict create]
foreach {label def_file} $databases {
    set count_path $out_dir/count_$label.tcl
    file delete $count_path
    set ::env(VT_COUNT_DEF) $def_file
    set ::env(VT_COUNT_FILE) $count_path
    dict set sessions $label [open "|[list openroad -exit -no_splash -no_init -threads $threads $script_file 2>@1]" r]
}
unset ::env(VT_COUNT_DEF) ::env(VT_COUNT_FILE)
foreach {label def_file} $databases {
    set channel [dict get $sessions $label]
    set output [read $channel]
    set status [catch {close $channel}]
    set count_path $out_dir/count_$label.tcl
    if {$status || ![file exists $count_path]} {
        puts $output
        puts "vt_leakage: FAIL the $label database could not be counted"
        exit 2
    }
    foreach line [split $output \n] {
        if {[string match vt_leakage:* $line]} {
            puts $line
        }
    }
    namespace eval ::count_$label [list source $count_path]
}

# Take each block's leakage from its own run
# A block's timing view carries no leakage, so the figure that the block's own run wrote is used instead:
# the block's first closed database for this level's first one, and its recovered database otherwise.
# VT_BLOCK_RESULTS pairs a block with the result file of its level, where the level is not named after
# the block's module.
set block_results {}
if {[info exists ::env(VT_BLOCK_RESULTS)]} {
    set block_results $::env(VT_BLOCK_RESULTS)
    if {[llength $block_results] % 2} {
        puts "vt_leakage: FAIL VT_BLOCK_RESULTS is no list of blocks and result files ($block_results)"
        exit 2
    }
}
foreach {label def_file} $databases {
    set blocks [set ::count_${label}::blocks]
    set leakage [set ::count_${label}::leakage]
    set block_note($label) ""
    if {![llength $blocks] || [dict get $leakage blocks] != 0.0} {
        continue
    }
    set figure [expr {$label eq "first" ? "first_leakage_w" : "leakage_w"}]
    set block_leakage 0.0
    foreach name [lsort -unique $blocks] {
        set result $build/$name/vt_leakage/result.tcl
        if {[dict exists $block_results $name]} {
            set result [dict get $block_results $name]
        }
        if {[namespace exists ::block_result]} {
            namespace delete ::block_result
        }
        namespace eval ::block_result {}
        if {[file exists $result]} {
            namespace eval ::block_result [list source $result]
        }
        if {![info exists ::block_result::$figure]} {
            puts "vt_leakage: FAIL $name has no leakage in its view and no $figure in its own result ($result)"
            exit 2
        }
        set copies [llength [lsearch -all -exact $blocks $name]]
        set block_leakage [expr {$block_leakage + $copies * [set ::block_result::$figure]}]
        set source_def [expr {$label eq "first" ? $::block_result::first_def : $::block_result::result_def}]
        append block_note($label) " $copies x $name from $source_def"
    }
    dict set leakage blocks $block_leakage
    set ::count_${label}::leakage $leakage
}

# Check the shares
# The first closed database may use LVT and SLVT freely up to the SLVT limit. The recovered database, and the
# latest stage before routing, must also keep the RVT share.
set failures {}
foreach {label def_file} $databases {
    set counts [set ::count_${label}::counts]
    set logic [expr {[dict get $counts RVT] + [dict get $counts LVT] + [dict get $counts SLVT]}]
    foreach flavour {RVT LVT SLVT} {
        set share($label,$flavour) [expr {double([dict get $counts $flavour]) / $logic}]
    }
    if {$share($label,SLVT) > $slvt_most} {
        lappend failures [format "%s database: SLVT share %.1f%% is above %.0f%%" $label \
            [expr {100 * $share($label,SLVT)}] [expr {100 * $slvt_most}]]
    }
    if {$label ne "first" && $share($label,RVT) < $rvt_least} {
        lappend failures [format "%s database: RVT share %.1f%% is below %.0f%%" $label \
            [expr {100 * $share($label,RVT)}] [expr {100 * $rvt_least}]]
    }
}

# Print the table
puts [format "%-10s %-8s %8s %7s %-14s %14s" database flavour cells share target "TT leakage uW"]
foreach {label def_file} $databases {
    set counts [set ::count_${label}::counts]
    set leakage [set ::count_${label}::leakage]
    set target(RVT) [expr {$label eq "first" ? "" : [format "at least %.0f%%" [expr {100 * $rvt_least}]]}]
    set target(LVT) ""
    set target(SLVT) [format "at most %.0f%%" [expr {100 * $slvt_most}]]
    set own_leakage [expr {[dict get $leakage RVT] + [dict get $leakage LVT] + [dict get $leakage SLVT]}]
    set logic [expr {[dict get $counts RVT] + [dict get $counts LVT] + [dict get $counts SLVT]}]
    foreach flavour {RVT LVT SLVT} {
        puts [format "%-10s %-8s %8d %6.1f%% %-14s %14.3f" $label $flavour [dict get $counts $flavour] \
            [expr {100 * $share($label,$flavour)}] $target($flavour) [expr {1e6 * [dict get $leakage $flavour]}]]
    }
    puts [format "%-10s %-8s %8d %7s %-14s %14.3f" $label logic $logic "" "" [expr {1e6 * $own_leakage}]]
    set total($label) [expr {$own_leakage + [dict get $leakage blocks]}]
    if {[dict get $counts blocks]} {
        puts [format "%-10s %-8s %8d %7s %-14s %14.3f" $label blocks [dict get $counts blocks] "" "" \
            [expr {1e6 * [dict get $leakage blocks]}]]
        puts [format "%-10s %-8s %8s %7s %-14s %14.3f" $label total "" "" "" [expr {1e6 * $total($label)}]]
    }
    if {$block_note($label) ne ""} {
        puts "vt_leakage: $label block leakage as$block_note($label)"
    }
}
if {[info exists total(first)] && [info exists total(recovered)]} {
    puts [format "vt_leakage: TT leakage %.3f uW first, %.3f uW recovered (%+.1f%%)" [expr {1e6 * $total(first)}] \
        [expr {1e6 * $total(recovered)}] [expr {100 * ($total(recovered) - $total(first)) / $total(first)}]]
}

# Record the figures for the levels above
set last [lindex $databases end-1]
set first_label [lindex $databases 0]
set result [open $out_dir/result.tcl w]
puts $result [list set leakage_w $total($last)]
puts $result [list set result_def [dict get $databases $last]]
puts $result [list set first_leakage_w $total($first_label)]
puts $result [list set first_def [dict get $databases $first_label]]
close $result

# Report the verdict
foreach failure $failures {
    puts "vt_leakage: FAIL $failure"
}
if {[llength $failures]} {
    exit 1
}
puts "vt_leakage: PASS"
