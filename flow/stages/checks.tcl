# Flow checks

set stage checks
source flow/stages/common.tcl
read_db $level_dir/$::env(CHECK_STAGE)/$level.odb
set block [ord::get_db_block]
if {[info exists ::env(CHECK_SDC)]} {
    set sdc_file $::env(CHECK_SDC)
}
puts "checks: constraints $sdc_file"
set failures {}

# Find constraints that match nothing
# Every query of the constraints is wrapped while they are read, and each of its patterns that finds nothing is kept.
set unmatched {}
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach query $queries {
    rename $query checked_$query
    proc $query {args} [string map [list QUERY $query] {
        set found [checked_QUERY {*}$args]
        if {[lsearch -regexp $args {^-(of_objects|filter)$}] < 0} {
            foreach pattern [lindex $args end] {
                if {![llength [checked_QUERY {*}[lrange $args 0 end-1] -quiet [list $pattern]]]} {
                    lappend ::unmatched "QUERY $pattern"
                }
            }
        }
        return $found
    }]
}
read_sdc $sdc_file
foreach query $queries {
    rename $query ""
    rename checked_$query $query
}
if {[llength $unmatched]} {
    lappend failures "constraints that match nothing: [join $unmatched {, }]"
}
puts "checks: [llength $unmatched] constraint patterns match nothing"

# Find unconstrained endpoints and unclocked registers
source $rc_tcl
estimate_parasitics -placement
set setup_report $stage_dir/unconstrained_[file rootname [file tail $sdc_file]].rpt
check_setup -verbose -unconstrained_endpoints -no_clock > $setup_report
set report_file [open $setup_report]
set findings [string trim [read $report_file]]
close $report_file

# Take out the spare flops, and nothing else
# A spare flop has its clock tied low until a metal-only change moves it to a clock, so it is unclocked by
# design. Only a report whose unclocked pins are all spare flop clocks, with a count equal to theirs, passes.
source flow/stages/spare_clocks.tcl
lassign [spare_clocks $findings] count findings
if {$count} {
    puts "checks: $count spare flops have their clock tied low, as the spare cells are built"
}
if {$findings ne ""} {
    lappend failures "unconstrained endpoints or unclocked registers, see $setup_report"
}
puts "checks: unconstrained endpoints and unclocked registers: [expr {$findings eq "" ? "none" : "see $setup_report"}]"

# Hold macros inside the core, on the grid, apart and in a legal orientation
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        lappend failures "macro $name is off the manufacturing grid"
    }
    if {[$inst getOrient] ni {R0 MY MX R180}} {
        lappend failures "macro $name is turned to [$inst getOrient]"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend failures "macros $name and [$other getName] overlap"
        }
    }
    lappend macros $inst
}
puts "checks: [llength $macros] macros"

# Check supply pins on supply nets, and each supply net in one piece with pins of its own
set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set kind [$iterm getSigType]
        if {$kind ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $kind} {
            incr open_supplies
            if {$open_supplies <= 10} {
                lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
            }
        }
    }
}
puts "checks: $open_supplies supply pins off their nets"
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    if {![llength [$net getBTerms]]} {
        lappend failures "supply net [$net getName] has no pin"
    }
    if {[catch {check_power_grid -net [$net getName]} message]} {
        lappend failures "supply net [$net getName] is not in one piece: $message"
    }
}

# Report the verdict
foreach failure $failures {
    puts "checks: FAIL $failure"
}
if {[llength $failures]} {
    exit 1
}
puts "checks: PASS"
