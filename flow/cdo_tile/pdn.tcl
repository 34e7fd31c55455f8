# Tile power grid

# Connect the supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Lay the rails and straps
# The M6 straps are the tile's supply pins, which the top's M7 straps land on.
define_pdn_grid -name core -voltage_domains CORE -pins $strap_h_layer
foreach layer $rail_layers {
    add_pdn_stripe -grid core -layer $layer -width 0.018 -pitch 0.54 -offset 0 -followpins
}
add_pdn_stripe -grid core -layer $strap_v_layer -width $strap_v_width -spacing $strap_v_spacing \
    -pitch $strap_v_pitch -offset $strap_v_offset
add_pdn_stripe -grid core -layer $strap_h_layer -width $strap_h_width -spacing $strap_h_spacing \
    -pitch $strap_h_pitch -offset $strap_h_offset

# Join the layers
add_pdn_connect -grid core -layers [list [lindex $rail_layers 0] [lindex $rail_layers 1]]
add_pdn_connect -grid core -layers [list [lindex $rail_layers 1] $strap_v_layer]
add_pdn_connect -grid core -layers [list $strap_v_layer $strap_h_layer]
pdngen
