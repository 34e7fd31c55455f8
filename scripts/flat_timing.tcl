# Flat timing of the engine

# Read the mode, corner and inputs
source scripts/check_layout.tcl
set level [setting LEVEL cdo_top]
source flow/platform.tcl
set block_lefs {}
source flow/$level/settings.tcl
set corner $::env(CORNER)
set mode [setting MODE func]
set stage [setting FLAT_TOP_STAGE final]

# Name the top and block modules
# A module is named after its level unless the level's settings set design. The tile's hand-off views lie in
# the block level's folder, and FLAT_BLOCK_DESIGN names its module where the two names differ.
if {![info exists design]} {
    set design $level
}
set top $design
set block_level [setting FLAT_BLOCK_LEVEL cdo_tile]
set block [setting FLAT_BLOCK_DESIGN $block_level]

# Take every build file from the folder that make names
# The settings name the tile's views under build/, so they are read from the same folder instead.
set build [setting FLAT_BUILD build]
rebase_block_views $build
set level_dir [setting LEVEL_DIR $build/$level]
set out_dir [setting FLAT_OUT $level_dir/flat_timing]
set estimate_spef $out_dir/${level}_$stage.spef
set top_netlist [setting FLAT_TOP_NETLIST $level_dir/$stage/$level.v]
set top_spef [setting FLAT_TOP_SPEF [expr {$stage eq "final" ? "$level_dir/final/$level.spef" : $estimate_spef}]]
set block_netlist [setting FLAT_BLOCK_NETLIST $build/$block_level/handoff/$block_level.v]
set block_spef [setting FLAT_BLOCK_SPEF $build/$block_level/handoff/${block_level}_$corner.spef]
set sdc_file [setting FLAT_SDC constraints/$level/$mode.sdc]
file mkdir $out_dir

# Estimate the wires of a top that is not routed yet
# This step runs in OpenROAD, which reads the placement, and the timing below runs in sta. The kit has one set
# of extraction rules, so one estimate serves both corners.
if {[setting FLAT_STEP time] eq "estimate"} {
    set def_file [setting FLAT_TOP_DEF $level_dir/$stage/$level.def]
    if {$stage eq "final" || ![file exists $def_file]} {
        puts "flat_timing: FAIL no placed $level to estimate wires from ($def_file)"
        exit 2
    }
    suppress_message STA 1212
    read_layout $def_file
    read_corner_liberty SS
    source $rc_tcl
    estimate_parasitics -placement -spef_file $estimate_spef
    puts "flat_timing: wires of $def_file estimated into $estimate_spef"
    exit 0
}

# Check that every input is there
set start [clock seconds]
set missing {}
foreach file [list $top_netlist $top_spef $block_netlist $block_spef $sdc_file] {
    if {![file exists $file]} {
        lappend missing $file
    }
}
if {[llength $missing]} {
    puts "flat_timing: FAIL missing inputs: [join $missing {, }]"
    if {$stage eq "final"} {
        puts "flat_timing: a top that is only placed is timed with FLAT_TOP_STAGE=place and estimated wires"
    }
    exit 2
}
puts "flat_timing: $top in $mode mode at $corner, top from the $stage stage"
puts "flat_timing: top $top_netlist with $top_spef"
puts "flat_timing: blocks $block_netlist with $block_spef"
catch {suppress_msg 1212}

# Link the top with every block's own netlist
foreach lib $liberty_files($corner) {
    read_liberty $lib
}
read_verilog $block_netlist
read_verilog $top_netlist
link_design $top
set blocks [get_cells -filter "ref_name == $block" *]
if {![llength $blocks]} {
    puts "flat_timing: FAIL $top has no instance of $block"
    exit 2
}
puts "flat_timing: [llength [get_cells -hierarchical *]] instances linked, [llength $blocks] of them $block, after [expr {[clock seconds] - $start}] s"

