===========================
Erromango-CDO specification
===========================

Erromango-CDO applies the coarse-grid Dirac operator of a multigrid lattice
QCD solver, one lattice site at a time. For each site it streams in nine dense
complex link matrices of size N x N and applies them to L right-hand sides at
once, so each link element fetched from memory is used L times. The engine is
built in ASAP7 from 16 copies of one hardened tile (``cdo_tile``) and the top
level that joins them (``cdo_top``). The die carries four such engines.

This document is the block owner's guide to the design, its floorplan and its
clocking. What you see at the pins and registers is specified in the interface
specification, and the chip-level hook-up in the integration notes.


Computation
===========

For each site, each right-hand side j < L and each row r < N, the engine
computes

.. math::

   y_j[r] = \sum_{t=0}^{8} \sum_{c=0}^{N-1} A_t[r][c] \, x_j[t][c]

where A_t is the link matrix of term t (eight neighbour hops and the site term)
and x_j[t] is the part of right-hand side j that term t reads. N is 24 to 64.
Products and sums are exact, and each result is scaled by a power of two chosen
per right-hand side and rounded once to FP32. The results therefore match the
reference model bit for bit.

The number of right-hand sides is the package parameter ``RHS_LANES`` (L) in
``rtl/cdo_pkg.sv``. It is a package parameter because the hardened tile is
instantiated with no parameter override. L sets the number of complex
multipliers and accumulator sets in a tile, and it may be 1 to 3. It was fixed
at the first synthesis at the value whose tile cell count lies nearest the
estimate of 26,000 cells. The tile had 4,471, 8,763 and 13,041 cells at L = 1,
2 and 3 (runs/001), so L is 3. The stream widths do not change with L, and a
site takes the same number of cycles at any L, so the cycles spent on each
right-hand side fall as 1/L. This document is written for any L and uses L = 3
as its example.


Structure
=========

The engine has two levels.

* ``cdo_tile`` owns up to four output rows. It contains the input registers,
  L complex multipliers, an accumulation buffer of four slots with a hold
  register per slot, and the drain register that returns finished rows to the
  top. It is hardened once and placed 16 times.
* ``cdo_top`` contains everything the tiles share: the link lane registers, the
  sequencer with the global stall, the vector FIFO and broadcast register, the
  collector, the drain merge, the FP32 converters, the result FIFO, the
  configuration registers and the register port.

There are no SRAM macros. All storage is in flops.


Data order
==========

Tile k (0 to 15) owns the rows r with r mod 16 = k and keeps row r in slot
s = r div 16. A site at size N uses S = ceil(N / 16) slots, which is 2 to 4.

The three streams carry a site in the following order.

.. list-table::
   :header-rows: 1
   :widths: 12 38 50

   * - Stream
     - Beat order within a site
     - Content of one beat
   * - link
     - term t, then column c, then slot s (s fastest)
     - on lane k, the element A_t[16s + k][c]
   * - vector
     - term t, then column c, with ceil(L/2) beats per column
     - beat b of a column carries x_2b[t][c] and x_2b+1[t][c]
   * - result
     - row r = 0 to N - 1, with ceil(L/2) beats per row
     - beat b of a row carries y_2b[r] and y_2b+1[r]

A site is 9 x N x S link beats. A lane whose row 16s + k is N or more carries
data that the engine accumulates and never outputs, so its value is free. The
ceil(L/2) vector beats of a column serve the S link beats of that column. At
L = 3 a column takes two vector beats and a row two result beats. Results
leave in row order within a site and in site order.

The streams carry no site marker. The engine frames sites by counting link
beats from the first beat accepted after a core reset, and takes N for each site
from the SIZE register at the site's first beat. The first beat of a row's site
(t = 0, c = 0) loads the row's accumulator and the last (t = 8, c = N - 1)
completes it. The bit layout of each beat is given in the interface
specification, Data formats.


Arithmetic
==========

.. list-table::
   :header-rows: 1
   :widths: 40 12 16 32

   * - Quantity
     - Bits
     - Fraction bits
     - Largest magnitude
   * - link and vector component
     - 16
     - 15
     - 1 (the value -32768)
   * - real product of two components
     - 32
     - 30
     - 1
   * - contribution (real or imaginary part of one complex product)
     - 33
     - 30
     - 2
   * - accumulator and hold register
     - 44
     - 30
     - 1,152 at N = 64

The real part of a contribution is a_re x_re - a_im x_im and the imaginary part
is a_re x_im + a_im x_re. Both are formed exactly. The imaginary part reaches +2
when all four components are -32768, which is 2^31 in units of 2^-30 and just
outside a 32-bit signed range, so contributions are 33 bits wide.

A row sums 9 x N contributions, 576 at N = 64. Each is at most 2 in magnitude,
so an accumulator never exceeds 1,152, which is below 2^11. That needs 11
integer bits and a sign above the 30 fraction bits, 42 bits in all. The 44-bit
accumulator leaves two bits of headroom. The bound holds for the unused rows
too, whatever data their lanes carry, so no accumulator can overflow.

