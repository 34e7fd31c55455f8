# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]
set scan_en_net [[$block findBTerm $scan_enable_port] getNet]

# Replace each flop that has a scan twin
# The instance keeps its name and nets, and its scan enable joins the scan enable port.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^([^_]+)(_.*)$} $master_name -> kind suffix]} {
        continue
    }
    if {![dict exists $scan_twin $kind]} {
        set master [$inst getMaster]
        if {[$master findMTerm D] ne "NULL" && [$master findMTerm CLK] ne "NULL"} {
            lappend kept [$inst getName]
        }
        continue
    }
    set twin [$db findMaster [dict get $scan_twin $kind]$suffix]
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $scan_en_net
    incr swapped
}
puts "scan: $swapped flops swapped for scan flops"
if {[llength $kept]} {
    puts "scan: [llength $kept] flops have no scan twin and stay out of the chains: [lrange $kept 0 9]"
}