# Read the nets of a SPEF file that a test keeps
# Names come back unmapped, capacitance in pF and resistance in ohm. A coupling capacitance is grounded at the
# node of the net itself, as the timer does without coupling.
proc spef_nets {file keep} {
    set channel [open $file]
    set names {}
    set nets {}
    set scale [dict create PF 1.0 FF 1e-3 NF 1e3 OHM 1.0 KOHM 1e3 MOHM 1e6]
    set cap_scale 1.0
    set res_scale 1.0
    set section ""
    while {[gets $channel line] >= 0} {
        set words [regexp -all -inline {\S+} $line]
        if {![llength $words]} {
            continue
        }
        set first [lindex $words 0]
        switch -- $first {
            *C_UNIT { set cap_scale [expr {[lindex $words 1] * [dict get $scale [string toupper [lindex $words 2]]]}] }
            *R_UNIT { set res_scale [expr {[lindex $words 1] * [dict get $scale [string toupper [lindex $words 2]]]}] }
            *NAME_MAP { set section names }
            *PORTS { set section "" }
            *D_NET {
                set net [unmap $names [lindex $words 1]]
                set conns {}
                set caps {}
                set resistors {}
                set section conn
            }
            *CONN { set section conn }
            *CAP { set section cap }
            *RES { set section res }
            *END {
                if {[{*}$keep $conns]} {
                    set own [lmap conn $conns {lindex $conn 1}]
                    set ground {}
                    foreach entry $caps {
                        set node [unmap $names [lindex $entry 1]]
                        if {[llength $entry] == 4} {
                            set other [unmap $names [lindex $entry 2]]
                            if {![string match $net:* $node] && $node ni $own && [string match $net:* $other]} {
                                set node $other
                            }
                        }
                        set value [expr {[lindex $entry end] * $cap_scale}]
                        if {[dict exists $ground $node]} {
                            set value [expr {$value + [dict get $ground $node]}]
                        }
                        dict set ground $node $value
                    }
                    set wires [lmap entry $resistors {list [unmap $names [lindex $entry 1]] [unmap $names [lindex $entry 2]] \
                        [expr {[lindex $entry 3] * $res_scale}]}]
                    dict set nets $net [list $conns $ground $wires]
                }
                set section ""
            }
            default {
                switch -- $section {
                    names { dict set names $first [lindex $words 1] }
                    conn {
                        if {$first in {*P *I}} {
                            lappend conns [list $first [unmap $names [lindex $words 1]] [lindex $words 2]]
                        }
                    }
                    cap { lappend caps $words }
                    res { lappend resistors $words }
                }
            }
        }
    }
    close $channel
    return $nets
}

# Turn a mapped SPEF name back into its own
proc unmap {names token} {
    if {[string index $token 0] ne "*"} {
        return $token
    }
    set colon [string first : $token]
    if {$colon < 0} {
        return [dict get $names $token]
    }
    return [dict get $names [string range $token 0 $colon-1]][string range $token $colon end]
}

# Find the block pins among a net's connections
proc block_pins {blocks conns} {
    set found {}
    foreach conn $conns {
        lassign $conn kind name direction
        set colon [string last : $name]
        set inst [string range $name 0 $colon-1]
        if {$kind eq "*I" && [string map {\\ {}} $inst] in $blocks} {
            lappend found [list $inst [string range $name $colon+1 end] $direction]
        }
    }
    return $found
}

# Open a SPEF file of the top and write its header
proc open_spef {file} {
    set out [open $file w]
    puts $out "*SPEF \"ieee 1481-1999\"\n*DESIGN \"$::top\"\n*DATE \"\"\n*VENDOR \"\"\n*PROGRAM \"flat_timing\"\n*VERSION \"\""
    puts $out "*DESIGN_FLOW \"NAME_SCOPE LOCAL\" \"PIN_CAP NONE\"\n*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER \[\]"
    puts $out "*T_UNIT 1 NS\n*C_UNIT 1 PF\n*R_UNIT 1 OHM\n*L_UNIT 1 HENRY\n"
    return $out
}

