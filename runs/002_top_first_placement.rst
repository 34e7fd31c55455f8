First placement of cdo_top
==========================

The top was placed on its first floorplan with a rough abstract of the tile
(92 x 46 um, ports on the east edge, no supply current) and a Liberty view
from a placed tile, at SS with 5% derates and ideal clocks, scan flops swapped
and the top's own chains stitched. The placement stage ran no timing repair.

Global routing overflowed by 29,700 tracks, of which 25,500 were vertical
tracks in the spine. The drain merge combined tiles in pairs (2i, 2i+1), so
the left and right tiles of a row were merged only late, and two to three
wide drain buses ran side by side along the spine. Setup missed by 244 ps;
the worst paths ran through the same merge tree and from res_ready into the
result FIFO's occupancy and the STATUS counters.

A trial with the merge taken row by row (each row's two tiles first, then a
chain up the spine, as the spine's wiring budget assumes) cut overflow to
1,200 tracks (301 in the spine) and WNS to -103 ps, with the spine at the
derived 32.5 um. With 26.6 um the spine overflowed by 3,800 tracks, and with
29.8 um by 452.

========================= ============ ============== ==================
Drain merge               WNS (ps)     TNS (ps)       Overflow (tracks)
========================= ============ ============== ==================
pairs (2i, 2i+1)          -244         -6,596         29,700
rows, then up the spine   -103         -2,288         1,200
========================= ============ ============== ==================

The merge order is an RTL change and goes into the next top RTL revision,
together with the res_ready fan-in and the converter's first stage (about
620 ps of logic). These figures rest on the rough abstract and are estimates
until the routed tile's views replace it.
