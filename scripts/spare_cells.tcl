# Spare cells by kind and region

# Read the level and its settings
set level $::env(LEVEL)
source flow/platform.tcl
source scripts/check_layout.tcl
set block_lefs {}
source flow/$level/settings.tcl
set build [setting SPARE_BUILD build]
rebase_block_views $build
set def_file [setting SPARE_DEF $build/$level/final/$level.def]
set report_file [setting SPARE_REPORT $build/$level/spare_cells/spare_cells.rpt]
set list_file [file rootname $report_file].csv

# Read the spares that a metal-only change uses, one a line with what each does now
set used [dict create]
if {[info exists ::env(SPARE_USED)]} {
    if {![file readable $::env(SPARE_USED)]} {
        puts "spare_cells: FAIL the list of used spares $::env(SPARE_USED) cannot be read"
        exit 2
    }
    set used_file [open $::env(SPARE_USED)]
    foreach line [split [read $used_file] \n] {
        if {[string trim $line] ne ""} {
            dict set used [lindex [split $line \t] 0] [lindex [split $line \t] 1]
        }
    }
    close $used_file
    if {![dict size $used]} {
        puts "spare_cells: FAIL the list of used spares $::env(SPARE_USED) is empty"
        exit 2
    }
}
file mkdir [file dirname $report_file]
file delete $report_file $list_file

# Group contents, by kind
# The table is kept here apart from the one that placement uses, so that a change there shows up as a failure.
set spare_kinds {
    inv   INVx1_ASAP7_75t_R
    buf   BUFx2_ASAP7_75t_R
    nand2 NAND2x1_ASAP7_75t_R
    nor2  NOR2x1_ASAP7_75t_R
    aoi22 AOI22x1_ASAP7_75t_R
    oai22 OAI22x1_ASAP7_75t_R
    xor2  XOR2x1_ASAP7_75t_R
    mux   AO22x1_ASAP7_75t_R
    flop  DFFHQNx1_ASAP7_75t_R
    tielo TIELOx1_ASAP7_75t_R
    tiehi TIEHIx1_ASAP7_75t_R
}
set high_kinds {nor2 aoi22 oai22}
# Each tie drives its group's net spare_NN_low or spare_NN_high. The ties are not named after their nets,
# because a Verilog netlist cannot give an instance and a net the same name.
set tie_nets {tielo low tiehi high}

# Read the kit, the block abstracts and the layout
set block [read_check_layout spare_cells $def_file]
puts "spare_cells: $level from $def_file"

# Convert database units to microns
set dbu [$block getDbUnitsPerMicron]
proc microns {value} {
    return [expr {double($value) / $::dbu}]
}

# Drop the escapes that DEF puts before brackets
proc plain {name} {
    return [string map [list \\ ""] $name]
}

# Sort the cells
# Taps, fill and decap carry no logic and are left out of every count, as are the tile macros, which are
# counted at their own level. Counted cells are the other placed cells, spares included.
set counts [dict create taps 0 fill 0 decap 0 blocks 0 unplaced 0]
set counted {}
set logic {}
set spares {}
set tiles {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set left_out [left_out_kind $master]
    if {$left_out ne ""} {
        dict incr counts $left_out
        if {$left_out eq "blocks"} {
            lappend tiles $inst
        }
        continue
    }
    set spare [string match spare_* [$inst getName]]
    if {$spare} {
        lappend spares $inst
    }
    if {![$inst isPlaced]} {
        dict incr counts unplaced
        continue
    }
    lappend counted $inst
    if {!$spare} {
        lappend logic $inst
    }
}
if {![llength $counted]} {
    puts "spare_cells: FAIL $def_file has no placed cells other than taps, fill, decap and tile macros"
    exit 2
}
puts [format "spare_cells: %d counted cells, %d of them spares; left out %d taps, %d fill, %d decap and %d tile macros" \
    [llength $counted] [llength $spares] [dict get $counts taps] [dict get $counts fill] [dict get $counts decap] \
    [dict get $counts blocks]]
if {[dict get $counts unplaced]} {
    puts "spare_cells: note [dict get $counts unplaced] cells are not placed and are left out of the counts"
}
if {![llength $spares]} {
    puts "spare_cells: FAIL no spare cells (no cell named spare_NN_KIND)"
    exit 1
}

# Name the DEF placement status and orientation
proc def_status {inst} {
    return [dict get {NONE UNPLACED UNPLACED UNPLACED SUGGESTED PLACED PLACED PLACED LOCKED FIXED FIRM FIXED \
        COVER COVER} [$inst getPlacementStatus]]
}

