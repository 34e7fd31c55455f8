Release 1.4: the 1.1 GHz grade
==============================

Release 1.4 adds a second speed grade of the engine. ``cdo_tile_fast`` and
``cdo_top_fast`` are the same modules as ``cdo_tile`` and ``cdo_top``, with
release 1.3's function, closed at a 0.909 ns core clock (1.1 GHz at SS) in the
1.0 GHz grade's outlines and pins. The 1.0 GHz grade stays release 1.3 and is
rebuilt beside it. This record covers the feasibility reading, the attempts
on each level and the release run (rows 123 onwards of runs/index.rst).

One flow for both grades
------------------------

The fast levels run through the same stage scripts and Makefile rules as the
1.0 GHz levels. A level is a folder under flow/ with its settings, and its
settings may name the module (``design``). The fast settings source the 1.0 GHz
settings, name the module and their own constraints, and keep the 1.0 GHz
grade's floorplan scripts, so the die, core, rows, tracks, tile slots, strips
and pins are those of the 1.0 GHz grade by construction. The fast top writes
only its held cells from its own netlist (``floorplan.py --held-only``).
Synthesis, layout stages, tile views and hand-off views are one macro each
over the levels, and the project checks are one macro each over five levels
(the two 1.0 GHz levels, the changed top and the two fast levels).

The constraints differ from the 1.0 GHz grade's in the period and what follows
from it (``diff -r constraints/cdo_tile constraints/cdo_tile_fast`` and the same
for the top):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - 1.0 GHz
     - 1.1 GHz
   * - clk period, func
     - 1000 ps
     - 909 ps
   * - tile port delays outside the tile, func / shift
     - 700 / 9700 ps
     - 659 / 9750 ps
   * - top scan chain ends on clk, func
     - 500 ps
     - 454.5 ps
   * - bounds on resets and register-port crossings
     - 1000 ps
     - 909 ps

The tile's share of 250 ps is derived in the specification, The 1.1 GHz
grade: the 1.0 GHz tile's port paths took at most 203 ps of their 300 ps, and
the top's drain merge needs the rest. On the fast layouts the tile's port
paths had 75.6 ps (input) and 71.0 ps (output) of their 250 ps left at SS,
and the top's paths through the tile pins met at 659 ps (below).

Feasibility at 0.909 ns
-----------------------

Before any fast layout, the 1.0 GHz grade's final layouts were read at
0.909 ns by pipeline stage (``make stage-paths``, ``scripts/stage_paths.tcl``,
SS, function mode, extracted wires, worst path a group). The tile's 250 ps port
budget was not applied in this reading, so its port rows are 41 ps pessimistic.

.. list-table:: 1.0 GHz tile, final layout, read at 909 ps
   :header-rows: 1
   :widths: 34 14 14 20 18

   * - Stage
     - Worst, ps
     - Failing ends
     - Worst path R / L / SL
     - Depth
   * - P1 input register
     - +19.6
     - 0
     -
     -
   * - P2 partial products
     - -78.8
     - 297
     - 12 / 3 / 0
     - 13
   * - P3 carry-propagate add
     - -76.2
     - 30
     - 5 / 9 / 17
     - 29
   * - P4 acc[slot], hold[slot]
     - -72.8, -74.5
     - 375, 375
     - 8 / 10 / 3
     - 19
   * - P5 drain register
     - +163.1
     - 0
     -
     -

P2 to P4 bound the tile. Of the tile's logic cells, 17.1% are RVT cells on the
failing paths, so about a sixth must leave RVT or grow. P4 is the one-cycle
accumulation loop, which launches and captures at the same registers, so no
useful skew can help it. P2 and P3 could borrow from each other, but the 1.0 GHz
tile already closed the multipliers mostly in RVT and LVT at 62% of the free
area, and synthesis at 0.909 ns gives more LVT and SLVT from the start. The plan
for the tile was therefore threshold and sizing alone, the multipliers placed
as before, and no skew.

