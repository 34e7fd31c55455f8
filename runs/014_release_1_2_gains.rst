Release 1.2 against the gains of release 1.1
============================================

Release 1.2 as first run (commit 2c3ca4d, runs/013) lost some of the figures
that release 1.1 had gained: top setup +21.5 ps against +22.0 ps, 1,300 top hold
cells against 1,103, 54 tile hold cells against 51, port registers within
25.9 ps of the mean against 22.9 ps, and 4,885 shift cycles a pattern against
4,884. This record covers a repeat of that release run on a replaced machine
(rows 85 and 86), the attempts to win the figures back (rows 87 to 91, 98 to
100, 107 and 108), a release run of commit 56fabbf (rows 92 to 97), the
release run of commit 800ecfb that now stands as release 1.2 (rows 101 to 106),
and what stays open in signoff/pending.

Every top build here ran from placement to the final layout at ``THREADS=8``
on the tile of the release, whose layout none of them changed.
Hold cells are counted by ``make hold-cells-cdo_top`` and port-register skew by
``make port-clocks-cdo_top``, both on the final layout. Setup and hold are the
flow's figures after recovery, on extracted wires.

The release run of 02d7508
--------------------------

The machine had been replaced, so commit 02d7508 (the last of release 1.2's
records, with the layouts of 2c3ca4d) was cloned into a new folder and
``make signoff THREADS=8`` ran once (row 85). It ended with ``signoff: 15
passed, 0 failed`` in 37 minutes, and both final DEFs had the digests recorded
in runs/013. ``signoff run --release`` then judged its tile: SIGNOFF PASS, 28
passed, with the recorded figures compared (row 86). Its top was not judged
with ``--release``, because the top changed below.

Top setup
---------

Recovery moves cells to a higher threshold while their setup slack stays 2 ps
over the margin, and the hold repair after it takes some of that. On the 1.2
top it took 0.6 ps and left +21.5 ps. Commit 56fabbf lets a level set the
headroom, and the top keeps 3 ps (build D, row 90). The flow then read
+23.2 ps and sign-off's slack check +23.1 ps, with the same cell area, hold
and hold cells. Only the Vt mix moved: 90.6% RVT against 90.9%.

Top hold cells
--------------

The hold cells that the 1.2 top gained are 142 at the tile boundary, where
release 1.1 had none. 104 of them stand on the drain merge (114 in build D),
whose registers capture from the tiles. The tile's clock-to-output at FF is 2
to 3.5 ps shorter on the 1.2 views, and on the first closed top the drain paths
read +4.6 to +15 ps of hold at FF, under the 15 ps margin, with 87 to 300 ps
of setup at SS. Recovery then spends that setup, so the hold cells that go in
after it sit on paths with about +22 ps.

Each attempt below was a full build of the top.

- A, a setup margin of 22 ps (row 87). Recovery kept more slack, the first
  closed top had +6.7 ps of hold, and 1,235 hold cells remained. The repair
  added 6.1 um2 of cells, so the top came to 3,381.5 um2, over its goal of
  3,377 um2. Global route overflow rose to 1,481 tracks.
- B, the drain merge clocked two stages up through a BUFx12 (row 88, with the
  22 ps margin). The tile boundary class fell from 142 to 2, but the drain
  merge then launched a stage earlier into the collector, and 86 hold cells
  went on those paths. 1,245 remained, and hold ended at +14.3 ps.
- E, the drain merge two stages up through a BUFx4 (row 91, on build D). Its
  registers came 27 ps earlier at FF and 31 ps earlier at SS on the estimated
  wires. The tile boundary class fell to 2 and the collector took 3, so 1,131
  remained. The tree's setup repair sized up the drain paths, which came to
  3,383.8 um2, over the goal, and hold at FF ended at +13.9 ps, under release
  1.1's +14.8 ps. Global route overflow was 1,468 tracks.

A trial of the tree stage alone with a BUFx2 branch clocked the drain merge
18 ps earlier at FF and 6.6 ps later at SS, which is the shape the drain paths
need: the weak driver's slew slows it most at SS. The lane branches keep
BUFx4 or larger so that the slew at their leaves stays that of the tree, but
the drain branch feeds leaf buffers, and sign-off's clock and electrical checks
judge its slew.

- F, the drain merge two stages up through a BUFx2 (row 99, on build D). The
  tile boundary class fell to 2, both on scan inputs, the collector took 1,
  and 1,066 hold cells remained, with 3,366.4 um2 and no slew, capacitance or
  fanout violation. Sign-off's slack, electrical and clock checks passed, but
  hold read +14.2 ps on a scan link from ``g_convert[5]`` into the result FIFO,
  which the hold repair after recovery had left at the margin and the
  extraction after it read 0.8 ps lower.