proc def_orient {inst} {
    return [dict get {R0 N R90 W R180 S R270 E MY FN MYR90 FE MX FS MXR90 FW} [$inst getOrient]]
}

# Sort the spares into groups, and check each cell's master and status
set failures {}
set groups [dict create]
foreach inst $spares {
    set name [$inst getName]
    if {![regexp {^(spare_[0-9]+)_([a-z0-9]+)$} $name -> group kind]} {
        lappend failures "[plain $name] is named as a spare but is not spare_NN_KIND"
        continue
    }
    if {![dict exists $spare_kinds $kind]} {
        lappend failures "$name has the unknown kind $kind"
        continue
    }
    dict set groups $group $kind $inst
    set master [[$inst getMaster] getName]
    if {$master ne [dict get $spare_kinds $kind]} {
        lappend failures "$name is a $master, not the $kind cell [dict get $spare_kinds $kind]"
    }
    if {[def_status $inst] ne "FIXED"} {
        lappend failures "$name is [def_status $inst], not FIXED"
    }
}
foreach group [lsort [dict keys $groups]] {
    foreach {kind master} $spare_kinds {
        if {![dict exists $groups $group $kind]} {
            lappend failures "$group has no $kind ($master)"
        }
    }
}
puts "spare_cells: [dict size $groups] groups"

# Check every signal pin of the spares
# Inputs sit on their own group's tie nets, the ties drive those nets and the outputs of the logic cells
# stay open. A pin on any other net, a scan chain included, fails. A used spare must drive a net instead.
dict for {name role} $used {
    if {![regexp {^(spare_[0-9]+)_([a-z0-9]+)$} $name -> group kind] || ![dict exists $groups $group $kind]} {
        lappend failures "$name is listed as used but is no spare of the layout"
    } elseif {[dict exists $tie_nets $kind]} {
        lappend failures "$name is listed as used but is a tie"
    }
}
foreach group [lsort [dict keys $groups]] {
    dict for {kind inst} [dict get $groups $group] {
        if {[dict exists $used [$inst getName]]} {
            set driven 0
            foreach iterm [$inst getITerms] {
                if {[[$iterm getMTerm] getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
                    set driven 1
                }
            }
            if {!$driven} {
                lappend failures "[$inst getName] is listed as used but drives no net"
            }
            continue
        }
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} {
                continue
            }
            set pin [$inst getName]/[$mterm getName]
            set net [$iterm getNet]
            set net_name [expr {$net eq "NULL" ? "" : [plain [$net getName]]}]
            if {[$mterm getIoType] eq "INPUT"} {
                set tie_net ${group}_[expr {$kind in $high_kinds ? "high" : "low"}]
                if {$net_name eq ""} {
                    lappend failures "$pin is on no net, not on $tie_net"
                } elseif {$net_name ne $tie_net} {
                    lappend failures "$pin is on $net_name, not on $tie_net"
                }
            } elseif {[dict exists $tie_nets $kind]} {
                set tie_net ${group}_[dict get $tie_nets $kind]
                if {$net_name eq ""} {
                    lappend failures "$pin, the output of the tie, is on no net, not on $tie_net"
                } elseif {$net_name ne $tie_net} {
                    lappend failures "$pin, the output of the tie, is on $net_name, not on $tie_net"
                }
            } elseif {$net_name ne ""} {
                lappend failures "$pin drives $net_name, but a spare output must be left open"
            }
        }
    }

    # Check that the tie nets reach only the group's own inputs
    foreach {kind polarity} $tie_nets {
        set tie_net ${group}_$polarity
        set net [$block findNet $tie_net]
        if {$net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set name [$inst getName]
            set pin [plain $name]/[[$iterm getMTerm] getName]
            if {$name eq "${group}_$kind" && [[$iterm getMTerm] getIoType] eq "OUTPUT"} {
                continue
            }
            if {[dict exists $used $name] && [[$iterm getMTerm] getIoType] eq "INPUT"} {
                continue
            }
            if {[regexp {^(spare_[0-9]+)_([a-z0-9]+)$} $name -> load_group load_kind] && $load_group eq $group
                && [dict exists $spare_kinds $load_kind] && ![dict exists $tie_nets $load_kind]
                && [[$iterm getMTerm] getIoType] eq "INPUT"} {
                continue
            }
            lappend failures "$tie_net also reaches $pin, which is no spare input of $group"
        }
        foreach bterm [$net getBTerms] {
            lappend failures "$tie_net also reaches the port [$bterm getName]"
        }
    }
}

