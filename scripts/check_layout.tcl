# Layout reading for the checks

# Take a setting from the environment
proc setting {name default} {
    if {[info exists ::env($name)]} {
        return $::env($name)
    }
    return $default
}

# Read the blocks' views from the build folder that make names
# The settings name them under build/.
proc rebase_block_views {build} {
    set ::block_lefs [lmap lef $::block_lefs {regsub {^build/} $lef $build/}]
    foreach name [array names ::block_liberty] {
        set ::block_liberty($name) [lmap lib $::block_liberty($name) {regsub {^build/} $lib $build/}]
    }
}

# Read the kit, the block abstracts and a layout
# The router's own database cannot be read here, so the layout is read from the DEF written beside it. A file
# that is missing or cannot be read ends the check with status 2.
proc read_check_layout {check def_file} {
    if {[file extension $def_file] eq ".odb"} {
        puts "$check: FAIL $def_file is the router's database, which OpenROAD cannot read; give the DEF beside it"
        exit 2
    }
    foreach file [concat [list $def_file] $::block_lefs] {
        if {![file readable $file]} {
            puts "$check: FAIL $file is missing or unreadable"
            exit 2
        }
    }
    if {[catch {read_layout $def_file} message]} {
        puts "$check: FAIL $def_file could not be read ($message)"
        exit 2
    }
    set block [ord::get_db_block]
    if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
        puts "$check: FAIL $def_file holds no cells"
        exit 2
    }
    return $block
}

# Name the cells that the cell counts leave out, as sign-off does
proc left_out_kind {master} {
    if {[$master isBlock]} {
        return blocks
    }
    switch [$master getType] {
        CORE_WELLTAP {
            return taps
        }
        CORE_SPACER {
            return [expr {[string match DECAP* [$master getName]] ? "decap" : "fill"}]
        }
    }
    return ""
}

# Print the first failures and end the check with status 1
proc report_failures {check failures shown} {
    if {![llength $failures]} {
        return
    }
    foreach failure [lrange $failures 0 [expr {$shown - 1}]] {
        puts "$check: FAIL $failure"
    }
    if {[llength $failures] > $shown} {
        puts "$check: FAIL and [expr {[llength $failures] - $shown}] more"
    }
    exit 1
}
