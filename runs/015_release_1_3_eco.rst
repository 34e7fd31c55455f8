Release 1.3: a metal-only change of the top
===========================================

Release 1.3 makes STATUS.idle wait for the vector FIFO and sets the revision
to 0x13, by metal alone on release 1.2's top (commit 800ecfb). Before 1.3,
idle read 1 as soon as no site was live, while vector beats sent for the next
site could still sit in the vector FIFO, so software that stopped the vector
source or the clock at idle lost them (review row ECO-1). The tile is release
1.2's. This record covers the change, the attempts that shaped its script,
and the release run (rows 109 to 122 of runs/index.rst).

The patches and the bench
-------------------------

``eco/rtl.patch`` gives the vector FIFO an ``empty`` output (ready_q high and
the low count bits 0), routes it through the top to the configuration
registers, ANDs it into STATUS bit 16 and sets the revision cells to 0x13.
``eco/tb.patch`` keeps each clk edge's idle in a history and checks every
STATUS read against the edges between request and acknowledge. It adds reads
with vector beats held before a site starts (run registers), with beats left
when a site ends (registers), after a core reset with and without beats
(core_reset) and across a register-port reset with beats held (reg_reset),
and expects CTRL 0x13 on every CTRL read. ``eco/four_state.patch`` expects
CTRL 0x13000000 after reset.

The patched bench was run once on release 1.2's RTL in the simulator. Three of
its eleven runs failed and eight passed::

    1825.370 ns: ERROR core_reset: CTRL revision read 12, expected 13
    2669.370 ns: ERROR reg_reset: STATUS.idle read 1, but it was 0 in every cycle that can end at the perform edge
    93.370 ns: ERROR registers: CTRL revision read 12, expected 13
    four-state: register 0 reads 12000000, its reset value is 13000000 at 95.87 ns

A run stops at its first error, so registers and core_reset stopped at the
revision. With the bench's revision set back to 0x12 in a scratch copy, both
failed on idle too (``registers: STATUS.idle read 1, but it was 0 ...`` at
2253.370 ns, and core_reset at 1933.370 ns). On the patched RTL all eleven
runs pass, in the simulator and in Verilator. ``reg_reset`` at a 0.7 ns period,
which no configured run uses, stops on the bench's stall watchdog on release
1.2's RTL and bench as well.

The derived patch
-----------------

``make eco`` first checks the rebuilt final DEFs against
``eco/release_1_2.sha256``, then synthesizes the patched RTL (15,317 cells)
and simulates both netlists on 4,096 random register states with scan_en at
0 (``build/eco/derive/derive.log``)::

    derive: 2 end points differ before tie moves: u_config.core_rdata[16]$_DFFE_PP_, u_config.core_rdata[24]$_DFFE_PP_
    derive: move u_config.g_revision[0].u_bit.u_hold/A2 from _09266_ to _09265_ (u_config.g_revision[0].u_bit.u_high)
    derive: 1 end points differ after tie moves: u_config.core_rdata[16]$_DFFE_PP_
    derive: u_config.core_rdata[16]$_DFFE_PP_: the new cone has 4 gates that the base lacks, on 12 nets that it has

The new cone of the read register of STATUS bit 16 is an XOR2, an AND5, an
AO33 and an AO21 on nets that release 1.2 already has: the low count bits'
QN (``_04017_``, ``_04018_``), ready_q's QN (``_04099_``), the STATUS address
decode (``_09131_``) and the site count compare. Eight gates feed only the
register's data pin, and the script tried that pin and their 20 input pins.
Nine of them take the new function with at most four spare gates:

============================ =============== ========
Pin                          Setup slack, ps Gates
============================ =============== ========
core_rdata[16]/D             149.6           3
_18397_/A                    149.6           4
_18396_/B1                   311.1           3
_18396_/B2                   175.0           3
_18396_/B3                   149.6           3
_18391_/A                    175.0           4
_18391_/B                    575.2           4
rebuffer4066/A               575.2           4
_18394_/C                    536.5           3
============================ =============== ========

Among the pins with at least 200 ps of setup slack, ``_18394_/C`` takes the
fewest gates. It was driven by ``_09132_``, the inverse of the address decode,
and now by NAND(NOR(NAND(``_04018_``, decode), ``_04099_``), ``_04017_``),
which is the inverse of the decode AND an empty FIFO. The patched netlist
matched the new one at every end point on 4,096 fresh patterns, and sign-off's
equivalence check later proved all 4,130 registers and 164 outputs equal.

