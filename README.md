# Erromango-CDO

Erromango-CDO is the coarse-grid Dirac operator engine of a multigrid lattice
QCD accelerator, built in ASAP7 in two speed grades, 1.0 GHz and 1.1 GHz at
the SS corner. For each lattice
site it applies the nine-term coarse stencil of dense complex N x N link
matrices (N from 24 to 64) to three right-hand sides at once, with exact
fixed-point products and sums and FP32 results rounded to nearest even. The
engine is 16 hardened `cdo_tile` instances in two columns about a central
spine in `cdo_top`, which holds the lane input registers, the vector broadcast,
the global stall, the result collector and the configuration registers.

<img src="runs/cdo_top_final.png" alt="The routed cdo_top: two columns of eight tiles about the spine" width="200">
<img src="runs/cdo_top_fast_final.png" alt="The routed cdo_top_fast, the 1.1 GHz grade in the same outline" width="200">

## Release 1.5

Release 1.5 is commit fbdbe7b. It mends two faults of the top's register port
that show when a core reset meets a register handshake, in both grades, and
lays out both grades' tops again from the patched RTL. CTRL bits 31:24 read
0x14 in both grades. The tiles do not change: `cdo_tile` is release 1.2's and
`cdo_tile_fast` release 1.4's, with their DEF digests. Every figure below comes
from one `make signoff` run of that commit from a fresh clone into an empty
build folder, with the locked files beside it and `THREADS=8` (runs/017, rows
151 to 172 of [runs/index.rst](runs/index.rst)). The run rebuilt both tiles
with their digests and built both tops, and gave SIGNOFF PASS with `--record`
on `cdo_tile`, `cdo_top`, `cdo_tile_fast` and `cdo_top_fast`, the lock check
included. Every own check of the project passed on all four levels, flat timing
of both engines too (`signoff: 22 passed, 0 failed`, in 248 minutes beside the
`--release` runs). `signoff run --release` then passed on all four.

The faults and the mend (specification, Changes after release 1.2):

- A read performed before a core reset could return the reset words, because
  the core reloaded its read data at every clk edge of the reset while the
  reg_clk side could still answer. The core now performs no access in reset,
  so an answer given after the core has entered reset carries the word of the
  perform edge.
- A request raised after a core reset had forced reg_ack low was acknowledged
  and never performed, because the port took it for the previous request held
  across the reset. The port now records that reg_req was sampled low after its
  answer, releases the answer once the core's acknowledge has fallen, and then
  loads the new request.
- The mend is `eco/reg_port_rtl.patch`, applied after release 1.3's patches.
  `eco/reg_port_tb.patch` adds the runs `reset_read` and `reset_write` to the
  bench, which sweep rst_n across reads of every register and across writes
  with a host that raises its next write as soon as reg_ack falls, at clk 0.909
  and 1.0 ns against reg_clk 4.0 and 4.4 ns. Both fail without the mend, on the
  faults themselves, and pass with it (runs/017). The configured bench runs
  both as one run, `reset_access`, because sign-off allows twelve runs.

What else changed:

- The mend adds a register on reg_clk, which release 1.3's metal-only flow
  cannot build, so both tops are new layouts from the patched RTL, in release
  1.2's die, outline, pins and feed points. Every mask of both tops changes,
  and no mask of either tile. The metal-only flow (flow/eco,
  `eco/release_1_2.sha256`, `signoff/cdo_top_eco.toml`,
  `designs/cdo_top_eco.json`, `scripts/compare_gds_layers.py` and
  `tests/cases/gds_layers`) stays in the tree, outside the build and CI, and
  runs at commit c9776a7.
- The 1.1 GHz top holds the vector FIFO in the south strip, by the vec pins.
  Left free, its ready and count registers followed the sequencer north and
  vec_valid missed ready_q by 20.6 ps at global route (runs/017).
- The documents state that clk must run at least as fast as reg_clk
  (specification, Clocks and modes), and close four gaps of the interface and
  flow-control text.
- The lock now holds the limits of the two-lane derivative, which are copied
  into signoff/. No configuration uses them yet.

