===========================
Erromango-CDO design review
===========================

Before design work began, the plan of the engine was checked against the
statement of work by working concrete cases through it. The checks covered area
and pin counts against the floorplan, timing budgets across boundaries and
corners, the clock and power plans, and the design's own hazards, and the
budgets were recomputed. Only faults that could be shown with a failing case
were kept. The first check found DR-01 to DR-12. A second check of the revised
plan found SR-1 to SR-5, which changed the resets, the register port and the
descriptor storage. SR-6 was found later, in the four-state run of the
synthesized top, and added the power-up rule. MC-1 to MC-4 were found in
release 1.1. The first three prepare the layouts for metal-only changes in
release 1.2, and MC-4 asks that release 1.1's gains be kept. ECO-1 is the
functional change of release 1.3, made on release 1.2's layouts by metal alone,
and ECO-2 to ECO-4 were found in release 1.2 and settled with it. R-5 to R-7
were found in release 1.3 and are settled in release 1.4, which adds the
1.1 GHz grade, but for R-7, which release 1.5 settles. DR-D1 to DR-D5 were
found in a check of the planned two-lane derivative (``cdo_tile_rhs2`` and
``cdo_top_rhs2``), which no release builds yet.
MC-2 changes the register map, and its CTRL revision field is the only RTL
change of that release. The specification and the interface specification
describe the design with all fixes in place.

