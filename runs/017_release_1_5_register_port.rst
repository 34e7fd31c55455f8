Release 1.5: the register port across a core reset
===================================================

Release 1.5 mends two faults of the top's register port that show only when
rst_n meets a register handshake, and lays both grades' tops out again from
the patched RTL. The tiles do not change. This record covers the faults, the
tests, the layouts and the release run (rows 151 onwards of runs/index.rst).

The faults
----------

A read performed before a core reset returned the reset words. The core's
acknowledge register is reset with the core, while the register side still
holds its request, so ``access`` was true at every clk edge of the reset and
``core_rdata`` was reloaded with the reset state. The reg_clk chain of rst_n
lets the port answer until its L2, up to two reg_clk cycles after the core
logic has entered reset, and the answer then carried the reset word (or, since
the reload is asynchronous to reg_clk, a mix of both). At clk 0.909 ns and
reg_clk 4.0 ns a CTRL read with enable set returned 0x13000000 for 0x13000001.

A request raised after a core reset had forced reg_ack low was acknowledged
and never performed. The host saw reg_ack rise, dropped reg_req, saw reg_ack
fall at L2 and raised its next write. The core's acknowledge, cleared by the
reset, reached ``core_ack_sync`` one edge after the last edge that sampled
reg_req low, so ``release_ack`` never held, and the port showed the old
acknowledge again when its chain reopened.

The mend
--------

``eco/reg_port_rtl.patch``, applied after release 1.3's patches:

* ``cdo_config_regs``: ``access = reset_n && request_sync && !ack_q``. The core
  performs no access in reset, so the read data of the perform edge stays until
  the next access.
* ``cdo_reg_port``: ``dropped_q`` is set when reg_req is sampled low while the
  answer is held, and ``release_ack`` takes it in place of a low reg_req. The
  answer is released once the core's acknowledge has fallen, and a request
  raised by then is loaded as a new one.
* The revision is 0x14 in both grades.

The second change adds a register on reg_clk. Release 1.3's metal-only flow
builds new next-state functions of existing registers only, so both tops were
laid out again, and that flow left the build (it runs at commit c9776a7).

Tests
-----

``eco/reg_port_tb.patch`` adds two runs to the bench, each over four clock
pairs in one run: clk at 0.909 and 1.0 ns against reg_clk at 4.0 and 4.4 ns.

* ``reset_read``: with CTRL.enable, SIZE = 40, SCALE = 0x000a0b0c or both error
  flags set, a read of each register, with rst_n falling in 30 steps across the
  cycles before reg_ack rises (20 quarter-cycle steps, and 10 steps 1 ps after
  the second and third edges after the load edge at five clk phases). A read
  acknowledged before the reset must return the word of before the reset, any
  other the reset word, and both outcomes must occur.
* ``reset_write``: a write of SCALE with rst_n swept in 25 quarter-cycle steps
  over six cycles, and a host that raises its next write (SCALE = 0x002ad515,
  then CTRL.enable = 1) at the first edge that it sees reg_ack low. Both
  registers are read back after the reset.

Sign-off allows twelve bench runs, so the configured list runs both as one
(``reset_access``). The results, in the simulator and in Verilator:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Copy of the sources
     - reset_read, 1.0 / 0.909 ns
     - reset_write, 1.0 / 0.909 ns
   * - with the mend
     - PASS / PASS
     - PASS / PASS
   * - without the mend (revision 0x13)
     - FAIL / FAIL
     - FAIL / FAIL
   * - without the mend, revision held at 0x14
     - FAIL / FAIL, on the fault
     - FAIL / FAIL, on the fault

Without the mend the first failures are the revision check. With the revision
held at 0x14 the runs stop on the faults themselves::

    read of CTRL with rst_n falling 8.001 ns after the load edge (clk 0.909 ns, reg_clk 4.0 ns), reg_ack before the reset: 14000000, expected 14000001
    SCALE read 00000000, expected 002ad515, with rst_n falling 10.001 ns after the load edge of a write of SCALE (clk 0.909 ns, reg_clk 4.0 ns, writes acknowledged before and after the reset)

A bench that logs and carries on found 35 fault failures of reset_read (all
four registers, at three of the four clock pairs) and 18 of reset_write (all
four pairs, both writes) at 1.0 ns. The 11 earlier runs pass with the mend at
both periods. reset_access took 81 us of simulated time, about 5 s in
Verilator.

The tests are thin in these places:

* The read fault shows only in a narrow window. It cannot show at 1.0 and
  4.0 ns, and at the other pairs only when rst_n falls just after the second
  reg_clk edge after the load edge at the right clk phase. SIZE at 0.909 and
  4.0 ns was hit in one step. A change of the handshake's latency would move
  that edge.
* The monitor keeps the 4.0 ns reg_clk period, so at 4.4 ns its check that
  reg_ack and reg_rdata hold between edges covers 0.2 to 3.8 ns of each cycle.
* rst_n is held for its least low time only, and STATUS is read without
  traffic.
* How sign-off's check that some run applies each clock's period treats runs
  that change the period within the run was not read.