| figure | limit or goal | cdo_top 1.5 (1.0 GHz) | cdo_top 1.4 (cdo_top_eco) | cdo_top_fast 1.5 (1.1 GHz) | cdo_top_fast 1.4 | source |
|---|---|---|---|---|---|---|
| clk period in func | | 1.0 ns | 1.0 ns | 0.909 ns | 0.909 ns | limits |
| setup at SS | slack >= 0 | +20.6 ps | +22.8 ps | +22.6 ps | +21.7 ps | sign-off, whole runs |
| hold at FF | slack >= 0 | +15.1 ps | +16.0 ps | +3.2 ps | +16.4 ps | sign-off, whole runs |
| first closed database, setup SS / hold FF | slack >= 0 | +51.2 / +2.3 ps | +61.0 / +9.3 ps | +22.6 / +0.5 ps | +21.7 / +8.2 ps | sign-off `--only slack` on the route stage |
| flat timing, func setup SS / hold FF | slack >= 0 | +11.4 / +12.2 ps | +12.2 / +12.2 ps | +1.5 / +10.1 ps | +11.5 / +12.1 ps | flat timing |
| synthesized / placed cells | reported | 15,327 / 23,659 | 15,317 / 23,508 | 15,765 / 25,049 | 15,731 / 24,766 | sign-off size, threshold check |
| cell area | goal 3,377 um2 (1.0 GHz) | 3,333.8 um2 | 3,368.1 um2 | 3,443.7 um2 | 3,376.6 um2 | sign-off placement, goals |
| RVT / LVT / SLVT, signed off | SLVT <= 32%, RVT >= 35% | 89.6 / 10.2 / 0.3% | 91.4 / 8.6 / 0.1% | 87.3 / 11.3 / 1.4% | 86.6 / 12.7 / 0.7% | threshold check |
| TT leakage with the tiles, first closed / signed off | reported | 256.22 / 108.05 uW | 254.41 / 106.81 uW | 359.08 / 153.48 uW | 334.30 / 149.11 uW | threshold check |
| power on the workload at TT | goal 146.6 mW (1.0 GHz) | 145.84 mW | 145.81 mW | 165.10 mW | 164.91 mW | sign-off power |
| static IR drop, VDD / VSS | 2.0% | 0.64 / 0.82% | 0.64 / 0.71% | 1.24 / 1.07% | 0.76 / 1.13% | sign-off ir |
| hold cells, final | reported | 1,617 | 1,096 | 2,090 | 2,242 | hold cell count |
| spare cells | about 2% of placed cells | 528 in 48 groups | 528, 6 in use | 550 in 50 groups | 550 in 50 groups | spare-cell check |
| shift cycles a pattern | reported | 4,885 | 4,885 | 4,885 | 4,885 | scan shift check |
| port registers from the mean, clk, SS | project bound 30 ps | 28.2 ps | 21.2 ps | 26.5 ps | 23.9 ps | port-register clock check |

The tiles' figures are those of the release 1.4 table below: their layouts
and sign-off figures did not change. The 1.0 GHz top's cell area fell by
34 um2 and its hold cells rose by 521, most of them on port inputs (1,297).
The 1.1 GHz top's hold at FF is thin (see Status).

### Rebuilding releases 1.4 to 1.0

Release 1.4 is commit 67d935a, 1.3 commit a1ee1de, 1.2 commit 800ecfb, 1.1
commit 1ed9b2a and 1.0 commit f3d14dc. Clone the repository, check out the
commit, make `build/` a link to an empty folder and run
`make signoff THREADS=8`. The runs of releases 1.3 and 1.4 rebuild release
1.2's layouts and stop the metal-only change unless the rebuilt DEFs have the
digests in `eco/release_1_2.sha256`. The figures of each release are in
runs/016, runs/015, runs/014, runs/012 and runs/009 and in the README of each
commit.

## Release 1.4

Release 1.4 is commit 67d935a. It adds the 1.1 GHz grade of the engine:
`cdo_tile_fast` and `cdo_top_fast`, the same modules with release 1.3's
function, closed at a 0.909 ns core clock in the 1.0 GHz grade's outlines and
pins, so that either grade fills the same place on the die. The 1.0 GHz grade
stays release 1.3 and is rebuilt beside it. Every figure below comes from one
`make signoff` run of that commit from a fresh clone into an empty build
folder, with the locked files beside it and `THREADS=8` (runs/016, rows 136 to 150 of
[runs/index.rst](runs/index.rst)). The run rebuilt release 1.2's layouts with
their digests, applied release 1.3's change, built the 1.1 GHz grade, and gave
SIGNOFF PASS with `--record` on `cdo_tile`, `cdo_top`, `cdo_top_eco`,
`cdo_tile_fast` and `cdo_top_fast`, the lock check included. Every own check
of the project passed on all five levels, flat timing of both engines too
(`signoff: 26 passed, 0 failed`, in 111 minutes). `signoff run --release` then passed on all five.
The commits after it change documents and records, and one (62a6643) makes the check scripts, the two
stitches and the status-2 case runs share their code. Rerun on the same layouts, it gave the same placed,
tree and final DEFs and the same output of every case set and level check (runs/016).

What the 1.1 GHz grade is:

- The same RTL: the tile's own sources and the top's patched copies of
  release 1.3, with the patched bench. The revision reads 0x13 in both
  grades, and a system tells the grades apart by the part.
- Its own settings (`flow/cdo_tile_fast`, `flow/cdo_top_fast`), which source
  the 1.0 GHz grade's, and its own constraints, which differ only in the
  period and what follows from it: clk at 0.909 ns, the tile's port share of
  250 ps (the top gets 659 ps), the top's scan chain ends at 454.5 ps and the
  one-cycle bounds at 909 ps. The port budgets of the top stay in nanoseconds.
- The 1.0 GHz grade's floorplan scripts, so the die, rows, tiles, strips and
  pins are the same. Sign-off's frozen check proves it on both levels against
  the rebuilt 1.0 GHz final DEFs.
- The same stage scripts and make rules. The tile's chains are stitched again
  on the clock tree, leaf by leaf. The top moves the leaf buffers of late port
  registers one flavour down after routing, and repairs hold to 22 ps at the
  tree and route.

