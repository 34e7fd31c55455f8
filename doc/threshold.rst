==========================================
Erromango-CDO threshold and leakage report
==========================================

Each level is built twice from the same routed layout. The first closed
database is the route stage's, which synthesis and repair fill with RVT, LVT
and SLVT cells as timing needs. The signed-off database is the final stage's,
after the threshold recovery stage has moved cells with setup slack to a higher
threshold. The statement of work caps SLVT at 32% of a level's cells and asks
for at least 35% RVT in the signed-off database.

Both databases
==============

Cells are the placed logic cells without taps, fill and decap, and without the
hardened tiles at the top. TT leakage is at the typical corner (TT, 0.70 V,
25 C). The top's leakage adds its 16 tiles, each at the figure of the tile's
database of the same kind. Setup is the worst slack at SS in the func and shift
modes, and hold the worst at FF, both from the sign-off command on the
extracted layout.

.. list-table::
   :header-rows: 1
   :widths: 12 14 9 8 8 8 17 12 12

   * - Level
     - Database
     - Cells
     - RVT
     - LVT
     - SLVT
     - TT leakage
     - Setup SS
     - Hold FF
   * - cdo_tile
     - first closed
     - 14,623
     - 63.9%
     - 28.7%
     - 7.3%
     - 13.01 uW
     - +44.5 ps
     - +10.8 ps
   * - cdo_tile
     - signed off
     - 14,629
     - 80.6%
     - 17.2%
     - 2.3%
     - 6.28 uW
     - +12.2 ps
     - +12.2 ps
   * - cdo_top
     - first closed
     - 23,420
     - 83.2%
     - 6.8%
     - 10.0%
     - 48.02 uW own, 256.22 uW with the tiles
     - +51.2 ps
     - +2.3 ps
   * - cdo_top
     - signed off
     - 23,659
     - 89.6%
     - 10.2%
     - 0.3%
     - 7.54 uW own, 108.05 uW with the tiles
     - +20.6 ps
     - +15.1 ps
   * - cdo_tile_fast
     - first closed
     - 15,267
     - 53.3%
     - 35.7%
     - 11.1%
     - 18.03 uW
     - +40.5 ps
     - +11.2 ps
   * - cdo_tile_fast
     - signed off
     - 15,275
     - 71.9%
     - 24.6%
     - 3.5%
     - 8.69 uW
     - +11.5 ps
     - +12.1 ps
   * - cdo_top_fast
     - first closed
     - 25,032
     - 76.4%
     - 7.9%
     - 15.7%
     - 70.68 uW own, 359.08 uW with the tiles
     - +22.6 ps
     - +0.5 ps
   * - cdo_top_fast
     - signed off
     - 25,049
     - 87.3%
     - 11.3%
     - 1.4%
     - 14.49 uW own, 153.48 uW with the tiles
     - +22.6 ps
     - +3.2 ps

The 1.1 GHz tile's rows come from the release 1.4 run of ``make signoff``
(runs/016) and the fast top's from the release 1.5 run (runs/017), at a
0.909 ns clock, and their tiles' leakage is the fast tile's.
The fast tile starts with more LVT and SLVT, because synthesis maps for the
shorter clock, and keeps 3.5% SLVT after recovery, most of it in the
accumulation loop (P4) and the carry-propagate add (P3), which have no stage
to borrow from. Its signed-off leakage is 38% over the 1.0 GHz tile's. The
fast top keeps its tiles' share: 139.0 of its 153.5 uW are the 16 tiles.
Its hold at FF is thin (+3.2 ps signed off, +0.5 ps first closed) on
res_ready into the result FIFO, whose setup slack equals the repair's setup
margin, so hold repair could not add delay there.

