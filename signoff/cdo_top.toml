# Sign-off of the engine's top level
include = "signoff/cdo_top.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/cdo_top/synth/synth.v"
def = "build/cdo_top/final/cdo_top.def"
gds = "build/cdo_top/final/cdo_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/cdo_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cdo_top/shift.sdc"]

# The hardened tile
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
reason = "the top's own flops are swapped for scan flops and chained after placement; the tiles' chains are stitched in the tile's layout"

# Clock gates keep their own cell
[[mutants.keep]]
module = "cdo_clock_gate"
reason = "the wrapper is the kit's integrated clock gate cell; a gated clock flattened into plain logic races the data in a zero-delay simulation"