| figure | limit or goal | cdo_tile (1.0 GHz) | cdo_tile_fast (1.1 GHz) | cdo_top_eco (1.0 GHz) | cdo_top_fast (1.1 GHz) | source |
|---|---|---|---|---|---|---|
| clk period in func | | 1.0 ns | 0.909 ns | 1.0 ns | 0.909 ns | limits |
| setup at SS, func / shift | slack >= 0 | +12.2 / +97.4 ps | +11.5 / +71.0 ps | +22.8 / +37.6 ps | +21.7 / +37.0 ps | sign-off, whole runs |
| hold at FF | slack >= 0 | +12.2 ps | +12.1 ps | +16.0 ps | +16.4 ps | sign-off, whole runs |
| first closed database, setup SS / hold FF | slack >= 0 | +44.5 / +10.8 ps | +40.5 / +11.2 ps | +61.0 / +9.3 ps | +21.7 / +8.2 ps | sign-off `--only slack` on the route stage |
| flat timing, func setup SS / hold FF | slack >= 0 | | | +12.2 / +12.2 ps | +11.5 / +12.1 ps | flat timing |
| flat timing, shift setup SS / hold FF | slack >= 0 | | | +37.6 / +12.2 ps | +37.0 / +12.1 ps | flat timing |
| synthesized / placed cells | reported | 12,838 / 14,629 | 13,288 / 15,275 | 15,317 / 23,508 | 15,731 / 24,766 | sign-off size, threshold check |
| cell area / die area | tile 3,900, top 84,500 um2 | 2,535.9 / 3,880.9 um2 | 2,594.6 / 3,880.9 um2 | 3,368.1 / 83,572.6 um2 | 3,376.6 / 83,572.6 um2 | sign-off placement, goals |
| RVT / LVT / SLVT, first closed | SLVT <= 32% | 63.9 / 28.7 / 7.3% | 53.3 / 35.7 / 11.1% | 80.1 / 9.3 / 10.6% | 78.1 / 11.8 / 10.1% | threshold check |
| RVT / LVT / SLVT, signed off | SLVT <= 32%, RVT >= 35% | 80.6 / 17.2 / 2.3% | 71.9 / 24.6 / 3.5% | 91.4 / 8.6 / 0.1% | 86.6 / 12.7 / 0.7% | threshold check |
| TT leakage, first closed / signed off | reported | 13.01 / 6.28 uW | 18.03 / 8.69 uW | 254.41 / 106.81 uW with the tiles | 334.30 / 149.11 uW with the tiles | threshold check |
| power on the workload at TT, at the grade's clock | reported | 8.33 mW | 9.44 mW | 145.81 mW | 164.91 mW | sign-off power |
| static IR drop, VDD / VSS | tile 1.0%, top 2.0% | 0.38 / 0.41% | 0.31 / 0.29% | 0.64 / 0.71% | 0.76 / 1.13% | sign-off ir |
| hold cells, final | reported | 54, all on scan links | 52, all on scan links | 1,096 | 2,242: 1,135 port inputs, 1,040 scan links, 54 functional, 13 tile boundary | hold cell count |
| spare cells | about 2% of placed cells | 286 in 26 groups | 286 in 26 groups | 528 in 48 groups, 6 in use | 550 in 50 groups | spare-cell check |
| shift cycles a pattern | reported | 777 | 777 | 4,885 | 4,885 | scan shift check |
| port registers from the mean, clk, SS | project bound 30 ps | 4.0 ps | 5.6 ps | 21.2 ps | 23.9 ps | port-register clock check |
| paths that bound the grade at SS | | P2 (+12.2 ps), P3 (+14.8 ps), P4 (+16.5 ps) | P2 (+11.5 ps), P4 (+12.6 ps), P3 (+19.2 ps) | drain merge P6 (+22.8 ps), tile inputs (+23.7 ps), result FIFO (+25.5 ps) | drain merge P6 (+21.7 ps), port inputs (+31.9 ps), tile inputs and result FIFO (+33.7 ps) | stage path reading (1.0 GHz levels: see runs/016) |

The feasibility reading, the attempts (one for the first tile, a second with
its chains stitched on the tree, five for the top) and the paths that bound
the grade are in runs/016. The integration notes, Speed grades, say what
differs between the grades and what does not.

## Release 1.3

Release 1.3 is commit a1ee1de. It is the first change after tape-out: a
metal-only change of `cdo_top` on release 1.2's layouts, in which STATUS.idle
reads 1 only when no site is live and the vector FIFO holds no beat, and CTRL
bits 31:24 read 0x13. No port, no other field and no other transfer changes,
and the tile is release 1.2's. Every figure below comes from one `make signoff`
run of that commit from a fresh clone into an empty build folder, with the
locked files beside it and `THREADS=8` (runs/015, rows 114 to 118 of
[runs/index.rst](runs/index.rst)). The run rebuilt release 1.2's tile and top
with their digests, made the change, and gave SIGNOFF PASS on `cdo_tile`,
`cdo_top` and `cdo_top_eco` with `--record`, the lock check included, and every
own check of the project and flat timing passed on both tops
(`signoff: 18 passed, 0 failed`). The commits after it change documents and
records, and one (see runs/015) simplifies the patch scripts and the spare-cell
check: rerun, they gave the same patch, the same changed DEF and the same
check results.

What changed from 1.2:

- The RTL change is a patch in eco/, which make applies to a copy. rtl/, tb/,
  model/ and constraints/ stay release 1.2's.
- The patch of the layout was derived from the patched RTL's netlist: only the
  read register of STATUS bit 16 takes a new next state. Three spare gates
  (two NAND2x1 and a NOR2x1) build it at an input of the read multiplexer, and
  three spare BUFx2 drive the far signals, all six in the spine. Revision
  bit 0's AO21 moves its A2 input to its own tie-high cell.
- 18 nets are routed again, on M2 to M4, with every other net held in place.
  No cell is added, removed, moved or resized, and the fill stays.
- The change re-cuts the top's V1 to V4 and M2 to M5 masks. The masks up to M1
  and all of the tile's stay.
- The top's hand-off folder is written from the changed database, and its
  spare list marks the six spares in use.