# Report the failures
report_failures spare_cells $failures 20
puts "spare_cells: every spare is FIXED, with its inputs on its own group's ties and its outputs open,\
    but [dict size $used] in use"

# Set up the regions
# A tile is cut into thirds from west to east and halves from south to north. A top is cut at the lowest
# and highest tile instance into the south strip, the spine and the north strip. A cell goes by its centre.
proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

if {[llength $block_lefs]} {
    if {![llength $tiles]} {
        puts "spare_cells: FAIL $def_file has no tile instances to divide $level into strips and spine"
        exit 2
    }
    set regions {"south strip" spine "north strip"}
    set lowest [tcl::mathfunc::min {*}[lmap tile $tiles {[$tile getBBox] yMin}]]
    set highest [tcl::mathfunc::max {*}[lmap tile $tiles {[$tile getBBox] yMax}]]
    puts [format "spare_cells: %d tile instances from %.3f to %.3f um" [llength $tiles] \
        [microns $lowest] [microns $highest]]
    proc region_of {inst} {
        set y [lindex [centre $inst] 1]
        if {$y < $::lowest} {
            return "south strip"
        }
        return [expr {$y > $::highest ? "north strip" : "spine"}]
    }
} else {
    set core [$block getCoreArea]
    if {[$core dx] <= 0 || [$core dy] <= 0} {
        puts "spare_cells: FAIL $def_file has no rows, so its core is unknown"
        exit 2
    }
    set regions {}
    foreach half {south north} {
        foreach third {west middle east} {
            lappend regions $half-$third
        }
    }
    puts [format "spare_cells: core from (%.3f, %.3f) to (%.3f, %.3f) um" [microns [$core xMin]] \
        [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]]
    proc region_of {inst} {
        lassign [centre $inst] x y
        set core $::core
        set column [expr {min(2, max(0, int(3 * ($x - [$core xMin]) / [$core dx])))}]
        set half [expr {2 * ($y - [$core yMin]) < [$core dy] ? "south" : "north"}]
        return $half-[lindex {west middle east} $column]
    }
}

# Count the spares by kind and region
set table [dict create]
set left [dict create]
set spare_regions [dict create]
foreach group [lsort [dict keys $groups]] {
    dict for {kind inst} [dict get $groups $group] {
        set region [region_of $inst]
        dict set spare_regions [$inst getName] $region
        dict incr table "$kind $region"
        dict incr table "all $region"
        if {![dict exists $used [$inst getName]]} {
            dict incr left "$kind $region"
            dict incr left "all $region"
        }
    }
}

# Read the typical Liberty
suppress_message STA 1212
puts "spare_cells: reading the TT Liberty"
if {[catch {read_corner_liberty TT} message]} {
    puts "spare_cells: FAIL the TT Liberty could not be read ($message)"
    exit 2
}

# Sum leakage, area and threshold flavour over the counted cells
# The tile macros' views carry no leakage, so the top's figures are its own cells'.
set flavours {R RVT L LVT SL SLVT}
set totals [dict create]
foreach total {level spares} {
    foreach key {cells area leakage RVT LVT SLVT} {
        dict set totals $total $key 0
    }
}
set counted_names [dict create]
foreach inst $counted {
    dict set counted_names [$inst getName] 1
}
set scene [sta::cmd_scene]
set masters [dict create]
set powered 0
set missing {}
foreach cell [get_cells *] {
    set inst [sta::sta_to_db_inst $cell]
    set name [$inst getName]
    if {![dict exists $counted_names $name]} {
        continue
    }
    set master [$inst getMaster]
    set master_name [$master getName]
    if {![dict exists $masters $master_name]} {
        set tag [lindex [split $master_name _] end]
        if {[get_lib_cells -quiet */$master_name] eq "" || ![dict exists $flavours $tag]} {
            dict set masters $master_name ""
        } else {
            set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
            dict set masters $master_name [list [dict get $flavours $tag] $area]
        }
    }
    if {[dict get $masters $master_name] eq ""} {
        lappend missing $master_name
        continue
    }
    lassign [dict get $masters $master_name] flavour area
    set leakage [lindex [sta::instance_power $cell $scene] 2]
    foreach total [expr {[dict exists $spare_regions $name] ? {level spares} : {level}}] {
        dict set totals $total cells [expr {[dict get $totals $total cells] + 1}]
        dict set totals $total area [expr {[dict get $totals $total area] + $area}]
        dict set totals $total leakage [expr {[dict get $totals $total leakage] + $leakage}]
        dict set totals $total $flavour [expr {[dict get $totals $total $flavour] + 1}]
    }
    incr powered
}
if {[llength $missing]} {
    puts "spare_cells: FAIL [llength $missing] counted cells have no threshold flavour or no TT Liberty:\
        [lrange [lsort -unique $missing] 0 4]"
    exit 2
}
if {$powered != [llength $counted]} {
    puts "spare_cells: FAIL the timer found $powered of the [llength $counted] counted cells"
    exit 2
}
puts [format "spare_cells: TT leakage %.3f uW, spares %.3f uW" [expr {1e6 * [dict get $totals level leakage]}] \
    [expr {1e6 * [dict get $totals spares leakage]}]]

