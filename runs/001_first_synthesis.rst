First synthesis and the choice of RHS_LANES
===========================================

The tile was synthesized at SS (0.63 V, 100 C) with the RVT, LVT and SLVT
libraries at a 1.0 ns clock, once for each allowed number of right-hand-side
lanes, from the same RTL with only the package parameter changed. The counts
are of all cells in the netlist, clock gates and flops included.

=========== ========= ======= ============ ==================
RHS_LANES   cells     flops   area (um2)   worst slack (est.)
=========== ========= ======= ============ ==================
1           4,471     1,073   666          +4 ps
2           8,763     2,089   1,304        +1 ps
3           13,041    3,105   1,942        +9 ps
=========== ========= ======= ============ ==================

The statement of work estimates 26,000 cells for the tile. Three lanes give the
count nearest that estimate, so RHS_LANES is 3. The design was neither padded
nor cut to approach the estimate. It is about half the estimate because the
multiplier is a plain radix-4 Booth array with a compressor tree and the
accumulation buffer maps to flops and one adder per part. The locked ceiling
of 52,000 cells is therefore far away (see the review table, DR-12).

With the flow's own synthesis settings (registers kept by name and polarity,
the function-mode constraints) the tile at RHS_LANES = 3 has 12,838 cells
(2,137 um2) with a threshold mix of 69.8% RVT, 18.9% LVT and 11.3% SLVT. The
top, with the 16 tiles as hardened blocks, has 13,545 cells of its own against
the estimate of 12,000.

The slack column is the synthesis estimate with ideal clocks and no wires.
At RHS_LANES = 2 the same RTL also met a 650 ps clock in synthesis, and at 3
it missed 650 ps by 42 ps, so the multiplier has about 300 ps of margin before
placement.
