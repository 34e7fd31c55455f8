# Vt mix and typical leakage

# Read the level and its settings
set level $::env(LEVEL)
source flow/platform.tcl
set block_lefs {}
source flow/$level/settings.tcl
set slvt_most 0.32
set rvt_least 0.35
set out_dir build/$level/vt_leakage
if {[info exists ::env(VT_OUT)]} {
    set out_dir $::env(VT_OUT)
}
file mkdir $out_dir
suppress_message STA 1212

# Find the latest database
# The router's own database cannot be read here, so every stage is read from its DEF.
if {[info exists ::env(VT_DEF)]} {
    set def_file $::env(VT_DEF)
    set stage given
} else {
    set def_file ""
    foreach stage {final route cts place} {
        if {[file exists build/$level/$stage/$level.def]} {
            set def_file build/$level/$stage/$level.def
            break
        }
    }
}
if {$def_file eq "" || ![file exists $def_file]} {
    puts "vt_leakage: FAIL no placed or later database of $level to read ($def_file)"
    exit 2
}
if {$stage ne "final" && $stage ne "given"} {
    puts "vt_leakage: note $level has no final database, so the $stage stage is counted"
}
puts "vt_leakage: $level from the $stage database $def_file"

# Read the kit, the block abstracts and the layout
read_lef $tech_lef
foreach lef [concat $cell_lefs $block_lefs] {
    read_lef $lef
}
read_def $def_file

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
# Taps, fill and decap carry no logic and are left out of the shares; so are the hardened blocks,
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
puts [format "vt_leakage: %d logic cells counted; left out %d taps, %d fill, %d decap and %d hardened blocks" \
    $logic [dict get $counts taps] [dict get $counts fill] [dict get $counts decap] [dict get $counts blocks]]

# Take each block's leakage from its own run
# A block's timing view carries no leakage, so the figure that the block's own run wrote is used instead.
set block_note ""
if {[llength $blocks] && [dict get $leakage blocks] == 0.0} {
    set block_leakage 0.0
    foreach name [lsort -unique $blocks] {
        set result build/$name/vt_leakage/result.tcl
        if {![file exists $result]} {
            puts "vt_leakage: FAIL $name has no leakage in its view and no result of its own ($result)"
            exit 2
        }
        source $result
        set copies [llength [lsearch -all -exact $blocks $name]]
        set block_leakage [expr {$block_leakage + $copies * $leakage_w}]
        append block_note " $copies x $name from $result_def"
    }
    dict set leakage blocks $block_leakage
}

# Check the shares
set failures {}
set share(RVT) [expr {double([dict get $counts RVT]) / $logic}]
set share(LVT) [expr {double([dict get $counts LVT]) / $logic}]
set share(SLVT) [expr {double([dict get $counts SLVT]) / $logic}]
if {$share(SLVT) > $slvt_most} {
    lappend failures [format "SLVT share %.1f%% is above %.0f%%" [expr {100 * $share(SLVT)}] [expr {100 * $slvt_most}]]
}
if {$share(RVT) < $rvt_least} {
    lappend failures [format "RVT share %.1f%% is below %.0f%%" [expr {100 * $share(RVT)}] [expr {100 * $rvt_least}]]
}

# Print the table
set target(RVT) [format "at least %.0f%%" [expr {100 * $rvt_least}]]
set target(LVT) ""
set target(SLVT) [format "at most %.0f%%" [expr {100 * $slvt_most}]]
set own_leakage [expr {[dict get $leakage RVT] + [dict get $leakage LVT] + [dict get $leakage SLVT]}]
puts [format "%-8s %8s %7s %-14s %14s" flavour cells share target "TT leakage uW"]
foreach flavour {RVT LVT SLVT} {
    puts [format "%-8s %8d %6.1f%% %-14s %14.3f" $flavour [dict get $counts $flavour] [expr {100 * $share($flavour)}] \
        $target($flavour) [expr {1e6 * [dict get $leakage $flavour]}]]
}
puts [format "%-8s %8d %7s %-14s %14.3f" logic $logic "" "" [expr {1e6 * $own_leakage}]]
if {[llength $blocks]} {
    puts [format "%-8s %8d %7s %-14s %14.3f" blocks [llength $blocks] "" "" [expr {1e6 * [dict get $leakage blocks]}]]
    puts [format "%-8s %8s %7s %-14s %14.3f" total "" "" "" [expr {1e6 * ($own_leakage + [dict get $leakage blocks])}]]
    if {$block_note ne ""} {
        puts "vt_leakage: block leakage as$block_note"
    }
}

# Record the figure for the levels above
set total_leakage [expr {$own_leakage + [dict get $leakage blocks]}]
set result [open $out_dir/result.tcl w]
puts $result "set leakage_w $total_leakage"
puts $result "set result_def [list $def_file]"
close $result

# Report the verdict
foreach failure $failures {
    puts "vt_leakage: FAIL $failure"
}
if {[llength $failures]} {
    exit 1
}
puts "vt_leakage: PASS"