Sign-off's mutant run on the mended top leaves one new survivor: the
condition of ``reg_rdata <= core_rdata`` inverted, so that reg_rdata is loaded
at every reg_clk edge but the answer. The read data is now held from its
perform edge, at least two reg_clk edges before the answer, until reg_ack has
fallen, so reg_rdata is the same whenever reg_ack is high, and the interface
does not define it while reg_ack is low. No test within the interface can see
it. The survivor of release 1.2 (A1 of revision bit 3's AO21 stuck at 0)
stays.

Layouts
-------

Both tops were laid out from their patched netlists with release 1.4's
settings. The tiles and their views are those of releases 1.2 and 1.4, and
their final DEFs kept their digests (5eba7649... and 7566a53e...).

The 1.0 GHz top closed on its first attempt. Placement differs from release
1.2's in detail: the sequencer settled in the north half of the spine, and
global routing read 971 tracks of overflow before repair and 1,089 after it
(802 in the south strip), against 571 and 628 on release 1.2's top. Detailed
routing took 17 minutes. From its 16th pass on it left between 1 and 28
violations a pass, the last of them a same-net spacing on M6 at (89.0, 12.1) um,
where a lane register's output and tile 0's lane_data[12] input meet the
tile's south-east corner, and then ended with none. Recovery took it from
+51.6 ps to +19.7 ps at SS and repaired hold at FF from +2.1 ps to +14.8 ps on
the extracted wires.

The 1.1 GHz top stopped at global route on its first attempt, at -20.6 ps
after repair against the route stage's floor of -15 ps::

    SS     input   setup       -20.6  vec_valid to u_vector_fifo.ready_q$_DFF_P_/D

Placement had put ready_q at (94.7, 285.4) um, beside the sequencer in the
north, with the FIFO's count bits, which feed the sequencer's column-present
compare. The rest of the FIFO stayed in the south (its flops' mean at
y = 22 um), and vec_valid crossed 280 um of repeaters to ready_q (-48.5 ps at
the tree). The 1.0 GHz top has the same placement of ready_q and meets the
path at 1.0 ns. The second attempt holds the vector FIFO in the south strip,
which the fast top's settings may now add to the held units, since the grade
takes the 1.0 GHz top's die and strips unchanged:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - cdo_top_fast
     - at the tree, SS setup
     - global route after repair, SS setup
     - overflow after repair, south strip / spine
   * - FIFO free
     - -48.5 ps
     - -20.6 ps
     - 892 / 1,607
   * - FIFO held south
     - -9.5 ps
     - -10.8 ps
     - 292 / 1,642

The held FIFO routed with no violation and recovered to +22.9 ps. Its hold at
FF is thin: res_ready into the result FIFO has about 30 ps of setup slack,
which equals the repair's setup margin, so hold repair could not delay it
further (RSZ-0064), and sign-off read +3.2 ps on the final layout and +0.5 ps
on the first closed one. No further attempt was made.

Release run
-----------

A fresh clone of fbdbe7b, with the locked files beside it and build/ a link to
an empty folder, ran ``make signoff THREADS=8`` once (``signoff: 22 passed, 0 failed``, in 248 minutes beside the ``--release`` runs). It rebuilt
both tiles with their digests, and both tops with the DEFs of rows 151 and 153
(9a1b8e0c... and be19e0f2...), so the layouts repeat exactly at a fixed thread
count. Every whole sign-off run passed with ``--record``, and
``signoff run --release`` on the same layouts then passed on all four levels
(cdo_tile 28 checks, cdo_top 31, cdo_tile_fast 29, cdo_top_fast 32), beside the
later steps of the make run.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - cdo_top, 1.4 (changed top) / 1.5
     - cdo_top_fast, 1.4 / 1.5
     - Source
   * - setup SS / hold FF, signed off
     - +22.8 / +16.0 ps, +20.6 / +15.1 ps
     - +21.7 / +16.4 ps, +22.6 / +3.2 ps
     - sign-off
   * - first closed, setup SS / hold FF
     - +61.0 / +9.3 ps, +51.2 / +2.3 ps
     - +21.7 / +8.2 ps, +22.6 / +0.5 ps
     - sign-off, route stage
   * - cell area
     - 3,368.1, 3,333.8 um2
     - 3,376.6, 3,443.7 um2
     - sign-off
   * - power at TT
     - 145.81, 145.84 mW
     - 164.91, 165.10 mW
     - sign-off
   * - TT leakage with the tiles, signed off
     - 106.81, 108.05 uW
     - 149.11, 153.48 uW
     - threshold check
   * - hold cells, final
     - 1,096, 1,617
     - 2,242, 2,090
     - hold cell count
   * - port registers from the mean, clk, SS
     - 21.2, 28.2 ps
     - 23.9, 26.5 ps
     - port-register clock check
   * - static drop VDD / VSS
     - 0.64 / 0.71%, 0.64 / 0.82%
     - 0.76 / 1.13%, 1.24 / 1.07%
     - sign-off ir

The 1.0 GHz top's port registers now lie 28.2 ps (SS) and 29.6 ps (FF) from
the mean, within the project's 30 ps but with less room than release 1.2's
21.2 ps. Flat timing of the 1.0 GHz engine read +11.4 ps setup at SS and
+12.2 ps hold at FF in function mode, and +96.4 ps setup in shift mode.
The 1.1 GHz engine read +1.5 ps setup at SS in function mode, on the same
res_ready input into the result FIFO (``u_result_fifo.g_beats.out_last_q``),
and +10.1 ps hold at FF. With hold at +3.2 ps in sign-off on that input, its
window is nearly used up at both ends.

Unchecked or not done: the tests were not run on the gate-level netlists
outside sign-off's own gate-level runs; the fast top was not tuned for more
hold margin; the 1.0 GHz levels were not read by pipeline stage at 1.0 ns.
