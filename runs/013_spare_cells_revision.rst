Spare cells, the revision field and release 1.2
===============================================

Release 1.2 prepares both levels for metal-only changes. Each level carries
groups of spare cells spread over its logic, and CTRL bits 31:24 read a
revision of the engine that such a change sets. This record covers the trial
builds (rows 62 to 70), a first run of commit dcb60ec (rows 71 to 74), the
release runs of commits a8ded7b (rows 75 to 80) and 2c3ca4d (rows 81 to
84), and what release 1.2 costs
against release 1.1. Release 1.2 now stands at commit 800ecfb, whose top keeps
more setup after recovery and clocks the drain merge earlier at FF (runs/014);
the tile is the same.

The revision field
------------------

The revision field is the only RTL change of this release, and its reason is
the specification change that asks for it (design review MC-2). Bits 31:24 of
CTRL read 0x12, and writes to them are ignored. Each bit is held by
``cdo_revision_bit``: an AO21 cell with A1 on a TIEHIx1 of its own, B on a
TIELOx1 of its own and A2 on the tie of the bit's value, so that its output
follows A2 and one moved input sets the bit.

The first version held each bit in a buffer with both ties beside it, all
three named by ``set_dont_touch`` in the synthesis script. Synthesis kept the
buffer and the tie that it read, but dropped the other tie, which nothing
loaded. In the AO21 both ties are loaded, and with a ``dont_touch`` attribute
on each of the three instances in the RTL synthesis kept the cells as written.
The read logic of all eight bits, through ``u_config.core_rdata[31:24]`` and
``u_reg_port.reg_rdata[31:24]``, reads the AO21 outputs. The flow marks the 24
cells and their tie nets do-not-touch at the floorplan. In the final top each
bit's three cells lie within 0.6 um of each other, beside the read registers
in the south strip.

Read data now carries all 32 bits, which adds 16 registers. Sign-off's
structure check found none of reg_rdata[31:24] constant any more, so the six
allowed constant outputs matched nothing and failed (row 64). The allow entry is
gone.

The testbench change, written from the specification apart from the RTL,
checks the revision on every CTRL read and reads it in the registers run after
reset and after writes of all ones and all zeros. With the expected value set
to 0x13 the registers, core_reset and reg_reset runs failed with
``CTRL revision read 12, expected 13``. This is the whole change (commit
614847c):

