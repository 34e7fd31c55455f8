# Sign-off of the top's metal-only change (release 1.3)
# Release 1.3's configuration. The current build does not make the files that it reads; it runs at commit c9776a7.
include = ["signoff/cdo_top.limits.toml", "signoff/cdo_top_sources.toml"]
design = "designs/cdo_top_eco.json"
patience = 3

# The patched RTL's netlist and the changed layout
[files]
synth = "build/eco/synth/synth.v"
def = "build/eco/cdo_top/final/cdo_top.def"
gds = "build/eco/cdo_top/final/cdo_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/cdo_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cdo_top/shift.sdc"]

# The hardened tile, as release 1.2 signed it off
[[macro]]
name = "cdo_tile"
lef = "build/cdo_tile/views/cdo_tile.lef"
gds = "build/cdo_tile/final/cdo_tile.gds"
lib = { slow = "build/cdo_tile/views/cdo_tile_SS.lib", typical = "build/cdo_tile/views/cdo_tile_TT.lib", fast = "build/cdo_tile/views/cdo_tile_FF.lib" }

# Scan is inserted in layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own flops are swapped for scan flops and chained after placement, and the tile chains are threaded into those chains there; a tile's own chains are stitched in the tile's layout, and scan path selects give each tile its RTL inputs while scan_en is 0"

# Clock gates keep their own cell
[[mutants.keep]]
module = "cdo_clock_gate"
reason = "the wrapper is the kit's integrated clock gate cell; a gated clock flattened into plain logic races the data in a zero-delay simulation"

# Clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.first_stage", "u_core_reset_reg.first_stage", "u_result_reset.first_stage"]
reason = "the core reset pin, asynchronous, enters three-flop chains in the clk domain (core and result port) and in the reg_clk domain"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_reg_reset.first_stage"]
reason = "the register-port reset pin, asynchronous, enters a three-flop chain in the reg_clk domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request_q", "u_config.ack_q"]
reason = "the four-phase request from the reg_clk side and the core's acknowledge back, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.held_write", "u_reg_port.held_addr", "u_reg_port.held_wdata"]
reason = "direction, address and write data are captured with the request and held until the core's acknowledge returns; the core reads them only after the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_config.core_rdata"]
reason = "read data is held by the core from its acknowledge until the request falls; the register side loads it only after the synchronized acknowledge rises"

# Supply feed points, as for release 1.2
[[rebuilt]]
committed = "signoff/cdo_top_sources.toml"
built = "build/cdo_top/floorplan/power_sources.toml"

# Release 1.2's final layout, which the change may alter only in V1 and above
# M1 is the cells' pin layer. Its wires, vias and fill must stay, so that every mask up to M1 is reused.
# The check counts every VIA12 as an M1 change, and a new connection to a cell pin needs one, so the nets that the
# change connects are excepted by name. Each VIA12 pad lies inside the M1 pin that it lands on:
# scripts/compare_gds_layers.py finds the merged M1 of both GDS files equal.
[frozen]
start = "build/cdo_top/final/cdo_top.def"
keep = ["base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M1"]
except = ["_04017_", "_04018_", "_04099_", "_09265_", "_09266_", "eco_0_*", "spare_10_low", "spare_14_low",
    "spare_43_low", "spare_44_low"]
reason = "the VIA12 landings of 15 of the 18 nets that the change connects, on the pins of the used spares, the revision cell and the cells whose nets the patch reads; the M1 mask stays"

# Release 1.3 goals
# A metal-only change adds, removes, moves and resizes no cell.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The change connects 18 nets: the revision bit's two ties, the outputs of the three patch gates and of the three
# buffers, the four signals that they read, the patched pin's former net and the five tie nets that the used
# spares' inputs left. The router moves no other net, because each one is held while the change is routed.
[[goal]]
figure = "nets_rerouted"
max = 18

# Cell area and power follow release 1.2's signed-off figures, 3,368.111 um2 (recorded as 3,368.11) and 145.808 mW.
# The spares were placed and counted in release 1.2, so the area stays. The six used spares and about 0.4 mm of new
# wire switch with the vector count and the read data, under 0.01 mW on the workload; the goal allows 0.04 mW.
[[goal]]
figure = "cell_area_um2"
max = 3368.12

[[goal]]
figure = "power_mw"
max = 145.85