At the end of a site each accumulator is converted to FP32 as

.. math::

   \mathrm{value} = \mathrm{acc} \cdot 2^{\,\mathrm{scale}_j - 30}

with round-to-nearest-even. A zero accumulator gives +0.0. The scale moves only
the exponent, so the rounding is that of the integer acc to 24 significant bits
and does not depend on the scale.

Scales are 8-bit two's complement fields whose legal range is -64 to 63. A
nonzero accumulator lies between 1 and 1,152 x 2^30 in magnitude, so a nonzero
result lies between 2^-94 and 1,152 x 2^63, which is below 2^74. Both ends are
well inside the normal FP32 range of 2^-126 to just under 2^128. Every nonzero
result is therefore a normal number, and no result overflows or needs
subnormal handling, even after rounding up.


Pipeline
========

The pipeline has eleven stages. A link beat passes P0 to P4, and a finished
row passes P5 to P10 on its way out. P0 and P6 to P10 are in the top, and P1
to P5 in every tile.

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - Stage
     - Place
     - Action
   * - P0
     - top, south strip
     - The beat is accepted on link_valid and link_ready into the
       free-running lane register with its valid bit. The sequencer adds the
       slot, first and last flags, and the broadcast register holds the
       column's vector elements.
   * - P1
     - tile
     - Input registers take the lane, the vector elements and the beat
       control.
   * - P2
     - tile
     - Radix-4 Booth partial products of the four real products of each
       right-hand side are compressed to one carry-save pair for the real
       part and one for the imaginary part.
   * - P3
     - tile
     - A carry-propagate add gives the 33-bit real and imaginary
       contributions.
   * - P4
     - tile
     - acc[slot] takes (first ? 0 : acc[slot]) + contribution. On the last
       beat, hold[slot] takes the same sum.
   * - P5
     - tile
     - The drain register takes hold[drain_slot] ANDed with drain_sel.
   * - P6
     - top, spine
     - The drain merge ORs the two tiles of each row (tile r with tile
       r + 8) and chains the eight row results up the spine into one
       register.
   * - P7
     - top, north
     - Conversion takes the magnitude and counts its leading and trailing
       zeros.
   * - P8
     - top, north
     - Conversion normalizes, applies the site's scale to the exponent and
       forms the sticky bit.
   * - P9
     - top, north
     - Conversion rounds to nearest even and packs the FP32 word.
   * - P10
     - top, north
     - The result FIFO head drives res_data and res_valid.

P4 is a single-cycle loop of one 44-bit add with the slot select and the
first-beat mux. A slot comes back every S cycles, as often as every second
cycle, so the add cannot be split. Keep this loop short when you change the
tile. The hold registers let the next site start in the cycle after a site's
last beat, so back-to-back sites run with no bubble.

The drain merge takes each row's two tiles first because the spine's wiring
budget (Sizes and margins) assumes that a single drain bus runs up the spine.
A merge over neighbouring tile numbers runs several drain buses side by side
and overflows the spine.

Latency
-------

The figure ``result_latency`` is defined as follows. Let edge 0 be the rising
clk edge that accepts a site's last link beat at the pins. If the first beat of
the site's row 0 is on res_data with res_valid high for the first time in the
cycle after edge k, the latency of that site is k. The bench reports the largest
k over the sites of the sustained workload. The limit is 14 cycles, because the
downstream solver schedules on it.

Row 0 lies in slot 0, whose last beat comes S - 1 beats before the site's last
beat. With link beats on every cycle that beat is taken at edge 1 - S, and row
0 then moves as the table shows.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Edge
     - Event
   * - 1 - S
     - The lane register (P0) takes the last beat of slot 0, and the
       collector's last-slot flag for slot 0 is set.
   * - 2 - S
     - The collector records that slot 0 has been written.
   * - 3 - S
     - The collector marks slot 0 full.
   * - 4 - S
     - The collector's issue register takes the read of row 0.
   * - 5 - S
     - P4 writes hold slot 0, and the tile's command register takes
       drain_sel and drain_slot. This is the earliest read that the tile
       allows.
   * - 6 - S
     - P5, the tile's drain register.
   * - 7 - S
     - P6, the drain merge register.
   * - 8 - S to 10 - S
     - P7 to P9, the conversion.
   * - 11 - S
     - P10, the result FIFO head, holds row 0 with res_valid high.

The latency is therefore 11 - S with res_ready high. It is 7 at N = 64, which
is what the bench's workload run reports, 8 at N of 33 to 48, and 9 at N of 32
or less. Link stalls between slot 0's last beat and the site's last beat lower
it. The 5 cycles left below the limit at N of 32 or less are the room for a
further register stage. An added stage must go into all tiles and lanes alike,
and you must then redo this count and the credit count of the result loop.

Throughput
----------

With all sources always valid and res_ready always high, a site at size N takes
9 x N x S cycles at any L, and back-to-back sites run with no bubble between
them.

