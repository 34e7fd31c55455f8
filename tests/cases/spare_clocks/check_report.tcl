# Spare flop clock filter on a saved report

# Read the report
# Any error here or in the filter ends with status 2, so a case that cannot run is never read as a pass or as
# an expected failure.
if {[llength $argv] != 1} {
    puts "spare_clocks: usage: tclsh check_report.tcl REPORT"
    exit 2
}
set report [lindex $argv 0]
if {[catch {
    source [file join [file dirname [info script]] ../../../flow/stages/spare_clocks.tcl]
    set channel [open $report]
    set findings [string trim [read $channel]]
    close $channel
    lassign [spare_clocks $findings] count findings
} message]} {
    puts "spare_clocks: FAIL cannot run on $report: $message"
    exit 2
}
puts "spare_clocks: read $report"

# Show what the filter took out and what it left
puts "spare_clocks: $count spare flop clocks taken out"
foreach line [split $findings \n] {
    if {[string trim $line] ne ""} {
        puts "spare_clocks: left [string trim $line]"
    }
}

# Give the verdict
if {$findings ne ""} {
    puts "spare_clocks: FAIL unconstrained endpoints or unclocked registers are left"
    exit 1
}
puts "spare_clocks: PASS"