.. list-table:: 1.0 GHz top, final layout, read at 909 ps
   :header-rows: 1
   :widths: 50 25 25

   * - Group
     - Worst, ps
     - Failing ends
   * - tile inputs, lanes, broadcast, beat control (P0 to P1)
     - -67.3
     - 132
   * - tile outputs into the drain merge (P6)
     - -68.2
     - 95
   * - result FIFO (P9)
     - -65.5
     - 63
   * - FP32 magnitude and counts (P7)
     - -63.5
     - 18
   * - port inputs
     - -57.8
     - 140
   * - configuration registers, collector, sequencer
     - -57.6, -53.0, -48.8
     - 6, 6, 3

The top's worst paths are almost all RVT (2,325 RVT, 372 LVT, no SLVT cells on
the failing paths, 9.9% of its logic cells in RVT on them). The top's port
budgets keep their nanoseconds, so the port paths lose all 91 ps. The drain
merge's kept OR chain (eight stages, about 745 ps in RVT on the 1.0 GHz top)
is the longest path through a tile pin. The plan for the top was threshold
and sizing, with the 1.0 GHz grade's clock branches.

The fast tile, synthesized for 0.909 ns (13,288 cells: 61.7% RVT, 23.3% LVT,
15.0% SLVT) and placed in the 1.0 GHz outline at 66.7% of the core, read
+3.0 ps at placement on estimated wires, with P3 at +3.0 ps and the P4 loop at
+8.0 ps through 30 SLVT cells (``build/cdo_tile_fast/stage_paths/place.rpt``).
It routed with no overflow, so the outline holds the grade.

The fast top was not read by stage before routing. With ideal clocks on a
placed top, the tile views' own insertion delay makes the tile-boundary rows
meaningless (-1,086 ps on the tile inputs of the placed 1.0 GHz top), so the
fast top on the fast tile's views was judged on the flow's own reports at the
tree and at global route (first attempt: -5.1 ps after repair at the tree,
+9.3 ps after repair at global route, with 1,292 tracks of overflow, 925 of
them in the south strip) and read by stage on its final layout (Results).

Attempts
--------

The tile closed on its first attempt. A second tile, with its chains stitched
again on the clock tree, came after the top's fourth attempt. The top took
five attempts. Each row below is the flow's own timing on extracted wires, and
the port clock figure is the project's port clock check at SS (bar 30 ps).

.. list-table::
   :header-rows: 1
   :widths: 10 36 18 18 18

   * - Attempt
     - Change and reason
     - Routed database, SS setup / FF hold
     - Final database, SS setup / FF hold
     - Latest port register at SS
   * - tile 1
     - the 1.0 GHz tile's settings at 909 ps
     - +25.6 / +11.8 ps
     - +12.0 / +12.3 ps
     -
   * - tile 2
     - chains stitched again leaf by leaf on the tree (70 hold cells to 52)
     - +39.7 / +11.2 ps
     - +11.4 / +12.1 ps
     -
   * - top 1
     - the 1.0 GHz top's settings at 909 ps
     - -15.5 / +4.0 ps
     - +6.0 / +13.7 ps
     - not run
   * - top 2
     - setup margin 45 ps
     - +28.2 / -1.5 ps
     - +28.2 / +2.1 ps
     - not run
   * - top 3
     - setup margin 30 ps
     - +24.0 / +1.9 ps
     - +24.6 / +6.9 ps
     - 36.9 ps, fails
   * - top 4
     - late bound of 5 ps on port register clocks at the tree
     - +21.7 / +7.6 ps
     - +33.1 / +13.6 ps
     - 28.5 ps
   * - top 4, tile 2
     - the same settings on the re-stitched tile
     - +31.5 / -2.0 ps
     - +31.8 / +10.9 ps
     - 43.9 ps, fails
   * - top 5
     - leaf buffers of late port registers one flavour down after routing;
       hold margin 22 ps at the tree and route, 16 ps at recovery
     - +22.0 / +8.6 ps
     - +22.0 / +16.5 ps
     - 23.9 ps

