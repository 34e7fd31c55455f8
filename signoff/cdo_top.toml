# Sign-off of the engine's top level
include = ["signoff/cdo_top.limits.toml", "signoff/cdo_top_sources.toml"]
design = "design.json"
patience = 3

# Layout stage judged
# The recovered final layout is signed off. The first closed database (the route stage) is timed with
# -D stage=route and --only slack, for the threshold report.
[vars]
stage = "final"

[files]
synth = "build/cdo_top/synth/synth.v"
def = "build/cdo_top/$stage/cdo_top.def"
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
# The feed points are written by the power grid script and follow the die. The committed copy is included
# above and must equal the one that the last floorplan wrote.
[[rebuilt]]
committed = "signoff/cdo_top_sources.toml"
built = "build/cdo_top/floorplan/power_sources.toml"

# Release 1.2 goals: release 1.1's figures plus the spare cells and the revision field
# Release 1.1 had 3,226.7 um2 of the top's own cells and 146.5 mW on the workload with the tiles. The 48 spare
# groups add 60.9 um2 (1.268 um2 a group), and the revision cells, the 16 read registers of bits 31:24 and
# their read logic 9.0 um2. On the trial build of release 1.2 the logic that the spares displaced took 66.8 um2
# more of setup repair buffers and 13.6 um2 more of hold cells, so the goal is their sum, 3,377 um2. The spares only leak
# (0.04 uW) and the read registers add about 0.03 mW of clock and data power, so power stays at 146.6 mW.
# Release 1.5 keeps both goals. Its new layout of the patched RTL adds release 1.3's idle term and the register
# port mend, one flop and a few gates, under 1 um2 and 0.01 mW. The release run read 3,333.8 um2 and 145.84 mW.
[[goal]]
figure = "cell_area_um2"
max = 3377

[[goal]]
figure = "power_mw"
max = 146.6
