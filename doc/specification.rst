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
multipliers and accumulator sets in a tile. It is 2 for now and may be 1 to 3.
You fix it once, after the first synthesis, at the value whose tile cell count
lies nearest the estimate of 26,000 cells. The stream widths do not change with
L, and a site takes the same number of cycles at any L, so the cycles spent on
each right-hand side fall as 1/L. This document is written for any L and uses
L = 2 as its example.


Structure
=========

The engine has two levels.

* ``cdo_tile`` owns up to four output rows. It contains the input registers,
  L complex multipliers, an accumulation buffer of four slots with a hold
  register per slot, and the drain register that returns finished rows to the
  top. It is hardened once and placed 16 times.
* ``cdo_top`` contains everything the tiles share: the link lane registers, the
  sequencer with the global stall, the vector FIFO and broadcast register, the
  collector with the drain OR tree, the FP32 converters, the result FIFO, the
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
ceil(L/2) vector beats of a column serve the S link beats of that column.
Results leave in row order within a site and in site order.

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

The pipeline has ten stages. A link beat passes P0 to P4, and a finished row
passes P5 to P9 on its way out. P0 and P6 to P9 are in the top, and P1 to P5 in
every tile.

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
     - The 16 drain outputs are ORed in a balanced tree with one register
       stage.
   * - P7, P8
     - top, north strip
     - FP32 conversion with the site's scales, in two stages.
   * - P9
     - top, north strip
     - The result FIFO head drives res_data and res_valid.

P4 is a single-cycle loop of one 44-bit add with the slot select and the
first-beat mux. A slot comes back every S cycles, as often as every second
cycle, so the add cannot be split. Keep this loop short when you change the
tile. The hold registers let the next site start in the cycle after a site's
last beat, so back-to-back sites run with no bubble.

Latency
-------

The figure ``result_latency`` is defined as follows. Let edge 0 be the rising
clk edge that accepts a site's last link beat at the pins. If the first beat of
the site's row 0 is on res_data with res_valid high for the first time in the
cycle after edge k, the latency of that site is k. The bench reports the largest
k over the sites of the sustained workload. The limit is 14 cycles, because the
downstream solver schedules on it.

The design gives at most 10 with res_ready high, as the edge count below
shows.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Edge
     - Event
   * - 0
     - The lane register (P0) takes the site's last beat, which belongs to
       slot S - 1.
   * - 1 to 3
     - P1, P2 and P3 of that beat.
   * - 4
     - P4 writes hold slot S - 1. Hold slot 0, which holds row 0, was written
       S - 1 beats earlier.
   * - 4 at the latest
     - The collector's issue register takes the read of row 0.
   * - 5 at the latest
     - The tile's command register takes drain_sel and drain_slot. A command
       taken at the edge that writes a hold slot, or later, reads the new
       value.
   * - 6 at the latest
     - P5, the tile's drain register.
   * - 7 at the latest
     - P6, the spine OR stage.
   * - 8 and 9 at the latest
     - P7 and P8, the conversion.
   * - 10 at the latest
     - P9, the result FIFO head, holds row 0 with res_valid high.

This leaves 4 of the 14 cycles for a spine register stage or a third multiplier
stage if placed timing asks for one. An added stage must go into all tiles and
lanes alike, and you must then redo this count.

Throughput
----------

With all sources always valid and res_ready always high, a site at size N takes
9 x N x S cycles at any L, and back-to-back sites run with no bubble between
them.

The figure ``site_cycles`` is the number of clk cycles between the edges that
accept the first link beats of two consecutive sites at N = 64, taken as the
largest over the sustained workload. Its limit is 2,304, which is 9 x 64 x 4.

The vector stream must deliver ceil(L/2) beats every S cycles. At L = 3 and
N of 32 or less this is one beat every cycle.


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

The vector FIFO holds two columns (2 x ceil(L/2) beats), and vec_ready is high
while it has room. vec_ready does not depend on CTRL.enable.

Result loop
-----------

