# Sign-off of the engine's top level, 1.1 GHz grade
include = ["signoff/cdo_top_fast.limits.toml", "signoff/cdo_top_sources.toml"]
design = "designs/cdo_top_fast.json"
patience = 3

# Layout stage judged
# The recovered final layout is signed off. The first closed database (the route stage) is timed with
# -D stage=route and --only slack, for the threshold report.
[vars]
stage = "final"

[files]
synth = "build/cdo_top_fast/synth/synth.v"
def = "build/cdo_top_fast/$stage/cdo_top_fast.def"
gds = "build/cdo_top_fast/final/cdo_top_fast.gds"

[[mode]]
name = "func"
sdc = ["constraints/cdo_top_fast/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cdo_top_fast/shift.sdc"]

# The hardened tile of the same grade
[[macro]]
name = "cdo_tile"
lef = "build/cdo_tile_fast/views/cdo_tile_fast.lef"
gds = "build/cdo_tile_fast/final/cdo_tile_fast.gds"
lib = { slow = "build/cdo_tile_fast/views/cdo_tile_fast_SS.lib", typical = "build/cdo_tile_fast/views/cdo_tile_fast_TT.lib", fast = "build/cdo_tile_fast/views/cdo_tile_fast_FF.lib" }
report = "build/signoff/cdo_tile_fast/report.json"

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
reason = "direction, address and write data are captured with the request and held until the core's acknowledge returns, and the core reads them only after the synchronized request rises; after a register-port reset the next request can be loaded at H4 of reg_clk, and a cut access is settled by then because clk runs at least as fast as reg_clk (specification, Clocks and modes)"

[[crossing]]
scheme = "qualified"
from = ["u_config.core_rdata"]
reason = "read data is loaded only at a perform edge, never while the core is in reset, and held from there until the next access, which needs a new request after the acknowledge has fallen; the register side loads it only after the synchronized acknowledge rises, also in the reg_clk cycles after the core has entered reset"

# Supply feed points
# The grade has the 1.0 GHz grade's die and grid, so the committed feed points must equal those that its own
# floorplan wrote.
[[rebuilt]]
committed = "signoff/cdo_top_sources.toml"
built = "build/cdo_top_fast/floorplan/power_sources.toml"

# The 1.0 GHz grade's outline and pins
# Either grade must fill the same place on the die, so the die, core and every pin shape and its place on the edge
# are those of the 1.0 GHz grade's top.
[frozen]
start = "build/cdo_top/final/cdo_top.def"
keep = ["pins", "pin_order", "outline"]
reason = "the 1.1 GHz engine is a drop-in for the 1.0 GHz engine, in the same outline with the same pins"
