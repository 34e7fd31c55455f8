# Hold cells by what they fix

# Read the level and its settings
set level $::env(LEVEL)
source flow/platform.tcl
source scripts/check_layout.tcl
set block_lefs {}
source flow/$level/settings.tcl
set build [setting HOLD_BUILD build]
rebase_block_views $build
set def_file [setting HOLD_DEF $build/$level/final/$level.def]
set report_file [setting HOLD_REPORT $build/$level/hold_cells/[file tail [file dirname $def_file]].rpt]
file mkdir [file dirname $report_file]
file delete $report_file

# Read the kit, the block abstracts and the layout
set block [read_check_layout hold_cells $def_file]
puts "hold_cells: $level from $def_file"
set failures {}

# Sort the masters
# A register is a cell with a clock pin, which takes in the clock gates. A buffer has one signal input and one
# output, and takes in the inverters, the port buffers and the repair's buffers.
proc master_role {master} {
    if {[info exists ::roles($master)]} {
        return $::roles($master)
    }
    set inputs 0
    set outputs 0
    set clocked 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$mterm getSigType] eq "CLOCK"} {
            set clocked 1
        }
        switch [$mterm getIoType] {
            INPUT {incr inputs}
            OUTPUT {incr outputs}
        }
    }
    if {[$master isBlock]} {
        set role block
    } elseif {$clocked} {
        set role register
    } elseif {$inputs == 1 && $outputs == 1} {
        set role buffer
    } else {
        set role logic
    }
    set ::roles($master) $role
    return $role
}

# Look up cells, pins and nets
proc role {inst} {
    return [master_role [$inst getMaster]]
}

proc is_hold {inst} {
    return [dict exists $::hold_cells [$inst getName]]
}

proc is_scan_flop {inst} {
    set master [$inst getMaster]
    return [expr {[$master findMTerm SI] ne "NULL" && [$master findMTerm SE] ne "NULL"}]
}

# Name the unit of a register, the first level of its hierarchy
proc unit_of {inst} {
    set name [plain [$inst getName]]
    if {[string first . $name] < 0} {
        return "the level's own registers"
    }
    return [lindex [split $name .] 0]
}

# Drop the escapes that DEF puts before brackets
proc plain {name} {
    return [string map [list \\ ""] $name]
}

# Count the hold cells in a list of cells
proc hold_count {cells} {
    set count 0
    foreach cell $cells {
        incr count [is_hold $cell]
    }
    return $count
}

# Find a net's driver, as an instance pin or an input port, and its loads
proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return $bterm
        }
    }
    return ""
}

proc loads {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend pins $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend pins $bterm
        }
    }
    return $pins
}

proc is_port {pin} {
    return [string match *dbBTerm* $pin]
}

proc pin_name {pin} {
    if {[is_port $pin]} {
        return [$pin getName]
    }
    return [[$pin getInst] getName]/[[$pin getMTerm] getName]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# Walk back through buffers to the pin that drives a net
# Returns the pin, or an empty string, and the buffers passed, nearest first.
proc source_of {net} {
    set passed {}
    while {$net ne "NULL"} {
        set pin [driver $net]
        if {$pin eq "" || [is_port $pin]} {
            return [list $pin $passed]
        }
        set inst [$pin getInst]
        if {[role $inst] ne "buffer" || $inst in $passed} {
            return [list $pin $passed]
        }
        lappend passed $inst
        set net [input_net $inst]
    }
    return [list "" $passed]
}

# Name the kinds of start point behind a net, through any logic
# The kinds are PORT, BLOCK, REGISTER, CONSTANT (a tie cell) and UNDRIVEN.
proc start_kinds {net} {
    if {$net eq "NULL"} {
        return UNDRIVEN
    }
    set key [$net getId]
    if {[info exists ::start_memo($key)]} {
        return $::start_memo($key)
    }
    set ::start_memo($key) {}
    set pin [driver $net]
    if {$pin eq ""} {
        set kinds UNDRIVEN
    } elseif {[is_port $pin]} {
        set kinds PORT
    } else {
        set inst [$pin getInst]
        switch [role $inst] {
            block {set kinds BLOCK}
            register {set kinds REGISTER}
            default {
                set kinds {}
                foreach iterm [$inst getITerms] {
                    if {[$iterm isInputSignal]} {
                        lappend kinds {*}[start_kinds [$iterm getNet]]
                    }
                }
                set kinds [expr {[llength $kinds] ? [lsort -unique $kinds] : "CONSTANT"}]
            }
        }
    }
    set ::start_memo($key) $kinds
    return $kinds
}

# Name the kinds of end point that a pin leads to, through any logic
# The kinds are SI, DATA (any other data pin of a register), CLOCK, BLOCK, OUTPUT (a port) and NONE.
proc end_kinds {pin} {
    if {[is_port $pin]} {
        return OUTPUT
    }
    set inst [$pin getInst]
    switch [role $inst] {
        block {return BLOCK}
        register {
            set name [[$pin getMTerm] getName]
            if {[[$pin getMTerm] getSigType] eq "CLOCK"} {
                return CLOCK
            }
            return [expr {$name eq "SI" && [is_scan_flop $inst] ? "SI" : "DATA"}]
        }
    }
    set kinds {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend kinds {*}[net_end_kinds [$iterm getNet]]
        }
    }
    return [expr {[llength $kinds] ? [lsort -unique $kinds] : "NONE"}]
}