A test marked *exists* is part of the repository. A run marked *run* has been
made and is recorded in runs/. A run marked *planned* belongs to a layout stage
that has not been run yet. A row marked *partly run* has one run recorded and
another still planned. A row marked *open* is not settled. Results are recorded in runs/, not here.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 27 16 8

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
     - Status
   * - DR-01
     - The collector counted room only for rows already in P5 to P9, not for
       the reads in its issue register and in the tile command registers.
       With an 8-entry result FIFO and res_ready low from cycle 0, reads
       issued in cycles 0 to 9 bring ten rows for eight entries.
     - serious
     - One credit counter over the whole loop, taken when a read is issued
       and returned when the row's last beat is taken at the port. The result
       FIFO has one entry per credit.
     - bench run backpressure
     - exists
   * - DR-02
     - A site's N did not travel with the site. Site A runs at N = 64, SIZE
       is written to 24 during A, and site B follows at once. A is read out
       with N = 24, rows 24 to 63 are lost, slots 2 and 3 never free, and a
       later site with N of 33 or more deadlocks.
     - serious
     - A descriptor with N, S and the scales is copied at each site's first
       beat and goes with the site to the collector and the slot bookkeeping.
     - bench runs sizes and three_live
     - exists
   * - DR-03
     - The ports took transfers during a core reset. Behind a two-flop
       synchronizer and a registered ready, link_ready, vec_ready and
       res_valid stayed high for up to three edges after rst_n fell, so beats
       were taken and results handed out while the logic was in reset.
     - serious
     - The reset chains gate link_ready, vec_ready, res_valid and reg_ack
       directly, so each port closes before the logic behind it enters reset.
       After SR-3 the port closes one edge ahead of the logic.
     - bench run core_reset, with the monitor that no transfer completes
       while the logic is in reset
     - exists
   * - DR-04
     - A core reset in mid-site left the streams out of step. After a reset
       at link beat 1,001 of a site at N = 64, the link source resumed after
       that beat and the vector source a few columns later, and every later
       site was framed wrongly with no error.
     - serious
     - None in the engine, because the streams carry no site marker. Both
       sources must restart at a site's first beat after a core reset, as the
       interface specification and the integration notes say. The engine
       frames sites by count from the first beat after the reset.
     - bench run core_reset, with resets in mid-column, at a column
       boundary, at a site's last beat and during a drain
     - exists
   * - DR-05
     - A core reset just after the core acknowledged a write left a 2 ns
       acknowledge pulse that the reg_clk synchronizer might miss, so one
       host sequence had two outcomes. A request raised while reg_rst_n was
       low went from the pin to the core and was performed.
     - serious
     - A request register on the reg_clk side, loaded only while that side
       is idle and out of reset, crosses to the core instead of the pin.
       rst_n has its own chain into the reg_clk domain, which gates reg_ack.
       An access acknowledged before the core reset took effect before it,
       and any other is performed once after it.
     - bench run reg_reset
     - exists
   * - DR-06
     - The spine could not carry its signals. About 710 signals cross above
       the south tile row at L = 2, and 830 at L = 3, against about 480
       usable tracks on M3, M5 and M7 in a 10 um spine, before its own cells.
       Spine rows shorter than 14 um would also get no tap cells.
     - serious
     - The spine is the top's logic region, sized from the signals above
       the south tile row and from the logic that settles in it. The drain
       merge ORs each row's two tiles first and then chains up the spine, so
       that one drain bus runs in it. Channels between tile rows stay at most
       10 um. A band of M7 over the inner 15 um of each column is kept free
       of straps, and each spine row is tapped.
     - global route of the placed cdo_top (spine overflow): 2 tracks with
       the row-first drain merge against 29,700 with the first, pairwise merge
       (runs/002, runs/004); the routed top's last global route left no
       overflow in the spine, and sign-off's routing and tap items pass on it
       (runs/005)
     - run
   * - DR-07
     - At the expected 1.3 to 1.6 W/mm2, one feed point per bump at a 50 um
       pitch gives about 2.2% to 2.7% of static drop in the top, against its
       2.0% share of the 3% per rail.
     - serious
     - Bumps on a 40 um pitch per rail, each modelled as several source
       points on the M9 straps under its pad. The split stays 1.0% in the
       tile and 2.0% in the top.
     - signoff ir on cdo_top with bump sources: VDD 0.98%, VSS 1.67% of the
       supply (runs/005)
     - run
   * - DR-08
     - A clock trunk tapped in order from the base of the spine reached the
       north strip about 190 ps after the south strip at SS, against the
       50 ps that sign-off allows between port registers.
     - serious
     - The clk root wire runs to the middle of the spine, and a balanced tree
       with matched north and south arms feeds the tile rows and both strips.
     - clock arrival report at port registers after the top's clock tree:
       928 registers on clk within 16.5 ps at SS and 9.0 ps at FF, the south
       strip's and the result FIFO's within 9 ps of each other (runs/005);
       on release 1.1's final layout the port clock check put every port
       register within 22.9 ps of the mean at SS and 12.9 ps at FF, and
       sign-off's clocks check passed (runs/012)
     - run
   * - DR-09
     - At L = 3 the vector path could not keep up. A two-beat vector FIFO
       holds one column, so at N = 24 a column took 3 cycles instead of 2,
       and a site 648 cycles instead of 432.
     - moderate
     - The vector FIFO holds two columns (2 x ceil(L/2) beats), and
       link_ready counts a vector beat accepted in the deciding cycle.
     - bench run rates at L = 3, which expects 9 x N x S cycles a site
     - exists
   * - DR-10
     - Scan area was left out of the 62% sizing. About 2,100 flops grow from
       DFFHQNx1 to SDFHx1 after the floorplan, adding about 150 um2 and
       taking the example tile from 62% to about 66%.
     - moderate
     - The tile core is sized with each flop counted at the area of its scan
       flop.
     - scripts/check_floorplan.py on the placed cdo_tile (utilization
       within 2% of 62%), with the first-synthesis flop counts in runs/001
     - exists
   * - DR-11
     - Balancing the top's tree to the tile clock pins leaves the tile
       registers late by the tile's own insertion delay, about 100 ps at FF,
       so the lane and broadcast paths into the south tile rows miss hold by
       about 60 ps.
     - moderate
     - The top's tree is balanced to the tiles' internal registers using the
       insertion delay in the tile's timing views, and the tile boundary has
       a hold budget.
     - flat timing at FF across the hierarchy: worst hold from the lane and
       broadcast registers into a tile +41.0 ps (runs/006)
     - run
   * - DR-12
     - The locked cell counts are twice the estimates, and the size check
       allows 1.5 times the locked count, so a tile of up to 78,000
       synthesized cells would pass.
     - moderate
     - None. The locked count is a ceiling against the spread that synthesis
       settings alone give. The size target is met by choosing L at the first
       synthesis so that the tile's cell count lies nearest 26,000, and the
       README reports both levels' counts against their estimates.
     - first-synthesis cell counts at L = 1, 2 and 3 (runs/001)
     - run
   * - SR-1
     - A request held through reg_rst_n had no defined outcome. A host that
       raises a CTRL write while reg_rst_n is low and holds reg_req through
       the release could wait for an acknowledge that never comes, because
       the plan said only that a request raised during the reset is never
       performed.
     - moderate
     - A request still high at the release is loaded then, performed and
       acknowledged. A request raised after the port has entered reset and
       withdrawn before the release is never performed. One raised just as
       reg_rst_n falls may or may not be performed.
     - bench run reg_reset
     - exists
   * - SR-2
     - A core reset could repeat an acknowledged write. The host writes
       CTRL.enable = 1, sees reg_ack and keeps reg_req high, as the handshake
       allows. rst_n then pulses, the request still crosses to the core, and
       the core performs the write again after the reset, so enable ends at 1
       instead of its reset value.
     - serious
     - A completed flag in the reg_clk domain, set once reg_ack has been high
       at a reg_clk edge and not cleared by rst_n, stops the register side
       from requesting again until reg_req falls.
     - bench run reg_reset
     - exists
   * - SR-3
     - Handshake outputs fell asynchronously into running neighbours. With
       reset synchronizers that assert at once, link_ready, vec_ready,
       res_valid and reg_ack could fall just before a neighbour's clock edge
       and leave the neighbour's capture flops metastable, or let the two
       sides disagree about a transfer, while the neighbour keeps running.
     - serious
     - Each reset passes through a three-flop chain that asserts and releases
       on its own clock. The outputs come from flops ANDed with the second
       and third stages, so they change only just after their own clock's
       edge and close one edge before the logic enters reset.
     - bench run core_reset, with the monitor that outputs change only just
       after their own clock's edge
     - exists
   * - SR-4
     - Three sites can be live at once, and the plan did not say how many
       descriptors are kept. Site A at N = 64 drains slot 3 with res_ready
       low, site B at N = 24 has completed into hold slots 0 and 1, and site
       C runs. With one descriptor for the running site and one for the
       draining site, B's is lost when C starts, and B is read with C's N and
       scales. The stall rule also named only the previous site's rows, while
       a slot can hold B's rows as A drains.
     - serious
     - Storage for three descriptors (draining, waiting and running) and one
       busy flag per hold slot, set when the slot is written and cleared when
       its drain token arrives.
     - bench run three_live
     - exists
   * - SR-5
     - A register-port reset during a write could capture changing address
       or data. A SIZE write is crossing when reg_rst_n falls, and the host,
       reset too, changes reg_addr and reg_wdata. The core read address and
       data from the pins when the synchronized request arrived, so it could
       write SCALE, or SIZE with a mixture of old and new bits.
     - serious
     - At the load edge the request also captures direction, address and
       data into hold flops that no reset clears, and the core performs the
       access from them. The write happens completely or not at all.
     - bench run reg_reset
     - exists
   * - SR-6
     - The core could start from an unknown register request. In the
       four-state run of the synthesized top, with each reset held for its
       minimum low time, the core left reset before the register port's
       request flop had been cleared, so the core read an unknown request.
     - serious
     - At power-up both resets are held low together, with both clocks
       running, until the request flop has been cleared. The interface
       specification, Resets, gives the time, and the integration notes'
       start-up order follows it.
     - four-state run of the top's netlist (``scripts/netlist_sim.py
       four-state``), and the bench's power-up, which its monitor checks
     - exists
   * - MC-1
     - A late fix to the tile's row select, the vector FIFO or the
       configuration registers needed new base layers, for the tile in all 16
       instances, because neither level had spare cells.
     - serious
     - Groups of spare cells in both levels, one group for each 550 logic
       cells, placed where the logic is and fixed after legalization
       (specification, Spare cells and revision). The hand-off folders list
       them.
     - spare-cell check (``make spare-cells-LEVEL``) and sign-off of both
       levels, release 1.2 run
     - run
   * - MC-2
     - Software could not tell a metal-revised engine from its base, because
       CTRL bits 31:24 read 0.
     - moderate
     - CTRL bits 31:24 read the engine revision, 0x12 in release 1.2. Each
       bit is held by a kept AND-OR cell with a tie-high and a tie-low cell of
       its own, so moving one input by metal sets the bit.
     - bench run registers (revision after reset and after writes), on the
       RTL and on both netlists in sign-off
     - exists
   * - MC-3
     - The top's cell-area and power goals (3,370 um2, 147.5 mW) asked
       nothing, because 147.5 mW lay above release 1.0's 147.0 mW.
     - minor
     - Each level's goals are release 1.1's figures plus what the spare cells
       and the revision field add, derived beside them in the sign-off
       configuration.
     - goals check of both levels' sign-off, release 1.2 run
     - run
   * - MC-4
     - Release 1.1's gains (tile hold cells 51, top 1,103, shift cycles 777
       and 4,884 a pattern, flow and sign-off within 0.3 ps, port registers
       within 22.9 ps of the mean) could be lost to the logic that the spare
       groups displace.
     - moderate
     - The release compares each figure with release 1.1. The top's
       recovery keeps 3 ps over its setup margin, and its drain merge is
       clocked from a BUFx2 two stages up, which won back setup, hold cells
       and port-register skew. The tile's hold cells and the top's shift
       cycles are not kept and stand in the pending list with their causes.
     - hold-cell count, scan shift, port-register clock check, sign-off
       slack against the flow's, release 1.2 run
     - run
   * - ECO-1
     - STATUS.idle read 1 as soon as no site was live, while vector beats
       sent for the next site still sat in the vector FIFO. Software that
       stopped or reset the vector source, or stopped the clock, when idle
       read 1 lost those beats.
     - serious
     - Release 1.3: idle reads 1 only when no site is live and the vector FIFO
       holds no beat, and CTRL bits 31:24 read 0x13. The change is a patch of
       the RTL and a metal-only change of release 1.2's top on spare cells
       (specification, Release 1.3).
     - the patched bench (idle with beats held before a site starts, beats
       left when a site ends, each reset, CTRL 0x13), which fails on release
       1.2's RTL; the patched four-state run; sign-off of the changed top,
       release 1.3 run
     - run
   * - ECO-2
     - The top's 1.2 cell-area goal, 3,377 um2, came from the trial build's
       own repair cost, so it bounded what that build already did.
     - minor
     - The change's goals come from release 1.2's signed-off figures and the
       change alone, derived beside them in signoff/cdo_top_eco.toml: no cell
       added, removed, moved or resized, 18 nets routed again, release 1.2's
       cell area and 0.04 mW more power.
     - goals check of the changed top's sign-off, release 1.3 run
     - run
   * - ECO-3
     - The Makefile held five copies, of two shapes, of the loop that reads a
       good case's log for its expected lines.
     - minor
     - One macro, ``expect_lines``, which matches whole lines when asked.
     - the cases of the hold-cell, spare-cell, spare-clock, flat-timing and
       GDS-layer checks, release 1.3 run
     - run
   * - ECO-4
     - Recovery's log line named the 15 ps hold margin where its test was the
       16 ps aim.
     - minor
     - The line names the aim. Both levels rebuilt from recovery on kept
       release 1.2's DEF digests.
     - rebuild of both levels, release 1.3 run (digest check of the change)
     - run
   * - R-5
     - The change of release 1.3 re-cut V4 and M5 only because nets that just
       lose a pin are routed again whole (``_09132_`` had crossed M5).
     - minor
     - The integration notes, Changes after tape-out, say so and give the fix
       for the next metal-only change of either grade: keep such a net's wires
       and cut only the dead branch. Release 1.3 does not change.
     - none (a note for the next change)
     - exists
   * - R-6
     - The Makefile's checks of the changed top were copies of the base rules
       with other inputs.
     - minor
     - Every project check is one macro over per-level variables, used by the
       1.0 GHz levels, the changed top and the 1.1 GHz levels.
     - the project checks of all five levels, release 1.4 run
     - run
   * - R-7
     - One brief of release 1.3 for work done in parallel pointed to the
       statement of work's Style and Tools paragraphs instead of quoting them.
     - minor
     - Of the three briefs of release 1.4, two quoted both paragraphs in
       full, and the third was passed as the name of a file that held the
       whole brief. The one brief of release 1.5, for the register port
       tests, quoted both paragraphs in full in its own text.
     - none (a rule for the work)
     - run
   * - DR-D1
     - Nothing identifies the number of lanes. The two-lane part would read
       CTRL = 0x13000000 like the three-lane part, so a driver formats every
       site for three lanes and every site after the first column is wrong
       with no error. A later metal-only change of either engine would give
       both the same revision.
     - serious
     - A read-only field in a reserved CTRL range reads L (0 on the released
       parts, defined as three lanes), and the derivative takes its revision
       values from a range of its own.
     - bench run on the derivative reading the field and the revision after
       reset and after traffic, and the field's cells in the equivalence and
       revision-cell checks
     - open
   * - DR-D2
     - The top's flow finds the tile by the name cdo_tile and writes one
       feed-point file for every top, so a top on a renamed tile loses its
       supply connections or is sized from the wrong tile, and one top's
       floorplan breaks the other's sign-off.
     - serious
     - The tile master, the tile views, the level name and the feed-point
       file become settings of each level, and the tile master is found by
       query.
     - placement and early sign-off of both derivative levels in CI, and the
       rebuilt feed-point check on every top
     - open
   * - DR-D3
     - The die-area goals of the derivative were loose against the areas
       that the sizing method gives at L = 2.
     - lesser
     - Goals of 2,700 um2 and 60,000 um2, derived in the derivative's limits.
     - sign-off goals of both derivative levels and the floorplan check
     - open
   * - DR-D4
     - The plan said in advance that a missed area goal would be listed.
     - lesser
     - Removed from the plan. A limit that misstates the requirements is
       handled by the general rule.
     - none
     - exists
   * - DR-D5
     - The south strip's risk was placed on a shorter edge, while the
       released overflow lies where the west pins' wires turn into the spine,
       and the spine count left out the drain-slot and scan bits.
     - lesser
     - Plan that corner from the placed top's congestion map, and use the
       specification's spine count (726 at L = 2).
     - global route of the placed derivative top, with overflow by region,
       read before its first detailed route
     - open