# Find the logic cell farthest from the nearest spare of a kind
# Returns the distance and the two cells, in database units.
proc farthest {points targets} {
    set worst -1
    set worst_point ""
    set worst_target ""
    foreach {point x y} $points {
        set best inf
        set best_target ""
        foreach {target tx ty} $targets {
            set distance [expr {($x - $tx) * ($x - $tx) + ($y - $ty) * ($y - $ty)}]
            if {$distance < $best} {
                set best $distance
                set best_target $target
            }
        }
        if {$best > $worst} {
            set worst $best
            set worst_point $point
            set worst_target $best_target
        }
    }
    return [list [expr {sqrt($worst)}] $worst_point $worst_target]
}

puts "spare_cells: distances from [llength $logic] logic cells to the nearest spare of each kind"
set points {}
foreach inst $logic {
    lappend points [plain [$inst getName]] {*}[centre $inst]
}
set reach [dict create]
if {[llength $points]} {
    foreach {kind master} $spare_kinds {
        set targets {}
        foreach group [dict keys $groups] {
            set inst [dict get $groups $group $kind]
            lappend targets [$inst getName] {*}[centre $inst]
        }
        dict set reach $kind [farthest $points $targets]
    }
}

# Measure each group's centre and spread
set row_length 0.0
foreach {kind master} $spare_kinds {
    set row_length [expr {$row_length + [microns [[[ord::get_db] findMaster $master] getWidth]]}]
}
set group_rows {}
set widest ""
set widest_spread -1
set split_groups 0
foreach group [lsort [dict keys $groups]] {
    set cells [dict values [dict get $groups $group]]
    set centres [lmap inst $cells {centre $inst}]
    set spread 0
    foreach first $centres {
        foreach second $centres {
            set spread [expr {max($spread, hypot([lindex $first 0] - [lindex $second 0], [lindex $first 1] - [lindex $second 1]))}]
        }
    }
    set spread [microns $spread]
    set mean_x [expr {[tcl::mathop::+ {*}[lmap point $centres {lindex $point 0}]] / [llength $centres]}]
    set mean_y [expr {[tcl::mathop::+ {*}[lmap point $centres {lindex $point 1}]] / [llength $centres]}]
    set group_regions [lsort -unique [lmap inst $cells {dict get $spare_regions [$inst getName]}]]
    if {[llength $group_regions] > 1} {
        incr split_groups
    }
    lappend group_rows [format "%-10s %10.3f %10.3f %10.3f  %s" $group [microns $mean_x] [microns $mean_y] $spread \
        [join $group_regions " and "]]
    if {$spread > $widest_spread} {
        set widest $group
        set widest_spread $spread
    }
}

# Write the report
set lines {}
lappend lines "Spare cells of $level in $def_file" ""
lappend lines "Counted cells are the level's placed standard cells, spares included. Left out:\
    [dict get $counts taps] taps, [dict get $counts fill] fill, [dict get $counts decap] decap and\
    [dict get $counts blocks] tile macros."