# Join the networks of the nets that cross a block boundary
# The timer looks up a net's wires under the top's name of the net, and a net read in two parts loses the pins
# on the block side of the pin. Each boundary net is written again whole under the top's name, with the block
# pin as an inner node.
proc join_boundary {top_nets block_nets blocks file} {
    set ports {}
    dict for {net value} $block_nets {
        foreach conn [lindex $value 0] {
            if {[lindex $conn 0] eq "*P"} {
                dict set ports [lindex $conn 1] $net
            }
        }
    }
    set out [open_spef $file]
    set joined 0
    dict for {net value} $top_nets {
        lassign $value conns ground wires
        set pins [block_pins $blocks $conns]
        set name $net

        # Name the inner nodes afresh and keep the pins
        set rename {}
        set count 0
        set parts [list [list "" $conns $ground $wires $net]]
        foreach pin $pins {
            lassign $pin inst port
            if {![dict exists $ports $port]} {
                continue
            }
            lassign [dict get $block_nets [dict get $ports $port]] block_conns block_ground block_wires
            lappend parts [list $inst $block_conns $block_ground $block_wires [dict get $ports $port] $port]
            dict set rename "$inst:$port" $name:[incr count]
        }
        set conn_lines {}
        set cap_lines {}
        set res_lines {}
        foreach part $parts {
            lassign $part inst part_conns part_ground part_wires part_net port
            set prefix [expr {$inst eq "" ? "" : "$inst/"}]
            set pin_names {}
            foreach conn $part_conns {
                lassign $conn kind pin direction
                if {$inst ne "" && $kind eq "*P"} {
                    continue
                }
                if {$inst eq "" && [dict exists $rename $pin]} {
                    continue
                }
                lappend conn_lines "$kind $prefix$pin $direction"
                lappend pin_names $pin
            }
            set node_of {}
            foreach node [concat [dict keys $part_ground] [lmap wire $part_wires {lindex $wire 0}] [lmap wire $part_wires {lindex $wire 1}]] {
                if {[dict exists $node_of $node]} {
                    continue
                }
                if {$inst ne "" && $node eq $port} {
                    dict set node_of $node [dict get $rename "$inst:$port"]
                } elseif {$inst eq "" && [dict exists $rename $node]} {
                    dict set node_of $node [dict get $rename $node]
                } elseif {$node in $pin_names} {
                    dict set node_of $node $prefix$node
                } else {
                    dict set node_of $node $name:[incr count]
                }
            }
            dict for {node value} $part_ground {
                lappend cap_lines [list [dict get $node_of $node] $value]
            }
            foreach wire $part_wires {
                lappend res_lines [list [dict get $node_of [lindex $wire 0]] [dict get $node_of [lindex $wire 1]] [lindex $wire 2]]
            }
        }

        # Write the whole net
        set total [tcl::mathop::+ 0.0 {*}[lmap cap $cap_lines {lindex $cap 1}]]
        puts $out "*D_NET $name $total\n*CONN"
        puts $out [join $conn_lines \n]
        puts $out "*CAP"
        set index 0
        foreach cap $cap_lines {
            puts $out "[incr index] [lindex $cap 0] [lindex $cap 1]"
        }
        puts $out "*RES"
        set index 0
        foreach res $res_lines {
            puts $out "[incr index] [join $res]"
        }
        puts $out "*END\n"
        incr joined
    }
    close $out
    return $joined
}

# Read each level's parasitics
foreach inst $blocks {
    read_spef -path [get_full_name $inst] $block_spef
}
read_spef $top_spef

# Read the boundary nets again whole
# The joined file is named by mode too, because make can run the two modes of a corner side by side.
set block_names [lmap inst $blocks {get_full_name $inst}]
set block_nets [spef_nets $block_spef {apply {conns {expr {"*P" in [lmap conn $conns {lindex $conn 0}]}}}}]
set top_nets [spef_nets $top_spef [list apply {{blocks conns} {expr {[llength [block_pins $blocks $conns]] > 0}}} $block_names]]
set boundary_spef $out_dir/boundary_[file rootname [file tail $top_spef]]_${mode}_$corner.spef
set joined [join_boundary $top_nets $block_nets $block_names $boundary_spef]
read_spef $boundary_spef
puts "flat_timing: $joined boundary nets joined across the block pins in $boundary_spef"