The figure ``site_cycles`` is the number of clk cycles between the edges that
accept the first link beats of two consecutive sites at N = 64, taken as the
largest over the sustained workload. Its limit is 2,304, which is 9 x 64 x 4.

The vector stream must deliver ceil(L/2) beats every S cycles. At L = 3 and
N of 32 or less this is one beat every cycle. The result port takes a row in
ceil(L/2) cycles, which at L = 3 is 128 cycles for a site at N = 64.


Flow control
============

Global stall
------------

The global stall is the registered link_ready. The sequencer decides in each
cycle whether the next link beat may enter, and an accepted beat travels down
the pipeline with its valid bit. A cycle with no beat is a bubble. No stall
signal reaches a tile register. The tile registers that hold state
(accumulators and hold registers) are written only under the beat's valid bit,
through clock gates, so the stall's fanout inside a tile is a few clock-gate
enables.

link_ready is low while any of these conditions holds:

#. The core domain is in reset (see Resets).
#. CTRL.enable is 0.
#. The vector elements for the next beat's column are not in the vector FIFO,
   counting a vector beat accepted in the deciding cycle.
#. The next beat is the last beat of slot s (t = 8, c = N - 1) while hold slot
   s still holds rows, of any site, that the collector has not read.

link_ready is high in every other cycle. A read by the collector reaches the
sequencer two cycles after the collector's issue register takes it, so for
condition 4 a slot's rows count as unread until then.

The vector FIFO holds two columns (2 x ceil(L/2) beats), and vec_ready is high
while it has room. vec_ready does not depend on CTRL.enable.

Result loop
-----------

The collector reads rows out of the tiles in order, at most one read per cycle,
for rows 0 to N - 1 of each site in turn, and reads a slot's rows as soon as
that slot's hold registers have been written, without waiting for the site's
last beat. It never reads rows N and above. It keeps one credit counter over its whole loop. A credit is taken when
a read is issued and returned when the row's last result beat is taken at the
port, and reads are issued only while credits remain. The loop holds 9 rows
(``LOOP_ROWS``): the issue register, the tile's command register, P5, P6, the
three conversion stages P7 to P9, the port register P10 and the credit count
itself. The collector therefore has 9 credits, and the result FIFO stores as
many rows as the loop holds. At L = 3 that is 9 rows behind the port register.
At L of 1 or 2 a row is a single beat, which leaves the storage when it enters
the port register, and the storage holds 8 rows. Rows flow at the full rate of
the result port while res_ready is high, and none is lost while it is low.

Drain progress returns to the sequencer through a register chain along the
spine. The sequencer counts a hold slot as free only when the token for that
slot arrives. The delay of the chain costs throughput only after res_ready has
been held low, because with res_ready high a site's rows are read long before
the next site reaches its last beat of any slot.

Live sites and descriptors
--------------------------

Each site gets a descriptor when its first link beat is accepted. It holds N, S
and the L scales, copied from SIZE and SCALE. The descriptor travels with the
site to the collector and the slot bookkeeping, so a site's rows are read with
its own N and converted with its own scales while the next site runs with new
settings.

Up to three sites can be live at once: one draining, one complete and waiting
to drain, and one running. For example, site A at N = 64 drains slot 3 with
res_ready low, site B at N = 24 has completed into hold slots 0 and 1, and site
C accumulates. C cannot complete, because its last beat of slot 0 waits for B's
rows, so a fourth site never becomes live. The top keeps storage for three
descriptors and one busy flag per hold slot.

STATUS.idle reads 1 only when no site is live and the vector FIFO holds no
beat, both as they stood in the clk cycle that ends at the perform edge. The
configuration registers count started sites in two bits and compare them with
the low bits of sites_done, and the vector FIFO reports that it is empty when
its count is 0 (ready_q high and the low count bits 0). Software can therefore
stop the vector source or the clock once idle reads 1 without losing a beat.
Release 1.2 and earlier ignored the vector FIFO in idle (Changes after release
1.2).


Clocks and modes
================

.. list-table::
   :header-rows: 1
   :widths: 14 26 14 46

   * - Clock
     - func
     - shift
     - Pin
   * - clk
     - 1.0 ns
     - 10 ns
     - west edge, near the south corner
   * - reg_clk
     - 4.0 ns, asynchronous to clk
     - 10 ns
     - west edge, at the south strip

The two modes are ``func`` and ``shift``. In shift, scan_en is 1. ``cdo_tile``
has clk only. In the 1.1 GHz grade clk has a 0.909 ns period in func, and the
rest of the table holds (The 1.1 GHz grade).

clk must run at least as fast as reg_clk, that is, with a period no longer than
reg_clk's. The register port relies on it. After a register-port reset that
cuts an access, the port can load the next request at H4 of reg_clk, and the
core must have settled the cut access by then. With a slower clk the core can
perform it later, with the next request's fields, and reg_ack can rise later
than the interface specification, Register port, allows.