Spares used
-----------

The spares were chosen for the least wire, and each signal more than 25 um from
its gate is driven by a spare buffer placed beside it. All six lie in the
spine.

=============== ======= ======== ================== ===========================================
Instance        Kind    Group    Place, um          Now
=============== ======= ======== ================== ===========================================
spare_10_nand2  NAND2x1 spare_10 (102.60, 213.30)   gate 0: the FIFO's count bit 1 and the decode
spare_43_nor2   NOR2x1  spare_43 (102.17, 173.34)   gate 1: gate 0 and ready_q's QN
spare_43_nand2  NAND2x1 spare_43 (101.84, 173.34)   gate 2: gate 1 and count bit 0, into _18394_/C
spare_44_buf    BUFx2   spare_44 (101.36, 85.86)    drives count bit 0's QN, 93 um away
spare_43_buf    BUFx2   spare_43 (101.57, 173.34)   drives count bit 1's QN, 51 um away
spare_14_buf    BUFx2   spare_14 (104.11, 271.35)   drives the decode (net9404, its buffered copy), 47 um away
=============== ======= ======== ================== ===========================================

Revision bit 0's A2 moved from ``u_config.g_revision[0].u_bit.u_low``'s net
to ``u_high``'s, beside it. 522 spares stay free: 45 BUFx2, 46 NAND2x1 and 47
NOR2x1, the other kinds 48 each, 77 in the south strip, 203 in the spine and
242 in the north strip (``make eco-checks``, spare-cell report).

Nets and wire
-------------

The change touches 18 nets and the router moves no other
(``build/eco/cdo_top/final/rerouted.rpt``). Their wire grows from 112.3 to
506.1 um, by 393.8 um:

================================= ====================================== ==============
Nets                              Why                                    Wire, um
================================= ====================================== ==============
eco_0_0, eco_0_1, eco_0_2         outputs of the three gates             0 to 145.5
eco_0__04017_, eco_0__04018_,     outputs of the three buffers           0 to 188.4
eco_0_net9404
_04017_, _04018_, _04099_,        signals that the gates or buffers      52.0 to 111.6
net9404                           read
_09132_                           lost _18394_/C                         36.8 to 37.1
_09265_, _09266_                  revision bit 0's ties                  0.5 to 0.7
spare_10_low, spare_14_low,       tie nets that the used inputs left     23.2 to 22.9
spare_43_low, spare_43_high,
spare_44_low
================================= ====================================== ==============

Layers that the change re-cuts
------------------------------

``scripts/compare_gds_layers.py`` compared release 1.2's GDS with the
change's (``build/eco/cdo_top/final/layers.rpt``)::

    layer    name             class       base       ECO  only base  only ECO   mask um2
    19/0     M1 drawing       base      156962    156976         34        48     0.0000
    20/0     M2 drawing       upper     466129    466246        122       239     0.4671
    21/0     V1 drawing       upper    1769010   1769024         34        48     0.0133
    25/0     V2 drawing       upper     243336    243414         48       126     0.0282
    30/0     M3 drawing       upper     399706    399872         87       253     7.9954
    35/0     V3 drawing       upper     135064    135116         18        70     0.0190
    40/0     M4 drawing       upper     226907    226967         28        88     0.8897
    45/0     V4 drawing       upper     106400    106396          4         0     0.0012
    50/0     M5 drawing       upper     187066    187061          5         0     0.3018
    compare_gds_layers: base layer 19/0 (M1 drawing) has other shapes but the same mask in cdo_top
    compare_gds_layers: PASS 8 masks differ in cdo_top, all V1 or above (M2 drawing, V1 drawing, V2 drawing, M3 drawing, V3 drawing, M4 drawing, V4 drawing, M5 drawing)

The change re-cuts V1 to V4 and M2 to M5. Every M1 shape that differs is the
pad of a VIA12, and each lies inside the M1 of the pin that it lands on, so
the merged M1 mask is the same. V4 and M5 only lose shapes: ``_09132_``
crossed M5, and routed again on M2 to M4 it no longer does. No cell, cell
place or cell layout differs.

