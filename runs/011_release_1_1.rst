Release 1.1: one make signoff run from a clean checkout
=======================================================

Commit 7cfc78c was cloned into a new folder, with the locked files beside it
and ``build/`` a link to an empty folder, and ``make signoff THREADS=8`` ran
once, end to end. It rebuilt both levels from RTL to GDS through threshold
recovery, ran the whole sign-off run of each level with ``--record``, timed
each first closed database with ``--only slack``, ran the project's own checks,
counted the hold cells and built the hand-off folders.

An earlier clean run of commit c09bd95 (row 40) built the same layouts and gave
SIGNOFF PASS on both levels, but its scan shift step failed: the router's
remapping had rebuilt one of the top's scan path selects with scan_en on the
other input of its AND pair, and the check looked for scan_en on A2 and B2
only, although every chain shifted its pattern. Commit 7cfc78c changes only
that check, so the layouts of both runs are the same, figure for figure.

========================================== =========== =============================================
Step                                       Time        Result
========================================== =========== =============================================
cdo_tile to GDS and its views              147 s       passed
sign-off of cdo_tile (whole, --record)     710 s       SIGNOFF PASS, 27 passed (row 41)
slack of the first closed cdo_tile         57 s        passed, +41.8 ps SS, +11.0 ps FF (row 42)
cdo_top to GDS and its views               369 s       passed
sign-off of cdo_top (whole, --record)      1,966 s     SIGNOFF PASS, 30 passed (row 43)
slack of the first closed cdo_top          171 s       passed, +38.2 ps SS, +7.4 ps FF (row 44)
floorplan and scan targets                 13 s        passed
scan shift and four-state runs             51 s        passed
threshold mix and leakage                  153 s       passed
clock arrival at the port registers        248 s       FAILED at the top, 30.2 ps (row 46)
hold cells by what they fix                23 s        passed
flat timing of the engine                  2,149 s     passed, four sessions (row 45)
hand-off folders                           9 s         passed
========================================== =========== =============================================

The run ended with ``signoff: 12 passed, 1 failed`` after 6,066 s. The clone's runs/signoff.csv,
which both whole runs wrote with ``--record``, is the one committed.

::

    SIGNOFF PASS cdo_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    figures: ... cell_area_um2=2505 ... power_mw=8.3824 period_ns=1 setup_slack_ns=0.016559 hold_slack_ns=0.011849
    SIGNOFF PASS cdo_top: 30 passed; not applicable: frozen, antenna, faults, record
    figures: ... cell_area_um2=3331.8 ... power_mw=146.9 period_ns=1 setup_slack_ns=0.00669 hold_slack_ns=0.017594

The port-register clock check failed at the top:

::

    port_clocks: clk: farthest from the mean is u_vector_fifo.g_beat[0].beat_store[43]$_DFFE_PP_/CLK at 603.6 ps, 30.2 ps away (at most 30 ps)
    port_clocks: FAIL clk: u_vector_fifo.g_beat[0].beat_store[43]$_DFFE_PP_/CLK is 30.2 ps from the mean arrival of 573.5 ps

At SS, 103 port registers of the vector FIFO arrive at 600 ps or later, against
a mean of 573.5 ps over the top's 4,044 clk registers. At FF the farthest is
16.4 ps away. Sign-off's port skew check, whose bound is 5% of the period,
passed at 30.4 ps. In release 1.0 the farthest port register was 13.4 ps from
the mean. The likely cause is the early branches of the lane registers, which
hang on buffers that also feed the vector FIFO's leaves and load them, but this
was not confirmed, and the miss is listed in signoff/pending.

Release 1.0 against 1.1
-----------------------

Release 1.0 figures are from runs/009 (commit f3d14dc), release 1.1 figures
from this run. Setup is at SS and hold at FF, in ps, from the whole sign-off
runs.

=================================== ================ ================ ================ ================
Figure                              tile 1.0         tile 1.1         top 1.0          top 1.1
=================================== ================ ================ ================ ================
placed cells                        16,150           14,375           24,912           23,736
hold cells                          1,941            48               3,077            2,109
cell area                           2,645 um2        2,505 um2        3,371 um2        3,332 um2
routed utilization                  69.8%            66.1%            79.7%            79.7%
TT leakage, first closed            15.28 uW         13.04 uW         269.71 uW        257.31 uW
TT leakage, signed off              6.75 uW          6.75 uW          115.06 uW        115.28 uW
power on the workload, TT           8.41 mW          8.38 mW          147.0 mW         146.9 mW
setup, func / shift                 +16.3 / +104.1   +16.6 / +94.2    +11.2 / +54.5    +6.7 / +47.5
hold, func / shift                  +10.1 / +10.1    +11.8 / +11.8    +14.7 / +14.7    +17.6 / +17.6
first closed, setup / hold          +45.1 / +6.7     +41.8 / +11.0    +26.7 / +13.2    +38.2 / +7.4
flat timing, func setup / hold                                        +10.3 / +10.4    +12.4 / +12.1
flat timing, shift setup / hold                                       +38.6 / +10.4    +64.5 / +12.1
shift cycles a pattern              777              777              6,216            4,884
global route overflow               0                0                400              928
port-register skew, clk, SS         3.6              6.2              11.7             30.4
IR drop, VDD / VSS                  0.40% / 0.38%    0.37% / 0.37%    0.67% / 0.96%    0.77% / 0.87%
=================================== ================ ================ ================ ================

The top's leakage and power include its 16 tiles. The tile's signed-off leakage
stayed the same, because the hold buffers that left it were RVT cells.

Hold cells by class, from ``make hold-cells-LEVEL`` (release 1.0 from runs/010):

=============================== ======= ======= ======= ======= ======= ======= ======= =======
Class                           tile    tile    tile    tile    top     top     top     top
                                1.0     1.0     1.1     1.1     1.0     1.0     1.1     1.1
                                route   final   route   final   route   final   route   final
=============================== ======= ======= ======= ======= ======= ======= ======= =======
scan link across groups         1,731   1,921   27      28      0       0       0       0
scan link inside a group        12      13      20      20      287     478     911     968
functional path                 0       0       0       0       8       11      17      20
port input                      0       7       0       0       1,794   2,008   1,019   1,068
tile boundary                   0       0       0       0       489     580     43      53
total                           1,743   1,941   47      48      2,578   3,077   1,990   2,109
=============================== ======= ======= ======= ======= ======= ======= ======= =======

At the top the lane registers now take 982 hold cells (1,802 in release 1.0),
the drain merge 52 (568) and the vector FIFO 16 (78). The 968 scan link cells
are the cost of the 22 ps hold margin: 453 of 2,965 links on one clock leaf
and 513 of 1,134 links across leaves are buffered, against 112 cells at a
15 ps margin (runs/010).

What went down and why
----------------------

Setup at the top fell from +11.2 to +6.7 ps. The worst path runs from tile 8's
drain output into the drain merge, whose registers are clocked one stage early
and whose drain paths took hold cells under the 22 ps margin. The top's first
closed database has less hold slack (+7.4 ps) than release 1.0's (+13.2 ps),
because the route stage now mends only the ends that miss its margin; the
recovery stage's hold repair brings it to +17.6 ps. The top's global route
overflow rose from 400 to 928 tracks, 809 of them in the south strip, where the
lane registers, the early branches and the hold cells sit; detailed routing
ended with no violation. Shift setup at SS fell in both levels with the new
chain orders and stays far from zero.

Not run: ``signoff run --release`` on these layouts.
