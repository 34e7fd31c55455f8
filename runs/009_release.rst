Release 1.0: one make signoff run from a clean checkout
=======================================================

Commit f3d14dc was cloned into a new folder with ``build/`` a link to an empty
folder, and ``make signoff THREADS=8`` ran once, end to end. It rebuilt both
levels from RTL to GDS through threshold recovery, ran the whole sign-off run
of each level with ``--record``, timed each first closed database with
``--only slack``, ran the project's own checks and built the hand-off folders.
An earlier clean run of commit 3abed4b stopped at the top's global route,
because the tile's views had been written from its placement (runs/008); that
was fixed before this one.

========================================== =========== =========================================
Step                                       Time        Result
========================================== =========== =========================================
cdo_tile to GDS and its views              107 s       passed
sign-off of cdo_tile (whole, --record)     654 s       SIGNOFF PASS, 26 passed (row 24)
slack of the first closed cdo_tile         108 s       passed, +45.1 ps SS, +6.7 ps FF (row 25)
cdo_top to GDS and its views               221 s       passed
sign-off of cdo_top (whole, --record)      2,414 s     SIGNOFF PASS, 29 passed (row 26)
slack of the first closed cdo_top          166 s       passed, +26.7 ps SS, +13.2 ps FF (row 27)
floorplan and scan targets                 11 s        passed
scan shift and four-state runs             36 s        passed
threshold mix and leakage                  218 s       passed
clock arrival at the port registers        226 s       passed
flat timing of the engine                  2,069 s     passed, four sessions (row 28)
hand-off folders                           7 s         passed
========================================== =========== =========================================

The whole run ended with ``signoff: 12 passed, 0 failed`` after 6,237 s. The lock check was not applicable in
the clone, which has no locked files beside it; ``signoff lock`` in the working
checkout gave LOCK PASS for the same signoff/ folder. The clone's
runs/signoff.csv, which both whole runs wrote with ``--record``, is the one
committed.

::

    SIGNOFF PASS cdo_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
    figures: ... die_area_um2=3880.9 ... power_mw=8.4106 period_ns=1 setup_slack_ns=0.016326 hold_slack_ns=0.010057
    SIGNOFF PASS cdo_top: 29 passed; not applicable: lock, frozen, antenna, faults, record
    figures: ... die_area_um2=83573 ... power_mw=147.01 period_ns=1 setup_slack_ns=0.011181 hold_slack_ns=0.014744

Main figures of the two whole runs (excerpts in signoff/cdo_tile_whole.txt and
signoff/cdo_top_whole.txt):

========================== ==================== ==========================
Figure                     cdo_tile             cdo_top
========================== ==================== ==========================
die                        88.182 x 44.010 um   204.444 x 408.780 um
die area (goal)            3,880.9 um2 (3,900)  83,573 um2 (84,500)
placed cells               16,150               24,912 and 16 tiles
utilization                69.8%                79.7%
setup, func SS             +16.3 ps             +11.2 ps
setup, shift SS            +104.1 ps            +54.5 ps
hold, FF                   +10.1 ps             +14.7 ps
port-register skew, clk    3.6 ps (at most 50)  11.7 ps (at most 50)
IR drop VDD / VSS          0.40% / 0.38% (1.0%) 0.67% / 0.96% (2.0%)
power on the workload      8.41 mW              147.0 mW
DRC, LVS, router           0, pass, 0           0, pass, 0
========================== ==================== ==========================

After the run, ``signoff run --release`` on each level gave:

::

    SIGNOFF PASS cdo_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS cdo_top: 30 passed; not applicable: lock, frozen, antenna, faults

Flat timing of the whole engine, with the top's and every tile's own routed
netlist and SPEF, passed in every mode and corner (row 28). 84 nets whose only
pin is their driver (the unloaded carries of full adders) got a zero network,
and no driver was left without parasitics.

======= ======= ============ =================================================
Mode    Corner  Slack        Worst path
======= ======= ============ =================================================
func    SS      +10.3 ps     vec_data[17] to a vector FIFO beat register (setup)
func    FF      +10.4 ps     a tile's drain register to the next flop of its scan chain (hold)
shift   SS      +38.6 ps     held register data to u_config.size_q[4] (setup)
shift   FF      +10.4 ps     the same tile chain step as in func (hold)
======= ======= ============ =================================================

The hand-off folders hold 12 files a level and a manifest. The manifests say
"with uncommitted changes", because the clone's runs/signoff.csv had just been
written by the two whole runs; no source file differed from the commit. One
fault was found in them and fixed after the run: both SDC files named the
function mode's log as their origin.

CI (``.ci/run``) ran separately on the same commit, from a clean clone with an
empty HOME, and passed its 9 steps in 795 s.

The layout pictures runs/cdo_tile_placed.png, cdo_tile_final.png,
cdo_top_placed.png and cdo_top_final.png were drawn from this run's DEFs.
