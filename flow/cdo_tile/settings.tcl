# Tile flow settings

# Constraints
set sdc_file constraints/cdo_tile/func.sdc

# Floorplan
# The outline, rows, tracks and pins come from floorplan.py, which sizes them from the netlist.
set floorplan_tcl build/cdo_tile/floorplan/floorplan.tcl
set core_utilization 0.62
set core_aspect 2.0
set core_margin_rows 1
set core_margin_sites 4
set pin_edge east
set pin_layers {M4 M6}
set pin_track_step 2

# Pin order along the east edge, from the south end to the clock and from the clock to the north end
set input_pin_order {scan_en scan_in drain_sel drain_slot beat_valid beat_slot beat_first beat_last bcast_data lane_data}
set output_pin_order {drain_data scan_out}

# Power grid
set rail_layers {M1 M2}
set strap_v_layer M5
set strap_v_width 0.12
set strap_v_spacing 0.072
set strap_v_pitch 5.4
set strap_v_offset 0.3
set strap_h_layer M6
set strap_h_width 0.288
set strap_h_spacing 0.096
set strap_h_pitch 5.4
set strap_h_offset 0.513

# Routing
set signal_layers M2-M6
set clock_layers M4-M6

# Scan
set scan_enable_port scan_en
# Chain index and the clock port whose flops it takes.
set scan_chains {0 clk 1 clk 2 clk 3 clk}
set sync_first_stages {}

# Spare cells
# One group of eleven cells for each 550 logic cells at placement makes the spares 2% of the cells.
set spare_logic_cells_per_group 550
# Groups keep out of bins of this size, in um, whose cells are denser than the placement density
set spare_bin_size 5.0
# More groups are added until every logic cell has one within this distance, in um
set spare_max_distance 30.0

# Placement
set place_density 0.70

# Clock tree and repair
# Setup and hold are repaired at both corners in one session. The skew bound keeps the port registers
# near the mean arrival that the port budgets count from.
set repair_corners {SS FF}
set clock_wire_layer M5
set clock_max_skew 25
set setup_margin 10
# Hold repair leaves each end it mends at the margin and no further, and sign-off's extraction read the
# worst scan link 1.4 ps under the flow's own, so the margin keeps 2 ps over the 10 ps aimed for.
set hold_margin 12

# Routing
# Detailed routing starts only if setup at global route is within the floor.
set route_adjustment 0.25
set route_slack_floor -5

# Threshold recovery
# The cells on port paths keep their flavour, because the top times those paths through the tile's views.
set keep_port_paths 1
