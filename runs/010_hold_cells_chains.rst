Hold cells, scan chain balance and port slack after release 1.0
==============================================================

Release 1.0 spent a large share of both levels on hold buffers. The routed
tile had 1,941 of them among 16,150 cells and the top 3,077 among 24,912, so
the 16 tiles and the top carried about 34,000 cells that do no logic. This
record finds where they came from, removes their causes in the flow, balances
the top's scan chains and makes the flow's port slack follow sign-off's. The
RTL, the testbench, the targets and the port budgets did not change.

The hold cells are counted by ``scripts/hold_cells.tcl`` (``make
hold-cells-LEVEL``), which follows each cell named ``hold`` by the repair to
the pins its chain ends on and classes it by what it fixes. On release 1.0
(commit f3d14dc) it gave these counts:

=============================== ========= ========= ========= =========
Class                           tile      tile      top       top
                                route     final     route     final
=============================== ========= ========= ========= =========
scan link across groups         1,731     1,921     0         0
scan link inside a group        12        13        287       478
functional path                 0         0         8         11
port input                      0         7         1,794     2,008
tile boundary                   0         0         489       580
total                           1,743     1,941     2,578     3,077
=============================== ========= ========= ========= =========

A group is the clock gate above a register. The top has no clock gates, and
476 of its 478 scan link cells sit on links between two clock leaves. The
check was seen to fail on a DEF with a hold cell that feeds nothing and on a
cut-off DEF (tests/cases/hold_cells_bad).

Tile: scan links between clock branches
---------------------------------------

The tile's nine groups (eight gates of 264 flops and 993 ungated flops) were
balanced within 5 ps by the tree. Arrival at FF on the final tile of release
1.0, in ps, without derates:

================== ===== ======= ======= =======
Group              Flops Minimum Mean    Maximum
================== ===== ======= ======= =======
slot 0 acc gate    264   131.2   133.3   135.2
slot 3 acc gate    264   130.3   133.6   136.2
ungated            993   130.5   135.1   137.9
slot 0 hold gate   264   135.6   138.2   140.9
================== ===== ======= ======= =======

What breaks hold is how little clock path two groups share. Two branches
split about 30 to 35 ps below the root, so the 5% early and late derates fall
on about 100 ps of unshared path on each side, and the common-path credit of a
link across groups was 4.9 ps (median) against 19.5 ps inside one. The clock
term of the hold check was 15.2 ps across groups and 0.3 ps inside one. With
the 8 ps uncertainty, about 9 ps of library hold and the flow's 10 ps margin,
a link across groups needed about 42 ps and a link inside one about 24 ps,
while clock-to-QN and wire gave 37 to 40 ps. The nearest-neighbour order had
2,158 links across groups, and the repair buffered 1,823 of them. Ordering the
groups by arrival could not help, because their means lie 1 to 5 ps apart.

Each tile chain is now stitched one clock branch after another, by nearest
neighbour inside each, starting with the branch nearest its scan input and
ending with the branch nearest its scan output (flow/scan/stitch.tcl). The four
chains keep 777, 776, 776 and 776 flops. In a rebuild at 4 threads (row 32)
the tile kept 53 hold cells, 14,342 cells and 66.2% routed utilization, and
sign-off read +17.6 ps setup at SS and +10.9 ps hold at FF. The scan links grew
from 3.7 to 8.7 mm, and the routed wire from 79.7 to 83.6 mm.

Top: lanes, drain merge and padding
-----------------------------------

The port budgets count from the mean arrival of the top's 4,044 clk registers
(the tiles are blocks and are left out). Arrival at FF on release 1.0's final
top, midway between early and late, against the mean of 324.2 ps:

================== ========= ============= ==============
Group              Registers Arrival, ps   From the mean
================== ========= ============= ==============
lane registers     617       325.0         +0.8 ps
drain merge        264       321.7         -2.5 ps
vector FIFO        198       322.4         -1.8 ps
result FIFO        1,899     324.1         -0.1 ps
================== ========= ============= ==============

The lane registers are not late. A link bit needs about 57 ps of hold delay
at FF because the reference register's early arrival (302.0 ps) and the lane
register's late arrival (347.6 ps) lie 44.5 ps apart, from the 5% derates on
a 324 ps tree with no common-path credit between the two. With the 8 ps
uncertainty, the library hold and the 15 ps margin that makes three to four
hold cells a bit. The drain merge had at least 19 ps of hold slack at FF
without any hold cell, since the tiles launch from clock pins three stages
from the root through 187 ps of clock-to-output. Its 568 cells came from the
two-corner session at the route stage, which read its ten-stage branch late
(a drain bit read 7.8 ps of hold there and 22.8 ps at FF alone).

Most of the rest was padding. The route stage of release 1.0 found 77 failing
ends and put in 1,323 hold cells, and the recovery stage 7 ends and 499 cells.
A scratch run of the route stage with the router's option to repair only the
ends that miss the margin put in 55 cells for 55 failing ends and ended with
the same hold at FF (15.0 against 15.1 ps).

