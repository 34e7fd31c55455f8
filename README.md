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

## Release 1.1

Release 1.1 is commit 7cfc78c. Every figure below comes from one `make signoff`
run of that commit from a fresh clone into an empty build folder, with the
locked files beside it and `THREADS=8` (runs/011, rows 41 to 46 of
[runs/index.rst](runs/index.rst)). The commits after it change only documents,
records, the pending list and, without changing its verdict, the scan shift
check's tracing of a scan path select. Limits are the specification's. Release 1.0 figures are in
brackets.

| target | limit | cdo_tile | cdo_top | source |
|---|---|---|---|---|
| setup at SS (0.63 V, 100 C), clk 1.0 ns, func / shift | slack >= 0 | +16.6 / +94.2 ps (+16.3 / +104.1) | +6.7 / +47.5 ps (+11.2 / +54.5) | sign-off, whole runs (rows 41, 43) |
| hold at FF, every mode | slack >= 0 | +11.8 ps (+10.1) | +17.6 ps (+14.7) | sign-off, whole runs |
| register port (reg_clk 4.0 ns) and scan shift (10 ns) | slack >= 0 | met | met | sign-off, func and shift modes |
| flat timing of the engine, func / shift | slack >= 0 | | setup +12.4 / +64.5 ps SS, hold +12.1 ps FF (+10.3 / +38.6, +10.4) | row 45 |
| site cycles at N = 64 | at most 2,304 | | 2,304 | bench, workload run |
| result latency | at most 14 cycles | | 7 cycles | bench, workload run |
| threshold mix, signed-off database | SLVT <= 32%, RVT >= 35% | 2.7%, 77.8% | 0.1%, 90.1% | threshold check (row 46) |
| threshold mix, first closed database | SLVT <= 32% | 7.5% (RVT 63.1%) | 10.7% (RVT 82.1%) | threshold check |
| TT leakage, first closed / signed off | reported | 13.04 / 6.75 uW | 48.70 / 7.22 uW own, 257.3 / 115.3 uW with the tiles | threshold check |
| hold cells, signed-off database | reported | 48 (1,941) | 2,109 (3,077) | hold cell count (row 46) |
| placed cells / cell area | cell area goal 2,520 / 3,370 um2 | 14,375 / 2,505 um2 (16,150 / 2,645) | 23,736 / 3,332 um2 (24,912 / 3,371) | sign-off goals |
| power on the workload at TT | goal 8.40 / 147.5 mW | 8.38 mW (8.41) | 146.9 mW (147.0) | sign-off power, goals |
| scan shift cycles a pattern | reported | 777 | 4,884 (6,216) | scan shift check |
| static IR drop, VDD / VSS | tile 1.0%, top 2.0% | 0.37% / 0.37% | 0.77% / 0.87% | sign-off ir (bump feed points at the top) |
| die area | at most 3,900 / 84,500 um2 | 3,880.9 um2 | 83,573 um2 | sign-off goals |
| outline | tile 2:1 at 62% start, top 1:2 | 88.182 x 44.010 um, 62.0% at the floorplan, 66.1% routed (69.8%) | 204.444 x 408.780 um (1:1.9995) | floorplan checks, sign-off |
| port-register skew from the mean, clk | 5% of the period | 6.2 ps | 30.4 ps (11.7) | sign-off clocks |
| cells (estimate; locked ceiling) | 26,000 / 12,000 (52,000 / 24,000) | 12,838 synthesized | 15,251 synthesized | sign-off size |
| DRC, LVS, router | no error beyond a stock block's | pass, 0 violations | pass, 0 violations | sign-off drc, lvs, routing |
| layers | tile M1-M6, top M7, M8/M9 supply | signals M2-M6 | signals M2-M7, grid to M9 | sign-off routing |

### What changed from 1.0 and what it gained

- The tile's chains are stitched one clock branch after another. A link
  between two branches of the tile's tree shares only its first 30 to 35 ps,
  so the derates took 15 ps more hold there, and 1,823 of 2,158 such links had
  needed buffers. The tile went from 1,941 hold cells to 48 and from 69.8% to
  66.1% routed utilization (runs/010).
- Hold repair mends only the ends that miss the margin. The router had padded
  ends that already met it (1,323 cells for 77 failing ends at the top's route
  stage).
- The top's lane registers and drain merge are clocked one buffer stage early,
  which took the drain merge's hold cells from 568 to a few.
- The top threads the 64 tile chains and its own flops into 11 chains of 4,884
  flops, so a pattern shifts 4,884 cycles instead of 6,216. Eight tile scan
  inputs pass through scan path selects so that the function-mode netlist
  equals the RTL.
- The flow picks the port budgets' reference register after extraction in
  every stage, and the final layout's port slack is timed in sign-off's timer,
  one corner a session. The router reads output ports 15 to 35 ps worse than
  sign-off on the same wires (tools/README.rst).
- A script counts the hold cells of each routed level by what they fix
  (`make hold-cells-LEVEL`).
- The top's hold margin is 22 ps, because sign-off read the link inputs 7.5 ps
  under the flow once the padding was gone. That margin also buffers scan
  links and drain paths, and costs the top 4.5 ps of setup against release
  1.0 (runs/010). At 15 ps the top had 1,165 hold cells and +18.8 ps setup, but
  +7.6 ps hold.

### Rebuilding release 1.0

Release 1.0 is commit f3d14dc. Clone the repository, check out that commit,
make `build/` a link to an empty folder and run `make signoff THREADS=8`. Its
figures are in runs/009 and in the README of that commit.

## Status

Release 1.1 is signed off. In the release run both levels gave SIGNOFF PASS in
their whole sign-off runs with `--record`, the lock check included, in the
func and shift modes at SS, TT and FF, the top with the tile as a hardened
block. The project's own checks passed on the same layouts but one: the
outline, tile array and pins of both levels, scan shift through every chain (4
in the tile, 12 at the top), four-state reset runs, the threshold mix and TT
leakage of both databases, the hold cell count, and flat timing of the whole
engine with full parasitics passed. The port-register clock check failed at
the top by 0.2 ps: 103 port registers of the vector FIFO arrive up to 30.2 ps
after the mean at SS, against the project's 30 ps bar, while sign-off's port
skew check passed at 30.4 ps against 5% of the period.
[signoff/pending](signoff/pending) lists that miss and nothing else. CI
(`.ci/run`) passed from a clean clone of commit 533cf30, which builds as the
release commit, with an empty HOME in 544 s.

What stays thin or open:

- The vector FIFO's port registers at the top, as above. The likely cause is
  the lane registers' early branches, which load buffers that also feed the
  FIFO's leaves; it was not confirmed.
- Setup at SS is +6.7 ps at the top, on a drain path from a tile into the drain
  merge, which carries hold cells from the 22 ps margin.
- On release 1.0's top the flow's extraction read the clock tree about 17 ps
  shorter at FF than sign-off's, which is the likely reason the link inputs
  need the wider margin. The cause was not found.
- The top's global route overflow after repair rose from 400 to 928 tracks,
  809 of them in the south strip; detailed routing ended with no violation.
- `signoff run --release` was not run on the release 1.1 layouts.
- Repeated code that the duplicates tool lists is of the same shape with other
  content, and two new pairs were left: the DEF writers of two bad cases, and
  the kit and layout reading of the port slack and port clock scripts.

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
| `make signoff` | every level from a clean checkout to GDS, the whole sign-off run of each level, the project's own checks and the hand-off folders (about 100 minutes at `THREADS=8`) |
| `make hold-cells-LEVEL` | counts the hold cells of a level's first closed and final layouts by what they fix |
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