proc net_end_kinds {net} {
    if {$net eq "NULL"} {
        return NONE
    }
    set key [$net getId]
    if {[info exists ::end_memo($key)]} {
        return $::end_memo($key)
    }
    set ::end_memo($key) {}
    set kinds {}
    foreach pin [loads $net] {
        lappend kinds {*}[end_kinds $pin]
    }
    set kinds [expr {[llength $kinds] ? [lsort -unique $kinds] : "NONE"}]
    set ::end_memo($key) $kinds
    return $kinds
}

# Find the clock gate and the clock leaf of a register
# The walk goes back from the clock pin through clock buffers. It stops at the first clock gate, which names
# the group, or at the clock port, where the register is ungated. A clock made by other logic names its own group.
proc clock_of {inst} {
    set name [$inst getName]
    if {[info exists ::clock_cache($name)]} {
        return $::clock_cache($name)
    }
    set net NULL
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm isInputSignal]} {
            set net [$iterm getNet]
        }
    }
    set leaf ""
    set group ""
    set passed {}
    while {$group eq ""} {
        set pin [expr {$net eq "NULL" ? "" : [driver $net]}]
        if {$pin eq ""} {
            set group "no clock"
            break
        }
        if {$leaf eq ""} {
            set leaf [expr {[is_port $pin] ? "port [$pin getName]" : [plain [[$pin getInst] getName]]}]
        }
        if {[is_port $pin]} {
            set group ungated
            break
        }
        set driver_inst [$pin getInst]
        if {$driver_inst in $passed} {
            set group "clock loop"
            break
        }
        lappend passed $driver_inst
        switch [role $driver_inst] {
            buffer {set net [input_net $driver_inst]}
            register {set group [plain [$driver_inst getName]]}
            default {set group "clock logic [plain [$driver_inst getName]]"}
        }
    }
    set ::clock_cache($name) [list $group $leaf]
    return $::clock_cache($name)
}

# Count the placed cells
# Taps, fill and decap carry no logic, and the hardened blocks are counted at their own level.
set counts [dict create placed 0 taps 0 fill 0 decap 0 blocks 0 unplaced 0]
set registers {}
set scan_flops {}
set hold_cells [dict create]
set hold_masters [dict create]
set hold_named_others {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$inst isPlaced]} {
        dict incr counts unplaced
    }
    set left_out [left_out_kind $master]
    if {$left_out ne ""} {
        dict incr counts $left_out
        continue
    }
    if {[$inst isPlaced]} {
        dict incr counts placed
    }

    # Take the repair's hold buffers by name
    # The repair names each buffer hold followed by a number. Registers of the RTL may also begin with hold,
    # so the name must match whole and the cell must be a buffer.
    set name [$inst getName]
    if {[regexp {^hold[0-9]+$} $name]} {
        if {[role $inst] ne "buffer"} {
            lappend failures "$name is named as a hold buffer but its cell [$master getName] is no buffer"
            continue
        }
        dict set hold_cells $name $inst
        dict incr hold_masters [$master getName]
    } elseif {[string match hold* $name]} {
        lappend hold_named_others [plain $name]
    }
    if {[role $inst] eq "register"} {
        lappend registers $inst
        if {[is_scan_flop $inst]} {
            lappend scan_flops $inst
        }
    }
}
if {[dict get $counts unplaced]} {
    puts "hold_cells: note [dict get $counts unplaced] cells are not placed and are left out of the placed count"
}
puts [format "hold_cells: %d placed cells; left out %d taps, %d fill, %d decap and %d hardened blocks" \
    [dict get $counts placed] [dict get $counts taps] [dict get $counts fill] [dict get $counts decap] [dict get $counts blocks]]