The collector reads rows out of the tiles in order, one read per cycle, for
rows 0 to N - 1 of the oldest complete site. It never reads rows N and above.
It keeps one credit counter over its whole loop. A credit is taken when a read
is issued and returned when the row's last result beat is taken at the port,
and reads are issued only while credits remain. The number of credits, about
8, is the length of that loop (the issue register, the tile's command register
and P5 to P9), and the result FIFO has one entry per credit. Rows therefore flow
at the full rate of the result port while res_ready is high, and none is lost
while it is low.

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
has clk only.

The clk root wire runs from its pin to the middle of the spine. From there a
balanced tree with matched north and south arms reaches the tile rows, the south
strip and the north strip, so the port registers at both ends of the die see the
clock at the same time at the SS and FF corners. Each tile's clock pin is in the
middle of its inner edge. The top's tree is balanced to the tiles' internal
registers, using the clock insertion delay in the tile's timing views, and not
to the tile clock pins. If it were balanced to the pins, the tile registers
would capture late by the tile's own insertion delay, and the short lane and
broadcast paths into the south tile rows would fail hold at FF. reg_clk drives
only the register port's side of the configuration block in the south strip.

The only crossings between the two clock domains are the register request and
its acknowledge, each through a two-flop synchronizer (``cdo_sync``), and the
resets (``cdo_reset_sync``). Direction, address, write data and read data cross
as held data, qualified by the synchronized handshake.

Scan is full. Flops are swapped for ASAP7 scan flops after the floorplan, and
chains are stitched by location after the first global placement, never in RTL.
A chain stays inside one clock domain and never ends on a synchronizer's first
stage. The tile has 4 chains and the top 12, and the integration notes, Scan
chains, list them. Clock gates are ASAP7 ICG cells behind the
``cdo_clock_gate`` wrapper, with their test enable on scan_en.


Resets
======

rst_n resets the core domain and reg_rst_n the register-port domain. Both are
active low and asynchronous at the pins. Each pin feeds a chain of three plain
flops on the domain's clock (``cdo_reset_sync``), and rst_n has a second
chain on reg_clk. Both assertion and release are synchronous, so both clocks
must run while a reset is low.

Resets assert synchronously because the handshake outputs feed neighbours that
keep running. An output that fell between clock edges could be caught by a
neighbour's flop while it changes, and one side would count a transfer that the
other did not. With the chains, each output changes only just after a rising
edge of its clock. The ports close at the second stage of the chain, one
edge before the logic behind them enters reset at the third stage, so no port
completes a transfer while that logic is in reset. The ASAP7 scan flops have no
asynchronous reset, so the registers behind the chains take the reset
synchronously in any case.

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
is sized from the first synthesized netlist with each flop counted at the area
of its scan flop (SDFHx1), because the scan swap comes after the floorplan.
Signals route on M1 to M6.

Every signal pin lies on the tile's inner short edge (east for an unmirrored
tile) on M4 and M6, and the clock pin is in the middle of that edge. The inputs
are grouped at one end of the edge and drain_data at the other, so the datapath
runs away from the edge and back. Each tile port is registered inside the tile
next to its pin.

Top
---

The top is a 1:2 rectangle. Two columns of eight tiles stand on either side of
a central spine. The left column is unmirrored and the right column is mirrored
(MY), so all tiles face the spine with their pins. The spine is the top's logic
region and is sized from the signals it carries. Lanes, broadcast and drain run
along it.

Channels between tile rows are at most 10 um and about 3 um in practice. They
hold no cells and let routes on M7 over the tiles turn back into the spine. A
band of M7 over the inner 15 um of each tile column is kept free of supply
straps, as overflow for spine routes. The spine rows are longer than 14 um, so
they all get tap cells.

A south strip under the tile array holds the lane registers, the sequencer, the
vector FIFO, the broadcast register and the configuration block. A north strip
above the array holds the collector, the converters and the result FIFO.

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
     - at the south strip, clk nearest the south corner
   * - res_*
     - north
     - centred on the spine

Layers and power grid
---------------------

Tiles route signals on M1 to M6 and the top up to M7. M8 and M9 carry power
only.