- F2, as F with the recovery's hold repair aimed 1 ps over the 15 ps margin
  (row 100). Its hold repair added or resized 69 cells against 38 in F, and the
  layout ends with 1,096 hold cells, 3,368.1 um2, +23.1 ps of setup and
  +16.0 ps of hold in the flow, and +22.8 and +16.0 ps in sign-off's slack
  check, whose electrical and clock checks passed.

Commit 800ecfb puts F2 in the flow.

Port-register skew
------------------

The port register farthest from the mean at SS is ``u_sequencer.busy_q[0]``,
in the spine, 35 um from the leaf buffer that it shares with two registers of
the configuration unit. The tree stage reads it 14 ps after the mean on the
estimated wires, under the 22 ps bound that sizes late leaves, and the
extracted layout reads 26 ps. Release 1.1's farthest register was of the
same kind.

- A rule moved a port register more than 20 um from its leaf to the nearest
  leaf of registers on its clock (build A). busy_q[0] had none nearer. The
  nearest clock leaf, 21.5 um away, feeds tile clock pins, which arrive a tile
  insertion delay early.
- A leaf of its own beside it, fed from its leaf's input (build B), read
  +16.6 ps on the estimate against +13.9 ps, so the rule left it where it was.
  The extracted figure was 24.7 ps with the other changes of build B.
- A leaf of its own fed one stage further up (build C) read +2.6 ps on the
  estimate. Its 35 um input wire on that upper net delayed the registers under
  the net by about 50 ps, and the port clock check failed at 63.4 ps on
  ``u_sequencer.size_q[2]``.

None of the three is in the flow. Build D reads 26.0 ps. In builds F and F2
the tree above the spine changed with the drain merge's branch, busy_q[0]
arrives at 569.7 ps at SS instead of 587.0 ps, and every port register on clk
lies within 21.2 ps of the mean at SS and 17.3 ps at FF.

Tile hold cells and shift cycles
--------------------------------

The tile's 54 hold cells are BUFx2 on scan links, 52 of them across clock
leaves. The chains are stitched at placement, before the tree exists, and the
spare groups moved flops between leaves. Three tile builds tried to win the
three cells back, each followed by the tile's hold cell count.

- A tile skew limit of 15 ps instead of 25 ps (row 98). The tree builder reads
  its own skew as 9.2 ps and keeps the rest of any limit for routing, so it
  built the same tree, and the final DEF had the release digest.
- Leaf clusters of up to 32 sinks (row 107). The cluster diameter bound, not
  the count, set the leaves, which stayed at 143, and 56 hold cells remained.
- Leaf clusters of up to 32 sinks and 60 um across (row 108). The tree had 136
  leaves and 4.9 ps of skew, fewer scan links crossed leaves (560 against
  566), and 51 hold cells remained. The first closed tile had +28.7 ps of setup
  against +44.1 ps, so repair grew it to 2,540.2 um2, over its goal of
  2,539 um2.

Neither cluster setting is in the flow. The fix with a clear cause, stitching
the chains again after the tree, is not in this release.

The top's 11 chains on clk hold 53,732 flops, so one chain holds at least
4,885. The revision field's eight CTRL read registers took the count over
11 x 4,884, and no layout change can lower it.

============ ===== ======== ======= ====== ========== ========== ============ =========================================
Build        Row   Setup    Hold    Hold   Area um2   Overflow   Port skew    Change
                   SS, ps   FF, ps  cells             tracks     SS, ps
============ ===== ======== ======= ====== ========== ========== ============ =========================================
release 1.1  n/a   +22.0    +14.8   1,103  3,226.7    311        22.9         runs/012
2c3ca4d      82    +21.5    +15.0   1,300  3,375.4    594        25.9         runs/013
A            87    +24.1    +15.0   1,235  3,381.5    1,481      26.4         setup margin 22 ps
B            88    +24.0    +14.3   1,245  n/a        517        24.7         as A, drain merge 2 stages up, BUFx12
C            89    +23.6    +14.8   1,195  n/a        574        63.4, FAIL   as A, own leaf a stage further up
D            90    +23.2    +15.0   1,300  3,375.4    594        26.0         recovery keeps 3 ps (56fabbf)
E            91    +23.1    +13.9   1,131  3,383.8    1,468      25.6         as D, drain merge 2 stages up, BUFx4
F            99    +23.1    +14.2   1,066  3,366.4    628        21.2         as D, drain merge 2 stages up, BUFx2
F2           100   +23.1    +16.0   1,096  3,368.1    628        21.2         as F, hold repair aims 16 ps (800ecfb)
============ ===== ======== ======= ====== ========== ========== ============ =========================================

