# Erromango-CDO

Erromango-CDO is the coarse-grid Dirac operator engine of a multigrid lattice
QCD accelerator, built in ASAP7 for 1.0 GHz at the SS corner. For each lattice
site it applies the nine-term coarse stencil of dense complex N x N link
matrices (N from 24 to 64) to three right-hand sides at once, with exact
fixed-point products and sums and FP32 results rounded to nearest even. The
engine is 16 hardened `cdo_tile` instances in two columns about a central
spine in `cdo_top`, which holds the lane input registers, the vector broadcast,
the global stall, the result collector and the configuration registers.

<img src="runs/cdo_top_final.png" alt="The routed cdo_top: two columns of eight tiles about the spine" width="200">

## Release 1.0

Release 1.0 is commit f3d14dc. Every figure below comes from one `make signoff`
run of that commit from a fresh clone into an empty build folder, with
`THREADS=8` (runs/009, rows 24 to 29 of [runs/index.rst](runs/index.rst)). The
commits after it change only documents, records and the hand-off manifest's
text. Limits are the specification's.

| target | limit | cdo_tile | cdo_top | source |
|---|---|---|---|---|
| setup at SS (0.63 V, 100 C), clk 1.0 ns, func / shift | slack >= 0 | +16.3 / +104.1 ps | +11.2 / +54.5 ps | sign-off, whole runs (rows 24, 26) |
| hold at FF, every mode | slack >= 0 | +10.1 ps | +14.7 ps | sign-off, whole runs |
| register port (reg_clk 4.0 ns) and scan shift (10 ns) | slack >= 0 | met | met | sign-off, func and shift modes |
| flat timing of the engine, func / shift | slack >= 0 | | setup +10.3 / +38.6 ps SS, hold +10.4 ps FF | row 28 |
| site cycles at N = 64 | at most 2,304 | | 2,304 | bench, workload run |
| result latency | at most 14 cycles | | 7 cycles | bench, workload run |
| threshold mix, signed-off database | SLVT <= 32%, RVT >= 35% | 2.5%, 82.2% | 0.2%, 89.8% | threshold check (row 29) |
| threshold mix, first closed database | SLVT <= 32% | 8.3% (RVT 65.0%) | 5.8% (RVT 83.6%) | threshold check |
| TT leakage, first closed / signed off | reported | 15.3 / 6.7 uW | 25.3 / 7.1 uW own, 269.7 / 115.1 uW with the tiles | threshold check |
| static IR drop, VDD / VSS | tile 1.0%, top 2.0% | 0.40% / 0.38% | 0.67% / 0.96% | sign-off ir (bump feed points at the top) |
| die area | at most 3,900 / 84,500 um2 | 3,880.9 um2 | 83,573 um2 | sign-off goals |
| outline | tile 2:1 at 62% start, top 1:2 | 88.182 x 44.010 um, 62.0% at the floorplan, 69.8% routed | 204.444 x 408.780 um (1:1.9995), channels 1.878 um | floorplan checks, sign-off |
| port-register skew from the mean, clk | 5% of the period | 3.6 ps | 11.7 ps | sign-off clocks |
| cells (estimate; locked ceiling) | 26,000 / 12,000 (52,000 / 24,000) | 12,838 synthesized, 16,150 placed | 15,246 synthesized, 24,912 placed | sign-off size |
| power on the workload at TT | reported | 8.41 mW | 147.0 mW | sign-off power |
| DRC, LVS, router | no error beyond a stock block's | pass, 0 violations | pass, 0 violations | sign-off drc, lvs, routing |
| layers | tile M1-M6, top M7, M8/M9 supply | signals M2-M6 | signals M2-M7, grid to M9 | sign-off routing |

## Status

Release 1.0 is signed off. In the release run both levels gave SIGNOFF PASS in
their whole sign-off runs, in the func and shift modes at SS, TT and FF, the top
with the tile as a hardened block, and `signoff run --release` then gave
SIGNOFF PASS on each level (27 and 30 checks passed). The project's own checks
passed on the same layouts: the outline, tile array and pins of both levels
(the top at 1:2 within 0.5%), scan shift through every chain (4 in the tile, 12
at the top), four-state reset runs, the threshold mix and TT leakage of both
databases, clock arrival at the port registers, and flat timing of the whole
engine with full parasitics. [signoff/pending](signoff/pending) lists no open
item. CI (`.ci/run`) passed on the same commit from a clean clone with an empty
HOME.