Sign-off's frozen check counts a VIA12 as a change of M1, because it draws on
M1. Every new connection to a cell pin needs one, so signoff/cdo_top_eco.toml
excepts the 15 touched nets whose VIA12s changed. The other nets' M1 is still
checked, and the GDS comparison above stands for the mask.

Attempts that shaped the script
-------------------------------

=== ================================================= ======================================================
#   Change                                            Result
=== ================================================= ======================================================
1   three gates at the register's data pin (an AO22   SS setup -86.7 ps on core_rdata[16], 10 slew misses:
    as the AND), spares by least wire, no buffers     the AO22 sat 42 um from its flop and the release's
                                                      critical idle path went through it, and ready_q's
                                                      QN drove 50 um more
2   incremental detailed_route with only the          routed clean in 6 s, but 102 other nets were rewired,
    touched nets' wires destroyed                     the clock trunk's among them
3   every other net held as special wires, the        18 nets changed and no other; setup +22.9 ps at SS,
    touched nets routed on M2 to M7, the patch at     but 10 masks re-cut, V1 to V5 and M2 to M6
    the pin with most slack and spare buffers
4   as 3, routed on M2 to M4                          8 masks, V1 to V4 and M2 to M5; setup +23.1 ps
=== ================================================= ======================================================

Attempt 1 chose the pin by gate count alone. The script now reads every pin's
slack on the release layout first (``flow/eco/slack.tcl``) and takes the
fewest gates among pins with 200 ps to spare.

Release 1.2 against release 1.3, top
------------------------------------

Both columns come from the release run of a1ee1de below, which rebuilt
release 1.2's top (the same DEF as runs/014's) and signed it off beside the
change.

======================================= ============== ==============
Figure                                  1.2            1.3
======================================= ============== ==============
setup at SS, func / shift, ps           +22.8 / +37.6  +22.8 / +37.6
hold at FF, func / shift, ps            +16.0 / +16.0  +16.0 / +16.0
flat timing func: setup SS / hold FF    +12.2 / +12.2  +12.2 / +12.2
flat timing shift: setup SS / hold FF   +37.6 / +12.2  +37.6 / +12.2
hold cells, final                       1,096          1,096
port registers from the mean, clk, SS   21.2 ps        21.2 ps
power on the workload, TT               145.808 mW     145.812 mW
TT leakage with the tiles, signed off   106.81 uW      106.81 uW
IR drop, VDD / VSS                      0.64% / 0.71%  0.64% / 0.71%
cell area                               3,368.11 um2   3,368.11 um2
cells added, removed, moved, resized                   0, 0, 0, 0
nets routed again                                      18
spare cells free                        528            522
revision, CTRL bits 31:24               0x12           0x13
======================================= ============== ==============

The changed register's data pin keeps its 149.4 ps of setup at SS, on the
release's own path through the site count compare. The new path from the
register port's address through the patch reads 269.7 ps against its 1 ns
bound.

The release run of a1ee1de
--------------------------