Builds B and C also held the own-leaf rules above, and A held the rule that
looks for a nearer leaf, which moved nothing. The area of B and C was not
measured.

The run of 56fabbf
------------------

Commit 56fabbf, which adds the top's recovery headroom to the commits above,
stood as release 1.2 until commit 800ecfb. It was cloned into a new folder,
with the locked files beside it and ``build/`` a link to an empty folder, and
``make signoff THREADS=8`` ran once, end to end (rows 92 to 95). The tile's layout is byte for byte that of runs/013.

========================================== =========== =============================================
Step                                       Time        Result
========================================== =========== =============================================
cdo_tile to GDS and its views              86 s        passed
sign-off of cdo_tile (whole, --record)     262 s       SIGNOFF PASS, 27 passed (row 92)
slack of the first closed cdo_tile         29 s        passed, +44.5 ps SS, +10.8 ps FF
cdo_top to GDS and its views               172 s       passed
sign-off of cdo_top (whole, --record)      800 s       SIGNOFF PASS, 30 passed (row 93)
slack of the first closed cdo_top          51 s        passed, +68.1 ps SS, +2.5 ps FF
floorplan and scan targets                 3 s         passed
scan shift and four-state runs             16 s        passed
threshold mix and leakage                  65 s        passed
clock arrival at the port registers        80 s        passed, 26.0 ps at SS on clk, 7.5 ps on reg_clk
hold cells by what they fix                9 s         passed, 54 in the tile, 1,300 at the top
spare cells by kind and region             56 s        passed
flat timing of the engine                  677 s       passed, four sessions (row 95)
digests of the final layouts               0 s         passed
hand-off folders                           1 s         passed
========================================== =========== =============================================

The run ended with ``signoff: 15 passed, 0 failed``.

::

    SIGNOFF PASS cdo_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    figures: ... cell_area_um2=2535.9 wire_length_um=82963 power_mw=8.3271 period_ns=1 setup_slack_ns=0.01223 hold_slack_ns=0.012209
    SIGNOFF PASS cdo_top: 30 passed; not applicable: frozen, antenna, faults, record
    figures: ... cell_area_um2=3375.4 wire_length_um=4.8744e+05 power_mw=145.8 period_ns=1 setup_slack_ns=0.023089 hold_slack_ns=0.015027

Flat timing, one session a mode and corner::

    func_SS: flat_timing: setup WNS 12.2 ps, TNS 0.0 ps, hold WNS 31.3 ps, after 136 s
    func_FF: flat_timing: setup WNS 227.6 ps, TNS 0.0 ps, hold WNS 12.2 ps, after 132 s
    shift_SS: flat_timing: setup WNS 99.7 ps, TNS 0.0 ps, hold WNS 31.3 ps, after 117 s
    shift_FF: flat_timing: setup WNS 486.0 ps, TNS 0.0 ps, hold WNS 12.2 ps, after 129 s

Digests of the final DEFs (``build/signoff/final_layouts.sha256``)::

    5eba7649d4d73eba54595ece432bfeb4426197b32a16592cd6cb482ffcaef9ca  build/cdo_tile/final/cdo_tile.def
    ac89336aece4ef581bae81167273b6d999c84ad6d8cb42c138e8049c4d6c6b82  build/cdo_top/final/cdo_top.def

The top's figures against the run of 2c3ca4d: setup +23.1 ps against +21.5 ps,
the same hold (+15.0 ps), cell area (3,375.4 um2), power (145.8 mW), hold cells
(1,300) and IR drop (0.81% on VDD, 1.28% on VSS). Its recovered database is
90.6% RVT, 9.3% LVT and 0.2% SLVT against 90.9%, 9.0% and 0.1%, and leaks
107.38 uW at TT with the tiles against 107.10 uW. The port registers on clk lie
within 26.0 ps of the mean at SS against 25.9 ps. Flat timing in shift mode at
SS reads +99.7 ps against +141.2 ps. The flow's final figures, +23.2 ps of
setup and +15.0 ps of hold at the top and +12.2 and +12.2 ps in the tile, are
within 0.1 ps of sign-off's. Its runs/signoff.csv is the one committed.

Release bars on the layouts of 56fabbf
--------------------------------------

After the run, the clone was brought to commit 9b0f57b, which adds this
record, the pending rows and the run's runs/signoff.csv and changes no flow
input, and ``signoff run --release`` judged the same layouts, each level with
its own ``--out``. cdo_top gave SIGNOFF PASS with 31 passed, the recorded
figures compared (805 s, row 96), and cdo_tile SIGNOFF PASS with 28 passed
(258 s, row 97). The pending rows under ``gains:`` are the project's own, and
the sign-off command took them without a finding.