# List the drivers left without parasitics
# A driver is listed by itself under its count, and a partly annotated one is followed by its loads without
# parasitics, indented once more. Any other line is a problem, so a changed report is never read as clean.
proc unannotated_drivers {} {
    sta::redirect_string_begin
    set error [catch {report_parasitic_annotation -report_unannotated} message]
    set report [sta::redirect_string_end]
    set drivers {}
    set problems {}
    if {$error} {
        lappend problems "report_parasitic_annotation stopped: $message"
    }
    set counts {}
    set listed {}
    set section ""
    foreach line [split $report \n] {
        if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count section]} {
            dict set counts $section $count
            dict set listed $section 0
        } elseif {$section ne "" && [regexp {^ (\S+)$} $line -> name]} {
            dict incr listed $section
            dict set drivers $name [expr {$section eq "unannotated" ? "no parasitics" : "partial parasitics"}]
        } elseif {$section eq "partially unannotated" && [regexp {^  \S+$} $line]} {
            continue
        } elseif {[string trim $line] ne ""} {
            lappend problems "unparsed line in the annotation report: $line"
        }
    }
    foreach section {unannotated "partially unannotated"} {
        if {![dict exists $counts $section]} {
            lappend problems "the annotation report has no count of $section drivers"
        } elseif {[dict get $listed $section] != [dict get $counts $section]} {
            lappend problems "the annotation report counts [dict get $counts $section] $section drivers and lists\
                [dict get $listed $section]"
        }
    }
    return [list $drivers $problems]
}

# Count the other pins on a driver's net across the hierarchy
# It returns the net, the number of other pins and how many of them are leaf loads or top ports.
proc net_pins {pin} {
    set net [$pin net]
    if {$net eq "NULL" && [$pin is_top_level_port]} {
        set net [[$pin term] net]
    }
    set others 0
    set loads 0
    if {$net ne "NULL"} {
        set iterator [$net connected_pin_iterator]
        while {[$iterator has_next]} {
            set other [$iterator next]
            if {$other eq $pin} {
                continue
            }
            incr others
            if {[$other is_load] && ([$other is_leaf] || [$other is_top_level_port])} {
                incr loads
            }
        }
        $iterator finish
    }
    return [list $net $others $loads]
}

# Give a zero network to every net that holds nothing but its driver
# The router draws no wire for such a net and the extraction leaves it out. It can still be on a timed path,
# because a cell can time one output from another (FAx1 times SN from CON), so it is annotated rather than
# passed over.
lassign [unannotated_drivers] unannotated problems
set single_spef $out_dir/single_pin_${mode}_$corner.spef
set out [open_spef $single_spef]
set single 0
dict for {name kind} $unannotated {
    set pin [sta::find_pin $name]
    if {$kind ne "no parasitics" || $pin eq "NULL" || ![$pin is_leaf]} {
        continue
    }
    lassign [net_pins $pin] net others
    if {$net eq "NULL" || $others || ![regexp {^(.*/)?([^/]+)/([^/]+)$} $name -> scope instance port]} {
        continue
    }
    puts $out "*D_NET $scope[get_name $net] 0\n*CONN\n*I $scope$instance:$port O\n*CAP\n1 $scope$instance:$port 0\n*END\n"
    incr single
}
close $out
if {$single} {
    read_spef $single_spef
}
puts "flat_timing: $single nets with only their driver given a zero network in $single_spef"

# List the drivers that are still without parasitics
lassign [unannotated_drivers] unannotated more_problems
set annotation_problems [lsort -unique [concat $problems $more_problems]]
puts "flat_timing: [dict size $unannotated] drivers with no or only partial parasitics, judged once timed"
puts "flat_timing: parasitics read after [expr {[clock seconds] - $start}] s"