Two changes followed. A hook on the built tree (flow/cdo_top/cts_post.tcl)
clocks the lane registers and the drain merge from branches of their own, one
buffer stage earlier than the rest. One stage keeps the lane registers within
the port clock check's 30 ps of the mean at SS, which binds. On release 1.0's
tile views that top kept 2,486 hold cells (drain merge 568 to 171, lanes 1,802
to 1,516) and sign-off read +22.9 ps setup and +14.9 ps hold (row 34). The
hold repair of the tree, route and recovery stages now mends only the ends
that miss the margin (tools/hooks).

Top scan chains
---------------

The RTL joins each column's tile chains in series, so chains 0 to 7 held
6,208 to 6,216 flops and chains 8 to 10 held 1,348 flops of the top, and every
pattern shifted 6,216 cycles. The flow now takes the tile chains off that
wiring at placement and threads them in runs up a column, and the top's flops
fill each chain on clk to 4,884 flops (flow/scan/tile_runs.tcl,
thread_tiles.tcl). Sign-off's equivalence compares every tile input with the
RTL, and a first threading that rewired 16 tile scan inputs failed it (16 of
2,272 macro inputs differ). Each of the 8 tile inputs that the final threading
cuts has a scan path select (AO22x1) that passes the RTL's source while
scan_en is low. On release 1.0's tile views that top passed sign-off's
equivalence, RTL, slack, structure, electrical and clock checks with +4.2 ps
setup and +14.9 ps hold (row 35), and its scan link hold cells fell from 712 to
483. The scan shift check follows the new chains and fails on a bad case that
crosses two chains at a tile and cuts a third.

Port slack of the flow
----------------------

Each stage read the constraints right after loading its database, so the port
budgets' reference register was picked on an unloaded tree. On the extracted
layouts that register stood 2 to 4 ps from the mean, and the flow's port
slack moved by 1.7 to 4.8 ps when it was picked again after extraction. With
both corners in one session the new pick lies under 0.2 ps (clk) and 0.9 ps
(reg_clk) from the mean at each. The larger part of the difference is the
router's timer, which takes an output delay's reference register like a
capturing register and reads output ports 15 to 35 ps worse than sign-off's
timer on the same wires (tools/README.rst). The final layout's ports are now
also timed in OpenROAD, one corner a session (``scripts/port_slack.tcl``),
which equals sign-off's figures within 0.1 ps when given sign-off's SPEF.

Worst port slack of release 1.0's layouts in function mode, in ps (flow before
and after the change, the per-corner session on the flow's SPEF, and the
release sign-off runs):

====== ====== ============ ====== ===== ======= ========
Level  Corner Class        Before After Session Sign-off
====== ====== ============ ====== ===== ======= ========
tile   SS     input setup  +120.2 +118.3 +118.1 +117.6
tile   SS     output setup +64.1  +68.6 +101.1  +104.1
tile   FF     input hold   +29.6  +32.7 +32.6   +31.6
tile   FF     output hold  +28.4  +24.2 +40.2   +41.5
top    SS     input setup  +20.7  +24.9 +24.3   +28.1
top    SS     output setup +22.4  +20.6 +52.6   +53.1
top    FF     input hold   +25.4  +27.4 +29.8   +26.2
top    FF     output hold  +52.5  +50.8 +65.6   +63.7
====== ====== ============ ====== ===== ======= ========

What remains between the session and sign-off is the flow's extraction
against sign-off's, up to 5.4 ps on the tile and 3.8 ps on the top. On the top
the two extractions also differ in the tree, whose mean clk arrival at FF was
324.2 ps in the flow's SPEF and 341.3 ps in sign-off's.

Integration
-----------

With all four changes the tile read +19.3 ps setup and +8.8 ps hold in
sign-off (row 36). The ends that the repair mends now sit at the margin, and
sign-off read the worst scan link 1.4 ps under the flow. At a hold margin of
12 ps the tile read +16.6 ps and +11.8 ps, with 8.38 mW on the workload (row
37). The top at its 15 ps margin kept 1,165 hold cells and 23,082 placed
cells, and read +18.8 ps setup but +7.6 ps hold, on the link inputs, which
sign-off read 7.5 ps under the flow (row 38). Its own power was 12.68 mW
against 12.43 mW in release 1.0, of which the early branches added 0.23 mW of
clock power. The top's hold margin was raised to 22 ps to keep release 1.0's
hold, and release 1.1 was built with it (runs/011).

The 22 ps margin applies to every path. In the release layout it kept the
link inputs (1,068 port input cells against 1,047 at 15 ps, hold +17.6 ps) but
also gave 968 hold cells to the top's scan links (112 at 15 ps) and 53 to the
drain paths from the tiles (2 at 15 ps), which lie on the top's worst setup
path. Setup at SS fell to +6.7 ps, against +18.8 ps at 15 ps and +11.2 ps in
release 1.0. One attempt to give only the lane registers the wider margin
failed: a hold uncertainty of 15 ps at their clock pins in the flow's session
(row 39) left the lanes 4.7 ps short after the route stage, and the recovery
stage's hold repair then took the paths from the lane registers into tile 13 to
-65.9 ps setup at SS, so the stage stopped. That was not pursued further, and
release 1.1 keeps the uniform 22 ps margin.

Not run here: whole sign-off runs of these development layouts, and flat
timing of the integrated layout before the release run.
