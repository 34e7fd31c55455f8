# Spare flop clocks

# Take the spare flop clocks out of a check_setup report
# It returns the number of spare flops taken out and the findings left. Nothing is taken out unless the report's
# count of unclocked pins equals the number of spare flop clocks and those are its first findings.
proc spare_clocks {findings} {
    set count 0
    set rest {}
    foreach line [split $findings \n] {
        if {[regexp {^\s+spare_\d+_flop/CLK$} $line]} {
            incr count
        } else {
            lappend rest $line
        }
    }
    if {$count && [regexp {^Warning: There are (\d+) unclocked register/latch pins\.\s*(.*)$} [join $rest \n] -> listed rest]
        && $listed == $count} {
        return [list $count [string trim $rest]]
    }
    return [list 0 $findings]
}
