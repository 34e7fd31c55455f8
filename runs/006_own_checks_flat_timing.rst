Flat timing, threshold mix and the project's own checks
=======================================================

These runs measure what the sign-off command does not. Each was run on the
final layouts of runs 7 and 12 of the table (the routed tile and the routed
top) with `make flat-timing`, `make vt-leakage-LEVEL`,
`make check-floorplan-cdo_top` and `make port-clocks-LEVEL`, and each script
first failed its own bad case under tests/cases.

Flat timing
-----------

The whole engine was linked from the top's routed netlist and every tile
instance's routed netlist, with the top's SPEF and each tile's SPEF read under
its instance path, and timed in one session per mode and corner against the
top's constraints. A session took 10 to 15 minutes and about 2.5 GB.

=========== ========== ====== ============ =================================
Session     WNS (ps)   TNS    Hold (ps)    Worst setup endpoint
=========== ========== ====== ============ =================================
func SS     +30.8      0      +28.1        res_ready into the result FIFO
func FF     +233.6     0      +1.0         (hold: vec_data[56] input)
shift SS    +192.2     0      +29.7        rst_n into the result reset chain
shift FF    +549.3     0      +2.2         (hold: vec_data[56] input)
=========== ========== ====== ============ =================================

Across the boundary, the worst hold from the lane and broadcast registers into
a tile at FF is +41.0 ps (bcast_q[5] into g_tile[8]), the same figure the top
reads through the tile's timing views, so balancing the top's tree to the
tiles' internal registers held (DR-11). Out of the tiles the worst setup is
+114.2 ps (tile 7 to scan_out[1]) and the worst hold +27.9 ps (a scan link
from tile 13 into tile 14).

Flat timing differs from the top timed alone mainly at the ports: the port
budgets count from the mean arrival over every register, the tiles' included
(555.4 ps against the top's own 569.8 ps at SS), so the top's port paths read
9 to 14 ps differently. The two hold figures of +1.0 and +2.2 ps at FF are
such input paths. 85 drivers were left without parasitics; they are not tie
cells and were not identified, so the figures carry that gap.

Threshold mix and leakage
-------------------------

========= ======= ====== ====== ======= ==================
Level     cells   RVT    LVT    SLVT    TT leakage
========= ======= ====== ====== ======= ==================
cdo_tile  15,952  65.0%  26.7%  8.3%    15.3 uW
cdo_top   22,485  91.0%  4.8%   4.2%    12.0 uW own, 256.4 uW with 16 tiles
========= ======= ====== ====== ======= ==================

Taps, fill and decap are left out of the counts. Both levels meet SLVT at
most 32% and RVT at least 35% on their first closed databases, so no
threshold recovery pass was run; the first closed and the signed-off
databases are the same.

Outline and clocks
------------------

The top's die is 212.652 x 397.170 um (1:1.87, held to within 10% of 1:2),
with the left column unmirrored, the right column mirrored, a 34.128 um spine
on the centre line and 1.878 um channels; every pin is on its interface's side
and nothing is routed above M7. Clock arrival at the port registers:

========= ======= ============= ============= =================
Level     Corner  Insertion     Spread        Farthest from mean
========= ======= ============= ============= =================
cdo_tile  SS      258.4 ps      7.9 ps        4.3 ps
cdo_tile  FF      135.0 ps      7.3 ps        4.5 ps
cdo_top   SS      558.8 ps      15.8 ps       10.7 ps
cdo_top   FF      318.3 ps      8.9 ps        4.5 ps
========= ======= ============= ============= =================

Scan shift and four-state runs
------------------------------

`make scan-shift four-state` on the final netlists: the top's 12 chains
(53,794 flops; chains 0 to 7 of 6,208 to 6,216 flops through eight tiles each,
chains 8 to 10 of 1,348 flops and chain 11 of 70 on reg_clk) and the tile's
four chains (777, 776, 776, 776) each shift a seeded pattern out after exactly
their length with the polarity traced from the netlist, and every flop holds
its bit. From an unknown start no control output of either level is unknown
after reset, on the synthesized and the final netlists. The top's scan run
took 21 s of simulation.