Top 1 repaired to the 20 ps margin at global route (+33 ps), but the hold cells
on the port inputs then took it to +9.3 ps, and the extracted routed layout
read 25 ps worse on the vector inputs through the crowded south strip (global
overflow 1,312 tracks before repair, 991 of them there, against 571 and 543
on the 1.0 GHz top). Its routed
database missed setup on four vec_data[25] endpoints::

    Startpoint: vec_data[25] (input port clocked by clk) | Endpoint: u_vector_fifo.g_beat[0].beat_store[89]$_DFFE_PP_ | -15.47

Top 2 raised the margin to cover both. Setup held, but hold repair could no
longer delay res_ready into the result FIFO's head pointer within the margin
(RSZ-0064), and the routed database missed hold at FF by 1.5 ps::

    FF | Startpoint: res_ready (input port clocked by clk) | Endpoint: u_result_fifo.head_q[2]$_DFFE_PP_ | -1.50

Top 3 set the margin between, at 30 ps, and both databases closed. The port
clock check then failed at SS, because one south-strip leaf (u_sequencer.ready_q,
the vector FIFO's ready and count bits, two core reset stages) came 25 ps later
against the mean on the routed wires than the tree's estimate::

    port_clocks: FAIL clk: u_sequencer.ready_q$_DFF_P_/CLK is 36.9 ps from the mean arrival of 550.3 ps

A tighter bound of 15 ps at the tree changed nothing, since that leaf stood at
+11.5 ps there. Top 4 sized up the leaves of port registers more than 5 ps
late at the tree, and passed at 28.5 ps. On the re-stitched tile the same
settings gave another leaf 43.9 ps late, and the routed database missed hold
at FF by 2.0 ps on link_data[46], which lost 15.4 ps of hold between global
route and the extracted wires. Top 5 measures the port registers again after
routing, on the extracted wires, and moves the leaf buffer of any register
more than 20 ps late one flavour down (six leaves from RVT to LVT, one of them
on to SLVT), which keeps every wire. Its tree and route repair hold to 22 ps to
cover the larger loss on the link inputs, and recovery aims at 16 ps as on
the 1.0 GHz top: aiming at 23 ps there took 570 hold cells and cost 23 ps of
setup.

Results
-------

The README's table of release 1.4 sets both grades side by side, level by
level, from the release run below. The worst paths of the fast layouts at SS
by stage (``make stage-paths``):

.. list-table:: cdo_tile_fast, final layout at 909 ps
   :header-rows: 1
   :widths: 40 20 40

   * - Stage
     - Worst, ps
     - Worst path R / L / SL, depth
   * - P2 partial products
     - +11.5
     - 7 / 7 / 1, 13
   * - P4 acc[slot], hold[slot]
     - +12.6, +15.2
     - 7 / 12 / 4, 21
   * - P3 carry-propagate add
     - +19.2
     - 1 / 14 / 16, 29
   * - drain data to the pins, P1 from the pins
     - +71.0, +75.6
     - 0 / 1 / 2, 2

.. list-table:: cdo_top_fast, final layout at 909 ps
   :header-rows: 1
   :widths: 40 20 40

   * - Group
     - Worst, ps
     - Worst path R / L / SL, depth
   * - tile outputs into the drain merge (P6)
     - +21.7
     - 1 / 7 / 0, 7
   * - port inputs
     - +31.9
     - 4 / 0 / 0, 3
   * - tile inputs (P0 to P1), result FIFO (P9)
     - +33.7, +33.7
     - 9 / 0 / 0, 8
   * - FP32 magnitude and counts (P7)
     - +37.0
     - 9 / 5 / 0, 12

The P3 and P4 rows of the tile carry most of its SLVT cells, because the
one-cycle accumulation loop cannot borrow time from a neighbour. At the top,
the drain merge took seven of its eight OR stages to LVT. The same script read
the 1.0 GHz final layouts at 1.0 ns outside the release run, on the same
layouts: the tile at +12.2 ps (P2), +14.8 ps (P3) and +16.5 ps (P4, hold[slot]),
the top at +22.8 ps (P6), +23.7 ps (tile inputs) and +25.5 ps (result FIFO).

The fast tile's hold cells are all on scan links: 29 inside a clock-gate group
and 23 across groups, against 27 and 27 in the 1.0 GHz tile. The fast top's
2,242 hold cells are 1,135 on port inputs, 1,040 on scan links inside a group,
54 on functional paths and 13 at the tile boundary, against 1,096 on the
1.0 GHz top. Its tree and route repair hold to 22 ps, against 15 ps there,
and its chains are stitched at placement only, since they thread the tiles'
chains.

The release run
---------------

A fresh clone of commit 67d935a, with the locked files beside it and build/ a
link to an empty folder, ran ``make signoff THREADS=8`` once, in 111 minutes::

    == signoff: project checks on the 1.1 GHz grade passed in 882 s
    == signoff: worst paths by pipeline stage of both grades passed in 87 s
    == signoff: hand-off folders passed in 11 s
    signoff: 26 passed, 0 failed

The run rebuilt release 1.2's final DEFs with their digests and release 1.3's
change with its own::

    5eba7649d4d73eba54595ece432bfeb4426197b32a16592cd6cb482ffcaef9ca  build/cdo_tile/final/cdo_tile.def
    496f95597c8e99b1909d3410da988a260a2a855288d8ccce98ec6ee37593783c  build/cdo_top/final/cdo_top.def
    26fe57ae2c2090211773483a1e7d5ebe411597c67fdc90b84da06a81e8d7a0c1  build/eco/cdo_top/final/cdo_top.def

and the 1.1 GHz grade's final DEFs with these::

    7566a53ed5df2ba27b66b081c83235b285e54b4c705d354a5252c986451067f0  build/cdo_tile_fast/final/cdo_tile_fast.def
    a31d4c8e417ee7143d45bcd3b5b59ca3b4ee07aa2dcf826bf8ea7057f8fce77f  build/cdo_top_fast/final/cdo_top_fast.def

Each level's whole sign-off run with ``--record`` gave SIGNOFF PASS, the lock
check included (runs/signoff holds the excerpts). The fast levels' frozen
checks passed against the rebuilt 1.0 GHz final DEFs, on pins, pin order and
outline. ``signoff run --release`` on the same layouts, in the same clone,
gave SIGNOFF PASS on all five levels: cdo_tile 28 passed, cdo_top 31,
cdo_top_eco 32, cdo_tile_fast 29 and cdo_top_fast 32 (rows 145 to 149). The 1.0 GHz levels' release runs ran beside the last
steps of the make run. CI (``.ci/run``) passed from a clean clone of 67d935a
with an empty HOME: 17 steps in 421 s, beside the release run.

After the release, commit 62a6643 moved repeated code into shared pieces: the
rebasing of block views in the check scripts, the clock-branch walk and the
synchronizer rule of the two stitches, and the run of a case that must end
with status 2. It also adds flow/scan to the clock tree stage's stamp, which
had missed the re-stitch. Rerun on the release's layouts in the working build,
the tile's and top's placed DEFs, the fast tile's tree DEF and chain order, and
the final DEFs of cdo_tile, cdo_top and the change kept their digests, and the
threshold, port clock, hold cell, spare cell and fast flat timing checks and
their case sets printed the same as in the release run.

Open items
----------

- R-7 stays open: of the three briefs for work done in parallel, one was
  passed as the name of a file that held it, the Style and Tools paragraphs
  included, instead of quoting them.
- The fast top's hold cells doubled (2,242 against 1,096), from the 22 ps of
  hold at the tree and route and its scan links, which are not stitched again
  on the tree because the top's chains thread the tiles' chains.
- The fast top's port registers meet the project's 30 ps only after six leaf
  buffers move to faster flavours on the extracted wires, so its tree mixes
  RVT, LVT and SLVT buffers. Its routed database reads +8.2 ps of hold at FF.
- Each of the fast top's margins and bounds comes from one reading of its
  paths. A change of either fast level may need them read again.
- The 1.0 GHz levels' readings by stage at 1.0 ns were taken outside the
  release run.
- The 1.0 GHz tile's 54 hold cells against release 1.1's 51, and 4,885 shift
  cycles a pattern against 4,884, stay under ``gains:`` in signoff/pending.
