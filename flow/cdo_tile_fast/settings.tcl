# Tile flow settings, 1.1 GHz grade

# Base settings
# The grade is the 1.0 GHz tile at a shorter clock, with the same outline, pins, grid, scan and spares.
source flow/cdo_tile/settings.tcl
set design cdo_tile

# Constraints
set sdc_file constraints/cdo_tile_fast/func.sdc

# Floorplan
# The 1.0 GHz grade's floorplan script, which floorplan.py sized from its own netlist, places the same die,
# rows, tracks and pins, so that either grade fills the same slot.
set floorplan_tcl build/cdo_tile/floorplan/floorplan.tcl

# Scan
# Stitch the chains again on the built clock tree, leaf by leaf. Placement stitches them before the leaves
# exist, and at this clock its links across leaves took 58 of the tile's 70 hold cells.
set scan_restitch_after_tree 1
