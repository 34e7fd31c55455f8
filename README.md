# Erromango-CDO

Erromango-CDO is the coarse-grid Dirac operator engine of a multigrid lattice
QCD accelerator, built in ASAP7 for 1.0 GHz at the SS corner. For each lattice
site it applies the nine-term coarse stencil of dense complex N x N link
matrices (N from 24 to 64) to three right-hand sides at once, with exact
fixed-point products and sums and FP32 results rounded to nearest even. The
engine is 16 hardened `cdo_tile` instances in two columns about a central
spine in `cdo_top`, which holds the lane input registers, the vector broadcast,
the global stall, the result collector and the configuration registers.

<img src="runs/cdo_top_final.png" alt="The routed cdo_top: two columns of eight tiles about the spine" width="240">

## Targets and results

Figures come from the runs in [runs/index.rst](runs/index.rst), on the layouts
of commit 9a0491a (RTL frozen at bb19ddd). Limits are the specification's.

| target | limit | cdo_tile | cdo_top | source |
|---|---|---|---|---|
| setup at SS (0.63 V, 100 C), clk 1.0 ns | slack >= 0 | +45.1 ps | +23.4 ps | sign-off, whole run |
| hold at FF | slack >= 0 | +6.7 ps | +5.1 ps | sign-off, whole run |
| register port (reg_clk 4.0 ns) and scan shift (10 ns) | slack >= 0 | met | met | sign-off, func and shift modes |
| flat timing of the engine, func | slack >= 0 | | setup +30.8 ps SS, hold +1.0 ps FF | runs/006 |
| site cycles at N = 64 | at most 2,304 | | 2,304 | bench, workload run |
| result latency | at most 14 cycles | | 7 cycles | bench, workload run |
| threshold mix | SLVT <= 32%, RVT >= 35% | 8.3%, 65.0% | 4.2%, 91.0% | runs/006 |
| TT leakage | reported | 15.3 uW | 12.0 uW own, 256.4 uW with the tiles | runs/006 |
| static IR drop | tile 1.0%, top 2.0% | 0.41% | VDD 0.98%, VSS 1.67% | sign-off ir (bump sources at the top) |
| starting utilization, tile | 62%, 2:1 | 62.0% at the floorplan (69.4% routed), 2.004:1 | | check_floorplan.py, runs/003 |
| outline and channels, top | 1:2, channels <= 10 um | | 212.7 x 397.2 um (1:1.87), 1.88 um | runs/006 |
| port-register skew | 5% of the period or 30 ps from the mean | 3.8 ps | 11.0 ps | sign-off clocks |
| cells (estimate; locked ceiling) | 26,000 / 12,000 (52,000 / 24,000) | 12,838 synthesized, 15,952 placed | 14,427 synthesized, 22,485 placed | runs/001, sign-off size |
| DRC, LVS | no error beyond a stock block's | pass | pass | sign-off drc, lvs |
| layers | tile M1-M6, top M7, M8/M9 supply | signals M2-M6 | signals M2-M7, grid to M9 | sign-off routing |

## Status

Both levels are full size, routed to GDS and signed off: the whole sign-off
run gave SIGNOFF PASS for cdo_tile (run 10 of the table) and for cdo_top
(run 15, with the tile as a hardened block), in the func and shift modes at
SS, TT and FF, and the project's own checks pass (runs/006): scan shift
through every chain (4 in the tile, 12 at the top), four-state reset runs, the threshold
mix and TT leakage, the top's outline and channels, port-register clocks and
flat timing of the whole engine. [signoff/pending](signoff/pending) lists no
open item.

The RTL is frozen at commit bb19ddd. From there on an RTL change needs a
reason from a report, a review finding or a failing test, written in its
commit message and in runs/.

What stays thin or unmeasured:

- Hold margins at FF are small: +6.7 ps in the tile and +5.1 ps at the top
  (sign-off), +1.0 ps on a vector input in flat timing, where the port
  budgets count from the mean arrival over the tiles' registers too.
- Flat timing left 85 drivers without parasitics (runs/006).
- Both levels met the threshold mix on their first closed databases, so no
  threshold recovery was run; the first closed and the signed-off databases
  are the same.
- The bump feed points are copied into signoff/cdo_top.toml from the power
  grid script's output by hand, and must be copied again when the die
  changes. The result FIFO and converters settle in the spine rather than the
  north strip, which the floorplan allows.
- The tile is about half the 26,000-cell estimate even at three right-hand
  sides (runs/001), and the top is 14,427 cells against 12,000.

## What you need

- The machine's sign-off command, `signoff`, which judges every level. Only
  its SIGNOFF PASS counts as signed off.
- Synthesis, the router, the simulator and the equivalence checker: their
  versions, command lines and the step each one runs are in
  [tools/README.rst](tools/README.rst).
- OpenROAD and OpenSTA (pictures, flat timing, leakage), KLayout (GDS), Verilator
  (the bench, under the sign-off command), Python 3 with NumPy and pytest, and
  the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`.

Make `build/` a link to a folder outside the checkout (for example under
/var/cache) before you build; everything the Makefile makes goes there.

## Building and testing

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, bench and mutants of cdo_top, the tile's flow through placement with its checks and equivalence proof, the tile's scan shift and four-state runs, and the early sign-off of both levels |
| `make cdo_tile-final tile-handoff` | the tile from RTL to GDS and its hand-off views |
| `make cdo_top-final` | the top from RTL to GDS, on the routed tile's views |
| `make signoff` | every level from a clean checkout to GDS, the whole sign-off run of each level, and the project's own scripts |
| `python3 model/gen_cases.py` | regenerates the test cases in tests/cases from the reference model |

A stage reruns only when the content of its inputs changes.

## Repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file; `cdo_pkg.sv` holds RHS_LANES |
| tb/ | the self-checking top-level testbench |
| model/ | the bit-exact reference model and the case generator |
| tests/ | generated cases (tests/cases), netlist simulation benches |
| constraints/ | SDC of each level by mode (func, shift) |
| flow/ | floorplan scripts, stage scripts and settings of each level |
| scripts/ | the project's own checks and CI steps |
| signoff/ | sign-off configurations, the locked limits and the pending list |
| doc/ | specification, interface, integration notes and the review table |
| runs/ | the table of runs, run records, report excerpts and pictures |
| tools/ | everything that names a team tool |
