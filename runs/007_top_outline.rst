cdo_top at a 1:2 outline
========================

The routed top of run 15 was 212.652 x 397.170 um (1:1.87), with a 34.128 um
spine. The specification asks for a 1:2 rectangle, and the locked goal bounds
the die at 84,500 um2, which at 1:2 allows at most 205.5 x 411.1 um and a spine
of about 27 um. The outline check allowed 10%, and now allows 0.5%; on the
routed die of run 15 it fails:

::

    check_top_floorplan: FAIL die 212.652 x 397.170 um, 1:1.868 (target 1:2 within 0.5%)

Cause
-----

Two things filled the spine, and neither was in the floorplan script's count.

The north units (collector, converters, result FIFO) were left free and settled
in the spine at about y = 285 um. Synthesis keeps unit names only on registers
and a few cells, so holding the units by name (run B below) took 2,841 named
cells to the north strip and left 6,308 unnamed cells of their input logic in
the upper spine, with long wires between the two (248,238 tracks of overflow).

Synthesis also rebalanced the drain merge. The RTL merges each row's two tiles
and then chains the rows up the spine, but the OR chain over 16 tiles was
built as a tree across rows. The gates that merged a row then sat one row
higher, and at every row crossing about 420 of the lower row's drain bits ran
up the spine beside the chain. In run E the global routes crossing y = 250 um
inside the spine were 1,329 nets, against 516 signals that the spine's section
count gives there, and the spine overflowed by 19,785 tracks at 25.8 um.

The free M7 band over each column's inner edge, kept free of straps as room
for spine routes, carried few lanes: 35 nets over the left band and 10 to 29 over the
right at y = 100, 200 and 300 um, against about 240 on M7 inside the spine.
The band is left out of the spine count.

Fix
---

- The floorplan script gives each held unit every cell that feeds only that
  unit's cells (found by walking back from its registers), makes one region a
  strip, and holds the collector, converters and result FIFO in the north strip
  with their logic (9,996 cells, 1,861 um2).
- Synthesis keeps the drain merge's chain nets (``u_drain_merge.chain*``), so
  the chain stays row by row. The netlist was byte for byte the one that a
  ``keep`` attribute on the chain in the RTL gave, so the RTL is unchanged.
- The die is derived as a 1:2 rectangle: the spine comes from its section count
  and logic as before, and the north strip takes the height left above the
  tile array. If the strips need more height than twice the width gives, the
  spine widens. The strips are sized at 35% utilization.

Runs
----

All on the frozen RTL and the tile views of run 16, four threads, judged at
global route.

===== ============================================ ============= ========= ====================== ==========
Run   Change                                       Spine (um)    Die       Overflow (spine)       WNS SS
===== ============================================ ============= ========= ====================== ==========
15    before (routed, signed off)                  34.128        212.7 x   8 (1)                  +27.6 ext.
                                                                 397.2
B     north units held by register names           20.736        199.3 x   248,238, GRT-0116      n/a
                                                                 398.5
C     as B, M7 bands counted at half               24.624        203.1 x   143,622, GRT-0116      n/a
                                                                 406.1
E     held with their input logic                  25.812        204.3 x   20,832 (19,785)        -169.2
                                                                 408.5
F     as E, drain chain kept                       25.812        204.3 x   456 (1), routed clean  +20.7
                                                                 408.5
I     as F, bands not counted (final settings)     25.920        204.4 x   345 (14), routed clean +4.9
                                                                 408.8
===== ============================================ ============= ========= ====================== ==========

Run D (held with logic, 24.0 um spine at 40% strip utilization) failed global
routing like B. Run G (F at 33%, a 205.1 x 410.1 um die) gave 327 tracks of
overflow and +3.0 ps. In run I the extracted final layout read setup +26.1 ps
at SS and hold +12.6 ps at FF, and the outline check passed. A sign-off
``--only slack,electrical,clocks`` run on it passed slack and failed slew on
the scan enable tree:

::

    fail slew/func/SS: 2 pins over; worst rebuffer361/A 0.39 ns (at most 0.32),
         rebuffer10656/Y 0.3815 ns (at most 0.32)

Timing repair had left an INVx1 driving a BUFx8 30 um away. The flow's own
report had not seen it, because case analysis held scan enable. Routing and
recovery now run the design repair again after timing repair, and the stage
reports count slew with scan enable free.

The remaining overflow of 250 to 450 tracks lies in the south strip at x = 80
to 90 um, where the west pins' wires turn east past the left column into the
spine, on M2, M4 and M6. Detailed routing cleared it in every run.

Not checked here: the experiments ran only to global route or one detailed
route; the final figures are those of the sign-off run in the table of
runs/index.rst.