Release 1.2: the run of 800ecfb
-------------------------------

Commit 800ecfb, which puts build F2 in the flow, was cloned into a new folder,
with the locked files beside it and ``build/`` a link to an empty folder, and
``make signoff THREADS=8`` ran once, end to end (rows 101 to 104). Its tile is
byte for byte that of runs/013 and its top that of build F2.

========================================== =========== =============================================
Step                                       Time        Result
========================================== =========== =============================================
cdo_tile to GDS and its views              88 s        passed
sign-off of cdo_tile (whole, --record)     254 s       SIGNOFF PASS, 27 passed (row 101)
slack of the first closed cdo_tile         29 s        passed, +44.5 ps SS, +10.8 ps FF
cdo_top to GDS and its views               158 s       passed
sign-off of cdo_top (whole, --record)      834 s       SIGNOFF PASS, 30 passed (row 102)
slack of the first closed cdo_top          48 s        passed, +61.0 ps SS, +9.3 ps FF
floorplan and scan targets                 4 s         passed
scan shift and four-state runs             15 s        passed
threshold mix and leakage                  63 s        passed
clock arrival at the port registers        76 s        passed, 21.2 ps at SS on clk, 8.0 ps on reg_clk
hold cells by what they fix                9 s         passed, 54 in the tile, 1,096 at the top
spare cells by kind and region             55 s        passed
flat timing of the engine                  718 s       passed, four sessions (row 104)
digests of the final layouts               0 s         passed
hand-off folders                           2 s         passed
========================================== =========== =============================================

The run ended with ``signoff: 15 passed, 0 failed``.

::

    SIGNOFF PASS cdo_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    figures: ... cell_area_um2=2535.9 wire_length_um=82963 power_mw=8.3271 period_ns=1 setup_slack_ns=0.01223 hold_slack_ns=0.012209
    SIGNOFF PASS cdo_top: 30 passed; not applicable: frozen, antenna, faults, record
    figures: ... cell_area_um2=3368.1 wire_length_um=4.8283e+05 power_mw=145.81 period_ns=1 setup_slack_ns=0.022844 hold_slack_ns=0.016032

Flat timing, one session a mode and corner::

    func_SS: flat_timing: setup WNS 12.2 ps, TNS 0.0 ps, hold WNS 20.7 ps, after 144 s
    func_FF: flat_timing: setup WNS 232.8 ps, TNS 0.0 ps, hold WNS 12.2 ps, after 144 s
    shift_SS: flat_timing: setup WNS 37.6 ps, TNS 0.0 ps, hold WNS 20.7 ps, after 131 s
    shift_FF: flat_timing: setup WNS 454.4 ps, TNS 0.0 ps, hold WNS 12.2 ps, after 130 s

Digests of the final DEFs (``build/signoff/final_layouts.sha256``)::

    5eba7649d4d73eba54595ece432bfeb4426197b32a16592cd6cb482ffcaef9ca  build/cdo_tile/final/cdo_tile.def
    496f95597c8e99b1909d3410da988a260a2a855288d8ccce98ec6ee37593783c  build/cdo_top/final/cdo_top.def

Release 1.1 (runs/012) against the two 1.2 runs of this record, for the top.
Setup and hold are sign-off's, from the whole runs.

=================================== ============ ============ ============
Figure                              1.1          56fabbf      800ecfb
=================================== ============ ============ ============
placed cells                        22,472       23,723       23,508
cell area, um2                      3,226.7      3,375.4      3,368.1
setup (SS) / hold (FF), ps          +22.0/+14.8  +23.1/+15.0  +22.8/+16.0
first closed, setup / hold, ps      +59.3/+6.5   +68.1/+2.5   +61.0/+9.3
hold cells, final                   1,103        1,300        1,096
port-register skew, clk, SS, ps     22.9         26.0         21.2
TT leakage, signed off, uW          106.80       107.38       106.81
power on the workload, TT, mW       146.5        145.8        145.8
IR drop, VDD / VSS                  0.74%/1.11%  0.81%/1.28%  0.64%/0.71%
global route overflow, tracks       311          594          628
shift cycles a pattern              4,884        4,885        4,885
=================================== ============ ============ ============

