===============================
Erromango-CDO integration notes
===============================

You integrate the engine as one hardened block, ``cdo_top``, which contains 16
placed copies of the hardened tile ``cdo_tile``. The die carries four engines,
each a separate instance of ``cdo_top`` with separate ports, clocks, resets and
supply connections. The link lanes come from the adjacent SRAM bank partition
on the south edge, the vector stream and the register port enter on the west
edge, and results leave on the north edge. The behaviour at the ports is given
in the interface specification.

The tile's figures below are taken from the final layout that the whole
sign-off run judged in the release 1.2 run of ``make signoff`` of commit
800ecfb (run 101 in the run table, runs/index.rst, and runs/014), which every
later release rebuilds byte for byte. The top's figures come from the release
1.5 run (runs/017), whose top is a new layout in release 1.2's die, outline and
pins.


Outline
=======

The block is a rectangle of 204.444 x 408.780 um (83,573 um2, 1:1.9995). The
rows start 1.08 um inside each edge, and no cell lies closer to the boundary
than that core margin. The supply straps on M7 and M8 come to within 0.55 um
of the edge, and the pins lie on the edge itself. The regions inside the block
are these, in block coordinates with the origin at the south-west corner.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Region
     - x (um)
     - y (um)
   * - core
     - 1.080 to 203.364
     - 1.080 to 407.700
   * - south strip
     - 1.080 to 203.364
     - 1.080 to 10.288
   * - left tile column (R0)
     - 1.080 to 89.262
     - 12.288 to 377.514
   * - spine
     - 89.262 to 115.182
     - 12.288 to 377.514
   * - right tile column (MY)
     - 115.182 to 203.364
     - 12.288 to 377.514
   * - north strip
     - 1.080 to 203.364
     - 379.514 to 407.700

The abstract obstructs all metal layers over the whole block, and you cannot
route over it. All connections are made at the pins on its edges and at the
supply pins.

Four engines on the die
-----------------------

Because the link pins are on the south edge, the plainest arrangement is four
engines side by side in R0, all facing the SRAM bank partition along their
south edges. The row is 817.776 um wide plus the channels between the engines,
and 408.780 um high. The west pins of each engine then face the east edge of
the neighbour, which has no pins. You must leave a routing channel on the west
side of each engine for its vector stream, register port, clocks, resets and
scan. The west pins use only the lowest 10 um of that edge, and the channel
carries signals only near the south corner.

Mirrored pairs need fewer channels. Place an engine in MY directly west of one
in R0, and the two sets of west pins face each other across one shared channel.
A row of four (MY, R0, MY, R0) then has two such channels. The table shows what
each orientation does to the pin sides.

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 52

   * - Orientation
     - Link
     - Results
     - Other pins
   * - R0
     - south
     - north
     - west edge, at the south corner
   * - MY
     - south
     - north
     - east edge, at the south corner. The link lanes run in the opposite
       order along the edge, with lane 0 at the east end.
   * - MX
     - north
     - south
     - west edge, at the north corner
   * - R180
     - north
     - south
     - east edge, at the north corner

MX and R180 are useful only when a bank partition lies north of the engine,
for example in two rows of two engines with a partition above and below. A
mirrored engine also needs its bump pattern mirrored (see Power).


Pins
====

All pins are placed on the die boundary, on every second routing track of the
two layers of their edge. The final layout's DEF gives the position of each
pin.

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 24 36

   * - Ports
     - Edge
     - Layers
     - Span along the edge
     - Order
   * - link_data[511:0], link_valid, link_ready (514 pins)
     - south
     - M5, M7
     - x = 88.140 to 116.268 um (28.128 um), centred on the spine at
       102.222 um
     - lanes 0 to 7 from the west end towards the centre, then link_ready
       and link_valid, then lanes 15 to 8 from the centre to the east end
   * - res_data[127:0], res_ready, res_valid (130 pins)
     - north
     - M5, M7
     - x = 98.700 to 105.744 um (7.044 um), centred on the spine
     - res_data[0] at the west end, rising to res_data[127], then
       res_ready and res_valid
   * - clk, rst_n, reg_*, scan_*, vec_* (164 pins)
     - west
     - M4, M6
     - y = 1.040 to 9.996 um (8.956 um), beside the south strip
     - clk and rst_n nearest the south corner, then by name and index:
       reg_ack, reg_addr, reg_clk, reg_rdata, reg_req, reg_rst_n,
       reg_wdata, reg_write, scan_en, scan_in, scan_out, vec_data,
       vec_ready, vec_valid

