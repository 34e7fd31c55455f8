# Data ports

# List the input ports whose paths count as port paths
# Clock sources and scan enable are left out.
proc data_inputs {} {
    set clock_ports {}
    foreach clock [all_clocks] {
        lappend clock_ports {*}[get_full_name [get_property $clock sources]]
    }
    set inputs {}
    foreach port [all_inputs] {
        set name [get_full_name $port]
        if {$name ni $clock_ports && $name ne $::scan_enable_port} {
            lappend inputs $port
        }
    }
    return $inputs
}