puts "hold_cells: [dict size $hold_cells] hold cells ([join [lmap {master count} [lsort -stride 2 $hold_masters] {string cat "$count $master"}] {, }])"
if {[llength $hold_named_others]} {
    puts "hold_cells: [llength $hold_named_others] other cells have names that begin with hold and are no hold cells\
        ([join [lrange $hold_named_others 0 3] {, }][expr {[llength $hold_named_others] > 4 ? ", ..." : ""}])"
}
if {![llength $scan_flops]} {
    lappend failures "no scan flops (no register with SI and SE pins)"
}
if {![dict size $hold_cells]} {
    lappend failures "no hold cells (no buffer named hold followed by a number)"
}
report_failures hold_cells $failures [llength $failures]

# Group the registers by clock gate and leaf
# A register that heads a group is a clock gate, and is left out of the groups.
set clock_gates [dict create]
foreach inst $registers {
    dict set clock_gates [lindex [clock_of $inst] 0] 1
}
set groups [dict create]
set leaves [dict create]
set gate_count 0
foreach inst $registers {
    if {[dict exists $clock_gates [plain [$inst getName]]]} {
        incr gate_count
        continue
    }
    lassign [clock_of $inst] group leaf
    dict incr groups $group
    dict incr leaves $leaf
}
puts "hold_cells: [llength $registers] registers: [llength $scan_flops] scan flops, $gate_count clock gates,\
    [dict size $groups] groups and [dict size $leaves] clock leaves"

# Follow every scan input back to the register that drives it
# The walk passes buffers, the hold cells among them. A link is buffered when a hold cell sits on it.
set links [dict create]
set link_sources [dict create]
foreach inst $scan_flops {
    set si [$inst findITerm SI]
    set net [$si getNet]
    if {$net eq "NULL"} {
        lappend failures "[$inst getName]/SI is not connected"
        continue
    }
    lassign [source_of $net] pin passed
    set holds [hold_count $passed]
    if {$pin eq ""} {
        dict incr link_sources undriven
        continue
    }
    if {[is_port $pin]} {
        dict incr link_sources "input port"
        continue
    }
    set launch [$pin getInst]
    if {[role $launch] eq "block"} {
        dict incr link_sources "block output"
        continue
    }
    if {[role $launch] ne "register"} {
        dict incr link_sources logic
        continue
    }
    dict incr link_sources register
    lassign [clock_of $launch] launch_group launch_leaf
    lassign [clock_of $inst] capture_group capture_leaf
    set buffered [expr {$holds > 0 ? "buffered" : "bare"}]
    foreach key [list "group [expr {$launch_group eq $capture_group ? "inside" : "across"}]" \
            "leaf [expr {$launch_leaf eq $capture_leaf ? "inside" : "across"}]"] {
        dict incr links "$key $buffered"
        dict incr links "$key holds" $holds
    }
}

# Walk each hold cell forward through hold cells to the pins it finally feeds
set final_pins [dict create]
foreach {name inst} $hold_cells {
    set pins {}
    set visited [dict create $name 1]
    set nets [list [output_net $inst]]
    while {[llength $nets]} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        if {$net eq "NULL"} {
            continue
        }
        foreach pin [loads $net] {
            if {![is_port $pin] && [is_hold [$pin getInst]]} {
                set next [$pin getInst]
                if {[dict exists $visited [$next getName]]} {
                    lappend failures "$name is on a loop of hold cells through [$next getName]"
                    continue
                }
                dict set visited [$next getName] 1
                lappend nets [output_net $next]
            } else {
                lappend pins $pin
            }
        }
    }
    if {![llength $pins]} {
        lappend failures "hold cell $name feeds no pin"
    }
    dict set final_pins $name $pins
}
report_failures hold_cells $failures 10