Each link lane takes about 1.7 um of the south edge. In the west half, bit 0 of
each lane is at its west end. The east half is the mirror image, with bit 0 of
each lane at its east end. Lanes k and k + 8 feed the two tiles of row k and
lie at the same distance from the centre, which keeps the lanes from crossing
inside the block. Keep this order outside as well to avoid crossings in the
channel to the bank partition.

clk is on M6 at y = 1.040 um and reg_clk on M6 at y = 1.296 um. rst_n is on M4
at y = 1.068 um and reg_rst_n on M4 at y = 3.180 um. Each pin shape is 0.024
by 0.084 um on M4 and M5 and 0.032 by 0.070 um on M6 and M7, with the long side
pointing into the block.


Clocks
======

clk and reg_clk are asynchronous. The engine assumes no phase relation between
them, and all crossings are synchronized inside. clk must run at least as fast
as reg_clk, as the specification, Clocks and modes, requires with their periods
in each mode. In shift mode both are
driven by the tester and scan_en is held at 1. Keep both clocks running while
either reset is low, because the resets assert and release on their clocks
(interface specification, Resets).

Inside the block the clk root wire runs from the pin east along the south strip
to the spine centre line and then north up the spine to the middle of the tile
rows. It is 296.0 um long and is driven by three BUFx12f trunk buffers, at
(3.0, 1.0), (102.2, 46.9) and (102.2, 194.9) um. The balanced tree starts at the
last of them, at y = 194.9 um, and reaches the tile rows and both strips with
matched north and south arms. Most link lane registers hang on branches of
their own, fed one buffer stage further up than the rest, and the drain merge
on a branch fed two stages further up.
The lanes' branch buffers are sized down so that their registers come no more
than about 22 ps before the mean arrival (specification, Clocks and modes).
reg_clk has a separate tree from its pin and clocks the 79 registers on the
register-port side.

The top's tree is balanced to the registers inside the tiles. It therefore
reaches the 16 tile clock pins early by about the insertion delay of the tile,
at 304.3 to 334.9 ps at SS and 184.0 to 210.2 ps at FF (port-register clock
check, release 1.5 run, runs/017).

Insertion delay
---------------

The timing views carry the insertion delay of each clock as a function of the
input slew, and your chip-level tree only needs to deliver the edge to the pin.
Balance it to the registers inside the engine with that delay, as the top does
with its tiles, because the port budgets count from there (see Port timing
budgets). The figures in the table were measured with the BUFx2_ASAP7_75t_R
driver of the constraints at the clock pin.

.. list-table::
   :header-rows: 1
   :widths: 12 10 8 22 24 24

   * - Level
     - Clock
     - Corner
     - All registers, mean (ps)
     - Port registers, mean and range (ps)
     - Router's final stage, mean and range (ps)
   * - cdo_top
     - clk
     - SS
     - 545.4
     - 551.4 (535.3 to 573.5)
     - 589.7 (572.4 to 611.9)
   * - cdo_top
     - clk
     - FF
     - 319.6
     - 328.5 (310.8 to 349.2)
     - 350.5 (332.1 to 371.8)
   * - cdo_top
     - reg_clk
     - SS
     - 310.8
     - 311.0 (307.0 to 314.8)
     - 335.1 (329.8 to 339.7)
   * - cdo_top
     - reg_clk
     - FF
     - 188.3
     - 188.7 (180.3 to 193.8)
     - 204.0 (193.7 to 210.4)
   * - cdo_tile
     - clk
     - SS
     - 237.9
     - 237.9 (233.9 to 241.6)
     - 257.5 (253.7 to 261.4)
   * - cdo_tile
     - clk
     - FF
     - 126.5
     - 126.4 (124.2 to 130.2)
     - 136.3 (133.7 to 140.1)