The top's hold cells by class are 2 at the tile boundary (1.1: 0), 896 on port
inputs (946), 1 on a functional path (8) and 197 on scan links inside a group
(149). The drain merge has none. Its recovered database is 91.4% RVT, 8.6% LVT
and 0.1% SLVT. The clock tree came out faster: the mean insertion of the clk
registers is 548.5 ps at SS against 561.0 ps, and the worst VSS point moved
from a clock leaf buffer in the north strip to a cell in the south strip. The
flow's final figures, +23.1 ps of setup and +16.0 ps of hold at the top, are
within 0.3 ps of sign-off's. Its runs/signoff.csv is the one committed.

Flat timing in func mode reads +12.2 ps of setup and +12.2 ps of hold, as in
release 1.1 (+12.2 and +12.0 ps). In shift mode at SS its setup is +37.6 ps
against release 1.1's +51.2 ps and the first 1.2 runs' +141.2 ps, on the path
from the register port's ``held_wdata[23]`` (reg_clk) to ``u_config.size_q[6]``
(clk), whose clocks' insertion both changed with the top's tree. That path is
not one that the func mode times, and it stays 15 ps over the top's worst
path. The difference is the price of the tree that took the drain merge's hold
cells and brought the port registers within 21.2 ps.

Release 1.1 against release 1.2, both levels
--------------------------------------------

Release 1.1 figures are from runs/012 (commit 1ed9b2a), the 1.2 figures from
the run of 800ecfb above, whose tile is that of runs/013. Setup is at SS and
hold at FF, from the whole sign-off runs. Utilization at the floorplan is the
synthesized logic over the core, and routed utilization the placed cells
without fill and decap (with the tiles at the top) over the core. The top's
leakage and power include its 16 tiles. Release 1.1's threshold mix of the
first closed databases was not recorded.

=================================== ============== ============== ============== ==============
Figure                              tile 1.1       tile 1.2       top 1.1        top 1.2
=================================== ============== ============== ============== ==============
placed cells                        14,378         14,629         22,472         23,508
spare cells                         0              286 (1.96%)    0              528 (2.25%)
cell area, um2                      2,505.2        2,535.9        3,226.7        3,368.1
utilization, floorplan, logic       62.0%          62.0%          n/a            n/a
utilization, floorplan, with spares 62.0%          62.9%          n/a            n/a
routed utilization                  66.1%          66.9%          79.5%          79.7%
hold cells, final                   51             54             1,103          1,096
hold cells, tile boundary           0              0              0              2
hold cells, port input              0              0              946            896
hold cells, functional path         0              0              8              1
hold cells, scan across groups      28             27             0              0
hold cells, scan inside a group     23             27             149            197
TT leakage, first closed, uW        13.04          13.01          251.97         254.41
TT leakage, signed off, uW          6.25           6.28           106.80         106.81
power on the workload, TT, mW       8.37           8.33           146.5          145.8
RVT/LVT/SLVT, first closed, %       n/a            63.9/28.7/7.3  n/a            80.1/9.3/10.6
RVT/LVT/SLVT, signed off, %         78.9/18.8/2.3  80.6/17.2/2.3  90.5/9.3/0.2   91.4/8.6/0.1
setup, func / shift                 +12.2/+94.2    +12.2/+110.6   +22.0/+51.2    +22.8/+37.6
hold, func and shift                +12.0          +12.2          +14.8          +16.0
first closed, setup / hold          +41.8/+11.0    +44.5/+10.8    +59.3/+6.5     +61.0/+9.3
flat timing, func setup / hold      n/a            n/a            +12.2/+12.0    +12.2/+12.2
flat timing, shift setup / hold     n/a            n/a            +51.2/+12.0    +37.6/+12.2
shift cycles a pattern              777            777            4,884          4,885
port-register skew, clk, SS         6.2            4.0            22.9           21.2
IR drop, VDD / VSS                  0.37%/0.37%    0.38%/0.41%    0.74%/1.11%    0.64%/0.71%
=================================== ============== ============== ============== ==============

Both outlines are as in release 1.1, and every limit and goal holds. The
top's setup in shift mode is the path from ``held_wdata[23]`` to
``size_q[6]`` described above.

Release bars on the layouts of 800ecfb
--------------------------------------

After the run, the clone was brought to commit f085be6, which adds this run's
records and changes no flow input, and ``signoff run --release`` judged the
same layouts, each level with its own ``--out``. cdo_top gave SIGNOFF PASS with
31 passed, the recorded figures compared (827 s, row 105), and cdo_tile SIGNOFF
PASS with 28 passed (296 s, row 106).

CI (``.ci/run``) passed from a clean clone of commit b432e6d, which holds
800ecfb and this record, with an empty HOME and no other environment than the
tool paths: 12 steps in 279 s, among them the spare flop clock filter on its
cases.