.. code-block:: diff

    @@ -18,6 +18,7 @@ module cdo_tb;
       localparam int REG_SIZE = 1;
       localparam int REG_SCALE = 2;
       localparam int REG_STATUS = 3;
    +  localparam logic [7:0] CTRL_REVISION = 8'h12;
       localparam int STATUS_IDLE = 16;
       localparam int STATUS_SIZE_ERROR = 17;
       localparam int STATUS_SCALE_ERROR = 18;
    @@ -751,7 +752,7 @@ module cdo_tb;
     
         if ($isunknown(rdata)) fail($sformatf("read of %s returned %h", reg_name(addr), rdata));
         case (addr)
    -      REG_CTRL: expected = {31'd0, model_enable};
    +      REG_CTRL: expected = {CTRL_REVISION, 23'd0, model_enable};
           REG_SIZE: expected = model_size;
           REG_SCALE: expected = model_scale;
           default: begin
    @@ -760,6 +761,9 @@ module cdo_tb;
             expected[STATUS_SCALE_ERROR] = model_scale_error;
           end
         endcase
    +    if (addr == REG_CTRL && rdata[31:24] !== CTRL_REVISION) begin
    +      fail($sformatf("CTRL revision read %h, expected %h", rdata[31:24], CTRL_REVISION));
    +    end
         if (addr != REG_STATUS) begin
           if (rdata !== expected) fail($sformatf("%s read %h, expected %h", reg_name(addr), rdata, expected));
           return;
    @@ -1681,6 +1685,14 @@ module cdo_tb;
         // Reset values
         read_all_registers();
     
    +    // Revision after reset and after writes
    +    reg_read_checked(REG_CTRL);
    +    reg_write_checked(REG_CTRL, 32'hffff_ffff);
    +    reg_read_checked(REG_CTRL);
    +    reg_write_checked(REG_CTRL, 32'h0000_0000);
    +    reg_read_checked(REG_CTRL);
    +    $display("%0.1f ns: CTRL revision %h read after reset and after writes of all ones and all zeros", $realtime, CTRL_REVISION);
    +
         // Reserved and ignored bits
         reg_write_checked(REG_CTRL, 32'hffff_fffe);
         reg_read_checked(REG_CTRL);

The mutant run leaves one survivor, ``u_config.g_revision[3].u_bit.high``
stuck at 0 at A1 of bit 3's AO21. Bit 3 is 0, so A2 and B are low and A1 does
not reach the output: the mutant changes nothing that any test can see. The
same fault on a bit that is 1 (bits 1 and 4) is caught.

Spare cells
-----------

The rule is in the specification, Spare cells and revision. Four builds led to
it. Each ran the whole flow at ``THREADS=8`` in the working build.

*One split over the whole level (rows 62 to 65).* The tile got 26 groups with
every logic cell within 13 um of each kind, and flow timing stayed at +12.0 ps
setup and +12.2 ps hold. Sign-off could not read its netlist: the tie cells
were named spare_NN_low and spare_NN_high like their nets, and Verilog allows no
cell and net of one name. The ties became spare_NN_tielo and spare_NN_tiehi.
At the top the equal-count parts mixed the south strip with the spine above
it, so the strip got 4 groups for about 3,800 cells, and logic at its east end
lay 80 um from any group. One group stood where the lanes turn from the link
pins into the spine. Global-route overflow rose from 311 to 1,211 tracks, 727
of them in the 14 x 15 um around that spot (143 in release 1.1), and the root
net of reg_clk, which passes there, detoured. Its port registers spread over
39.6 ps at SS on the extracted wires, against 12.5 ps in release 1.1.

*Bands and dense bins (row 66).* The top's south strip, spine and north strip
are counted apart, and a group goes to the cell nearest its part's mean that
lies in a 5 um bin no denser than the placement density. Overflow fell to 678
tracks and the reg_clk spread to 7.9 ps. The spine's logic is clustered at the
tile rows' own units, so its 17 groups came in pairs and fours, and logic
between the clusters and at the strips' ends still lay up to 80 um from a
group.

*Groups added where logic lies far from any (row 67).* Every logic cell more
than 30 um from a group gets one among the cells around it. On the first try
the rule counted cells that global placement had left off the rows, over the
tiles, and added 26 groups there. The build was stopped, and the rule now
counts only cells on the rows.

*The release rule (rows 68 to 70).* Six groups were added: at both ends of the
south strip, at the north strip's east end, and in two gaps of the spine. The
top has 48 groups, every logic cell lies within 30.5 um of each kind after
legalization, overflow is 594 tracks and the flow read +21.5 ps setup and
+15.0 ps hold. Sign-off of this top (row 70) passed every check it reached; it
was stopped in DRC to leave the cores to the release run.

Release 1.2: one make signoff run from a clean checkout
-------------------------------------------------------

Commit a8ded7b was cloned into a new folder, with the locked files beside it
and ``build/`` a link to an empty folder, and ``make signoff THREADS=8`` ran
once, end to end, on a replaced machine. Its layouts are those of the first
1.2 run (rows 71 and 72): the tile's sign-off figures and both levels' final
figures are equal to the last digit.

========================================== =========== =============================================
Step                                       Time        Result
========================================== =========== =============================================
cdo_tile to GDS and its views              218 s       passed
sign-off of cdo_tile (whole, --record)     485 s       SIGNOFF PASS, 27 passed (row 75)
slack of the first closed cdo_tile         68 s        passed, +44.5 ps SS, +10.8 ps FF (row 76)
cdo_top to GDS and its views               439 s       passed
sign-off of cdo_top (whole, --record)      2,008 s     SIGNOFF PASS, 30 passed (row 77)
slack of the first closed cdo_top          128 s       passed, +68.1 ps SS, +2.5 ps FF (row 78)
floorplan and scan targets                 8 s         passed; 62.0% at the floorplan
scan shift and four-state runs             35 s        FAILED: the top's four-state bench (row 79)
threshold mix and leakage                  151 s       passed
clock arrival at the port registers        191 s       passed, 25.9 ps at SS on clk, 7.6 ps on reg_clk
hold cells by what they fix                23 s        passed
spare cells by kind and region             124 s       passed
flat timing of the engine                  486 s       FAILED: output pins on no net (row 80)
digests of the final layouts               0 s         passed
hand-off folders                           9 s         passed
========================================== =========== =============================================

The run ended with ``signoff: 13 passed, 2 failed``.

::

    SIGNOFF PASS cdo_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    figures: ... cell_area_um2=2535.9 wire_length_um=82963 power_mw=8.3271 period_ns=1 setup_slack_ns=0.01223 hold_slack_ns=0.012209
    SIGNOFF PASS cdo_top: 30 passed; not applicable: frozen, antenna, faults, record
    figures: ... cell_area_um2=3375.4 wire_length_um=4.8744e+05 power_mw=145.8 period_ns=1 setup_slack_ns=0.021532 hold_slack_ns=0.015027

Digests of the final DEFs (``build/signoff/final_layouts.sha256``)::

    5eba7649d4d73eba54595ece432bfeb4426197b32a16592cd6cb482ffcaef9ca  build/cdo_tile/final/cdo_tile.def
    a562376f1e37fab643a8f12564d73e9359bc095c951aaa0a48744a5ec4535d4a  build/cdo_top/final/cdo_top.def

Three of the project's own checks failed on this commit, none of them on the
layouts:

- The four-state run of the synthesized top read CTRL as 12000000 after reset
  and expected 00000000. Its bench still held the reset value of the old
  register map. Commit eb8eb63 sets 0x12000000. The first 1.2 run had stopped
  at the scan shift bad case before it reached this bench.
- Flat timing failed in func mode at SS on two FAx1 CON pins in each tile,
  ``_15636_`` and ``_16644_``, which are on no net in the final tile netlist;
  the cell times SN from CON. Such a pin has no wire and no load. Commit
  2c3ca4d notes these pins by name and still fails a pin on a net without
  parasitics. Before it stopped, the session read +12.2 ps setup and +31.3 ps
  hold. Flat timing of the 1.2 layouts has not yet passed in any session.
- CI (``.ci/run``, clean clone of a8ded7b, empty HOME) failed its flow checks
  of the placed tile: the 26 spare flops' clocks, tied low, were reported as
  unclocked register pins. Commit 70f8605 takes out spare flop clocks only,
  when the report's count equals theirs; on the placed tile the check then
  passed with 26 spare flops noted. The other 10 CI steps passed in 621 s.

The release run of commit 2c3ca4d followed.

Release run of 2c3ca4d
----------------------

Commit 2c3ca4d, which adds the three check fixes to a8ded7b, was cloned into
a new folder, with the locked files beside it and ``build/`` a link to an
empty folder, and ``make signoff THREADS=8`` ran once, end to end (rows 81 to
84). Its layouts are byte for byte those of the a8ded7b run, so every
figure above holds for it; its runs/signoff.csv is the one committed.

========================================== =========== =============================================
Step                                       Time        Result
========================================== =========== =============================================
cdo_tile to GDS and its views              251 s       passed
sign-off of cdo_tile (whole, --record)     654 s       SIGNOFF PASS, 27 passed (row 81)
slack of the first closed cdo_tile         87 s        passed
cdo_top to GDS and its views               483 s       passed
sign-off of cdo_top (whole, --record)      2,055 s     SIGNOFF PASS, 30 passed (row 82)
slack of the first closed cdo_top          140 s       passed
floorplan and scan targets                 9 s         passed
scan shift and four-state runs             50 s        passed
threshold mix and leakage                  162 s       passed
clock arrival at the port registers        191 s       passed
hold cells by what they fix                22 s        passed
spare cells by kind and region             109 s       passed
flat timing of the engine                  1,616 s     passed, four sessions (row 84)
digests of the final layouts               1 s         passed
hand-off folders                           7 s         passed
========================================== =========== =============================================

The run ended with ``signoff: 15 passed, 0 failed``.

Flat timing, one session a mode and corner::

    func_SS: flat_timing: setup WNS 12.2 ps, TNS 0.0 ps, hold WNS 31.3 ps, after 292 s
    func_FF: flat_timing: setup WNS 226.3 ps, TNS 0.0 ps, hold WNS 12.2 ps, after 327 s
    shift_SS: flat_timing: setup WNS 141.2 ps, TNS 0.0 ps, hold WNS 31.3 ps, after 285 s
    shift_FF: flat_timing: setup WNS 499.4 ps, TNS 0.0 ps, hold WNS 12.2 ps, after 276 s

Digests of the final DEFs (``build/signoff/final_layouts.sha256``)::

    5eba7649d4d73eba54595ece432bfeb4426197b32a16592cd6cb482ffcaef9ca  build/cdo_tile/final/cdo_tile.def
    a562376f1e37fab643a8f12564d73e9359bc095c951aaa0a48744a5ec4535d4a  build/cdo_top/final/cdo_top.def


Flat timing reads +12.2 ps setup at SS and +12.2 ps hold at FF in func mode
(release 1.1: +12.2 and +12.0), and +141.2 and +12.2 ps in shift mode (+51.2
and +12.0). Each session noted the two FAx1 CON pins on no net in each tile.

Not run: ``signoff run --release`` on these layouts.

Release 1.1 against release 1.2
-------------------------------

Release 1.1 figures are from runs/012 (commit 1ed9b2a), the 1.2 figures from
the run of a8ded7b above. Setup is at SS and hold at FF, in ps, from the whole
sign-off runs unless the row says otherwise. Utilization at the floorplan is
the synthesized logic over the core; the spares come in at placement.

=================================== ============ ============ ============ ============
Figure                              tile 1.1     tile 1.2     top 1.1      top 1.2
=================================== ============ ============ ============ ============
placed cells                        14,378       14,629       22,472       23,723
spare cells                         0            286 (1.96%)  0            528 (2.23%)
cell area, um2                      2,505.2      2,535.9      3,226.7      3,375.4
utilization, floorplan, logic       62.0%        62.0%        n/a          n/a
utilization, floorplan, with spares 62.0%        62.9%        n/a          n/a
routed utilization                  66.1%        66.9%        79.5%        not measured
hold cells, final                   51           54           1,103        1,300
TT leakage, first closed, uW        13.04        13.01        251.97       252.41
TT leakage, signed off, uW          6.25         6.28         106.80       107.10
power on the workload, TT, mW       8.37         8.33         146.5        145.8
setup, func (SS)                    +12.2        +12.2        +22.0        +21.5
hold (FF)                           +12.0        +12.2        +14.8        +15.0
first closed, setup / hold          +41.8/+11.0  +44.5/+10.8  +59.3/+6.5   +68.1/+2.5
flat timing, func setup / hold      n/a          n/a          +12.2/+12.0  +12.2/+12.2
shift cycles a pattern              777          777          4,884        4,885
port-register skew, clk, SS         6.2          4.0          22.9         25.9
=================================== ============ ============ ============ ============

The top's leakage and power include its 16 tiles. The threshold mix of the
tile's signed-off database is 80.57% RVT, 17.15% LVT and 2.28% SLVT with the
spares (80.18%, 17.49%, 2.33% without), and the top's 90.89%, 9.02% and 0.10%.
Static IR drop (sign-off ir) is 0.384% on VDD and 0.411% on VSS in the tile
(1.1: 0.37% and 0.37%) and 0.807% and 1.279% at the top (0.74% and 1.11%), whose
worst VSS point is now a clock leaf buffer in the north strip.

Hold cells of the top's final layout by class (``make hold-cells-cdo_top``):
tile boundary 142 (1.1: 0), port input 970 (946), functional path 1 (8), scan
link inside a group 187 (149). The tile's: scan links across groups 27 (28),
inside a group 27 (23).

What release 1.2 costs against 1.1
----------------------------------

The spares occupy sites that the logic had used, and the rest of the layout
moves around them. That is the cause written for each loss below; none was
tried away in this release.

- Top hold cells rose from 1,103 to 1,300. The tile boundary class went from
  none to 142, 104 of them on the drain merge: the tile's FF clock-to-output
  at its drain pins is 2 to 3.5 ps shorter on the 1.2 tile views. Scan links
  inside a group rose from 149 to 187.
- Tile hold cells rose from 51 to 54, all on scan links.
- The port registers on clk lie within 25.9 ps of the mean at SS, against
  22.9 ps in release 1.1. One lane branch of 134 port registers could not be
  slowed within 22 ps and went back to its parent.
- Top setup fell 0.5 ps, from +22.0 to +21.5 ps; tile setup stayed at +12.2 ps
  and hold rose in both levels.
- The top's first closed database has +2.5 ps of hold at FF (+6.5 ps in 1.1);
  recovery's hold repair brings it to +15.0 ps.
- Global route overflow at the top after repair is 594 tracks, against 311;
  detailed routing ends with no violation.
- The top's VSS drop rose from 1.11% to 1.28%, within its 2.0% share.
- The revision field's eight CTRL read registers on clk join the top's chains
  0 to 7, one each, so a pattern shifts 4,885 cycles against 4,884. The reg_clk
  chain grew from 70 to 78 flops.
