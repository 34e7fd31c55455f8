# Top flow settings

# Constraints
set sdc_file constraints/cdo_top/func.sdc

# Tile views
set block_lefs {build/cdo_tile/views/cdo_tile.lef}
foreach corner {SS FF} {
    set block_liberty($corner) build/cdo_tile/views/cdo_tile_$corner.lib
}

# Floorplan
# floorplan.py sizes the spine, channels and strips from the netlist and the tile abstract, and writes the script.
set floorplan_tcl build/cdo_top/floorplan/floorplan.tcl
set core_margin 1.08
set tap_halo {2.0 2.0}
# The placed cells come to about twice the synthesized area with port buffers and repair, so the strips are
# sized at half the placement density.
set strip_utilization 0.30
set south_units {u_core_reset u_reg_reset u_core_reset_reg u_reg_port u_config u_sequencer u_vector_fifo u_lane_register}
set north_units {u_collector g_convert* u_result_fifo}

# Units held in their strip by a placement region
# Only the lane registers are held, next to the link pins. Holding the north units or the south control units
# in a full-width strip spread them along it and cost 140 to 280 ps, so the placer keeps them near the spine.
set held_units {u_lane_register south}

# Spine and channel routing
# M3 in the spine also serves the spine's own cells, whose pins and rail vias take about two fifths of it.
# The margin covers detours and the spine's repeaters.
set spine_layers {M3 0.6 M5 1.0 M7 1.0}
set spine_margin 1.1
set channel_layers {M4 M6}
set free_band 15.0

# Pins
set link_prefix link_
set result_prefix res_
set edge_pin_layers {M5 M7}
set west_pin_layers {M4 M6}
set west_first_pins {clk rst_n}
set pin_track_step 2
set corner_clearance 1.0

# Power grid
set tile_strap_width 0.544
set tile_strap_pitch 5.4
set tile_strap_edge 1.0
set bump_pitch 40.0
set bump_pad 16.0

# Routing
set signal_layers M2-M7
set clock_layers M4-M7

# Scan
# Chain index and the clock port whose flops it takes. Chains 0 to 7 run through the tiles and are wired in the RTL.
set scan_enable_port scan_en
set scan_chains {8 clk 9 clk 10 clk 11 reg_clk}
set sync_first_stages {
    u_core_reset.first_stage*
    u_reg_reset.first_stage*
    u_core_reset_reg.first_stage*
    u_config.u_request_sync.first_stage*
    u_reg_port.u_ack_sync.first_stage*
}

# Placement
set place_density 0.60
