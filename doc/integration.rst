===============================
Erromango-CDO integration notes
===============================

You integrate the engine as one hardened block, ``cdo_top``, which contains 16
placed copies of the hardened tile ``cdo_tile``. The die carries four engines,
each a separate instance of ``cdo_top`` with its own ports, clocks and resets.
The link lanes come from the adjacent SRAM bank partition on the south edge, the
vector stream and the register port enter on the west edge, and results leave
on the north edge. The pin sides and layers are given in the specification,
Floorplan, and the behaviour at the ports in the interface specification.


Clocks
======

clk and reg_clk are asynchronous. The engine assumes no frequency or phase
relation between them, and all crossings are synchronized inside. Their periods
in each mode are in the specification, Clocks and modes. In shift mode both are
driven by the tester and scan_en is held at 1.

Inside the block the clk root wire runs from the pin to the middle of the tile
rows, where a balanced tree starts, so your chip-level tree only needs to
deliver clk to the pin. The block's insertion delay is in its Liberty view. Keep
both clocks running while either reset is low, because the resets assert and
release on their clocks (interface specification, Resets).


Resets and start-up
===================

Bring the engine up in this order:

#. Start both clocks.
#. Assert rst_n and reg_rst_n together and hold both low for the power-up time
   (interface specification, Resets). This is longer than either reset's
   minimum low time, because the register port's request flop must be cleared
   before the core leaves reset.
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
the rest of the period less the clock uncertainty. Minimum delays are 0 ps, so
hold at the pins is the engine's concern. Budgets are counted from the mean
arrival of the clock at the engine's port registers, and each port is timed
with a BUFx2_ASAP7_75t_R driver and a 5 fF load.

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
     - 50% of the reg_clk period
   * - scan_en, scan_in[10:0], scan_out[10:0] in func
     - clk
     - 50% of the clk period
   * - scan_in[11], scan_out[11] in func
     - reg_clk
     - 50% of the reg_clk period
   * - every port in shift
     - shift clocks
     - 40% of the period
   * - rst_n, reg_rst_n
     - none
     - asynchronous, synchronized inside, with the wire to each reset chain
       held within 1 ns


Hardened tile
=============

The 16 tiles are placed in two columns of eight. Tile k drives lane k and owns
the rows r with r mod 16 = k.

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

Each tile faces the spine with its pin edge. The tile routes on M2 to M6, so
the top must not route on M1 to M6 over a tile. Its signal pins are on M4
and M6 along the inner edge, its clock pin is in the middle of that edge, and
its supply pins are the M6 straps.

Each tile port is registered next to its pin. The tile is constrained so that a
boundary path uses at most 300 ps inside the tile, and the top's wires and
launching or capturing registers get the rest of the clk period. The tile's
minimum input delay is 50 ps, which is the hold margin that the top must leave
on the short lane and broadcast paths into the south tile rows.

Because the top's clock tree is balanced to the tiles' internal registers
(specification, Clocks and modes), the tile's Liberty views must carry the
insertion delay of the routed tile. Views taken from an earlier stage give a
different delay and can hide hold misses at the tile boundary.


Scan chains
===========

The top has 12 chains. Chains 0 to 7 thread the tile chains column by column,
and chains 8 to 11 hold the top's own flops.

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - Chain
     - Clock
     - Path from scan_in[j] to scan_out[j]
   * - 0 to 3
     - clk
     - tile chain j of tiles 0 to 7 in turn (left column, south to north)
   * - 4 to 7
     - clk
     - tile chain j - 4 of tiles 8 to 15 in turn (right column, south to
       north)
   * - 8 to 10
     - clk
     - the top's own clk flops, stitched by location
   * - 11
     - reg_clk
     - the top's own reg_clk flops

The tile and top chains are stitched in the layout flow. In RTL each scan_out
is tied to 0. In the placed tile the four chains hold 777, 776, 776 and 776
flops, so chains 0 to 7 of the top hold 6,208 to 6,216 flops each and set the
shift time. At the top's latest placement its own chains 8 to 10 hold 1,348
flops each and chain 11 holds 70.


Power
=====

The engine has one supply pair, VDD and VSS, and no power domains. Feed each
rail through bumps over the block, landing on the M9 straps, at the pitch given
in the specification, Layers and power grid. That section also gives how the
static drop is shared between the tile and the top. The drop is checked with
each bump modelled as several source points on the straps under its pad. If
your bump plan differs, the top's drop run must be repeated with your bump
positions.


Hand-off views
==============

The Makefile builds these views for both ``cdo_tile`` and ``cdo_top`` from a
clean checkout and the installed tools.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - View
     - Content
   * - GDS
     - the merged layout. The top's GDS contains the tile layouts.
   * - LEF
     - the abstract, with signal pins, supply pins and routing obstructions
   * - Liberty
     - the timing model at the SS, TT and FF corners, one view per corner
   * - Netlist
     - the routed netlist with the scan chains stitched
   * - SPEF
     - the parasitics extracted from the routed database, one file per
       corner. The kit has one set of extraction rules, so the three files
       hold the same extraction.
   * - SDC
     - the func and shift constraints, arranged by clock and interface

The Vt mix and TT leakage of each level's first closed database and of its
signed-off database are recorded in runs/. Until every level passes sign-off,
the views come from the best routed database, and the README says that they
are not signed off.
