Threshold recovery of both levels and their sign-off at the 1:2 outline
=======================================================================

The flow had one database a level, so the first closed database and the
signed-off one were the same. A recovery stage now runs between routing and the
final layout (doc/threshold.rst describes it), and both levels were rebuilt
through it, the tile first.

Tile
----

The tile's first closed database is the route of run 16, unchanged (15,952
cells, 65.0% RVT, setup +45.1 ps at SS and hold +6.7 ps at FF in a sign-off run
with ``--only slack`` on the route stage, row 21). The first recovery moved
4,050 cells up and left the tile at 86.8% RVT and 5.85 uW of TT leakage, with
sign-off setup +19.6 ps and hold +10.3 ps.

The top built on that tile read its worst setup path from tile 15's scan
output across the die to scan_out[5]:

::

    487.22  788.16 ^ g_tile[15].u_tile/scan_out[1] (cdo_tile)
    ...
     10.50   slack (MET)        (flow's extraction, margin 20 ps)

The tile's recovery had moved the scan output paths to RVT, which the tile's
own output budget allowed, but the top times those paths through the tile's
views and lost 16 ps on them. A hardened block now keeps the flavour of every
cell between a port and its first register (3,949 cells in the tile, most of
them the scan flops that scan enable reaches). The tile then moved 3,307 cells
up:

===================== ============ ============ ============
Tile                  first        recovered    recovered,
                                                port paths kept
===================== ============ ============ ============
Cells                 15,952       16,150       16,150
RVT / LVT / SLVT      65.0/26.7/   86.8/11.0/   82.2/15.3/
                      8.3%         2.2%         2.5%
TT leakage            15.28 uW     5.85 uW      6.75 uW
Setup SS (sign-off)   +45.1 ps     +19.6 ps     +16.3 ps
Hold FF (sign-off)    +6.7 ps      +10.3 ps     +10.1 ps
===================== ============ ============ ============

The whole sign-off run on the last tile gave SIGNOFF PASS with 27 checks
passing, IR drop 0.40% on VDD and 0.38% on VSS, 8.41 mW, and 0 DRC faults
beyond a stock block's (row 20; excerpt in signoff/cdo_tile_whole.txt).

Top
---

On the recovered tile's views the top's first closed database reads setup
+29.5 ps at SS and hold +13.6 ps at FF in the flow's extraction. Its recovery
moved 3,456 cells up and added or resized 577 for hold, which left +22.2 ps and
+15.1 ps. A whole sign-off run on it failed two checks:

::

    fail setup/func/SS: -0.005555 ns (at least 0), rst_n to u_result_reset.first_stage$_DFF_P_/D
    fail drop/VSS: 2.1599 % (at most 2), 15.1 mV at clkbuf_leaf_173_clk_trunk_010210 (91.746, 10.8)

The reset bound is the project's own: a set_max_delay of one core cycle from
each reset pin to the first flop of its chains. The SDC referred the pin's
input delay to the mean clock arrival, which added the tree's 641 ps to the
path and left the wire from the west pin to the north strip about 300 ps,
against the one cycle that its comment and the integration notes state. The
flow read the path at +82 ps, because its reference register, chosen before
the wires were extracted, arrived 63 ps earlier than the one sign-off chose.
The reset pins' delays are now given at the clock source, as the comment
intends, and a sign-off run with ``--only slack,sdc,constrained,exceptions``
on the same layout passed all 36 slack items.

VSS had 36 bumps against 50 for VDD, because each rail's array was centred on
its own and the half-pitch offset pushed a VSS row and column past the die
edge. The bump sites of both rails now form one half-pitch grid centred on the
die, which gives each rail 50 bumps on its 40 um pitch.

The rebuilt top (reset delays at the clock source, centred bump grid, and the
top's scan chains run out and back, see below) passed slack and electrical in a
sign-off run with ``--only slack,electrical,ir,clocks,rebuilt``, but VSS still
dropped 2.30% at the same place, the clock buffers at the south end of the
spine. Three other bump arrays, given to ``--only ir`` on the same layout, did
not move it:

============================================== ============ ============
Bump sites                                     VSS drop     at
============================================== ============ ============
one half-pitch grid, offset both ways          2.2967%      (92.1, 10.8)
rows shared, offset along x, rows from 24.4 um 2.1876%      (92.1, 10.8)
rows shared, offset along x, rows from 14.4 um 2.1354%      (92.1, 10.8)
as above, a VSS bump over the spot             2.1521%      (92.1, 10.8)
============================================== ============ ============

The branch currents near the spot were small (0.3 mA on M9 at most), so the
drop lay between the mesh and the cells: the rails reach the M7 straps only
through stacked vias, one every 10.8 um for each net. With a strap every
5.4 um, a trial layout read 0.67% on VDD and 0.93% on VSS, and slack and
electrical still passed (setup +11.2 ps at SS, hold +14.7 ps at FF; row 23).
The grid now has those straps, and the bump grid stays as it was.

Scan chains of the top
----------------------

One rebuild stopped at global route with -75.5 ps on chain 10's scan output
in function mode, which has half a cycle of budget: with the north units in
the north strip, the south-to-north banding of the top's own flops gave chain
10 only north-strip flops, 400 um from its pin. The top's chains now take
their flops in turn from south to north, and each runs out from its scan input
through every other flop and back through the rest to its scan output. The
tile keeps its banded chains.

A clean ``make signoff`` then stopped at the top's global route at -90.5 ps:
the tile's views had been written from its placement, because make chose the
view stage when it started, before the tile was routed. The top now takes the
routed tile's hand-off views unless CI asks for the placed tile's.

The release run of every level from a clean checkout is recorded in runs/009.