The first two figure columns come from the project's port-register clock
check (``make port-clocks-LEVEL``; the top's rows from the release 1.5 run,
runs/017, the tile's from runs/014), which reads the final DEF and
SPEF into the OpenROAD timer and takes the arrival at each register midway
between the early and the late arrival, which is how the port budgets count. It
counts 924 port registers on clk and 75 on reg_clk at the top, and 404 in the
tile. The last column comes from the report that the router writes at the end
of the final stage (``final.log`` of each level), which reads each arrival as
the late arrival with the 5% derate and finds 926 and 77 port registers at the
top through the fanout in the netlist. It reads 7 to 8% higher. Use the first
figures when you compare with the port budgets.

Every port register lies within 28.2 ps of the mean arrival of its clock's
registers at SS and 29.6 ps at FF at the top (release 1.2: 21.2 and 17.3 ps),
and within 4.0 ps in the tile.


Resets and start-up
===================

Bring the engine up in this order:

#. Start both clocks.
#. Assert rst_n and reg_rst_n together and hold both low for at least 8
   reg_clk cycles (interface specification, Resets). This is longer than either
   reset's minimum low time, because the register port's request flop must be
   cleared before the core leaves reset.
#. Release them in either order.
#. Write SIZE and SCALE for the first site, then set CTRL.enable.
#. Start the link and vector sources at the first beat of a site.

Resets after power-up need only the minimum low times. A register access that
you start while the core domain is still in reset waits and completes after
it, so the host need not watch rst_n.

The engine frames sites by counting link beats from the first beat after a core
reset, because the streams carry no site marker. Your link and vector sources
must therefore restart at the first beat of a site whenever rst_n is asserted.
The simplest way is to reset their site counters with the same reset as rst_n.
Your result consumer must drop any partial row or site that it received before
the reset. The exact rule is in the interface specification, Requests that meet.

A register-port reset alone does not disturb the engine, so you can reset the
host side of the register port on its own.


Port timing budgets
===================

The budgets below are the part of each path that lies outside the engine. For an
input it is the input delay and for an output the output delay. The engine uses
the rest of the period less the clock uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 46 14 40

   * - Ports
     - Clock
     - Outside budget
   * - link_data, link_valid, link_ready
     - clk
     - 400 ps
   * - vec_data, vec_valid, vec_ready
     - clk
     - 450 ps
   * - res_data, res_valid, res_ready
     - clk
     - 500 ps
   * - reg_req, reg_write, reg_addr, reg_wdata, reg_ack, reg_rdata
     - reg_clk
     - 50% of the reg_clk period (2,000 ps)
   * - scan_in[10:0], scan_out[10:0] in func
     - clk
     - 50% of the clk period (500 ps)
   * - scan_in[11], scan_out[11] in func
     - reg_clk
     - 50% of the reg_clk period (2,000 ps)
   * - every clocked port in shift
     - clk or reg_clk
     - 40% of the 10 ns period (4,000 ps)
   * - rst_n, reg_rst_n
     - none
     - asynchronous, synchronized inside
   * - scan_en
     - none
     - static, held at 0 in func and 1 in shift

The constraints assume the following at all ports in both modes:

* Each input, clk and reg_clk included, is driven by a BUFx2_ASAP7_75t_R, and
  each output drives 5 fF.
* The clock uncertainty is 30 ps for setup and 8 ps for hold on both clocks.
  Cells and wires are derated by 5% early and late.
* Budgets are counted from the clock's mean arrival at the block's registers.
  The hand-off constraints refer each budget to the register nearest that mean
  (``g_convert[0].u_convert.leading_zeros_q[5]`` for clk and
  ``u_core_reset_reg.first_stage`` for reg_clk).
* Minimum input and output delays are 0 ps. Hold at the pins is the concern
  of the engine.

You must guarantee the following:

* Your part of each path fits its budget, counted from the mean clock arrival
  at the registers of the engine, with a driver no weaker than BUFx2 close to
  each input pin and no more than 5 fF on each output pin. Otherwise time the
  ports again with your driver and load.
* The shortest outside path is 0 ps or more, counted the same way. A flop that
  launches into the engine must not be clocked earlier than the registers of
  the engine, and one that captures from it not later, unless its wire covers
  the difference.
* Each reset pin comes from a flop or a glitch-free reset tree, and each low
  pulse lasts at least the minimum low time of the interface specification,
  Resets, because a shorter pulse can reach one reset chain and miss another.
  Inside the block the wire from each reset pin to the first flop of each
  chain is held within 1 ns, so that every chain of a pin sees it change
  within that time. You need not time the reset pins against either clock.
* scan_en changes only while both clocks are stopped, because no path from it
  is timed in either mode.


Hardened tile
=============

The 16 tiles are placed in two columns of eight with a 45.888 um row pitch,
which leaves 1.878 um channels. Tile k drives lane k and owns the rows r with
r mod 16 = k.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Instance
     - Column
     - Row from the south
     - Orientation
   * - ``g_tile[k].u_tile``, k = 0 to 7
     - left
     - k
     - R0
   * - ``g_tile[k].u_tile``, k = 8 to 15
     - right
     - k - 8
     - MY

The tile is 88.182 x 44.010 um. Each tile faces the spine with its pin edge. The
tile routes on M2 to M6, and the top must not route on M1 to M6 over a tile. Its
signal pins are on M4 and M6 along the inner edge, its clock pin is in the
middle of that edge, and its supply pins are the M6 straps.

Each tile port is registered next to its pin. The tile is constrained so that a
boundary path uses at most 300 ps inside the tile, and the top's wires and
launching or capturing registers get the rest of the clk period. The tile's
minimum input delay is 50 ps, which is the hold margin that the top must leave
on the short lane and broadcast paths into the south tile rows.

Because the clock tree of the top is balanced to the registers inside the
tiles (specification, Clocks and modes), the timing views of the tile must
carry the insertion delay of the routed tile. Views taken from an earlier stage
give a different delay and can hide hold misses at the tile boundary.


Scan chains
===========

The top has 12 chains and one scan_en pin, which also holds all clock gates
open in shift. The 11 chains on clk each thread tile chains and flops of the
top. Chains 0 to 7 are 4,885 flops long and chains 8 to 10 4,884, so a load
takes 4,885 shift cycles; the eight CTRL revision read registers on clk added
one flop to each of chains 0 to 7 in release 1.2. Chain 11 holds the 79
reg_clk flops of the register port alone. The four chains of each
tile hold 777, 776, 776 and 776 flops and keep their order inside the tile.
Tiles 0 to 7 form the left column and tiles 8 to 15 the right column, each
numbered from south to north. The lengths are those of the final netlists.

.. list-table::
   :header-rows: 1
   :widths: 8 10 52 14 16

   * - Chain
     - Clock
     - Tile chains threaded, in order from scan_in[j]
     - Flops of the top
     - Flops
   * - 0
     - clk
     - tile chain 0 of tiles 0 to 5
     - 223
     - 4,885
   * - 1
     - clk
     - tile chain 1 of tiles 0 to 5
     - 229
     - 4,885
   * - 2
     - clk
     - tile chain 2 of tiles 0 to 5
     - 229
     - 4,885
   * - 3
     - clk
     - tile chain 3 of tiles 0 to 4
     - 1,005
     - 4,885
   * - 4
     - clk
     - tile chain 0 of tiles 8 to 13
     - 223
     - 4,885
   * - 5
     - clk
     - tile chain 1 of tiles 8 to 13
     - 229
     - 4,885
   * - 6
     - clk
     - tile chain 2 of tiles 8 to 13
     - 229
     - 4,885
   * - 7
     - clk
     - tile chain 3 of tiles 8 to 12
     - 1,005
     - 4,885
   * - 8
     - clk
     - tile chains 0, 1 and 2 in turn, each of tiles 6 and 7
     - 226
     - 4,884
   * - 9
     - clk
     - tile chains 0, 1 and 2 in turn, each of tiles 14 and 15
     - 226
     - 4,884
   * - 10
     - clk
     - tile chain 3 of tiles 13 to 15, then of tiles 5 to 7
     - 228
     - 4,884
   * - 11
     - reg_clk
     - none
     - 79
     - 79

Chains 0 to 7 enter their first tile directly from their scan_in pin, climb
the column through the tiles and come back through their flops of the top, so
that each ends on a flop of the south strip beside its scan_out pin. Chains 8
to 10 start and end on flops of the south strip and the lowest part of the
spine, and take the tile rows above chains 0 to 7 and the flops of the north
strip. Within a run of tiles the scan_out pin of one tile drives the scan_in
pin of the tile above it across the channel. The engine holds 53,795 scan
flops.

The chains are stitched in the layout flow, which also replaces the column by
column joining of the tile chains that the RTL describes. Eight tile inputs
that the threading feeds from elsewhere, scan_in[0] to scan_in[2] of tiles 6
and 14 and scan_in[3] of tiles 5 and 13, pass through a scan path select
(AO22x1). While scan_en is low the select gives the tile the scan_out of the
tile below, as the RTL does, and while scan_en is high it gives the threaded
chain. The chain order is that of the netlist, and in an RTL simulation all
scan_out bits stay at 0.


Power
=====

The engine has one supply pair, VDD and VSS, and no power domains. The block's
grid is M1 and M2 rails in the strips and the spine, M7 straps, M8 horizontal
straps (1.6 um wide on a 5.4 um pitch) and M9 vertical straps (1.6 um wide on a
5.2 um pitch for each rail) over the whole block. Over the tiles the M7 straps
lie on the tile's 5.4 um strap pitch and carry the supply down to the tiles' M6
supply pins, except over the 15 um band at each column's inner edge, which is
kept free for spine routes. Your bumps land on the M9 straps, 39 for each rail,
which the LEF gives as supply pins.

The drop analysis assumes bumps with 16 um pads on a 40 um pitch for each rail.
The sites of both rails form one grid of half that pitch, centred on the block,
with VDD on the even columns and rows and VSS on the odd ones. The VSS bumps
are thus offset by half a pitch in both directions. Each bump is given as feed
points at the pad centre and 4 um north and south of it, on each M9 strap of
its rail under the pad (three or four straps). The grid script writes the feed
points at the floorplan, and ``make power-sources`` copies them into
``signoff/cdo_top_sources.toml``, which the sign-off run reads.

.. list-table::
   :header-rows: 1
   :widths: 12 18 26 26 18

   * - Rail
     - Bumps
     - Pad centres, x (um)
     - Pad centres, y (um)
     - Feed points
   * - VDD
     - 50 (5 x 10)
     - 12.222 to 172.222
     - 14.390 to 374.390
     - 480
   * - VSS
     - 50 (5 x 10)
     - 32.222 to 192.222
     - 34.390 to 394.390
     - 480

In R0 the pattern repeats on a chip-wide 40 um bump grid when the engines stand
a multiple of 40 um apart, for example 240 um, which leaves a 35.556 um channel.
A mirrored engine needs the mirror image of the pattern. MY moves each rail
onto the columns of the other, MX onto its rows, and R180 swaps the two rails.
If your bumps do not follow the pattern of each engine's orientation, repeat
the top's drop analysis with your bump positions.

The static drop limit of 3% per rail is shared out as 1.0% inside the tile and
2.0% in the top, because the two drops add at a tile's cells.

.. list-table::
   :header-rows: 1
   :widths: 16 14 20 20 30

   * - Level
     - Limit
     - VDD
     - VSS
     - Run
   * - cdo_tile
     - 1.0%
     - 0.384% (2.69 mV)
     - 0.411% (2.88 mV)
     - sign-off, run 101

   * - cdo_top
     - 2.0%
     - 0.639% (4.48 mV)
     - 0.823% (5.76 mV)
     - sign-off, release 1.5 run

The top's worst points lie in the south, on VDD at the south-west tile
(45.2, 32.4 um) and on VSS at a cell of the south strip at (91.9, 10.8) um.
Release 1.1's VSS drop was 1.112%, at a lane branch buffer in the south strip,
and the first 1.2 layouts' 1.279%, at a clock leaf buffer in the north strip. In the strips and the spine, each net's M7 straps stand
every 5.4 um, which halved the top's drop there (runs/008).

The tile drew 8.33 mW (run 101) and the whole engine 145.8 mW (release 1.5
run) at TT on the workload run of the testbench.


Hand-off views
==============

``make handoff`` collects the views of each level into
``build/handoff/cdo_tile`` and ``build/handoff/cdo_top``. It fails if any view
is missing. ``MANIFEST.txt`` in each folder lists each file with its kind,
corner or mode, checksum and the step that made it, and the commit it was built
from.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - View
     - Content
   * - GDS
     - the merged layout. The top's GDS contains the tile layouts.
   * - LEF
     - the abstract, with signal pins, supply pins and obstructions
   * - Liberty
     - the timing model of function mode at the SS, TT and FF corners, one
       file per corner
   * - Netlist
     - the routed netlist with the scan chains stitched. The top's netlist
       instantiates ``cdo_tile``, whose netlist is in the tile's folder.
   * - SPEF
     - the parasitics of the routed layout, one file per corner
   * - SDC
     - the func and shift constraints as timed on the built tree, with the
       reference registers of the budgets written out
   * - Threshold report
     - the Vt mix and TT leakage of the first closed and the final database
   * - Spare-cell list
     - every spare cell with its cell, location, orientation, group and
       region (see Changes after tape-out)

Every view is written from the final layout that the level's sign-off run
judged. The LEF and timing views of the top already contain the tiles. You need
the views of the tile only for flat timing or a netlist simulation of the
engine.

What the views leave out or estimate
------------------------------------

* The kit has one set of extraction rules, and the three SPEF files hold the
  same extraction. Wire resistance and capacitance are the same at SS and FF,
  and only the cells differ.
* The timing views are written one corner a session from the function-mode
  constraints without the driving cell, which would otherwise be counted into
  every arc. Shift mode has no timing view. Time it from the netlist, the
  SPEF and the shift constraints. The area in the timing views is not the
  block's footprint, which you take from the LEF.
* The LEF is an abstract with bloated obstructions, which cover all metal
  layers over the whole block. It declares no SYMMETRY. The top places its
  tiles mirrored from an abstract written the same way.
* The drop figures rest on the bump model above, with ideal supplies at the
  feed points. The package and the bumps themselves are not modelled.
* Power is taken at TT on the workload run of the testbench. Its activity
  comes from a simulation without cell delays, which leaves out glitch power.
* The kit has no antenna rules, and neither level was checked for antennas.


Changes after tape-out
======================

A late fix in either level can be made by changing metal alone. Both levels
carry groups of spare cells spread over their logic, and the top holds a
revision field that the change sets, so that software can tell the revised
engine from its base.

Spare groups
------------

Each group holds one each of INVx1, BUFx2, NAND2x1, NOR2x1, AOI22x1, OAI22x1,
XOR2x1, AO22x1 (which serves as a 2:1 mux), DFFHQNx1, TIELOx1 and TIEHIx1, all
RVT. The flop has no reset pin, as the design's registers reset through their
data input. The cells are named spare_NN_KIND, and the hand-off folder of each
level lists them in ``LEVEL_spare_cells.csv`` with their locations. The
specification, Spare cells and revision, gives the rule that places them.

The groups by region are these (the spare-cell check, the tile from runs/014
and the top from the release 1.5 run, runs/017). The tile's regions are thirds
of its width and halves of its height in the tile's own coordinates, with its
pins on the east edge. In the right column the tiles are mirrored, so there the
east third faces the spine too. One tile group straddles the line between the
halves and is counted in the half of most of its cells.

.. list-table::
   :header-rows: 1
   :widths: 20 50 15 15

   * - Level
     - Region
     - Groups
     - Cells
   * - cdo_tile
     - south-west, south-middle, south-east
     - 4, 5, 3
     - 133
   * - cdo_tile
     - north-west, north-middle, north-east
     - 5, 5, 4
     - 153
   * - cdo_top
     - south strip
     - 6
     - 66
   * - cdo_top
     - spine
     - 19
     - 209
   * - cdo_top
     - north strip
     - 23
     - 253

Every spare input is on its group's tie net, spare_NN_low or spare_NN_high,
and every output is open. To use a spare cell, you cut the wire of the tie net
at the input that you need and route the signal to it, and route the cell's
output to its load. The tie nets are short and local to the group, so a cut
leaves the rest of the group tied. Within a tile, a change applies to all 16
instances, because the top places one tile layout. The spare flop's clock is
tied low, so a flop that you use needs a route from a clock net nearby.

Revision
--------

CTRL bits 31:24 read 0x14 in release 1.5, 0x13 in releases 1.3 and 1.4 and
0x12 in release 1.2. Bit k of the field (CTRL bit 24 + k)
is the output of ``u_config.g_revision[k].u_bit.u_hold``, an AO21 cell with A1
on its own TIEHIx1 (``u_high``) and B on its own TIELOx1 (``u_low``), so that
its output follows A2. To set a bit to 1, you move A2 from the net of
``u_low`` to the net of ``u_high``, and to set it to 0 you move it back. Each
change of value is one short wire between cells that stand side by side. Every
change of function sets a new value, counting up, whether it is made by metal
alone or by a new layout.

Stages and sign-off of a change
-------------------------------

Release 1.3 was made by metal alone on release 1.2's layouts, with the flow
below. Its scripts stay in the tree (``flow/eco``, ``eco/release_1_2.sha256``,
``signoff/cdo_top_eco.toml``, ``designs/cdo_top_eco.json``,
``scripts/compare_gds_layers.py`` and ``tests/cases/gds_layers``), but they are
outside the build and CI since release 1.5 laid the tops out again. They run at
commit c9776a7, whose ``make signoff`` rebuilds release 1.2's layouts and
applies release 1.3's change. A later metal-only change would take these
scripts with the current release's final layouts and their digests as its
base.

A metal-only change starts from the release's final layouts, which
``make signoff`` rebuilds exactly from the release commit. The digests of both
levels' final DEFs are committed in ``eco/release_1_2.sha256``, and the change
does not start until the rebuilt DEFs match them. The RTL, testbench and
four-state changes are patches in eco/, which make applies to a copy in
build/eco/src. ``make eco`` then runs these steps on the release's database:

#. Synthesize the patched RTL as the top was synthesized.
#. Compare the patched netlist with the release's, register by register, and
   find the registers whose next state changes (``flow/eco/derive.py``).
   Inputs that the RTL ties in kept cells, such as the revision bits, are moved
   between the cell's own ties.
#. For each changed register, try its data pin and every input pin of the
   gates that feed only it, and build the new function at each from the
   fewest spare gates of the spare kinds, reading nets that the release
   netlist already has. The pin with at least 200 ps of setup slack and the
   fewest gates is taken.
#. Bind each gate to a free spare near its signals, and drive a signal that
   lies more than 25 um away through a spare buffer beside it
   (``flow/eco/bind.py``).
#. Move the spare inputs from their tie nets to the signals, route the touched
   nets on M2 to M4 with every other net held in place, extract the layout as
   sign-off does and time it in both modes at SS, TT and FF
   (``flow/eco/*.tcl``).
#. Write the GDS and compare it with the release's layer by layer
   (``scripts/compare_gds_layers.py``), which fails if a mask up to M1
   changes.

Placement, the clock tree and the filler cells stay as they are. The change is
judged by its own sign-off configuration, ``signoff/cdo_top_eco.toml``. It
includes the same locked limits and feed points as the release configuration,
runs every check that the release runs with the patched sources, and holds a
[frozen] table whose start is the release's final DEF. That table keeps the
base layers, pins, pin order, outline and clock tree, and freezes M1. Its goals
allow no cell to be added, removed, moved or resized. A change of the tile
would also need the top's sign-off again, on the new tile views. The flow
derives new next-state functions of existing registers only. A change that
adds a register, as release 1.5's does, needs a spare flop and a clock route
that the flow does not make, or a new layout.

A net that only loses a pin is routed again whole. In release 1.3 this
re-cut V4 and M5, because ``_09132_`` had crossed M5 and lost only its pin
at the patched input. For the next metal-only change of either grade, keep
such a net's wires and cut only the branch that led to the removed pin, so
that only the masks that the new wires use are re-cut. The flow does not do
this yet.

Release 1.5
-----------

Release 1.5 mends the register port across a core reset (specification,
Changes after release 1.2) and lays out both grades' tops again from the
patched RTL. Every mask of the top changes, and every mask of both tiles
stays: ``cdo_tile`` is release 1.2's and ``cdo_tile_fast`` release 1.4's. The
top's die, outline, pins and feed points are release 1.2's, so a die that took
an earlier release takes this one in the same place.

Speed grades
============

The engine comes in two grades that fill the same place on the die. The
1.0 GHz grade is the levels ``cdo_tile`` and ``cdo_top``, and the 1.1 GHz grade
the levels ``cdo_tile_fast`` and ``cdo_top_fast``, closed at a 0.909 ns core
clock on the same RTL, the top's with the patches of eco/. Both grades have
the same function, register map and revision (CTRL bits 31:24 read 0x14), the
same die, core, tile slots and pins, the same grid and feed points, the same
reg_clk and shift clocks, and the same port budgets in nanoseconds. You tell
the grades apart by the part, not by the engine.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - 1.0 GHz grade
     - 1.1 GHz grade
   * - clk period in func
     - 1.0 ns
     - 0.909 ns
   * - tile port budget, inside the tile
     - 300 ps
     - 250 ps
   * - top scan chain ends, func
     - 500 ps
     - 454.5 ps
   * - bounds on the register-port crossings and the reset pins
     - 1000 ps
     - 909 ps
   * - hand-off folders
     - build/handoff/cdo_tile, build/handoff/cdo_top
     - build/handoff/cdo_tile_fast, build/handoff/cdo_top_fast

The tile views of each grade are the tile's own, and the top of each grade
must take the tile of its own grade. Power, leakage and threshold mix differ
by grade. On the workload at TT the engine takes 145.8 mW at 1.0 GHz and
165.1 mW at 1.1 GHz, and it leaks 108.1 uW and 153.5 uW at TT. The worst
static drop is 0.82% and 1.24% of the supply, within the top's 2.0% share.
The README's table of release 1.5 gives both tops' figures side by side,
and each hand-off folder holds its grade's threshold and leakage report.
The fast tile's cells and GDS use the same cell name, ``cdo_tile``, as the
1.0 GHz tile, so that a die takes one grade of the engine and not both.