# Read the mode's constraints
# The top's own tree is built from the clock tree stage on. Before it, every clock is ideal, the blocks' trees too.
set ::clock_tree_built [expr {$stage ni {place floorplan}}]
read_sdc $sdc_file
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
} else {
    puts "flat_timing: note the top has no clock tree yet, so clocks are ideal and hold at the boundary is not judged"
}

# Time the whole engine
# The port budgets count from the mean arrival over every register the session sees, the tiles' too, so the
# port paths can differ a little from the top's own sign-off, which sees only the top's registers.
set setup [worst_slack -max]
set tns [total_negative_slack -max]
set hold [worst_slack -min]
puts [format "flat_timing: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, after %d s" $setup $tns $hold [expr {[clock seconds] - $start}]]
foreach delay {max min} {
    set ends [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
    set ends [lsort -real -index 0 [lmap end $ends {list [sta::time_sta_ui [$end slack]] $end}]]
    if {[llength $ends]} {
        lassign [lindex $ends 0] slack end
        puts [format "flat_timing: worst %s path %.1f ps, %s to %s" [expr {$delay eq "max" ? "setup" : "hold"}] $slack \
            [get_full_name [[[$end path] start_path] pin]] [get_full_name [$end pin]]]
    }
}
if {[info commands mean_clock_arrival] ne ""} {
    foreach clock [all_clocks] {
        puts [format "flat_timing: port budgets of %s count from its mean arrival of %.1f ps" [get_name $clock] \
            [mean_clock_arrival $clock]]
    }
}
set report_dir $out_dir/${mode}_$corner
file mkdir $report_dir
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $report_dir/setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $report_dir/hold.rpt

# Collect the blocks' boundary pins
set into_pins {}
set out_pins {}
set lane_pins {}
foreach inst $blocks {
    foreach pin [get_pins -of_objects $inst] {
        if {[sta::is_clock $pin]} {
            continue
        }
        if {[get_property $pin direction] eq "input"} {
            lappend into_pins $pin
        } else {
            lappend out_pins $pin
        }
        if {[regexp {^(lane|bcast)_data} [get_property $pin lib_pin_name]]} {
            lappend lane_pins $pin
        }
    }
}

# Time the paths into and out of every block
# Each path into a block ends inside it, so one path per endpoint finds every block's worst. A top endpoint
# behind the drain merge has one path from each block, so as many paths per endpoint as there are blocks.
set names [lmap inst $blocks {get_full_name $inst}]
set worst {}
foreach {direction pins per_end} [list in $into_pins 1 out $out_pins [llength $blocks]] {
    foreach delay {max min} {
        set ends [find_timing_paths -through $pins -path_delay $delay -group_path_count 1000000 \
            -endpoint_path_count $per_end -unique_paths_to_endpoint]
        foreach end $ends {
            set pin [expr {$direction eq "in" ? [$end pin] : [[[$end path] start_path] pin]}]
            set owner [lindex [split [get_full_name $pin] /] 0]
            set slack [sta::time_sta_ui [$end slack]]
            set key [list $owner $direction $delay]
            if {![dict exists $worst $key] || $slack < [dict get $worst $key]} {
                dict set worst $key $slack
            }
        }
    }
}
puts [format "%-20s %12s %12s %12s %12s" instance "in setup" "in hold" "out setup" "out hold"]
foreach name [lsort -dictionary $names] {
    set row {}
    foreach direction {in out} {
        foreach delay {max min} {
            set key [list $name $direction $delay]
            lappend row [expr {[dict exists $worst $key] ? [format %.1f [dict get $worst $key]] : "-"}]
        }
    }
    puts [format "%-20s %12s %12s %12s %12s" $name {*}$row]
}
puts "flat_timing: boundary table after [expr {[clock seconds] - $start}] s"

# Write the worst paths across the boundary
# The lane and broadcast paths run from the top's registers into the blocks' input registers, and the drain paths
# from the blocks' drain registers to the top.
foreach delay {max min} {
    set kind [expr {$delay eq "max" ? "setup" : "hold"}]
    foreach {label file pins} [list "lane and broadcast into the blocks" lane $lane_pins "out of the blocks" drain $out_pins] {
        report_checks -through $pins -path_delay $delay -group_path_count 5 -format full_clock_expanded > $report_dir/${file}_$kind.rpt
        set ends [find_timing_paths -through $pins -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
        if {[llength $ends]} {
            set end [lindex $ends 0]
            puts [format "flat_timing: worst %s %s: %.1f ps, %s to %s" $kind $label [sta::time_sta_ui [$end slack]] \
                [get_full_name [[[$end path] start_path] pin]] [get_full_name [$end pin]]]
        }
    }
}
puts "flat_timing: path reports in $report_dir"

# Judge the drivers without parasitics
# A path search skips the clock network, so a clock driver with a load fails at once. The other drivers are
# searched together, and each round takes out those that the worst path to some endpoint crosses, until no
# constrained path is left. Only a driver that no such path crosses is noted.
proc count_of {number noun} {
    return [expr {$number == 1 ? "1 $noun" : "$number ${noun}s"}]
}
set failures $annotation_problems
set pending {}
set described {}
dict for {name kind} $unannotated {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
        lappend failures "$name of the annotation report is not in the design"
        continue
    }
    lassign [net_pins $pin] net others loads
    set cell [expr {[$pin is_top_level_port] ? "port" : [get_property [$pin instance] ref_name]}]
    set full [get_full_name $pin]
    # An output pin on no net has no wire in the layout and no load in the timer, which is what it is
    # A cell can still time another output from it (FAx1 times SN from CON), so it is noted, not judged.
    if {$net eq "NULL" && [$pin is_leaf] && [$pin is_driver]} {
        puts "flat_timing: note $full ($cell) is on no net, so it has no wire and no load"
        continue
    }
    dict set described $full "$full ($cell) has $kind"
    if {$loads && [sta::is_clock $pin]} {
        lappend failures "[dict get $described $full] and drives [count_of $loads load] in the clock network"
    } else {
        dict set pending $full [list $pin $loads]
    }
}
set rounds 0
set cleared 0
while {[dict size $pending] && $rounds < 5} {
    incr rounds
    set pins [lmap entry [dict values $pending] {lindex $entry 0}]
    set ends [find_timing_paths -through $pins -path_delay min_max -group_path_count 1000000 -endpoint_path_count 1]
    if {![llength $ends]} {
        set cleared 1
        break
    }
    set crossed 0
    foreach end $ends {
        foreach pin [[$end path] pins] {
            set full [get_full_name $pin]
            if {[dict exists $pending $full]} {
                lappend failures "[dict get $described $full] and is on a timed path to [get_full_name [$end pin]]"
                dict unset pending $full
                incr crossed
            }
        }
    }
    if {!$crossed} {
        break
    }
}
if {$cleared} {
    dict for {full entry} $pending {
        set loads [lindex $entry 1]
        set count [expr {$loads == 0 ? "no load" : "[count_of $loads load] on no constrained path"}]
        puts "flat_timing: note [dict get $described $full] and $count"
    }
} elseif {[dict size $pending]} {
    lappend failures "[dict size $pending] drivers without full parasitics are left unjudged after $rounds path searches"
}

# Report the verdict
if {$setup < 0} {
    lappend failures [format "setup WNS %.1f ps, TNS %.1f ps in %s mode at %s" $setup $tns $mode $corner]
}
if {$hold < 0 && $::clock_tree_built} {
    lappend failures [format "hold WNS %.1f ps in %s mode at %s" $hold $mode $corner]
}
foreach failure $failures {
    puts "flat_timing: FAIL $failure"
}
puts "flat_timing: done after [expr {[clock seconds] - $start}] s"
if {[llength $failures]} {
    exit 1
}
puts "flat_timing: PASS"