# Class each hold cell
# Start points are found back through any logic. End points are found forward through buffers to the first
# logic cell, and from there through any logic. A scan link starts at a register output and reaches a scan
# input through buffers alone. A cell whose paths fall into several classes takes the first of: tile
# boundary, port input, functional path, scan link across groups, scan link inside a group.
set class_order {boundary port functional across inside other}
set class_names {
    inside "scan link inside a group"
    across "scan link across groups"
    functional "functional path"
    port "port input"
    boundary "tile boundary"
    other other
}
set classes [dict create]
foreach class $class_order {
    dict set classes $class 0
}
set several [dict create]
set others [dict create]
set pin_kinds {scan data logic block output clock mixed}
set matrix [dict create]
set data_units [dict create]
foreach {name inst} $hold_cells {
    set pins [dict get $final_pins $name]

    # Name the kind of pin that the chain finally feeds
    set kinds {}
    foreach pin $pins {
        if {[is_port $pin]} {
            lappend kinds output
            continue
        }
        set sink [$pin getInst]
        switch [role $sink] {
            block {lappend kinds block}
            register {
                set kind [dict get {SI scan DATA data CLOCK clock} [end_kinds $pin]]
                lappend kinds $kind
                if {$kind eq "data"} {
                    set unit [unit_of $sink]
                }
            }
            default {lappend kinds logic}
        }
    }
    set kinds [lsort -unique $kinds]
    set pin_kind [expr {[llength $kinds] == 1 ? [lindex $kinds 0] : "mixed"}]
    if {$pin_kind eq "data"} {
        dict incr data_units $unit
    }

    # Find the start points and the launching register
    set net [input_net $inst]
    set starts [start_kinds $net]
    set source [lindex [source_of $net] 0]
    set launch ""
    if {$source ne "" && ![is_port $source] && [role [$source getInst]] eq "register"} {
        set launch [$source getInst]
    }

    # Follow the final pins through buffers, then through any logic
    set ends {}
    set captures {}
    set todo $pins
    while {[llength $todo]} {
        set pin [lindex $todo end]
        set todo [lrange $todo 0 end-1]
        if {![is_port $pin] && [role [$pin getInst]] eq "buffer"} {
            set net [output_net [$pin getInst]]
            if {$net eq "NULL"} {
                lappend ends NONE
            } else {
                lappend todo {*}[loads $net]
            }
            continue
        }
        set kind [end_kinds $pin]
        lappend ends {*}$kind
        if {$kind eq "SI"} {
            lappend captures [$pin getInst]
        }
    }
    set ends [lsort -unique $ends]

    # Name every class that the cell's paths fall into, and take the first
    set matches {}
    if {"BLOCK" in $starts || "BLOCK" in $ends} {
        lappend matches boundary
    }
    if {"PORT" in $starts} {
        lappend matches port
    }
    if {"REGISTER" in $starts && "DATA" in $ends} {
        lappend matches functional
    }
    if {$launch ne "" && [llength $captures]} {
        set launch_group [lindex [clock_of $launch] 0]
        set match inside
        foreach capture $captures {
            if {[lindex [clock_of $capture] 0] ne $launch_group} {
                set match across
            }
        }
        lappend matches $match
    }
    set class other
    foreach candidate $class_order {
        if {$candidate in $matches} {
            set class $candidate
            break
        }
    }
    dict incr classes $class
    dict incr matrix "$class $pin_kind"
    if {[llength $matches] > 1} {
        dict incr several [join [lmap match $matches {dict get $class_names $match}] " and "]
    }
    if {$class eq "other"} {
        dict incr others "from [join [string tolower $starts] {, }] to [join [string tolower $ends] {, }]"
    }
}

# Count the hold cells in front of every register pin that a chain feeds
set depths [dict create]
foreach {name pins} $final_pins {
    foreach pin $pins {
        if {[is_port $pin] || [role [$pin getInst]] ne "register" || [dict exists $depths [pin_name $pin]]} {
            continue
        }
        set holds [hold_count [lindex [source_of [$pin getNet]] 1]]
        set sink [$pin getInst]
        set row [expr {[end_kinds $pin] eq "SI" ? "scan inputs" : "data pins in [unit_of $sink]"}]
        dict set depths [pin_name $pin] [list $row [expr {min($holds, 5)}]]
    }
}
set depth_rows [dict create]
foreach {pin entry} $depths {
    lassign $entry row holds
    foreach column [list $holds all] {
        if {![dict exists $depth_rows $row $column]} {
            dict set depth_rows $row $column 0
        }
        dict set depth_rows $row $column [expr {[dict get $depth_rows $row $column] + 1}]
    }
}