| figure | limit or goal | cdo_top 1.3 | cdo_top 1.2 | source |
|---|---|---|---|---|
| setup at SS, func / shift | slack >= 0 | +22.8 / +37.6 ps | +22.8 / +37.6 ps | sign-off, whole run of cdo_top_eco |
| hold at FF | slack >= 0 | +16.0 ps | +16.0 ps | sign-off |
| cells added, removed, moved, resized | 0 each | 0, 0, 0, 0 | | sign-off frozen, goals |
| nets routed again | goal 18 | 18 | | sign-off frozen, goals |
| cell area | goal 3,368.12 um2 | 3,368.1 um2 | 3,368.1 um2 | sign-off goals |
| power on the workload at TT | goal 145.85 mW | 145.812 mW | 145.808 mW | sign-off power, goals |
| TT leakage with the tiles, signed off | reported | 106.81 uW | 106.81 uW | threshold check |
| hold cells, final | reported | 1,096 | 1,096 | hold cell count |
| port registers from the mean, clk, SS | project bound 30 ps | 21.2 ps | 21.2 ps | port-register clock check |
| static IR drop, VDD / VSS | 2.0% | 0.64% / 0.71% | 0.64% / 0.71% | sign-off ir |
| flat timing, func / shift | slack >= 0 | setup +12.2 / +37.6 ps SS, hold +12.2 ps FF | the same | flat timing |
| spare cells left | reported | 522 of 528 | 528 | spare-cell check |
| masks re-cut | base layers none | V1-V4, M2-M5 | | GDS layer comparison |

The tile's figures are release 1.2's below. The change cost 394 um of wire and
0.004 mW on the workload, and took six of the top's spares. The goals of the
change come from release 1.2's signed-off figures and the change alone. Their
derivation stands beside them in signoff/cdo_top_eco.toml. The sign-off
command counts the VIA12 on each newly connected cell pin as a change of M1,
so the change's configuration excepts the 15 touched nets whose VIA12s
changed, with that reason, and the project's GDS layer comparison shows that
M1's merged mask is the same.

## Release 1.2

Release 1.2 is commit 800ecfb. It adds spare cells to both levels and a
read-only revision field, CTRL bits 31:24 reading 0x12, so that a late fix can
be made by changing metal alone and software can tell such a change apart.
Every figure below comes from one `make signoff` run of that commit from a
fresh clone into an empty build folder, with the locked files beside it and
`THREADS=8` (runs/014, rows 101 to 104 of [runs/index.rst](runs/index.rst)):
both levels gave SIGNOFF PASS in their whole sign-off runs with `--record`,
the lock check included, and every own check of the project and flat timing
passed (`signoff: 15 passed, 0 failed`). The commits after it change documents
and records. Release 1.1 figures are in brackets.

The first release runs of 1.2, of commits a8ded7b and 2c3ca4d (runs/013), built
the same tile and a top that lost some of release 1.1's gains: +21.5 ps of
setup, 1,300 hold cells and port registers within 25.9 ps of the mean. Two
flow changes at the top won them back (runs/014). Threshold recovery keeps
3 ps over the setup margin instead of 2 ps, which the hold repair after it had
eaten into (commit 56fabbf). The drain merge, whose paths from the tiles were
short of hold at FF with setup to spare at SS, is clocked from a BUFx2 two
stages up the tree, which brings its clock about 18 ps earlier at FF and 7 ps
later at SS, and recovery's hold repair aims 1 ps over its margin (commit
800ecfb). The top then has 1,096 hold cells, 7.3 um2 less cell area and a
lower supply drop.

| figure | limit or goal | cdo_tile 1.2 (1.1) | cdo_top 1.2 (1.1) | source |
|---|---|---|---|---|
| setup at SS, func | slack >= 0 | +12.2 ps (+12.2) | +22.8 ps (+22.0) | sign-off, whole runs (rows 101, 102) |
| hold at FF | slack >= 0 | +12.2 ps (+12.0) | +16.0 ps (+14.8) | sign-off, whole runs |
| placed cells | reported | 14,629 (14,378) | 23,508 (22,472) | threshold check |
| spare cells | about 2% of placed cells | 286 in 26 groups, 1.96% | 528 in 48 groups, 2.25% | spare-cell check |
| cell area | goal 2,539 / 3,377 um2 | 2,535.9 um2 (2,505.2) | 3,368.1 um2 (3,226.7) | sign-off goals |
| power on the workload at TT | goal 8.38 / 146.6 mW | 8.33 mW (8.37) | 145.8 mW (146.5) | sign-off power, goals |
| TT leakage, first closed / signed off | reported | 13.01 / 6.28 uW | 254.41 / 106.81 uW with the tiles | threshold check |
| hold cells, final | reported | 54 (51) | 1,096 (1,103) | hold cell count |
| port registers from the mean, clk, SS | project bound 30 ps | 4.0 ps | 21.2 ps (22.9) | port-register clock check |
| scan shift cycles a pattern | reported | 777 (777) | 4,885 (4,884) | scan shift check |
| static IR drop, VDD / VSS | tile 1.0%, top 2.0% | 0.38% / 0.41% (0.37% / 0.37%) | 0.64% / 0.71% (0.74% / 1.11%) | sign-off ir |
| flat timing of the engine, func / shift | slack >= 0 | | setup +12.2 / +37.6 ps SS, hold +12.2 ps FF (+12.2 / +51.2, +12.0) | flat timing (row 104) |