The clk root wire runs from its pin along the south strip and up the spine to
the middle of the tile rows, through trunk buffers at most 150 um apart. From
there a balanced tree with matched north and south arms reaches the tile rows,
the south strip and the north strip, so the port registers at both ends of the
die see the clock at the same time at the SS and FF corners. Each tile's clock
pin is in the middle of its inner edge. The top's tree is balanced to the
tiles' internal registers, using the clock insertion delay in the tile's timing
views, and not to the tile clock pins. If it were balanced to the pins, the
tile registers would capture late by the tile's own insertion delay, and the
short lane and broadcast paths into the south tile rows would fail hold at FF.

Two groups of registers are clocked earlier than the rest of the tree, from
branches of their own. The lane registers capture the link lanes
against a minimum input delay of 0 at the mean arrival, and the early and late
derates on the two clock paths take no common-path credit, so every lane bit
needs hold delay at FF even with its register at the mean. The early branch
takes part of that delay. It is kept to one stage because the port clock check
holds every port register within 30 ps of the mean arrival at each corner, and
the SS corner binds. The drain merge registers capture from the tiles, whose
clock pins sit near the root of the tree. Their paths from the tiles are short
of hold at FF and have setup to spare at SS, so their branch is fed two stages
up through a BUFx2. The weak driver brings their clock about 18 ps earlier at
FF and 7 ps later at SS, which keeps hold cells off the drain path without
taking its setup.

A branch buffer loads the tree buffer that feeds it, so the other branches
under that buffer would arrive later. That buffer is sized up until its other
loads see the clock no later than before, where a size does so. The flow then
times the tree at SS and sizes, one step a round, the buffers above any port
register that lies more than 22 ps from the mean late arrival: a branch buffer
down where its registers come early, a leaf buffer up where they come late
(``flow/cdo_top/cts_post.tcl``).

reg_clk has a tree of its own from its pin and drives only the register port's
side of the configuration block in the south strip.

The only crossings between the two clock domains are the register request and
its acknowledge, each through a two-flop synchronizer (``cdo_sync``), and the
resets (``cdo_reset_sync``). Direction, address, write data and read data cross
as held data, qualified by the synchronized handshake.

Scan is full. Flops are swapped for ASAP7 scan flops after the floorplan, and
chains are stitched by location after the first global placement, never in RTL.
A chain stays inside one clock domain and never ends on a synchronizer's first
stage. In a tile chain the flops behind one clock gate follow each other,
because a link between two branches of the clock tree needs a hold buffer at FF.
The tile has 4 chains and the top 12. The top threads the 64 tile chains and
its own flops into 11 chains of one length on clk, which sets the shift time at
4,884 cycles a load, and the 8 tile scan inputs that the threading takes from
another source than the RTL pass through a scan path select that gives the RTL's
source while scan_en is low. The integration notes, Scan chains, list them. Clock gates are ASAP7 ICG cells behind the
``cdo_clock_gate`` wrapper, with their test enable on scan_en.


Resets
======

rst_n resets the core domain and reg_rst_n the register-port domain. Both are
active low and asynchronous at the pins. Each pin feeds chains of three plain
flops (``cdo_reset_sync``) on the clocks of the logic it serves. Both assertion
and release are synchronous, so both clocks must run while a reset is low.

.. list-table::
   :header-rows: 1
   :widths: 22 14 12 26 26

   * - Chain
     - Pin
     - Clock
     - Its third stage resets
     - Its second and third stages close
   * - ``u_core_reset``
     - rst_n
     - clk
     - the core logic
     - link_ready, vec_ready
   * - ``u_result_reset``
     - rst_n
     - clk
     - nothing
     - res_valid
   * - ``u_core_reset_reg``
     - rst_n
     - reg_clk
     - nothing
     - reg_ack
   * - ``u_reg_reset``
     - reg_rst_n
     - reg_clk
     - the register port
     - reg_ack

Resets assert synchronously because the handshake outputs feed neighbours that
keep running. An output that fell between clock edges could be caught by a
neighbour's flop while it changes, and one side would count a transfer that the
other did not. With the chains, each output changes only just after a rising
edge of its clock. The ports close at the second stage of the chain, one
edge before the logic behind them enters reset at the third stage, so no port
completes a transfer while that logic is in reset. The ASAP7 scan flops have no
asynchronous reset, so the registers behind the chains take the reset
synchronously in any case.

The result port has a chain of its own beside it, which keeps the reset's long
wire from the west edge off res_valid. Each chain resolves the pin on its own.
When rst_n changes close to a clk edge, the two clk-domain chains can act one
edge apart, and res_valid then closes or reopens up to one cycle before or
after link_ready and vec_ready. It still closes no later than the edge at which
the result logic enters reset, and after a reset it stays low until the first
row arrives. The wire from each reset pin to the first stages of its chains is
timed to one clk period, so every chain of a pin sees it change within that
time. Each chain then counts the edges of its own clock. The core logic enters
reset after L3 of the core chain, while the register port, on reg_clk, closes
after L2 of the ``u_core_reset_reg`` chain, which can come up to two reg_clk
cycles later.