if {[dict get $counts unplaced]} {
    lappend lines "[dict get $counts unplaced] cells that are not placed are left out too."
}
lappend lines "Leakage is the sum of each counted cell's leakage at TT from the kit's TT Liberty."
if {[dict get $counts blocks]} {
    lappend lines "The tile macros' timing views carry no leakage, so the level's figure is its own cells'."
}
lappend lines "" [format "%-24s %12s %12s %8s" "" spares level share]
foreach {label key scale format} {cells cells 1 %12d "cell area (um2)" area 1 %12.2f "TT leakage (uW)" leakage 1e6 %12.4f} {
    set spare_figure [expr {$scale * [dict get $totals spares $key]}]
    set level_figure [expr {$scale * [dict get $totals level $key]}]
    lappend lines [format "%-24s $format $format %7.2f%%" $label $spare_figure $level_figure \
        [expr {$level_figure > 0 ? 100.0 * $spare_figure / $level_figure : 0.0}]]
}

set tables [list "Spare cells by kind and region" $table]
if {[dict size $used]} {
    lappend tables "Spare cells left free by kind and region, after the [dict size $used] in use" $left
}
foreach {title counts} $tables {
    lappend lines "" $title
    set header [format "%-6s %-22s" kind cell]
    foreach region [concat $regions total] {
        append header [format " %13s" $region]
    }
    lappend lines $header
    foreach {kind master} [concat $spare_kinds all {}] {
        set row [format "%-6s %-22s" [expr {$kind eq "all" ? "total" : $kind}] $master]
        set sum 0
        foreach region $regions {
            set count [expr {[dict exists $counts "$kind $region"] ? [dict get $counts "$kind $region"] : 0}]
            incr sum $count
            append row [format " %13d" $count]
        }
        lappend lines [append row [format " %13d" $sum]]
    }
}
if {[dict size $used]} {
    lappend lines "" "Spare cells in use" [format "%-16s %-22s %-12s %s" instance cell region use]
    foreach name [lsort [dict keys $used]] {
        regexp {^(spare_[0-9]+)_([a-z0-9]+)$} $name -> group kind
        lappend lines [format "%-16s %-22s %-12s %s" $name [dict get $spare_kinds $kind] \
            [dict get $spare_regions $name] [dict get $used $name]]
    }
}

lappend lines "" "Threshold mix of the counted cells, with and without the spares" \
    [format "%-8s %12s %8s %12s %8s" flavour "cells with" share "cells without" share]
set all_with [dict get $totals level cells]
set all_without [expr {$all_with - [dict get $totals spares cells]}]
foreach flavour {RVT LVT SLVT} {
    set with [dict get $totals level $flavour]
    set without [expr {$with - [dict get $totals spares $flavour]}]
    lappend lines [format "%-8s %12d %7.2f%% %12d %7.2f%%" $flavour $with [expr {100.0 * $with / $all_with}] \
        $without [expr {$all_without ? 100.0 * $without / $all_without : 0.0}]]
}

lappend lines "" "Largest distance from a logic cell to the nearest spare of each kind, centre to centre" \
    [format "%-6s %12s  %-16s %s" kind "distance um" "nearest spare" "logic cell"]
if {![dict size $reach]} {
    lappend lines "no logic cells"
}
dict for {kind entry} $reach {
    lassign $entry distance point target
    lappend lines [format "%-6s %12.3f  %-16s %s" $kind [microns $distance] $target $point]
}

lappend lines "" "Groups, with the mean of their cells' centres and the largest distance between two of their cells" \
    [format "%-10s %10s %10s %10s  %s" group "x um" "y um" "spread um" region]
lappend lines {*}$group_rows
lappend lines "" [format "%-44s %10.3f" "a group's cells side by side in one row (um)" $row_length]
lappend lines [format "%-44s %10.3f  %s" "largest spread (um)" $widest_spread $widest]
lappend lines [format "%-44s %10d" "groups with cells in more than one region" $split_groups]

set report [open $report_file w]
puts $report [join $lines \n]
close $report
foreach line $lines {
    puts $line
}
puts "spare_cells: report written to $report_file"

# Write the hand-off list
set list [open $list_file w]
puts $list "instance,cell,x_um,y_um,orientation,group,region,use"
foreach group [lsort [dict keys $groups]] {
    foreach {kind master} $spare_kinds {
        set inst [dict get $groups $group $kind]
        lassign [$inst getLocation] x y
        set use [expr {[dict exists $used [$inst getName]] ? [string map {, ;} [dict get $used [$inst getName]]] : "free"}]
        puts $list [format "%s,%s,%.3f,%.3f,%s,%s,%s,%s" [$inst getName] $master [microns $x] \
            [microns $y] [def_orient $inst] $group [dict get $spare_regions [$inst getName]] $use]
    }
}
close $list
puts "spare_cells: hand-off list of [llength $spares] cells written to $list_file"
puts "spare_cells: PASS"