The goals are release 1.1's figures plus what the spares and the revision
field add; the derivation stands beside them in signoff/cdo_tile.toml and
signoff/cdo_top.toml. The specification's section Spare cells and revision
gives the rule for the spares, and the integration notes' section Changes
after tape-out says how a metal-only change uses them. The digests of both
final DEFs, which a metal-only change starts from, are in runs/014.

Two figures that release 1.1 gained are not kept, and each stands in
[signoff/pending](signoff/pending) under `gains:` with its cause (runs/014).
The tile has 54 hold cells against 51, all on scan links. Of three attempts,
the one that reached 51 took the tile 1.2 um2 over its area goal. A pattern shifts 4,885 cycles against 4,884, because
the revision field's eight CTRL read registers put 53,732 flops in the top's
11 chains on clk, and no layout change can lower that. The top's global route
overflow is 628 tracks against 311 (detailed routing ends clean), from the
logic that the spare groups displace. Flat timing in shift mode at SS reads
+37.6 ps against +51.2 ps, on a path from the register port into the SIZE
register, whose two clocks both moved with the top's new tree; it stays 15 ps over
the top's worst path.

## Release 1.1

Release 1.1 is commit 1ed9b2a. Every figure below comes from one `make signoff`
run of that commit from a fresh clone into an empty build folder, with the
locked files beside it and `THREADS=8` (runs/012, rows 54 to 59 of
[runs/index.rst](runs/index.rst)). The commits after it change only documents,
records and the pending list, and one that moves the port register search of
the clock tree stage into a shared procedure; rebuilt after it, both levels
came out with the same DEFs and SPEF as in the release run. Limits are the specification's. Release 1.0
figures are in brackets.

A first build of release 1.1, commit 7cfc78c (runs/011), passed both whole
sign-off runs but failed the project's port-register clock check by 0.2 ps, and
its top had less setup slack than release 1.0. Its figures stay in runs/011.

| target | limit | cdo_tile | cdo_top | source |
|---|---|---|---|---|
| setup at SS (0.63 V, 100 C), clk 1.0 ns, func / shift | slack >= 0 | +12.2 / +94.2 ps (+16.3 / +104.1) | +22.0 / +51.2 ps (+11.2 / +54.5) | sign-off, whole runs (rows 54, 56) |
| hold at FF, every mode | slack >= 0 | +12.0 ps (+10.1) | +14.8 ps (+14.7) | sign-off, whole runs |
| register port (reg_clk 4.0 ns) and scan shift (10 ns) | slack >= 0 | met | met | sign-off, func and shift modes |
| flat timing of the engine, func / shift | slack >= 0 | | setup +12.2 / +51.2 ps SS, hold +12.0 ps FF (+10.3 / +38.6, +10.4) | row 58 |
| site cycles at N = 64 | at most 2,304 | | 2,304 | bench, workload run |
| result latency | at most 14 cycles | | 7 cycles | bench, workload run |
| threshold mix, signed-off database | SLVT <= 32%, RVT >= 35% | 2.3%, 78.9% | 0.2%, 90.5% | threshold check (row 59) |
| threshold mix, first closed database | SLVT <= 32% | 7.5% (RVT 63.1%) | 9.6% (RVT 81.8%) | threshold check |
| TT leakage, first closed / signed off | reported | 13.04 / 6.25 uW | 43.36 / 6.73 uW own, 251.97 / 106.80 uW with the tiles | threshold check |
| hold cells, signed-off database | reported | 51 (1,941) | 1,103 (3,077) | hold cell count (row 59) |
| placed cells / cell area | cell area goal 2,520 / 3,370 um2 | 14,378 / 2,505 um2 (16,150 / 2,645) | 22,472 / 3,227 um2 (24,912 / 3,371) | sign-off goals |
| power on the workload at TT | goal 8.40 / 147.5 mW | 8.37 mW (8.41) | 146.5 mW (147.0) | sign-off power, goals |
| scan shift cycles a pattern | reported | 777 | 4,884 (6,216) | scan shift check |
| static IR drop, VDD / VSS | tile 1.0%, top 2.0% | 0.37% / 0.37% | 0.74% / 1.11% | sign-off ir (bump feed points at the top) |
| die area | at most 3,900 / 84,500 um2 | 3,880.9 um2 | 83,573 um2 | sign-off goals |
| outline | tile 2:1 at 62% start, top 1:2 | 88.182 x 44.010 um, 62.0% at the floorplan, 66.1% routed (69.8%) | 204.444 x 408.780 um (1:1.9995) | floorplan checks, sign-off |
| port-register skew from the mean, clk | 5% of the period | 6.2 ps | 22.9 ps (11.7) | sign-off clocks |
| cells (estimate; locked ceiling) | 26,000 / 12,000 (52,000 / 24,000) | 12,838 synthesized | 15,260 synthesized | sign-off size |
| DRC, LVS, router | no error beyond a stock block's | pass, 0 violations | pass, 0 violations | sign-off drc, lvs, routing |
| layers | tile M1-M6, top M7, M8/M9 supply | signals M2-M6 | signals M2-M7, grid to M9 | sign-off routing |

### What changed from 1.0 and what it gained

- The tile's chains are stitched one clock branch after another. A link
  between two branches of the tile's tree shares only its first 30 to 35 ps,
  so the derates took 15 ps more hold there, and 1,823 of 2,158 such links had
  needed buffers. The tile went from 1,941 hold cells to 51 and from 69.8% to
  66.1% routed utilization (runs/010).
- Hold repair mends only the ends that miss the margin. The router had padded
  ends that already met it (1,323 cells for 77 failing ends at the top's route
  stage).
