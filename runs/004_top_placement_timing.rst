cdo_top placement: drain merge order, converter depth and the port buffers
==========================================================================

Each run was synthesis and placement of the top with the routed tile's views,
then a global route and timing pass in a scratch session. WNS and TNS are at
SS after placement, with ideal clocks and no timing repair in the stage.

===== =============================================================== ========= ========= ===================
Run   Change and reason                                               WNS (ps)  TNS (ps)  Overflow (tracks)
===== =============================================================== ========= ========= ===================
r0    baseline RTL                                                    -250.5    -1,044    25,241 (23,745 spine)
r1    drain merge takes each row's two tiles first, then up the spine -57.2     -298      1,434
r2    converter negation and zero counts as trees; FIFO count by a    -121.3    -425      1,509
      select (res_ready fed an adder)
r3    lane-register region leaves the strip's bottom 8 rows to the    -44.8     -184      9
      link port buffers, which had landed above it, so every link
      wire crossed the spine foot twice
r4    third converter stage; the FIFO's empty flag a flop of its own  -91.8     -335      7
r5    collector gets its own last-slot flops, so slot_q drives only   -146.7    -429      2
      the 16 tiles
r6    second rst_n chain beside the result port, in place of a copy   -41.5     -139      2
      that sampled the synchronizer's first stage
===== =============================================================== ========= ========= ===================

From r1 on, the worst path in every run was the same one: the tile chains'
scan_out paths from tiles 7 and 15 to the scan_out pins on the west edge at the
south strip, about 400 um away. Their slack swung between -41 and -250 ps with
where the placer put their buffers, so the WNS column moves with them. The
worst functional path went from -57 ps (res_valid, r1) to +19.7 ps (res_ready
into the collector, r6), and +70 ps on the global-route estimate.

The third converter stage adds one cycle of latency (6 to 7 at N = 64) and one
row to the result FIFO's loop; site_cycles stays 2304. A proof in a scratch
session showed the three-stage converter equal to the two-stage one, one cycle
later. The bench passes on r6.

Open: the scan_out paths are left to repair after the clock tree and to the
flow; the placed netlist has not yet been proved equal to the RTL.
