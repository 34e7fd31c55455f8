# Sign-off of the hardened tile
include = "signoff/cdo_tile.limits.toml"
design = "designs/cdo_tile.json"

# Layout stage judged
# The recovered final layout is signed off. The first closed database (the route stage) is timed with
# -D stage=route and --only slack, for the threshold report.
[vars]
stage = "final"

[files]
synth = "build/cdo_tile/synth/synth.v"
def = "build/cdo_tile/$stage/cdo_tile.def"
gds = "build/cdo_tile/final/cdo_tile.gds"

[[mode]]
name = "func"
sdc = ["constraints/cdo_tile/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cdo_tile/shift.sdc"]

# Tile boundary budgets
# Every tile port is registered next to its pin and takes at most 300 ps of a cycle; the top's spine
# wires get the rest. The 50 ps minimum input delay is the boundary's hold budget.
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.05, 0.70]
output_ns = [0.0, 0.70]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.05, 9.70]
output_ns = [0.0, 9.70]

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

# Release 1.2 goals: release 1.1's figures plus the spare cells
# Release 1.1 had 2,505.2 um2 of cells and 8.37 mW on the workload. The 26 spare groups add 33.0 um2
# (1.268 um2 a group) and 0.02 uW of leakage, and nothing switches in them. The revision field is in the top.
[[goal]]
figure = "cell_area_um2"
max = 2539

[[goal]]
figure = "power_mw"
max = 8.38
