Sign-off's extraction in the flow and port registers near the mean
==================================================================

The first build of release 1.1 (commit 7cfc78c, runs/011) passed both whole
sign-off runs but failed the project's port-register clock check at the top by
0.2 ps, and its top had 4.5 ps less setup slack than release 1.0. This record
finds the cause of both, changes the flow, and rebuilds release 1.1 from a
clean checkout. The RTL, the testbench, the targets, the port budgets and the
tile's settings did not change.

The flow's extraction was not sign-off's
----------------------------------------

On the first build's layouts the flow and sign-off disagreed by more than the
margins allowed for:

=========================== ============== ============== ============== ==============
Figure                      tile, flow     tile, sign-off top, flow      top, sign-off
=========================== ============== ============== ============== ==============
setup WNS at SS             +12.1 ps       +16.6 ps       +22.0 ps       +6.7 ps
hold WNS at FF              +12.1 ps       +11.8 ps       +21.4 ps       +17.6 ps
=========================== ============== ============== ============== ==============

The difference lies in the wires, not in the timer. Sign-off extracts the DEF
in OpenROAD with the kit's rules; the flow used the router's own extraction on
its database. On the top's final DEF the router's extraction read 90.7 pF of
net capacitance against sign-off's 85.7 pF, and 14.79 against 14.96 Mohm of
summed resistance. With sign-off's SPEF read into the router's timer, the
top's setup read +7.1 ps and its hold +18.1 ps, within 0.5 ps of sign-off. The
port-register clock check, given sign-off's SPEF instead of the flow's, read
the top's clk tree 22.8 ps later at SS (mean 596.3 against 573.5 ps) and
17.5 ps later at FF (354.0 against 336.5 ps). That is the "clock tree about 17 ps shorter at FF" that
runs/011 left unexplained, and the reason the top needed a 22 ps hold margin.

The router's extraction options ``-coupling_threshold 0.1``, ``-max_res 50``,
``-cc_model 12``, ``-context_depth 10`` and ``-lef_res`` each left the summed
capacitance unchanged. OpenROAD, given the same DEF, the platform's RC script
(for the via resistances) and the rules at their first process corner, wrote a
SPEF equal to sign-off's line for line apart from the header.

Change (commit 48b02f0): the recovery stage's two extractions and the final
stage's extraction run OpenROAD on the DEF that the stage has just written
(``flow/stages/extract.tcl``, ``EXTRACT_CMD`` in the Makefile), and the stage
reads that SPEF. tools/README.rst says why the router does not extract.

Effect on a trial build (the working build, ``THREADS=8``):

- The tile's first closed database read +41.8 ps, the figure sign-off gave the
  first build's first database. Recovery stopped at +12.1 ps (margin 10 ps plus
  2), and sign-off's ``--only slack`` read +12.2 ps setup and +12.0 ps hold
  (row 47 for the flow, row 53 for sign-off). The tile's sign-off setup is
  therefore about 4.5 ps less than in the first build, because the flow no
  longer reads it pessimistically.
- At the top the hold margin went from 22 to 15 ps (release 1.0's figure was
  +14.7 ps), since the 7.5 ps it covered came from the extraction.

The port registers and the early branches
-----------------------------------------