# Write the report
set lines {}
lappend lines "Hold cells of $level in $def_file" ""
lappend lines [format "%-40s %8d" "placed cells" [dict get $counts placed]]
foreach {label key} {taps taps fill fill decap decap "hardened blocks" blocks} {
    lappend lines [format "%-40s %8d" "  left out: $label" [dict get $counts $key]]
}
lappend lines [format "%-40s %8d" "hold cells" [dict size $hold_cells]]
foreach {master count} [lsort -stride 2 $hold_masters] {
    lappend lines [format "%-40s %8d" "  $master" $count]
}
lappend lines "" "Hold cells by class and by the pin at the end of their hold chain" \
    [format "%-28s %7s %7s %7s %7s %7s %7s %7s %7s" class cells "scan in" data logic block output clock mixed]
foreach class [concat $class_order total] {
    set fields {}
    foreach kind [concat all $pin_kinds] {
        set count 0
        foreach row [expr {$class eq "total" ? $class_order : [list $class]}] {
            if {$kind eq "all"} {
                incr count [dict get $classes $row]
            } elseif {[dict exists $matrix "$row $kind"]} {
                incr count [dict get $matrix "$row $kind"]
            }
        }
        lappend fields $count
    }
    set label [expr {$class eq "total" ? "total" : [dict get $class_names $class]}]
    lappend lines [format "%-28s %7d %7d %7d %7d %7d %7d %7d %7d" $label {*}$fields]
}
if {[dict size $several]} {
    lappend lines "" "Cells whose paths fall into several classes, counted in the first:"
    dict for {combination count} $several {
        lappend lines [format "  %6d  %s" $count $combination]
    }
}
if {[dict size $others]} {
    lappend lines "" "Cells in no class:"
    dict for {reason count} $others {
        lappend lines [format "  %6d  %s" $count $reason]
    }
}
if {[dict size $data_units]} {
    lappend lines "" [format "%-40s %8s" "chains ending on data pins, by unit" cells]
    foreach unit [lsort [dict keys $data_units]] {
        lappend lines [format "%-40s %8d" $unit [dict get $data_units $unit]]
    }
}
lappend lines "" [format "%-40s %6s %6s %6s %6s %6s %6s" "register pins by hold cells before" pins 1 2 3 4 "5+"]
foreach row [lsort [dict keys $depth_rows]] {
    set fields {}
    foreach column {all 1 2 3 4 5} {
        lappend fields [expr {[dict exists $depth_rows $row $column] ? [dict get $depth_rows $row $column] : 0}]
    }
    lappend lines [format "%-40s %6d %6d %6d %6d %6d %6d" $row {*}$fields]
}
lappend lines "" [format "%-60s %8s" "clock group" registers]
foreach group [lsort [dict keys $groups]] {
    lappend lines [format "%-60s %8d" $group [dict get $groups $group]]
}
lappend lines [format "%-60s %8d" "clock leaves" [dict size $leaves]]
lappend lines "" [format "%-40s %8s %8s %8s" "scan links from a register" links buffered "hold cells"]
foreach {label key} {"inside a group" "group inside" "across groups" "group across" \
        "on one clock leaf" "leaf inside" "across clock leaves" "leaf across"} {
    set fields {}
    foreach column {bare buffered holds} {
        lappend fields [expr {[dict exists $links "$key $column"] ? [dict get $links "$key $column"] : 0}]
    }
    lassign $fields bare buffered holds
    lappend lines [format "%-40s %8d %8d %8d" $label [expr {$bare + $buffered}] $buffered $holds]
}
lappend lines "" [format "%-40s %8s" "scan inputs driven from" pins]
foreach source [lsort [dict keys $link_sources]] {
    lappend lines [format "%-40s %8d" $source [dict get $link_sources $source]]
}
set report [open $report_file w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
puts "hold_cells: report written to $report_file"
