# Top flow settings

# Constraints
set sdc_file constraints/cdo_top/func.sdc

# Revision cells
# Each bit of the engine revision is held by cells of its own, which repair and recovery leave alone.
set kept_cells {u_config.g_revision*}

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
# The strips are sized at 35%, well under the placement density, because the held north units take their
# input logic with them and the region leaves the rows at the die edge to the port buffers.
set strip_utilization 0.35
set strip_units {
    u_core_reset south u_reg_reset south u_core_reset_reg south u_reg_port south u_config south u_sequencer south
    u_vector_fifo south u_lane_register south u_collector north g_convert* north u_result_fifo north
}

# Units held in their strip by a placement region
# The lane registers are held next to the link pins, and the north units in the north strip, each with the
# logic that feeds only its cells. Held by their registers alone, the north units left that logic in the spine,
# and long wires ran between the two.
set held_units {u_lane_register south u_collector north g_convert* north u_result_fifo north}
# Rows at the die edge of a held strip that stay outside its region, for the port buffers
set port_buffer_rows 8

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
# Chain index and the clock port whose flops it takes
set scan_enable_port scan_en
set scan_chains {0 clk 1 clk 2 clk 3 clk 4 clk 5 clk 6 clk 7 clk 8 clk 9 clk 10 clk 11 reg_clk}
# Each chain runs out from its scan input and back to its scan output, both at the south strip, because the
# scan outputs have half a cycle of budget in function mode.
set scan_out_and_back 1
set sync_first_stages {
    u_core_reset.first_stage*
    u_reg_reset.first_stage*
    u_core_reset_reg.first_stage*
    u_result_reset.first_stage*
    u_config.u_request_sync.first_stage*
    u_reg_port.u_ack_sync.first_stage*
}

# Tile chains threaded into the chains on clk
# A run is a column, a tile chain and its first and last tile row, counted from the south, and it takes that
# tile chain of each of those tiles in turn. A tile chain enters at the south end of the tile's inner edge and
# leaves at the north end, so a run climbs its column one channel at a time. Chains 0 to 7 climb from their
# scan input through the lower rows, as the RTL wires them, and chains 8 to 10 take the rows above.
set tile_chain_flops {777 776 776 776}
set tile_chain_runs {
    0  {{west 0 0 5}}
    1  {{west 1 0 5}}
    2  {{west 2 0 5}}
    3  {{west 3 0 4}}
    4  {{east 0 0 5}}
    5  {{east 1 0 5}}
    6  {{east 2 0 5}}
    7  {{east 3 0 4}}
    8  {{west 0 6 7} {west 1 6 7} {west 2 6 7}}
    9  {{east 0 6 7} {east 1 6 7} {east 2 6 7}}
    10 {{west 3 5 7} {east 3 5 7}}
}
# A tile input that the threading takes from another source than the RTL gets a scan path select, which passes
# the RTL's source while scan_en is low. The tile ignores that input then, but the equivalence proof compares
# every input of a block with the RTL's and can leave none out.
set scan_select_cell AO22x1_ASAP7_75t_R
set scan_select_inverter INVx2_ASAP7_75t_R
# The top's flops fill every chain on clk up to one length. Each chain is first dealt flops in turn from the
# south, which become its ends beside the pins, and then takes the rest of its share as a band from south to
# north, so that it stitches one stretch of a strip and not every eleventh flop of the die.
set scan_end_flops 8

# Spare cells
# One group of eleven cells for each 550 logic cells at placement makes the spares 2% of the cells.
set spare_logic_cells_per_group 550
# Groups keep out of bins of this size, in um, whose cells are denser than the placement density
set spare_bin_size 5.0
# More groups are added until every logic cell has one within this distance, in um
set spare_max_distance 30.0

# Placement
set place_density 0.60

# Clock trunk, tree and repair
# The clk root wire runs from its pin along the south strip and up the spine to the middle of the tile rows,
# in trunk buffers at most one step apart. The tree is built from there, and reg_clk gets its own from its pin.
set clock_trunk_port clk
set clock_trunk_cell BUFx12f_ASAP7_75t_R
set clock_trunk_step 150.0
set clock_trunk_start 3.0
set clock_tree_ports {reg_clk}