What was closed in this release:

- The top is a 1:2 rectangle within its area goal. Its spine came down from
  34.1 um to 25.9 um once the north units were held in the north strip with
  their logic and synthesis kept the drain merge's row chain (runs/007).
- Each level has a first closed database (the route stage) and a signed-off,
  threshold-recovered one; doc/threshold.rst reports both (runs/008).
- The bump feed points are written by the grid script, committed with it, and
  checked by sign-off against the ones the last floorplan wrote.
- Flat timing annotates every driver, and fails on a driver on a timed path
  without parasitics.

What stays thin or unmeasured:

- Setup at SS is +11.2 ps at the top and +16.3 ps in the tile; flat timing
  reads +10.3 ps, on a vector input. Hold at FF is +10.1 ps in the tile.
- The tile keeps its port paths out of the recovery, so its views match the
  paths the top was closed against; 396 SLVT cells stay in the tile.
- The lock check was not applicable in the clean clone, which has no locked
  files beside it; `signoff lock` in the working checkout passed.
- Repeated code that the duplicates tool still lists is of the same shape with
  other content (the bench's sweep headers, parameter blocks, the RTL's
  repeated register groups) and was left as it is.

The RTL is frozen at commit bb19ddd. An RTL change needs a reason from a
report, a review finding or a failing test, written in its commit message and
in runs/.

## What you need

- The machine's sign-off command, `signoff`, which judges every level. Only
  its SIGNOFF PASS counts as signed off.
- Synthesis, the router, the simulator and the equivalence checker: their
  versions, command lines and the step each one runs are in
  [tools/README.rst](tools/README.rst).
- OpenROAD and OpenSTA (floorplan script, pictures, flat timing, leakage),
  KLayout (GDS), Verilator (the bench, under the sign-off command), Python 3
  with NumPy and pytest, and the ASAP7 platform of OpenROAD-flow-scripts in
  `$FLOW_HOME/platforms/asap7`.

Make `build/` a link to a folder outside the checkout (for example under
/var/cache) before you build; everything the Makefile makes goes there.

## Building and testing

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, bench, coverage and mutants of cdo_top, the tile's flow through placement with its checks and equivalence proof, the tile's scan shift and four-state runs, the top's floorplan with its feed points, and the early sign-off of both levels |
| `make cdo_tile-final tile-handoff` | the tile from RTL to GDS through threshold recovery, and its hand-off views |
| `make cdo_top-final top-handoff` | the top from RTL to GDS on the routed tile's views, and its hand-off views |
| `make LEVEL-route` | a level's first closed database, before threshold recovery |
| `make handoff` | the hand-off folder of each level in build/handoff, with a manifest |
| `make signoff` | every level from a clean checkout to GDS, the whole sign-off run of each level, the project's own checks and the hand-off folders (about two hours at `THREADS=8`) |
| `make power-sources` | copies the bump feed points that the top's floorplan wrote into signoff/ |
| `python3 model/gen_cases.py` | regenerates the test cases in tests/cases from the reference model |

A stage reruns only when the content of its inputs, or the thread count,
changes. Runs repeat exactly at a fixed thread count.

## Repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file; `cdo_pkg.sv` holds RHS_LANES |
| tb/ | the self-checking top-level testbench |
| model/ | the bit-exact reference model and the case generator |
| tests/ | generated cases (tests/cases), netlist simulation benches |
| constraints/ | SDC of each level by mode (func, shift) |
| flow/ | floorplan scripts, stage scripts and settings of each level |
| scripts/ | the project's own checks, the hand-off folder and the CI and sign-off steps |
| signoff/ | sign-off configurations, the locked limits, the feed points and the pending list |
| doc/ | specification, interface, integration notes, threshold and leakage report, review table |
| runs/ | the table of runs, run records, report excerpts and pictures |
| tools/ | everything that names a team tool |