- The routed stages read wires that OpenROAD extracts from their DEF, as
  sign-off does. The router's own extraction had read 6% more capacitance and
  the top's clock tree about 23 ps shorter at SS, so the flow read the top's
  setup 15 ps better than sign-off and its link inputs' hold 7.5 ps better.
  The flow and sign-off now agree within 0.3 ps on both levels (runs/012), the
  top keeps the 20 ps setup margin that its recovery aims for, and its hold
  margin went back from 22 to 15 ps.
- Most of the top's lane registers and the drain merge are clocked from
  branches one buffer stage up the tree, which took the drain merge's hold
  cells from 568 to none. The lanes' branch buffers are sized down, or a branch
  goes back to its parent, until no lane register comes more than 22 ps before
  the mean arrival, and the tree buffers that feed the branches are sized up so
  that the other registers under them keep their arrival (runs/012).
- The top threads the 64 tile chains and its own flops into 11 chains of 4,884
  flops, so a pattern shifts 4,884 cycles instead of 6,216. Eight tile scan
  inputs pass through scan path selects so that the function-mode netlist
  equals the RTL.
- The flow picks the port budgets' reference register after extraction in
  every stage, and the final layout's port slack is timed in sign-off's timer,
  one corner a session. The router reads output ports 15 to 35 ps worse than
  sign-off on the same wires (tools/README.rst).
- A script counts the hold cells of each routed level by what they fix
  (`make hold-cells-LEVEL`). The top went from 3,077 hold cells to 1,103: 909
  on the lane registers (1,802), 8 on the vector FIFO (78), none on the drain
  merge (568) and 149 on scan links (478).

## Status

Release 1.5 is signed off by its `make signoff` run (see Release 1.5 above).
`signoff run --release` on the same layouts, in the same clone, gave SIGNOFF
PASS on all four levels (rows 167 to 169 and 172). CI (`.ci/run`) passed from a clean
clone of commit fbdbe7b with an empty HOME: 15 steps in 970 s, beside a whole
sign-off run (row 157). The rows of
[signoff/pending](signoff/pending) are the two release 1.1 gains under
`gains:`, with their figures. No sign-off check fails.

What stays open or thin in release 1.5:

- The 1.1 GHz top's res_ready input is thin at both ends: hold at FF is
  +3.2 ps in sign-off on the final layout and +0.5 ps on the first closed one
  (release 1.4: +16.4 and +8.2 ps), and flat timing reads +1.5 ps of setup at
  SS into the result FIFO. In the router's timing its setup slack on that
  input is about 30 ps, the repair's setup margin, so hold repair could not
  add delay there. It was not tuned again for this release.
- The 1.0 GHz top's detailed routing took 17 minutes, with 1 to 28 violations
  left in each pass by tile 0's corner pin (lane_data[12]) before it ended
  clean. Its global overflow after repair was 1,089 tracks against release
  1.2's 628, 802 of them in the south strip.
