# Top flow settings, 1.1 GHz grade

# Base settings
# The grade is the 1.0 GHz top at a shorter clock, with the same outline, tile slots, spine, strips and pins.
source flow/cdo_top/settings.tcl
set design cdo_top

# Constraints
set sdc_file constraints/cdo_top_fast/func.sdc

# Tile views
set block_lefs {build/cdo_tile_fast/views/cdo_tile_fast.lef}
foreach corner {SS TT FF} {
    set block_liberty($corner) build/cdo_tile_fast/views/cdo_tile_fast_$corner.lib
}
set block_gds {build/cdo_tile_fast/final/cdo_tile_fast.gds}

# Floorplan
# The 1.0 GHz grade's floorplan script places the same die, tiles, strips and pins.
set floorplan_tcl build/cdo_top/floorplan/floorplan.tcl

# Hold the vector FIFO in the south strip, by the vec pins
# Left free at 0.909 ns, ready_q and the count bits followed their loads in the sequencer to the north strip,
# and vec_valid reached ready_q through 280 um of repeaters, 48.5 ps late at the tree. The grade takes the
# 1.0 GHz grade's die, so only its held cells change, and the strip keeps the size that the 1.0 GHz top gave it.
lappend held_units u_vector_fifo south

# Clock tree and repair
# At 0.909 ns a top repaired to the 1.0 GHz grade's 20 ps margin read 25 ps worse on extracted wires than on its
# global routes, and its routed database missed setup by 15 ps on the vector inputs. A margin of 45 ps held setup,
# but then hold repair could no longer delay res_ready into the result FIFO within it, and the routed database
# missed hold at FF by 1.5 ps. The margin of 30 ps covers the shift and leaves hold repair that room.
set setup_margin 30
# With the re-stitched tile, one link input (link_data[46]) read 15.4 ps less hold at FF on the extracted routed
# wires than at global route, through the south strip, and the routed database missed hold by 2.0 ps. The
# 1.0 GHz top lost at most 6 ps there. The hold margin of 22 ps covers the larger loss.
set hold_margin 22
# Recovery repairs hold on the extracted wires, where that loss is already counted, so it aims at the 1.0 GHz
# top's 16 ps. Aiming at 23 ps there took 570 hold buffers, whose wires cost 23 ps of setup at SS.
set recovery_hold_headroom -6.0

# Port register clocks
# On the routed 0.909 ns top, the clock of one south-strip leaf (u_sequencer.ready_q, the vector FIFO's ready and
# count, two core reset stages) came 25 ps later against the mean than the tree's estimate, and ended 36.9 ps
# after it at SS, over the port clock check's 30 ps. Its estimate had been +11.5 ps. The tree therefore sizes up
# the leaf buffers of port registers more than 5 ps after the mean, and keeps 22 ps on the early side, where the
# lane and drain merge branches stand.
set port_clock_late_bound 5.0
# The tree's estimate can still miss a leaf. Recovery moves the leaf buffer of any port register more than 20 ps
# after the mean on the extracted wires one flavour down, which keeps its wires, so that the check's 30 ps holds.
# With the re-stitched tile, u_core_reset.third_stage had ended 43.9 ps after the mean without it.
set port_clock_swap_bound 20.0