While the ``u_core_reset_reg`` chain is closed, the register port gives no
answer, so an access that has not been acknowledged waits for the core. The
core performs no access while it is in reset and keeps the read data of the
last one. An answer given after the core has entered reset and before that
chain closes is therefore for an access performed before the reset, and a read
returns the word of its perform edge.

At power-up the register port's request flop holds an unknown value until
reg_rst_n has reached it. If the core left reset first, it could read that
unknown request and perform an access from it. You must therefore hold both
resets low together at power-up, for the time given in the interface
specification, Resets.

Valid bits, counters, FIFO pointers, handshake state and the configuration
registers are reset. Datapath registers are not, and the tile has no reset at
all. The top flushes the tile pipeline by holding beat_valid low through the
reset.

A core reset alone discards the site in progress, the vector FIFO and all
undelivered results, and returns the configuration registers to their reset
values. Afterwards both sources must start again at a site's first beat. The
register port keeps running and holds any access that has not been acknowledged
until the core domain is out of reset.

A register-port reset alone returns the handshake to idle with reg_ack low. The
engine keeps running, and the configuration registers keep their values. The
edges at which the ports close and reopen, the minimum low times and the fate
of accesses caught by either reset are given in the interface specification,
Resets and Requests that meet.


Floorplan
=========

Tile
----

The tile is a wide 2:1 rectangle at 62% utilization at the floorplan. Its core
is sized from the synthesized netlist with each flop counted at the area of its
scan flop (SDFHx1), because the scan swap comes after the floorplan. Signals
route on M2 to M6.

Every signal pin lies on the tile's inner short edge (east for an unmirrored
tile) on M4 and M6, and the clock pin is in the middle of that edge. The inputs
are spread over the south half of the edge and drain_data over the north half,
so the datapath runs away from the edge and back. Pins on M6 are kept clear of
the M6 supply straps. Each tile port is registered inside the tile next to its
pin.

Top
---

The top is a 1:2 rectangle. Two columns of eight tiles stand on either
side of a central spine. The left column is unmirrored and the right column is
mirrored (MY), so all tiles face the spine with their pins. The spine is the
top's logic region and is sized from the signals it carries and the logic that
settles in it. Lanes, broadcast and drain run along it. The drain merge chains
the rows up the spine, and synthesis keeps that chain's nets, so that each
row's two tiles are merged beside the row.

Channels between tile rows are at most 10 um and are sized from the routes that
turn in them. They hold no cells and let routes on M7 over the tiles turn back
into the spine. A band of M7 over the inner 15 um of each tile column is kept
free of supply straps, as room for spine routes, but the spine's width does not
count on it. The spine rows are longer
than 14 um, so they all get tap cells.

A south strip under the tile array and a north strip above it hold the units
that serve the link and result ports. The lane registers are held in the south
strip next to the link pins, and the collector, converters and result FIFO in
the north strip next to the result pins. Each held unit takes with it the
logic that feeds only its own cells. The regions leave each strip's eight rows
at the die edge to the port buffers. The sequencer, vector FIFO, configuration
block and register port are placed freely.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Pins
     - Edge
     - Placement
   * - link_*
     - south
     - centred on the spine, on M5 and M7, ordered by tile so that lanes do
       not cross
   * - vec_*, reg_*, clk, rst_n, reg_clk, reg_rst_n, scan_*
     - west
     - at the south strip, on M4 and M6, clk nearest the south corner
   * - res_*
     - north
     - centred on the spine, on M5 and M7

Layers and power grid
---------------------

Tiles route signals on M2 to M6 and the top up to M7. M8 and M9 carry power
only.

The tile grid is M1 and M2 rails, M5 vertical straps and M6 horizontal straps,
both on a 5.4 um pitch. The M6 straps are the tile's supply pins. In the top,
M7 straps carry the supply down to the tiles' M6 pins, and M8 horizontal and M9
vertical straps form the top grid. In the strips and the spine, M7 straps of
each net stand every 5.4 um and join the M1 and M2 rails through stacked vias.
At 10.8 um those vias limited the supply to the clock buffers at the spine's
ends, where VSS dropped 2.15% (runs/008).

The top is fed from bumps, with the bumps of each rail on a 40 um pitch and VSS
offset from VDD by half a pitch in both directions. The two rails' sites form
one grid of half the pitch, centred on the die, which gives each rail 50 bumps
on the 204.444 x 408.780 um die. For the drop analysis each bump is given as
several source points on the M9 straps under its 16 um pad, not as one point
and not as feeds along whole straps. The power grid script writes these 960
points, and sign-off reads the committed copy in signoff/cdo_top_sources.toml
and fails while it differs from the one that the last floorplan wrote.

The static drop limit of 3% per rail is shared out as 1.0% inside the tile and
2.0% in the top, because the two drops add at a tile's cells.

Sizes and margins
-----------------

