cdo_tile routed to GDS, first whole sign-off run
================================================

The placed tile (WNS -11.6 ps at SS with ideal clocks) went through the clock
tree, post-tree repair at SS and FF, global and detailed routing, fill and the
GDS stream in about a minute on four threads. The same DEF came out on every
rerun.

======================== ============ ======= ===================
Stage                    Setup at SS  TNS     Worst hold at FF
======================== ============ ======= ===================
Placement, ideal clock   -11.6 ps     -12.6   n/a
Tree, before repair      -29.9 ps     n/a     -6.2 ps
Tree, after repair       +28.0 ps     0       +9.9 ps
Global route             +34.5 ps     0       +10.0 ps
Extracted                +36.1 ps     0       +7.8 ps
======================== ============ ======= ===================

The tree has 185 buffers, 274 to 284 ps of insertion at SS and 9.6 ps of skew.
Global routing had no overflow (M4 busiest at 43%) and detailed routing ended
with no violations. The final tile has 15,952 cells, 1,743 of them hold
buffers, at 69% utilization. A 15 ps hold margin instead of 10 ps cost 534 more
buffers and 19 ps of setup, so 10 ps was kept. Most hold buffers sit on scan
links between flops under different clock gates.

The whole sign-off run (26 minutes) passed every layout, deck, timing and logic
check and failed two:

::

    gatesim      fail   synth/test=workload: fails from ones: %Error: cdo_result_fifo.sv:156:
                        Assertion failed in cdo_tb.dut.u_result_fifo
    record       error  run: runs/signoff.csv has no row for cdo_tile: run once with --record
    figures: setup_slack_ns 0.045, hold_slack_ns 0.0067, clock_skew_ns 0.011,
             port_skew_ns 0.0038, clock_slew_ps 26.7, ir_drop_pct 0.41,
             router_violations 0, drc_violations 0, power_mw 8.63,
             lines_percent 100, mutants_percent 100, control_mutants_percent 95

The gatesim failure is in the top's RTL, which the tile's bench runs around the
tile: from an all-ones start the result FIFO's overflow assertion fires at the
first clock edge, before the reset chain has acted. The record failure needs
one run with --record. Neither is in the tile's layout.

The hold slack of 6.7 ps at FF covers the 4 to 6 ps that a block was seen to
lose in flat timing, but only just; flat timing of the engine has not run yet.