Commit a1ee1de was cloned into a new folder, with the locked files beside it
and ``build/`` a link to an empty folder, and ``make signoff THREADS=8`` ran
once, end to end, in 67.5 minutes (rows 114 to 118). It rebuilt release 1.2's
final DEFs with their digests and made the same change as the runs above,
byte for byte (its changed DEF's digest is 26fe57ae...).

========================================== =========== =============================================
Step                                       Time        Result
========================================== =========== =============================================
cdo_tile to GDS and its views              85 s        passed
sign-off of cdo_tile (whole, --record)     251 s       SIGNOFF PASS, 27 passed (row 114)
slack of the first closed cdo_tile         29 s        passed
cdo_top to GDS and its views               157 s       passed
sign-off of cdo_top (whole, --record)      801 s       SIGNOFF PASS, 30 passed (row 115)
slack of the first closed cdo_top          48 s        passed
floorplan and scan targets                 3 s         passed
scan shift and four-state runs             15 s        passed
threshold mix and leakage                  63 s        passed
clock arrival at the port registers        80 s        passed, 21.2 ps at SS on clk
hold cells by what they fix                9 s         passed, 54 in the tile, 1,096 at the top
spare cells by kind and region             58 s        passed
flat timing of the engine                  698 s       passed, four sessions
digests of the final layouts               0 s         passed, release 1.2's
metal-only change of cdo_top               74 s        passed, 18 nets, 8 masks
sign-off of the changed cdo_top (--record) 849 s       SIGNOFF PASS, 31 passed (row 116)
project checks on the changed cdo_top      820 s       passed (rows 117, 118)
hand-off folders                           10 s        passed
========================================== =========== =============================================

The run ended with ``signoff: 18 passed, 0 failed``. The verdict lines of the
three whole runs are in runs/signoff/, and the run's runs/signoff.csv is the
one committed::

    SIGNOFF PASS cdo_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS cdo_top: 30 passed; not applicable: frozen, antenna, faults, record
    SIGNOFF PASS cdo_top_eco: 31 passed; not applicable: antenna, faults, record
    figures: ... synth_cells=15317 ... cell_area_um2=3368.1 wire_length_um=4.8322e+05 power_mw=145.81 period_ns=1 setup_slack_ns=0.022844 hold_slack_ns=0.016032

The change's stage timed every mode and corner on its extraction::

    eco: func at SS: setup WNS 23.1 ps, hold WNS 20.6 ps
    eco: func at TT: setup WNS 162.3 ps, hold WNS 23.5 ps
    eco: func at FF: setup WNS 231.8 ps, hold WNS 16.0 ps
    eco: shift at SS: setup WNS 36.9 ps, hold WNS 20.6 ps
    eco: shift at TT: setup WNS 309.5 ps, hold WNS 23.5 ps
    eco: shift at FF: setup WNS 454.2 ps, hold WNS 16.0 ps

The change's sign-off run passed frozen (0 changes of base layers, pins, pin
order, outline, clock tree, and of M1 outside the excepted nets), equivalence
(4,130 registers and 164 outputs proved equal to the patched RTL's netlist),
gate simulation, coverage (100% of lines and branches), mutants (29 of 30
caught and 20 of 20 in control logic), DRC, LVS and every timing check. Its
survivor is release 1.2's, revision bit 3's A1 stuck at 0, which cannot reach
the output while the bit reads 0.

After the run, ``signoff run --release`` judged the same layouts in the same
clone, one level at a time with its own ``--out``: cdo_top_eco gave SIGNOFF
PASS with 32 passed (802 s, row 119), cdo_top 31 passed (790 s, row 120) and
cdo_tile 28 passed (248 s, row 121), each with its recorded figures compared.

CI (``.ci/run``) passed from a clean clone of commit c0183a1, which adds this
record, with an empty HOME: 15 steps in 315 s, among them the patches on a
copy, the patched bench under sign-off (45 s) and the GDS layer comparison's
cases (row 122).

After the release, the patch scripts were simplified: a flop cell's next-state
function is compiled once a cell instead of once a flop in every comparison,
an argument that was always empty and a result that nothing read were taken
out, the binding reads each spare's pins from a map by instance instead of
searching every pin of the layout, and the spare-cell check finds a used
spare's output with a plain loop. ``make eco eco-checks`` then gave the same
patch, edits and used-spare list, the changed DEF's digest 26fe57ae..., and
passing checks, the spare-cell cases included.

Checks seen to fail
-------------------

Each new check of the change was run once on a bad input:

- With one digest in ``eco/release_1_2.sha256`` altered, ``make eco`` stopped
  before the change: ``eco: FAIL the rebuilt layouts are not release 1.2's, so
  the change does not start``.
- The patch search limited to two gates stopped with ``derive: FAIL
  u_config.core_rdata[16]$_DFFE_PP_: no circuit of up to 2 spare gates at any of
  21 pins``, and without ``--block cdo_tile`` with ``derive: FAIL
  g_tile[0].u_tile is a cdo_tile, which no Liberty file or block names``.
- The GDS layer comparison fails on its bad case (a moved cell and an M1 rail),
  and the spare-cell check on a good tile that lists an open spare as used.
  Both cases run in CI.

What was not done
-----------------

- The search builds chains of spare gates, in which each gate takes at most
  the output of the one before it, at pins of the cone that feeds only the
  changed register, up to four gates. A patch that needs a wider circuit, or a
  change that reaches a port or a block input, stops the script.
- The tie nets and ``_09132_`` only lose pins, but their wires are routed again
  as a whole. Keeping their wires and cutting the one branch would have left
  V4 and M5 alone.
- The patch is checked inside the script on random patterns only. The proof is
  sign-off's equivalence check.