The check failed on 103 vector FIFO registers 30.2 ps after the mean at SS.
Their clock path (on sign-off's SPEF) runs through ``clkbuf_5_1_0`` and
``clkbuf_5_0_0``, a BUFx4 and a BUFx8, whose nets also took the inputs of the
drain merge's two BUFx12 branch buffers and the lanes' three BUFx24 branch
buffers. A branch buffer's input loads its tap, so every other branch under
that tap arrives later.

The first fix sized each tap's driver up until its former loads saw the clock
no later than before the branches (row 48). The top netlist of the new tile
views gave a deeper tree (eight and nine buffer levels against seven), in which
the lanes' branches skipped a slower stage: the lanes came 41.9 ps before the
mean at SS, and the sequencer 34.3 ps after it. One tap's driver had been taken
to the largest size, which made its former loads 10.4 ps later, not earlier,
by loading the buffer above it; whether that tap fed the sequencer was not
traced. The sizing now keeps the size that comes closest where none restores
the arrival.
Sizing the branches in rounds (row 49) held the late side within 22 ps on the
estimated wires but did not bring the lanes in (48.6 ps early at SS). Three further attempts (row 50) stopped or did
nothing: the script compared odb names, which escape brackets, with the
timer's names, skipped clock pins as not being signal inputs, and then tried
to size the split leaves as well as the branch buffers.

Change (commit b52ece4, ``flow/cdo_top/cts_post.tcl``): after the branches are
added and the taps sized, the tree is timed on the estimated wires at the late
SS arrival. Each branch buffer above port registers more than 22 ps
(``port_clock_bound``) before the mean of the clk registers takes the strongest
buffer, from its own size down to BUFx4, that keeps them within it; where none
does, its leaves go back to their former parent. Then each leaf of port
registers more than 22 ps after the mean is sized up a step, in rounds. On the
trial top (row 51) two lane branches went from BUFx24 to BUFx5 and BUFx4, the
third went back to its parent, and no leaf needed sizing. The port clock check
passed at SS with 22.9 ps and at FF with 12.9 ps, and sign-off's ``--only
slack,electrical`` read +22.0 ps setup and +14.8 ps hold (row 52), against the
flow's +22.0 and +15.1 ps.

The lanes now sit at most 22 ps early instead of 42, so each lane bit needs more
hold delay than on the first build's tree; but the correct extraction and the
15 ps margin left the trial top with 1,103 hold cells against 2,109: 946 on
port inputs, 149 on scan links and 8 on functional paths.

Clean-ups on the way (commits 095d7d9 and 1ed9b2a): the LEF, DEF and Liberty
reading of seven OpenROAD scripts now goes through ``read_layout`` and
``read_corner_liberty`` in ``flow/platform.tcl``, and the scan chain reports
are written once by ``write_chain_reports``. Both were checked on the trial
build: same check figures, same SPEF and port slack, same netlist and
byte-identical chain reports.

Release 1.1: one make signoff run from a clean checkout
-------------------------------------------------------

Commit 1ed9b2a was cloned into a new folder, with the locked files beside it
and ``build/`` a link to an empty folder, and ``make signoff THREADS=8`` ran
once, end to end. It rebuilt both levels from RTL to GDS through threshold
recovery, ran the whole sign-off run of each level with ``--record``, timed
each first closed database with ``--only slack``, ran the project's own checks,
counted the hold cells and built the hand-off folders. Its layouts are those of
rows 47 and 51: the clock tree step made the same choices and recovery ended on
the same figures.

========================================== =========== =============================================
Step                                       Time        Result
========================================== =========== =============================================
cdo_tile to GDS and its views              240 s       passed
sign-off of cdo_tile (whole, --record)     668 s       SIGNOFF PASS, 27 passed (row 54)
slack of the first closed cdo_tile         72 s        passed, +41.8 ps SS, +11.0 ps FF (row 55)
cdo_top to GDS and its views               412 s       passed
sign-off of cdo_top (whole, --record)      1,989 s     SIGNOFF PASS, 30 passed (row 56)
slack of the first closed cdo_top          145 s       passed, +59.3 ps SS, +6.5 ps FF (row 57)
floorplan and scan targets                 14 s        passed
scan shift and four-state runs             51 s        passed
threshold mix and leakage                  196 s       passed
clock arrival at the port registers        199 s       passed, 22.9 ps at SS, 12.9 ps at FF (row 59)
hold cells by what they fix                26 s        passed
flat timing of the engine                  2,058 s     passed, four sessions (row 58)
hand-off folders                           9 s         passed
========================================== =========== =============================================

The run ended with ``signoff: 13 passed, 0 failed`` after 6,079 s. The clone's
runs/signoff.csv, which both whole runs wrote with ``--record``, is the one
committed. Flat timing read +12.2 ps setup at SS (inside tile 11) and +12.0 ps
hold at FF in func mode, and +51.2 ps and +12.0 ps in shift mode. CI
(``.ci/run``) passed 10 steps in 941 s from a clean clone of the same commit
with an empty HOME, run beside the release run at low priority.

::

    SIGNOFF PASS cdo_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    figures: ... cell_area_um2=2505.2 ... power_mw=8.3713 period_ns=1 setup_slack_ns=0.012229 hold_slack_ns=0.012047
    SIGNOFF PASS cdo_top: 30 passed; not applicable: frozen, antenna, faults, record
    figures: ... cell_area_um2=3226.7 ... power_mw=146.52 period_ns=1 setup_slack_ns=0.022043 hold_slack_ns=0.014808

After the run, ``signoff run --release`` judged the same layouts in the same
clone, each with its own ``--out``: SIGNOFF PASS for cdo_tile (28 passed, the
recorded figures compared, about 560 s, row 60) and for cdo_top (31 passed,
about 1,810 s, row 61).

The port-register clock check passed on both levels. At the top every port
register on clk lies within 22.9 ps of the mean arrival at SS
(``u_sequencer.term_q[1]``, after it) and 12.9 ps at FF; sign-off's port skew
figure is 22.9 ps against its bound of 5% of the period. The earliest lane
register is 20.4 ps before the mean at SS.

The first build against this build
----------------------------------

Release 1.0 figures are from runs/009 (commit f3d14dc), the first build of
release 1.1 from runs/011 (commit 7cfc78c), release 1.1 from this run. Setup is
at SS and hold at FF, in ps, from the whole sign-off runs.

=================================== ============ ============ ============ ============ ============ ============
Figure                              tile 1.0     tile first   tile 1.1     top 1.0      top first    top 1.1
=================================== ============ ============ ============ ============ ============ ============
placed cells                        16,150       14,375       14,378       24,912       23,736       22,472
hold cells                          1,941        48           51           3,077        2,109        1,103
cell area, um2                      2,645        2,505        2,505        3,371        3,332        3,227
routed utilization                  69.8%        66.1%        66.1%        79.7%        79.7%        79.5%
TT leakage, first closed, uW        15.28        13.04        13.04        269.71       257.31       251.97
TT leakage, signed off, uW          6.75         6.75         6.25         115.06       115.28       106.80
power on the workload, TT, mW       8.41         8.38         8.37         147.0        146.9        146.5
setup, func / shift                 +16.3/+104.1 +16.6/+94.2  +12.2/+94.2  +11.2/+54.5  +6.7/+47.5   +22.0/+51.2
hold, func and shift                +10.1        +11.8        +12.0        +14.7        +17.6        +14.8
first closed, setup / hold          +45.1/+6.7   +41.8/+11.0  +41.8/+11.0  +26.7/+13.2  +38.2/+7.4   +59.3/+6.5
flat timing, func setup / hold                                             +10.3/+10.4  +12.4/+12.1  +12.2/+12.0
flat timing, shift setup / hold                                            +38.6/+10.4  +64.5/+12.1  +51.2/+12.0
shift cycles a pattern              777          777          777          6,216        4,884        4,884
global route overflow               0            0            0            400          928          311
port-register skew, clk, SS         3.6          6.2          6.2          11.7         30.4         22.9
IR drop, VDD / VSS                  0.40/0.38%   0.37/0.37%   0.37/0.37%   0.67/0.96%   0.77/0.87%   0.74/1.11%
=================================== ============ ============ ============ ============ ============ ============

The top's leakage and power include its 16 tiles.

Hold cells by class, from ``make hold-cells-LEVEL`` (first build from runs/011):

=============================== ======= ======= ======= ======= ======= ======= ======= =======
Class                           tile    tile    tile    tile    top     top     top     top
                                first   first   1.1     1.1     first   first   1.1     1.1
                                route   final   route   final   route   final   route   final
=============================== ======= ======= ======= ======= ======= ======= ======= =======
scan link across groups         27      28      27      28      0       0       0       0
scan link inside a group        20      20      20      23      911     968     141     149
functional path                 0       0       0       0       17      20      7       8
port input                      0       0       0       0       1,019   1,068   845     946
tile boundary                   0       0       0       0       43      53      0       0
total                           47      48      47      51      1,990   2,109   993     1,103
=============================== ======= ======= ======= ======= ======= ======= ======= =======

At the top the lane registers take 909 hold cells (982 in the first build,
1,802 in release 1.0), the vector FIFO 8 (16, 78) and the drain merge none (52,
568). The scan link cells fell from 968 to 149 with the hold margin.

What went down and why
----------------------

- Tile setup fell from +16.6 to +12.2 ps. The tile's recovery aims for 10 ps
  plus 2; the first build stopped early because the flow's extraction read the
  tile 4.5 ps worse than sign-off. The extra recovery took the tile's signed-off
  leakage from 6.75 to 6.25 uW.
- Top hold fell from +17.6 to +14.8 ps, with the hold margin from 22 to 15 ps.
- The top's VSS drop rose from 0.87% to 1.11%. Its worst point is the lane
  branch buffer ``early_branch9553`` in the south strip beside the spine, which
  the flow sized down from BUFx24 to BUFx5; the 2.0% share holds.
- The top's first closed database has +6.5 ps of hold at FF (first build
  +7.4 ps); the route stage repairs on global-route estimates, and the recovery
  stage's hold repair on sign-off's extraction brings it to +14.8 ps.
