# Sign-off of the hardened tile, 1.1 GHz grade
include = "signoff/cdo_tile_fast.limits.toml"
design = "designs/cdo_tile_fast.json"

# Layout stage judged
# The recovered final layout is signed off. The first closed database (the route stage) is timed with
# -D stage=route and --only slack, for the threshold report.
[vars]
stage = "final"

[files]
synth = "build/cdo_tile_fast/synth/synth.v"
def = "build/cdo_tile_fast/$stage/cdo_tile_fast.def"
gds = "build/cdo_tile_fast/final/cdo_tile_fast.gds"

[[mode]]
name = "func"
sdc = ["constraints/cdo_tile_fast/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cdo_tile_fast/shift.sdc"]

# Tile boundary budgets
# Every tile port is registered next to its pin and takes at most 250 ps of a cycle; the top's spine
# wires and drain merge get the rest. The 50 ps minimum input delay is the boundary's hold budget.
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.05, 0.659]
output_ns = [0.0, 0.659]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.05, 9.75]
output_ns = [0.0, 9.75]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Scan is inserted in layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and the chains are stitched after global placement"

# The 1.0 GHz grade's outline and pins
# Either grade must fill the same slot in a top, so the die, core and every pin shape and its place on the edge
# are those of the rebuilt release 1.2 tile.
[frozen]
start = "build/cdo_tile/final/cdo_tile.def"
keep = ["pins", "pin_order", "outline"]
reason = "the 1.1 GHz tile is a drop-in for the 1.0 GHz tile, in the same outline with the same pins"