The tile grid is M1 and M2 rails, M5 vertical straps and M6 horizontal straps.
The M6 straps are the tile's supply pins. In the top, M7 straps carry the supply
down to the tiles' M6 pins, and M8 horizontal and M9 vertical straps form the
top grid. The top is fed from bumps, with the bumps of each rail on a 40 um
pitch. For the drop analysis each bump is given as several source points on the
M9 straps under its pad, not as one point and not as feeds along whole straps.

The static drop limit of 3% per rail is shared out as 1.0% inside the tile and
2.0% in the top, because the two drops add at a tile's cells.

Sizes and margins
-----------------

The figures below are estimates made before the first synthesis. The floorplan
scripts derive the real sizes from the synthesized netlists, and you should
redo this table when L or the cell counts change.

*Tile core.* At L = 2 the tile has about 2,100 flops: 704 in the accumulators,
704 in the hold registers, 176 in the drain register and about 520 in P1 to P3.
The scan swap grows each from DFFHQNx1 (0.2916 um2) to SDFHx1 (0.3645 um2),
which adds about 150 um2. With 26,000 cells at about 0.1 um2 each, the tile
needs about 2,750 um2 of cells. At 62% that is a core of about 4,440 um2, which
at 2:1 is about 94 x 47 um. Leaving out the scan growth would have put the
placed tile near 66%.

*Spine width.* The busiest section of the spine is just above the south tile
row. At L = 2 it carries about 710 signals: 448 lane bits for the 14 tiles
above, 69 broadcast and beat-control bits, 176 drain bits and about 16 drain
command bits. At L = 3 it carries about 830. The vertical layers M3, M5 and M7
(pitches 36, 48 and 64 nm) give about 64 tracks per micron of spine, of which
about 40 are usable after the router's layer adjustment and pin access. That
asks for 18 um at L = 2 and 21 um at L = 3. The spine is made 20 um wide at
L = 2 and 22 um at L = 3 to leave room for the spine's repeaters and register
stage.

*Die.* Two 94 um tiles and a 20 um spine give a width of about 208 um. Eight
47 um tile rows, seven 3 um channels and two strips of about 10 um give a
height of about 417 um, close to 1:2.

*Drop.* An estimate at the expected 1.3 to 1.6 W/mm2 gives about 2.2% to 2.7%
of drop in the top with one source point per bump at a 50 um pitch, which is
over the top's 2.0% share. The drop in a strap mesh between feed points grows
about as the square of their spacing, so a 40 um pitch scales it by 0.64, to
about 1.4% to 1.7%. Spreading each bump's feed over the straps under its pad
removes the crowding at a single point and lowers it further. The sign-off drop
run on the routed top decides.


Timing closure and Vt
=====================

Synthesis maps to RVT, LVT and SLVT. The first closed database may use LVT and
SLVT freely, with SLVT at most 32% of cells. The signed-off database must have
SLVT at most 32% and RVT at least 35% of each level's cells and still meet setup
and hold in every mode and corner. Recovery is a slack-driven Vt swap on the
routed database. Because the multiplier arrays leave little room for upsizing
at 62%, the pipeline is cut so that the multipliers meet timing mostly in RVT
and LVT. The Vt mix and TT leakage of both databases are reported for each
level in runs/.


Verification
============

The Python model ``model/cdo_model.py`` computes bit-exact results, and
``model/gen_cases.py`` writes the test cases into ``tests/cases/`` for the
package's L. The self-checking testbench ``tb/cdo_tb.sv`` (top module
``cdo_tb``) reads those cases. You select a run with ``+test=NAME`` and
optionally ``+seed=N``. Each run ends with BENCH PASS or BENCH FAIL, and the
workload run also prints ``FIGURE site_cycles`` and ``FIGURE result_latency``.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Run
     - What it drives
   * - workload
     - six sites at N = 64 with both sources always valid and res_ready high,
       for the two figures and the activity used for power
   * - sizes
     - back-to-back sites at N = 64, 24, 64, 33, 48 and 25, with SIZE and
       SCALE written during each site for the next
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
clock's edge, and that each result row arrives once and in order.