The floorplan scripts (``flow/cdo_tile/floorplan.py`` and
``flow/cdo_top/floorplan.py``) derive the sizes below from the synthesized
netlists and print each step. The figures are those of the current netlists at
L = 3. The tile's come from the netlist of runs/001 with the flow's synthesis
settings. The top's come from the floorplan of its latest placement, which has
the row-first drain merge and the routed tile's views. If L or the netlists
change, the scripts give new figures, and this section should follow them.

*Tile core.* The tile netlist has 12,838 cells and 3,105 flops. Of the flops,
1,056 are in the accumulators (four slots of 88 bits for each of the three
right-hand sides), 1,056 in the hold registers, 264 in the drain register and
729 in P1 to P3 and the beat control. The scan swap grows each flop from
DFFHQNx1 (0.2916 um2) to SDFHx1 (0.3645 um2), which adds 226 um2 to the
2,137 um2 of cells. The core is sized for the resulting 2,364 um2, and at 62%
it needs 3,812 um2. At 2:1 that rounds to 161 rows of 1,625 sites, a core of
87.750 x 43.470 um. One row and four sites of margin on each side give a tile
of 88.182 x 44.010 um. Leaving out the scan growth would have put the tile at
about 69% after the swap, before any repair. The routed tile stands at 69%
with 15,952 cells, 1,743 of them hold buffers (runs/003).

*Spine width.* The busiest section of the spine is just above the south tile
row. It carries 846 signals at L = 3:

* 462 lane and drain-select bits, 33 for each of the 14 tiles above,
* 104 shared bits, which are the 96-bit broadcast, five beat-control bits, the
  two drain-slot bits and scan enable,
* 264 drain bits, one bus because the drain merge ORs each row's two tiles
  before it chains up the spine (synthesis keeps the chain, which it otherwise
  rebalanced into a tree across rows),
* 16 scan bits, an allowance for the top's chains, which climb the tile
  columns and come back down the spine.

The vertical layers M3, M5 and M7 (pitches 36, 48 and 64 nm) give 27.8, 20.8
and 15.6 tracks per micron of spine. M3 is counted at 60%, because the spine's
own cells take about two fifths of it for pins and rail vias. The kit's global
routing adjustment of 25% leaves 39.8 usable tracks per micron. With a margin
of 1.1 for detours and repeaters, the routes need 23.36 um. The free M7 bands
over the columns are not counted, because global routes put few lanes there
(runs/007). The logic that is not held in a strip comes to 542 um2 with scan
flops, and at the placement density of 60% along the eight tile rows it adds
2.46 um. The spine is therefore 25.920 um wide, rounded up to two sites.
Without the kept drain chain, a 25.8 um spine overflowed by 19,785 tracks at
global route (runs/007).

*Channels.* Routes that spill from the spine into the free M7 band over a
column turn on M4 and M6 in the channels. The two 15 um bands hold about 176
usable M7 tracks each, which gives about 50 turns for each of the seven
channels. M4 and M6 together give 27.3 usable tracks per micron, so a channel
needs 1.84 um. The tile pitch is then rounded up to the 0.192 um grid on which
tile pins land on both M4 and M6 tracks, which makes each channel 1.878 um.

*Strips.* The strips are sized at 35% utilization, well under the placement
density, because the regions leave the rows at the die edge to the port buffers
and the repair adds cells. The south strip needs 6.4 um for its 454 um2 of
cells, but the 164 west pins need 10.0 um of edge below the tile columns, so it
is 9.18 um high. The north strip needs at least 26.46 um for its 1,861 um2 of
cells, which include the logic that feeds the north units.

*Die.* Two 88.182 um tiles, the 25.920 um spine and a 1.08 um core margin on
each side give a width of 204.444 um. The height is twice that, rounded down to
the rows, 408.780 um (1:1.999), and the north strip takes the 28.19 um left
above the tile array after the core margins, the south strip, a 2 um tap halo
on each side of the array, eight tile rows and seven channels. The die is
83,573 um2, under the 84,500 um2 goal. Had the strips needed more height than
twice the width gives, the spine would have been widened instead.

*Drop.* An estimate at the expected 1.3 to 1.6 W/mm2 gives about 2.2% to 2.7%
of drop in the top with one source point per bump at a 50 um pitch, which is
over the top's 2.0% share. The drop in a strap mesh between feed points grows
about as the square of their spacing, so a 40 um pitch scales it by 0.64, to
about 1.4% to 1.7%. Spreading each bump's feed over the straps under its pad
removes the crowding at a single point and lowers it further. The routed
tile's first sign-off run (runs/003) reported 0.41% of drop inside the tile, well
within its share, and 8.63 mW, which is about 2.2 W/mm2 over the tile and above
the range that this estimate assumes. The sign-off drop runs on the routed
layouts decide, and runs/012 gives their figures.


Spare cells and revision
========================

Both levels carry spare cells, so that a late fix can be made by changing
metal alone, and the top holds a revision field that such a change sets.

Spare cells
-----------

