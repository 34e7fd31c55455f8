cdo_top routed to GDS, clock trunk and first whole sign-off run
===============================================================

The top was taken from its placement (run 9 of the table) through the clock
tree, post-tree repair at SS and FF, global and detailed routing, fill, the GDS
merge with the tile's GDS and the hand-off views, in about two minutes a run on
four threads.

The stock tree builder gave 595 ps of insertion, -45.7 ps of setup and 2,493
hold buffers. The top's clock hook now lays the clk root wire from the pin on
the west edge east along the south strip and up the spine to the middle of the
tile rows (about 300 um, four BUFx12f trunk buffers), and the tree below it is
balanced to the tiles' internal registers through the insertion delay in the
tile's timing views. Freeing the kit's hold buffers for repair halved the hold
buffers (about 2,300 to 1,100 at the tree). Every link and vector input still
needs about 80 ps of hold padding at SS, because the port budgets count from
the mean arrival of a 600 ps tree and the early and late derates get no
common-path credit.

===== =============================== ============ =========== ======= ================== =====
Run   Change                          Stage        WNS / TNS   Hold FF Overflow (spine)   DRC
===== =============================== ============ =========== ======= ================== =====
1     stock tree                      clock tree   -45.7/-162  +10.1   n/a                n/a
2     trunk                           final        +44.3 / 0   +11.6   60 to 169 (5)      0
3     hold buffers freed, port fix    final        +50.7 / 0   +11.1   17 (0 to 1)        0
4     current RTL, margins 10/10 ps   final        +23.6 / 0   +8.2    7 to 8 (1 to 2)    0
5     margins 20/15 ps                GDS, views   +27.6 / 0   +9.3    8 to 10 (1 to 0)   0
===== =============================== ============ =========== ======= ================== =====

Run 5 has 22,485 placed cells with the 16 tiles, 3,211 um2 of the top's own
cells, a 212.65 x 397.17 um die and 78.7% utilization. The arrivals at the
928 port registers on clk spread over 16.5 ps at SS (593.8 to 610.3 ps) and
9.0 ps at FF; the south strip's registers and the result FIFO's, which settled
in the spine at y = 285 um rather than in the north strip, arrive within 9 ps
of each other (DR-08). The worst hold at FF from the broadcast registers into
a tile is +41.0 ps (tile 8), and from the tiles into the drain merge +59.8 ps
(DR-11, as the top times it through the tile's views).

The whole sign-off run on run 5 passed 27 checks, among them slack, clocks,
electrical, routing, drc, lvs, grid, ir and levels, and failed three:

::

    structure    reg_rdata[24..31] are constant outputs with no allow entry
    crossings    606 crossings have no [[crossing]] entry
    record       runs/signoff.csv has no row for cdo_top
    figures: setup +23.4 ps (res_ready into the result FIFO), hold +5.1 ps at FF
             (link_data[394]), clock latency 583 ps, skew 19.3 ps, port skew 11.0 ps,
             clock slew 26 ps, drop VDD 0.98% and VSS 1.67% (limit 2.0%), power 150 mW,
             router violations 0, DRC 0 beyond stock (176 of 880 windows checked)

The reserved read-data bits were then allowed as constant outputs and the
crossings listed by scheme (two reset chains' pins, two synchronizers, and the
held register data as qualified data); structure and crossings then passed on
the same layout, and a second whole run on it, with --record, gave SIGNOFF PASS
with 29 checks passing (run 15 of the table; excerpt in
signoff/cdo_top_whole.txt). The DRC alone took 105 minutes at four cores and
37 at fourteen. An early run on the placed top passed its tap items.

Open: sign-off reads hold 4 to 5 ps worse than the flow's own extraction, so
+5 ps at FF is thin; the bump feed points are copied into the sign-off
configuration by hand and must be copied again when the die changes.