The 1.0 GHz tile's rows come from the release 1.2 run of ``make signoff``
(commit 800ecfb, runs/014), which later releases rebuild byte for byte, and
the tops' rows from the release 1.5 run (commit fbdbe7b, runs/017): the shares
and leakage from the project's threshold check (``make vt-leakage-LEVEL``), the
signed-off databases' slack from the whole sign-off runs, and the first closed
databases' slack from sign-off runs with ``--only slack`` on the route stage's
layout (same runs). The cells include the spare cells, all RVT:
286 in the tile and 528 at the top. Without them the tile's signed-off mix is
80.18% RVT, 17.49% LVT and 2.33% SLVT. The spares leak 0.024 uW in the tile,
0.39% of its signed-off leakage. Recovery cut the engine's typical leakage by
58%. An SLVT cell leaks about nine times as much as an LVT one, so most of the
saving comes from the SLVT cells that moved to LVT.

Release 1.1 (runs/012) had 14,378 signed-off tile cells at 78.9% RVT, 18.8%
LVT and 2.3% SLVT leaking 6.25 uW, and 22,472 signed-off top cells at 90.5%,
9.3% and 0.2% leaking 106.80 uW with the tiles.

The routed stages now time the wires as sign-off extracts them (runs/012). The
tile's recovery therefore stops at the setup that sign-off reads, +12.2 ps
against its 10 ps margin, where the first build of release 1.1 (commit 7cfc78c,
runs/011) stopped at +16.6 ps and leaked 6.75 uW. The top's recovery keeps 3 ps
over its 20 ps margin, and sign-off reads +22.8 ps in release 1.2 and +22.0 ps
in release 1.1, against the first build's +6.7 ps. With 2 ps, as in the tile,
the hold repair after recovery left +21.5 ps on the first 1.2 top (runs/014).

In release 1.0 (runs/009) the signed-off tile had 16,150 cells at 82.2% RVT,
15.3% LVT and 2.5% SLVT and leaked 6.75 uW, and the signed-off top had 24,912
cells at 89.8%, 10.0% and 0.2% and leaked 115.06 uW with its tiles. The 1,893
hold buffers that left the tile were RVT, so its RVT share fell. The top's
first closed database has more SLVT cells than in release 1.0 (10.6% in
release 1.2 and 9.6% in 1.1, against 5.8%), which the recovery moves up.

How the recovery works
======================

The recovery stage (``flow/stages/recover.tcl``) runs on the routed database
of each level, the tile first because its views feed the top.

#. It extracts the routed wires, with OpenROAD from the route stage's DEF as
   sign-off does, and times the first database at SS and FF.
#. It ranks the LVT and SLVT logic cells by the worst setup slack through
   them at SS, with scan enable free so that shift paths count too.
#. It moves the cells with the most slack one flavour up, SLVT to LVT first
   and then LVT to RVT, in batches of a twentieth of the candidates, and times
   the result after each batch.
#. A moved cell whose slack falls under the level's setup margin plus its
   headroom (2 ps in the tile, 3 ps at the top) goes back, as do the moved cells beside a path that falls under that floor.
   A batch in which most cells came back is halved, and a cell that comes back
   twice stays where it is.
#. It repairs hold at both corners with the level's hold margin (aiming 1 ps
   over it at the top), places the new cells with every other cell locked, and
   routes the changed nets.
#. It extracts again and fails if the router left a violation, if setup fell
   under the lower of the margin and the first database's figure by more than
   0.5 ps, if hold is negative at either corner, or if the mix breaks the
   limits above.

The kit's RVT, LVT and SLVT twins have the same outline, pins and metal and
differ only in their implant layers, so a swap needs no new wiring. The stage
checks this for each pair of masters before it swaps one. Clock tree cells and
clock gates keep their flavour, so that the tree's latency and skew stay as
built. In the tile, every cell between a port and its first register also
keeps its flavour, because the top times those paths through the tile's views:
when the tile's scan output paths were recovered, the top lost 16 ps of setup
on them (runs/008).

The SLVT cells that remain (334 in the tile and 23 in the top) are those whose
moves came back in every batch, because the paths through them had no setup
slack above the margin to give.