# Register groups clocked from earlier up their branch: names, buffer stages skipped and the branch buffer
# The lane registers capture link_data against a minimum input delay of 0 at the mean clock arrival. The early
# and late derates on the two clock paths take no common-path credit, so each lane bit needs about 57 ps of
# hold delay at FF although its registers sit at the mean. One stage less takes about 8 ps of that at FF and
# 20 ps at SS. The port clock check holds port registers within 30 ps of the mean at every corner (sign-off
# allows 50 ps), and SS binds, so the lanes go up one stage and no further.
# The drain merge captures from the tiles, whose clock pins are three stages from the root, while its own
# registers are ten stages down. Its paths from the tiles are short of the hold margin at FF and have setup to
# spare at SS. A BUFx2 two stages up clocks the group about 18 ps earlier at FF and 7 ps later at SS on the
# estimated wires, because the weak driver's slew slows it most at SS. On the 1.2 top this took the drain's
# hold cells from 114 to none and the port registers from 26.0 to 21.2 ps of the mean. A BUFx12 one stage up
# left the hold cells, and a BUFx4 two stages up clocked the group 31 ps earlier at SS, so setup repair grew
# the top past its area goal.
set early_clock_groups {
    u_lane_register.lane_q* 1 BUFx24_ASAP7_75t_R
    u_drain_merge.* 2 BUFx2_ASAP7_75t_R
}
# After the branches, port registers more than this many ps from the mean arrival at SS, late arrival on the
# estimated wires, have the buffers above them sized until they are within it. The port clock check's bar is
# 30 ps on the extracted wires, taken midway between early and late arrival.
set port_clock_bound 22.0

# Setup and hold are repaired at both corners in one session. The tiles count with the insertion delay of
# their timing views, so the skew bound holds between the top's registers and those inside the tiles.
# The routed stages time the wires as sign-off extracts them (flow/stages/extract.tcl), so the margins are
# what sign-off should read: 20 ps of setup, above release 1.0's +11.2 ps, and 15 ps of hold, as release 1.0's
# +14.7 ps. The first build of release 1.1 (commit 7cfc78c) had a hold margin of 22 ps, which made up for the
# router's own extraction reading the link inputs 7.5 ps over sign-off at FF.
set repair_corners {SS FF}
set clock_wire_layer M7
set clock_max_skew 25
set setup_margin 20
set hold_margin 15

# Threshold recovery keeps 3 ps over the setup margin. With 2 ps, the hold repair after recovery took 0.6 ps of
# it on the 1.2 top, which then read +21.5 ps, under release 1.1's +22.0 ps.
set recovery_headroom 3.0
# Its hold repair aims 1 ps over the hold margin. With the drain merge on a BUFx2 branch, the extraction after
# the repair read a scan link into the result FIFO 0.8 ps under the margin, at +14.2 ps.
set recovery_hold_headroom 1.0

# Hold repair may use the kit's hold buffers, which the platform keeps out of mapping. Each link and vector
# input needs about 80 ps of hold at SS, because the port delays count from the mean arrival of a 600 ps tree
# and the early and late derates on it take no common-path credit.
set hold_cells {*/HB*_ASAP7_75t_*}

# Routing
# Detailed routing starts only if setup at global route is within the floor. On this top the extracted
# layout read 16 to 23 ps better than the global routes, so a small miss there still ends with slack.
set route_adjustment 0.25
set route_slack_floor -15

# Revision cells
# Each bit of the engine revision is held by cells of its own, which repair and recovery leave alone.
set kept_cells {u_config.g_revision*}

# Tile views for the hand-off views
# The typical view is read only where the top's own typical timing view is written.
set block_liberty(TT) build/cdo_tile/views/cdo_tile_TT.lib
set block_gds {build/cdo_tile/final/cdo_tile.gds}