Spare cells come in groups of eleven, one of each kind in the table. The kit
has no 2:1 mux, so an AO22 serves as one. The flop has no reset pin, because
the design's registers take their reset through the data input. All are RVT.
Every input is tied, and every output is left open.

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - Kind
     - Cell
     - Inputs
   * - inv
     - INVx1_ASAP7_75t_R
     - low
   * - buf
     - BUFx2_ASAP7_75t_R
     - low
   * - nand2
     - NAND2x1_ASAP7_75t_R
     - low
   * - nor2
     - NOR2x1_ASAP7_75t_R
     - high
   * - aoi22
     - AOI22x1_ASAP7_75t_R
     - high
   * - oai22
     - OAI22x1_ASAP7_75t_R
     - high
   * - xor2
     - XOR2x1_ASAP7_75t_R
     - low
   * - mux
     - AO22x1_ASAP7_75t_R
     - low
   * - flop
     - DFFHQNx1_ASAP7_75t_R
     - low, the clock too
   * - tielo
     - TIELOx1_ASAP7_75t_R
     - drives the group's low net
   * - tiehi
     - TIEHIx1_ASAP7_75t_R
     - drives the group's high net

A level gets one group for each 550 logic cells at placement, rounded to the
nearest whole group, which makes spare cells about 2% of its placed cells. The
groups are spread in proportion to the logic's density. In the top, the cells
of the south strip, the spine and the north strip are counted apart, so that
each gets groups for its own cells. Within each, the placed cells are cut in
two, across the longer side of their bounding box, into parts whose counts
stand in the ratio of the groups that each part gets, and the parts are cut
again until each holds one group. A group is placed at the logic cell nearest
the mean of its part that lies in a 5 um bin no denser than the placement
density, so that no group adds to the most crowded spots. Where sparse logic
then lies more than 30 um from every group, one more group is placed among the
cells around the farthest one, until every logic cell has a group within
30 um. No group stands in an empty corner. The groups lie along one row or two.

The groups are added after the first global placement and the scan stitching,
and before legalization, because only then is the logic's density known. They
are fixed once legal, so the clock tree, repair and threshold recovery work
around them. The cells are named spare_NN_KIND (for example spare_07_nand2) and
their tie nets spare_NN_low and spare_NN_high. They are marked do-not-touch,
so repair, resizing and recovery pass them by, and they are never scan flops,
so no chain takes them. Filler cells only fill the gaps between them.

In release 1.2 the tile has 26 groups, 286 cells or 1.96% of its 14,629
placed cells, and the top has 48 groups, 528 cells or 2.25% of its 23,508, six
of them added for distance. The table gives the largest distance, centre to
centre, from any logic cell to the nearest spare of each kind in the release
run's final layouts (``make spare-cells-LEVEL``, runs/014). The top's figures
lie just over 30 um because legalization moved cells after the groups were
placed.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Kind
     - cdo_tile, um
     - cdo_top, um
   * - inv
     - 11.2
     - 30.5
   * - buf
     - 10.9
     - 30.5
   * - nand2
     - 11.0
     - 30.5
   * - nor2
     - 11.1
     - 30.4
   * - aoi22
     - 10.5
     - 30.3
   * - oai22
     - 11.1
     - 30.1
   * - xor2
     - 11.6
     - 29.8
   * - mux
     - 11.9
     - 29.5
   * - flop
     - 12.9
     - 29.2
   * - tielo
     - 13.6
     - 29.2
   * - tiehi
     - 13.7
     - 28.9

Revision
--------

CTRL bits 31:24 read the revision of the engine, 0x14 in release 1.5 in both
speed grades. Every change of function sets a new value, counting up from 0x12
(release 1.2), whether it is made by metal alone or by a new layout. Each bit
is held in ``cdo_revision_bit`` by an AO21 cell whose A1 input is tied high and
whose B input is tied low, so that its output follows A2. A2 is on the tie of
the bit's value. Each bit has its own TIEHIx1 and TIELOx1 cell beside it, so
that both values are within reach of A2. The cells carry a do-not-touch
attribute in the RTL, which synthesis keeps, and the flow marks them
do-not-touch too. The read path carries all eight bits to reg_rdata through
their own registers, so that a bit that reads 0 today can read 1 after a
metal-only change. The integration notes, Changes after tape-out, say how the
value is set.

Changes after release 1.2
-------------------------

The top's RTL has two changes since release 1.2. Each is kept as patches in
eco/ over release 1.2's RTL, which the build applies to a copy. The tile is
release 1.2's.

Release 1.3 makes STATUS.idle wait for the vector FIFO (Live sites and
descriptors). The vector FIFO gains an ``empty`` output, the top routes it to
the configuration registers, and the STATUS read takes idle as the site count
compare AND empty. It was made by metal alone on release 1.2's layouts, and its
run record gives the spare cells and nets that it used.

Release 1.5 settles register accesses across a core reset. The configuration
registers perform no access while the core is in reset, so the read data of an
access performed before the reset stays as it was read until the register
port has answered (Resets). The register port records that reg_req was sampled
low after its answer. It then releases the answer once the core's acknowledge
has fallen, even if the host has raised its next request by then, and loads
and performs that request. The revision is 0x14.