- The 1.1 GHz top's spine carries 1,642 tracks of global overflow after
  repair (1,275 in all on release 1.4's fast top), and routed clean.
- The new bench runs are thin where runs/017 says: the read fault shows in a
  narrow window, the monitor's stability check covers 0.2 to 3.8 ns of each
  4.4 ns reg_clk cycle, rst_n is held for its least low time only, and STATUS
  is read without traffic.
- Sign-off's mutant run leaves a new survivor that no test within the
  interface can see: the load condition of reg_rdata inverted. The read data
  is held from two reg_clk edges before the answer until reg_ack falls, so
  reg_rdata is the same whenever reg_ack is high. The survivor of release 1.2
  (A1 of revision bit 3's AO21 stuck at 0) stays.
- Every mask of both tops changes, because the mend adds a register. Release
  1.3's metal-only flow cannot add one, and stays outside the build.
- The two-lane derivative's review findings DR-D1 to DR-D5 are open, because
  no release builds the derivative, and its locked limits are copied but used
  by no configuration.
- Still listed in signoff/pending under `gains:`: the 1.0 GHz tile's 54 hold
  cells against 51 and 4,885 shift cycles a pattern against 4,884 (both tops).
- Carried from release 1.4: the fast tile's cell and GDS name is `cdo_tile`;
  in a clean clone CI's lock check has nothing to compare (N/A) and the lock is
  compared in the release run; the bench's register-port reset run stalls at a
  0.7 ns period, which no configured run uses; the 1.0 GHz levels' readings by
  pipeline stage at 1.0 ns are not part of `make stage-paths`.

Release 1.4 is signed off by its `make signoff` run (see Release 1.4 above).
`signoff run --release` on the same layouts, in the same clone, gave SIGNOFF
PASS on all five levels (rows 145 to 149). CI (`.ci/run`) passed from a clean
clone of commit 67d935a with an empty HOME: 17 steps in 421 s, the 1.1 GHz
configurations' lock and design checks among them (row 150). The rows of
[signoff/pending](signoff/pending) are the two release 1.1 gains under
`gains:`, with their figures. No sign-off check fails, and no row names a
1.1 GHz level.

What stays open or thin in release 1.4:

- One of the three briefs for work done in parallel was again passed as the
  name of a file that held the whole brief, the statement of work's Style and
  Tools paragraphs included, instead of quoting them (review row R-7, open).
- The fast top has 2,242 hold cells against the 1.0 GHz top's 1,096: 1,135
  on port inputs and 1,040 on scan links inside a clock-gate group. Its tree
  and route repair hold to 22 ps to cover the link inputs' loss between
  global route and the extracted wires, and its chains are not stitched again
  on the tree, because they thread the tiles' chains, which the re-stitch
  refuses.
- The fast top's port registers stay within the project's 30 ps of the mean
  (23.9 ps at SS) only after recovery moves six leaf buffers of the clock
  tree from RVT to LVT on the extracted wires, and one of them on to SLVT, so
  its tree mixes flavours. Its routed database reads +8.2 ps of hold
  at FF in sign-off.
- The fast top's settings (setup margin 30 ps, hold 22 ps at the tree and
  route and 16 ps at recovery, a 5 ps late bound at the tree and a 20 ps bound
  after routing) were each set from one reading of its paths (runs/016). A
  change of either fast level may need them read again.
- The readings of the 1.0 GHz levels by pipeline stage at 1.0 ns were taken
  with the same script outside the release run. Only the 0.909 ns readings
  are part of `make stage-paths`.
- In a clean clone without the locked files beside it, CI's lock check of the
  fast configurations has nothing to compare (N/A) and passes on their design
  check. The lock is compared in the release run, where the locked files stand
  beside the clone.
- The fast tile's cell and GDS name is `cdo_tile`, as in the 1.0 GHz grade, so
  a die takes one grade of the engine and not both.
- Still listed in signoff/pending under `gains:`: the 1.0 GHz tile's 54 hold
  cells against 51 (the fast tile, stitched again on the tree, has 52) and
  4,885 shift cycles a pattern against 4,884 (both tops).
- The surviving mutant of release 1.2 stays (A1 of revision bit 3's AO21 stuck
  at 0), and the bench's register-port reset run still stalls at a 0.7 ns
  period, which no configured run uses.
- The duplicates tool lists, among this release's additions, the stage path
  case's DEF writer against those of three other bad cases, the scan output
  reconnection at the end of both stitches, and the level set-up lines of the
  port clock and threshold scripts. They were left as they are.

Release 1.3 is signed off by its `make signoff` run (see Release 1.3 above).
`signoff run --release` on the same layouts, in the same clone, gave SIGNOFF
PASS on cdo_top_eco, cdo_top and cdo_tile (rows 119 to 121). CI (`.ci/run`) passed
from a clean clone of commit c0183a1 with an empty HOME: 15 steps in 315 s,
the patched bench and the GDS layer comparison's cases among them (row 122).
The rows
of [signoff/pending](signoff/pending) are still the two release 1.1 gains under
`gains:`, with their figures: the tile's 54 hold cells against 51 and 4,885
shift cycles a pattern against 4,884. No sign-off check fails.

What stays open or thin in release 1.3:

- Sign-off's frozen check counts a VIA12 as an M1 change. A new connection to
  a cell pin needs one, so the change's configuration excepts the 15 touched
  nets whose VIA12s changed, by name. The project's GDS layer comparison stands
  for their M1, whose merged mask is unchanged.
- The change re-cuts V4 and M5 only because the patched pin's former net was
  routed again as a whole and left M5. Keeping the wires of nets that only
  lose a pin would have spared those two masks. It was not done.
- The patch search builds chains of spare gates at pins of the changed
  register's own cone, up to four gates. A wider change would stop it.
- The surviving mutant of release 1.2 stays: A1 of revision bit 3's AO21 stuck
  at 0, which cannot reach the output while the bit reads 0.
- The bench's register-port reset run stops on its stall watchdog at a 0.7 ns
  clock period, which no configured run uses, on release 1.2's RTL as well.

Release 1.2 is signed off by its `make signoff` run (see Release 1.2 above).
`signoff run --release` on the same layouts, in the same clone at commit
f085be6, gave SIGNOFF PASS on both levels (rows 105 and 106). CI
(`.ci/run`) passed from a clean clone of commit b432e6d with an empty HOME:
12 steps in 279 s. The rows of
[signoff/pending](signoff/pending) are all the project's own, under `gains:`,
and no sign-off check fails. What stays open in release 1.2: the two release
1.1 figures listed above, which the release was asked to keep and did not, and
one surviving mutant that no test can see: A1 of revision bit 3's AO21 stuck at
0, which cannot reach the output while the bit reads 0. The rest of this
section is release 1.1's.

Release 1.1 is signed off. In the release run both levels gave SIGNOFF PASS in
their whole sign-off runs with `--record`, the lock check included, in the
func and shift modes at SS, TT and FF, the top with the tile as a hardened
block. The project's own checks passed on the same layouts: the outline, tile
array and pins of both levels, scan shift through every chain (4 in the tile,
12 at the top), four-state reset runs, the threshold mix and TT leakage of both
databases, the port-register clock arrival (every port register within 22.9 ps
of the mean at SS and 12.9 ps at FF, against the project's 30 ps), the hold
cell count, and flat timing of the whole engine with full parasitics.
`signoff run --release` on the same layouts gave SIGNOFF PASS on both levels
(rows 60 and 61). [signoff/pending](signoff/pending) lists nothing. CI (`.ci/run`) passed from a
clean clone of the release commit with an empty HOME (10 steps, 941 s, run
beside the release run at low priority).

What stays thin or open:

- Setup at SS is +12.2 ps in the tile, whose recovery aims for a 10 ps margin;
  the first build of release 1.1 read +16.6 ps only because the flow's own
  extraction had read the tile pessimistically.
- The top's VSS drop rose from 0.87% to 1.11% of the supply, at a lane branch
  buffer in the south strip, within the top's 2.0% share.
- The top's global route overflow after repair was 311 tracks, 152 of them in
  the south strip; detailed routing ended with no violation.
- The lanes' branch sizing and the port clock bound are judged on estimated
  wires at clock tree time. On this layout the estimate and the extracted
  layout agreed within 8 ps (earliest lane -21.5 against -20.4 ps, latest port
  register +15.3 against +22.9 ps); a layout where they differ more could need
  a smaller bound.
- The router still times an output delay's reference register as a capturing
  register (tools/README.rst), so its stage reports are pessimistic at the
  outputs; the final port slack comes from OpenROAD.
- Repeated code that the duplicates tool lists is of the same shape with other
  content, and one pair is left: the DEF writers of two bad cases.

The RTL was frozen at commit bb19ddd and has changed once since, in commit
0e1a766, for the revision field that the specification now asks for. Since
release 1.2, rtl/, tb/, model/ and constraints/ are locked at that release's
content, and the RTL, bench and four-state changes of releases 1.3 and 1.5 are
patches in eco/. An RTL change needs a reason from a report, a review finding or a failing
test, written in its commit message and in runs/.

## What you need

- The machine's sign-off command, `signoff`, which judges every level. Only
  its SIGNOFF PASS counts as signed off.
- Synthesis, the router, the simulator and the equivalence checker: their
  versions, command lines and the step each one runs are in
  [tools/README.rst](tools/README.rst).
- OpenROAD and OpenSTA (floorplan script, extraction after routing, pictures,
  flat timing, leakage), KLayout (GDS), Verilator (the bench, under the
  sign-off command), Python 3 with NumPy and pytest, and the ASAP7 platform
  of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`.

Make `build/` a link to a folder outside the checkout (for example under
/var/cache) before you build; everything the Makefile makes goes there.

## Building and testing

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, the patches of eco/ on a copy, the lock and design checks of the 1.1 GHz configurations, bench, coverage and mutants of cdo_top on the patched sources, the tile's flow through placement with its checks and equivalence proof, the hold-cell and spare-cell checks and the spare flop clock filter on their cases, the tile's scan shift and four-state runs, the top's floorplan with its feed points, and the early sign-off of both levels |
| `make cdo_tile-final tile-handoff` | the tile from RTL to GDS through threshold recovery, and its hand-off views |
| `make cdo_top-final top-handoff` | the top from its patched RTL to GDS on the routed tile's views, and its hand-off views |
| `make LEVEL-route` | a level's first closed database, before threshold recovery |
| `make handoff` | the hand-off folder of each level of both grades in build/handoff, with a manifest |
| `make signoff` | every level of both grades from a clean checkout to GDS, the whole sign-off run of each level, the project's own checks, the readings by pipeline stage, and the hand-off folders (248 minutes at `THREADS=8` in the 1.5 release run, beside the `--release` runs) |
| `make cdo_tile_fast-final tile-fast-handoff` | the 1.1 GHz tile from RTL to GDS, and its hand-off views |
| `make cdo_top_fast-final top-fast-handoff` | the 1.1 GHz top on the 1.1 GHz tile's views |
| `make fast-checks` | the project's own checks on both 1.1 GHz levels: scan shift, four-state runs, Vt mix and leakage, port-register clocks, hold cells, spare cells, the top's outline and pins, and flat timing of the 1.1 GHz engine |
| `make stage-paths` | the worst paths at SS by pipeline stage, with their cells by flavour, of the 1.1 GHz layouts and of the 1.0 GHz final layouts at 0.909 ns |
| `make eco-sources` | applies the patches of eco/ to a copy of the sources in build/eco/src |
| `make hold-cells-LEVEL` | counts the hold cells of a level's first closed and final layouts by what they fix |
| `make spare-cells-LEVEL` | checks a level's spare cells and tables them by kind and region, with the hand-off list |
| `make power-sources` | copies the bump feed points that the top's floorplan wrote into signoff/ |
| `python3 model/gen_cases.py` | regenerates the test cases in tests/cases from the reference model |

A stage reruns only when the content of its inputs, or the thread count,
changes. Runs repeat exactly at a fixed thread count.

## Repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file; `cdo_pkg.sv` holds RHS_LANES |
| eco/ | the patches of the top's RTL, bench and four-state bench since release 1.2 (release 1.3's, then the register port mend of release 1.5), and the digests of release 1.2's final DEFs, which the metal-only flow of release 1.3 checks |
| designs/ | the tile's design file, release 1.3's changed top's, and those of the 1.1 GHz levels; the 1.0 GHz top's is design.json, and the tops' name the patched copies |
| tb/ | the self-checking top-level testbench |
| model/ | the bit-exact reference model and the case generator |
| tests/ | generated cases (tests/cases), netlist simulation benches |
| constraints/ | SDC of each level of both grades by mode (func, shift) |
| flow/ | floorplan scripts, stage scripts and settings of each level (the 1.1 GHz levels in flow/cdo_tile_fast and flow/cdo_top_fast), and release 1.3's metal-only scripts in flow/eco, which run at commit c9776a7 |
| scripts/ | the project's own checks, the stage path reading, the hand-off folder and the CI and sign-off steps |
| mk/ | the make rules of the project's own checks, one macro a check over every level |
| signoff/ | sign-off configurations, the locked limits (those of the two-lane derivative too, which no configuration uses yet), the feed points and the pending list |
| doc/ | specification, interface, integration notes, threshold and leakage report, review table |
| runs/ | the table of runs, run records, report excerpts and pictures |
| tools/ | everything that names a team tool |