The second change adds a register on reg_clk. The metal-only flow of release
1.3 derives new next-state functions of existing registers only, so both tops
are laid out again from the patched RTL, in both grades, in release 1.2's die,
outline and pins.


The 1.1 GHz grade
-----------------

Release 1.4 adds a second speed grade of the engine, closed at a 0.909 ns
core clock (1.1 GHz at SS). Its levels are ``cdo_tile_fast`` and
``cdo_top_fast``. They have the 1.0 GHz grade's function, with the top's
patched RTL, and its die, core, rows, tile slots, spine, strips and pins, so
that either grade fills the same place on the die. The revision is the same in
both grades because the function is the same. A system tells the grades apart
by the part and not by the engine.

Only the core clock and what follows from it differ. In function mode, clk has
a 0.909 ns period with 30 ps of setup and 8 ps of hold uncertainty. reg_clk stays
at 4.0 ns and the shift clocks at 10 ns. The top's port budgets keep their
nanoseconds (link 400 ps, vector 450 ps, result 500 ps), since the partitions
outside keep their own delays, and the register port keeps half of its period.
The scan chain ends on clk take half the core period (454.5 ps), and the bounds
on the resets and the register-port crossings, one core cycle, are 909 ps.

The tile keeps 250 ps of the cycle at its ports and gives the top 659 ps. In
the 1.0 GHz grade the tile's port paths took at most 203 ps of their 300 ps
(input +110.6 ps, output +97.4 ps at SS on the final tile), so 250 ps leaves
them about 47 ps. The top's longest path through a tile port is the drain
merge, eight OR stages from a tile's drain_data to the P6 register, which took
about 745 ps in RVT on the 1.0 GHz top. At 659 ps it must move part of the
chain to LVT and SLVT, which the top's cap allows. The readings of both levels
at 0.909 ns, by pipeline stage, are in the run record of release 1.4.


Timing closure and Vt
=====================

Synthesis maps to RVT, LVT and SLVT. The first closed database may use LVT and
SLVT freely, with SLVT at most 32% of cells. The signed-off database must have
SLVT at most 32% and RVT at least 35% of each level's cells and still meet setup
and hold in every mode and corner. Recovery is a slack-driven Vt swap on the
routed database. Because the multiplier arrays leave little room for upsizing
at 62%, the pipeline is cut so that the multipliers meet timing mostly in RVT
and LVT. The recovery stage, and the Vt mix and TT leakage of both databases of
each level, are described in the threshold and leakage report.


Verification
============

The Python model ``model/cdo_model.py`` computes bit-exact results, and
``model/gen_cases.py`` writes the test cases into ``tests/cases/`` for the
package's L. The self-checking testbench ``tb/cdo_tb.sv`` (top module
``cdo_tb``) reads those cases. You select a run with ``+test=NAME`` and
optionally ``+seed=N``. Each run ends with BENCH PASS or BENCH FAIL and prints
the latency of every site it checks. The workload run also prints
``FIGURE site_cycles`` and ``FIGURE result_latency``. The bench holds both
resets low together at power-up for the time that the interface specification
requires, and its monitor fails a run that does not.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Run
     - What it drives
   * - workload
     - six sites at N = 64 with both sources always valid and res_ready high,
       for the two figures and the activity used for power, then an N = 64
       site whose upper rows wait, with res_ready low, while an N = 24 site
       completes
   * - sizes
     - back-to-back sites at N = 64, 24, 64, 33, 48 and 25, with SIZE and
       SCALE written during each site for the next, and the link paused before
       the last beat of each slot, so that each slot's first row must appear
       exactly ten cycles after that beat
   * - three_live
     - the same sites with res_ready held low so that three sites are live
   * - backpressure
     - res_ready low for 10 to 5,000 cycles, starting at every row offset of
       a drain
   * - stalls
     - random valid on both input streams and random res_ready
   * - core_reset
     - rst_n at several phases of a cycle, in mid-column, at a column
       boundary, at a site's last beat and during a drain
   * - reg_reset
     - both resets across register handshakes, including the cases listed in
       the interface specification, Requests that meet
   * - scale_corners
     - largest magnitudes, exact ties, zero sums and the extreme scales
   * - registers
     - all registers read and written during traffic, illegal values and
       CTRL.enable cleared mid-site
   * - rates
     - two sites each at N = 24, 33, 48 and 64 with always-valid sources

Monitors in all runs check that no transfer completes while the logic behind
a port is in reset, that handshake outputs change only just after their own
clock's edge, that reg_rdata holds while reg_ack is high, and that each
result row arrives once and in order, no earlier than ten cycles after its
slot's last link beat, and without a gap while res_ready is high and a written
row is due.

The netlists are checked by ``scripts/netlist_sim.py``. Its scan shift run
passes patterns through every chain. Its four-state run starts each level from
unknown values and fails if an output is unknown once the level has been
flushed. The top is flushed by the power-up reset and the tile by holding its
beat and drain inputs low.
