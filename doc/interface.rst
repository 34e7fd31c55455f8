=======================================
Erromango-CDO interface specification
=======================================

The engine has three valid/ready streams on clk (link lanes in, vector elements
in, results out), a four-phase register port on a second clock reg_clk, a reset
for each clock domain, and scan ports. Each output of ``cdo_top`` is driven by
a flop on its clock or by an AND of flops on that same clock, and no
combinational path runs from an input pin to an output pin. An output therefore
changes only just after a rising edge of its clock.

This document gives what you can observe at the ports and registers, fully
enough to verify the engine from. The computation, the beat order within a site
and the arithmetic are in the specification.


Ports of cdo_top
================

.. list-table::
   :header-rows: 1
   :widths: 14 7 7 13 13 46

   * - Port
     - Dir
     - Width
     - Clock
     - Reset value
     - Meaning
   * - clk
     - in
     - 1
     - n/a
     - n/a
     - core clock
   * - rst_n
     - in
     - 1
     - asynchronous
     - n/a
     - core reset, active low
   * - link_data
     - in
     - 512
     - clk
     - n/a
     - 16 link lanes, lane k in bits 32k+31:32k
   * - link_valid
     - in
     - 1
     - clk
     - n/a
     - a link beat is offered
   * - link_ready
     - out
     - 1
     - clk
     - 0
     - the engine takes a link beat (the global stall, from a flop)
   * - vec_data
     - in
     - 64
     - clk
     - n/a
     - one vector beat
   * - vec_valid
     - in
     - 1
     - clk
     - n/a
     - a vector beat is offered
   * - vec_ready
     - out
     - 1
     - clk
     - 0
     - the vector FIFO has room
   * - res_data
     - out
     - 128
     - clk
     - not reset
     - one result beat, meaningful only while res_valid is 1
   * - res_valid
     - out
     - 1
     - clk
     - 0
     - a result beat is offered
   * - res_ready
     - in
     - 1
     - clk
     - n/a
     - the consumer takes a result beat
   * - reg_clk
     - in
     - 1
     - n/a
     - n/a
     - register-port clock, asynchronous to clk
   * - reg_rst_n
     - in
     - 1
     - asynchronous
     - n/a
     - register-port reset, active low
   * - reg_req
     - in
     - 1
     - reg_clk
     - n/a
     - access request
   * - reg_write
     - in
     - 1
     - reg_clk
     - n/a
     - 1 for a write, 0 for a read
   * - reg_addr
     - in
     - 2
     - reg_clk
     - n/a
     - register index
   * - reg_wdata
     - in
     - 32
     - reg_clk
     - n/a
     - write data
   * - reg_ack
     - out
     - 1
     - reg_clk
     - 0
     - access acknowledge
   * - reg_rdata
     - out
     - 32
     - reg_clk
     - not reset
     - read data, valid while reg_ack is 1 after a read
   * - scan_en
     - in
     - 1
     - static
     - n/a
     - 0 in func, 1 in shift
   * - scan_in
     - in
     - 12
     - shift clocks
     - n/a
     - scan chain inputs
   * - scan_out
     - out
     - 12
     - shift clocks
     - 0 in RTL
     - scan chain outputs, tied to 0 until the chains are stitched

The control outputs link_ready, vec_ready, res_valid and reg_ack are known and
low from just after the second clock edge at which their reset chain samples
the reset low (see Resets). The data outputs res_data and reg_rdata have no
reset and can be unknown in a four-state simulation until their first valid
beat.


Streams
=======

A transfer on a valid/ready stream completes at a rising clk edge at which both
valid and ready are high. Nothing else counts as a transfer.

The engine places no rule on link_valid and vec_valid. A source may raise or
drop valid at any edge and may change its data while no transfer completes.
The engine's ready outputs are registered and never depend on valid in the same
cycle. link_ready can fall while link_valid is high, which is how the engine
stalls the link source.

On the result stream the engine keeps res_valid high and res_data stable from
the cycle res_valid rises until the beat is taken. Only a core reset can lower
res_valid before that. The consumer may drive res_ready in any way.


Data formats
============

A link or vector component is a 16-bit two's complement number with 15
fraction bits, whose value is the integer times 2^-15. A complex element takes
32 bits, with the real part in the low half.

.. list-table:: Link beat (link_data)
   :header-rows: 1
   :widths: 25 75

   * - Bits
     - Content
   * - 32k+15 : 32k
     - real part of the element for lane k (k = 0 to 15)
   * - 32k+31 : 32k+16
     - imaginary part of the element for lane k

.. list-table:: Vector beat b of a column (vec_data)
   :header-rows: 1
   :widths: 25 75

   * - Bits
     - Content
   * - 15 : 0
     - real part of x_2b
   * - 31 : 16
     - imaginary part of x_2b
   * - 47 : 32
     - real part of x_2b+1, ignored when 2b + 1 is L or more
   * - 63 : 48
     - imaginary part of x_2b+1, ignored when 2b + 1 is L or more

.. list-table:: Result beat b of a row (res_data)
   :header-rows: 1
   :widths: 25 75

   * - Bits
     - Content
   * - 31 : 0
     - real part of y_2b as IEEE 754 binary32
   * - 63 : 32
     - imaginary part of y_2b
   * - 95 : 64
     - real part of y_2b+1, 0 when 2b + 1 is L or more
   * - 127 : 96
     - imaginary part of y_2b+1, 0 when 2b + 1 is L or more

A column takes ceil(L/2) vector beats and a row ceil(L/2) result beats. At
L = 3 each takes two beats, and the upper half of the second beat is unused
(ignored on vec_data and 0 on res_data). At L = 1 the upper half of each beat is
unused. The results are rounded and scaled as the specification, Arithmetic,
gives.


Register port
=============

The register port is a four-phase handshake on reg_clk. The port is idle while
reg_ack is low and no access is pending.

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - Phase
     - Host
     - Block
   * - 1
     - Raises reg_req with reg_write, reg_addr and reg_wdata.
     - Captures reg_write, reg_addr and reg_wdata at the first reg_clk edge
       that samples reg_req high while the port is idle (the load edge).
   * - 2
     - Holds reg_req high.
     - Performs the access once in the core domain and then raises reg_ack,
       with reg_rdata valid for a read.
   * - 3
     - Drops reg_req once it sees reg_ack high.
     -
   * - 4
     - Waits for reg_ack to fall before the next request.
     - Drops reg_ack.

When neither reset is asserted, reg_ack rises within 8 reg_clk cycles of the
load edge, and falls within 8 reg_clk cycles of the first reg_clk edge that
samples reg_req low after reg_ack rose. The bounds assume that clk runs. An
access made while clk is stopped waits, and completes once clk runs again.
You may keep reg_req high for any number of cycles after reg_ack rises.
reg_ack then stays high and the access is not repeated. reg_rdata holds its
value while reg_ack is high, and its value after a write is not specified.

The block performs the access with the values captured at the load edge, so
later changes of reg_write, reg_addr and reg_wdata do not affect it. You should
still keep them stable while reg_req is high.

The core domain performs each access at one clk edge, called the perform edge
below. It lies after the load edge and before reg_ack rises. A write takes
effect at the perform edge. A read returns all fields of the register as they
stood in the clk cycle that ends at the perform edge, so the fields of one read
always come from the same cycle.


Register map
============

reg_addr selects one of four 32-bit registers. They are in the core domain, so
rst_n resets them and reg_rst_n does not.

.. list-table::
   :header-rows: 1
   :widths: 7 11 11 15 9 10 37

   * - Addr
     - Register
     - Bits
     - Field
     - Access
     - Reset
     - Meaning
   * - 0
     - CTRL
     - 0
     - enable
     - RW
     - 0
     - 1 lets link beats enter the engine
   * - 0
     - CTRL
     - 23:1
     - reserved
     - RO
     - 0
     - writes ignored
   * - 0
     - CTRL
     - 31:24
     - revision
     - RO
     - 0x14
     - revision of the engine, writes ignored
   * - 1
     - SIZE
     - 6:0
     - N
     - RW
     - 64
     - matrix size of the sites that start after the write
   * - 1
     - SIZE
     - 31:7
     - reserved
     - RO
     - 0
     - see the rule for SIZE below
   * - 2
     - SCALE
     - 8j+7:8j
     - scale_j (j < L)
     - RW
     - 0
     - two's complement power-of-two scale of right-hand side j
   * - 2
     - SCALE
     - 31:8L (31:24 at L = 3)
     - reserved
     - RO
     - 0
     - writes ignored
   * - 3
     - STATUS
     - 15:0
     - sites_done
     - RO
     - 0
     - sites whose last result beat has been taken at the port, modulo 2^16
   * - 3
     - STATUS
     - 16
     - idle
     - RO
     - 1
     - no site in progress, all result beats of the accepted sites taken,
       and no vector beat held in the vector FIFO
   * - 3
     - STATUS
     - 17
     - size_error
     - W1C
     - 0
     - an illegal SIZE write was ignored
   * - 3
     - STATUS
     - 18
     - scale_error
     - W1C
     - 0
     - an illegal SCALE write was ignored
   * - 3
     - STATUS
     - 31:19
     - reserved
     - RO
     - 0
     - writes ignored

The reset values of the whole words are 0x14000000 for CTRL, 0x00000040 for
SIZE, 0x00000000 for SCALE and 0x00010000 for STATUS. STATUS reads 0x00000000
instead if a vector beat has been accepted since the reset, because vec_ready
can rise before CTRL.enable is set.

CTRL.revision is 0x14 in release 1.5, in both speed grades. It is not a
register and needs no reset, because each bit is held by a cell of its own.
Every change of the engine's function sets a new value in the top, so software
reads from it which function it runs on. Releases 1.3 and 1.4 read 0x13,
release 1.2 reads 0x12, and release 1.1 and earlier read 0 in these bits.

The legality rules are these:

* A SIZE write is legal when the whole 32-bit write value lies between 24 and
  64. Any other write, for example 23, 65, 0x80 or 0xFFFFFFFF, is ignored and
  sets size_error.
* A SCALE write is legal when each field scale_j with j < L lies between -64
  and 63, that is, when bits 8j+7 and 8j+6 are equal. Bits 31:8L are not
  checked. Any other write is ignored as a whole and sets scale_error.
* Writing 1 to bit 17 or 18 of STATUS clears that flag. Writing 0 leaves it,
  and the other STATUS bits ignore writes.
* An ignored write is still acknowledged. A legal write does not clear an error
  flag.

SIZE and SCALE are copied into a site's descriptor when the site's first link
beat is accepted. A site is read out and converted with its descriptor, so
a write never affects a site that has already started. A read of SIZE or SCALE
returns the register, which can differ from the running site's values.

STATUS.sites_done changes at the edge that takes a site's last result beat.
STATUS.idle is 1 when no site is live and the vector FIFO holds no beat. A site
is live from the edge that accepts its first link beat to the edge that takes
its last result beat. A vector beat is held from the edge that accepts it to
the edge that accepts the last link beat of its column (slot s = S - 1), which
releases the whole column. The edges of idle are these:

* idle falls at the edge that accepts a site's first link beat, or a vector
  beat while idle is 1.
* idle rises at the edge that takes a site's last result beat, if the vector
  FIFO is empty then. Vector beats sent ahead for the next site keep it at 0.
* With no site live, the vector FIFO empties only by a core reset, so idle
  reads 1 again after a core reset and stays 0 through a register-port reset.

A read returns idle as it stood in the clk cycle that ends at the perform
edge, so you can stop the vector source, or the engine's clock, once idle reads
1 without losing a beat. Release 1.2 and earlier ignored the vector FIFO in
idle.


Resets
======

Each reset pin is sampled by three-flop chains on the clocks of the logic it
serves, as the specification, Resets, lists. Below, L1, L2 and L3 are the
first, second and third edges at which a chain samples the pin low, and H1, H2
and H3 the first, second and third edges at which it samples it high again.
Each chain resolves the pin on its own. When the pin changes close to an edge,
each of these can come one edge later than a simulation shows, and two chains
on the same clock can then count from edges one apart.

.. list-table::
   :header-rows: 1
   :widths: 12 22 38 28

   * - Reset
     - Chain clock
     - Ports closed
     - Logic takes reset values
   * - rst_n
     - clk (core chain)
     - link_ready and vec_ready are low from just after L2 until at least
       just after H3. vec_ready is high again from just after H3.
     - at every edge after L3, up to and including H3
   * - rst_n
     - clk (result chain)
     - res_valid is low from just after L2 until at least just after H3 of
       this chain.
     - none
   * - rst_n
     - reg_clk
     - reg_ack is low from just after L2 until at least just after H3.
     - none, but an access that is not yet acknowledged waits for the core
   * - reg_rst_n
     - reg_clk
     - reg_ack is low from just after L2 until at least just after H3.
     - at every edge after L3, up to and including H3

link_ready and vec_ready therefore close one edge before the logic behind
them takes its reset values, and reopen no earlier than that logic leaves
reset. Under reg_rst_n, reg_ack closes one edge before the register port takes
its reset values. Under rst_n, reg_ack's chain runs on reg_clk and closes up to
two reg_clk cycles after the core logic has entered reset. An access
acknowledged in that time was performed before the core entered reset, and a
read returns the register as it stood in the clk cycle that ends at its
perform edge, because the core performs no access and keeps its read data
while it is in reset. The first transfer
on a stream after a core reset can complete at H4 at the earliest, and a
register request after a register-port reset can be loaded at H4 of reg_clk at
the earliest.

res_valid can close and reopen up to one clk cycle before or after link_ready
and vec_ready, because its chain may resolve rst_n one edge apart from the core
chain. It is low by just after L3 of the core chain at the latest, before the
result logic takes its reset values. After a core reset it stays low until the
first result row, however early its chain reopens.

The minimum low times are:

* rst_n, at least 3 clk cycles and at least 2 reg_clk cycles, whichever is
  longer,
* reg_rst_n, at least 3 reg_clk cycles.

At power-up, rst_n and reg_rst_n must be held low together, with both clocks
running, for at least 8 reg_clk cycles (32 ns) before either is released. This
clears the register port's request flop before the core leaves reset. Both
clocks must also run while either reset is low at any other time, because
assertion is synchronous.


Requests that meet
==================

The tables below give the outcome wherever two requests can meet on one
resource, or state that the order is free.

Traffic and registers
---------------------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Case
     - Outcome
   * - Link and vector beats arrive in any order
     - The order between the two input streams is free. Vector beats can run
       up to two columns ahead of the link beats that use them. A link beat
       whose column's vector elements have not arrived waits with link_ready
       low.
   * - res_ready held low
     - Rows wait in the result FIFO. When the hold slot that the running site
       needs next still holds unread rows, link_ready stays low until they
       are read. No row is lost or repeated.
   * - SIZE or SCALE written during a site
     - The running site and the complete sites keep their N and scales.
       The new value applies from the first site whose first link beat is
       accepted after the perform edge. Seen from the pins, a write whose
       reg_ack rises before the clk edge that accepts a site's first link
       beat applies to that site, and a write whose load edge comes after
       that clk edge applies to a later site. Between the two, either outcome
       is correct.
   * - Illegal SIZE or SCALE written
     - The write is ignored and the register keeps its value. size_error or
       scale_error is set, and the access is acknowledged as usual. No site
       is affected.
   * - CTRL.enable cleared during a site
     - link_ready is low by the time reg_ack rises for the write and stays
       low until enable is set again. Link beats accepted before it fell
       belong to the site and are kept. The site resumes at its next beat
       when enable is set, and its results are exact. Rows of complete sites
       keep draining, and vec_ready keeps following the vector FIFO.
   * - STATUS read while a site completes
     - The read returns STATUS as it stood in the clk cycle that ends at the
       perform edge. A site whose last result beat is taken at the perform
       edge itself is not yet counted in sites_done.
   * - STATUS write clearing a flag
     - Flags are set only by register writes, and the port performs one
       access at a time, so a flag cannot be set and cleared at the same
       edge.
   * - reg_req dropped before reg_ack rises
     - This breaks the handshake. If the request was loaded, the access is
       performed once, and reg_ack rises and falls again without a new
       request. Otherwise nothing happens.
   * - reg_req raised again before reg_ack falls
     - This breaks the handshake. If a reg_clk edge sampled reg_req low in
       between, reg_ack falls once the core's acknowledge has fallen, and the
       new request is then loaded and performed as usual. Otherwise the block
       takes the new request as the previous one still held, and does not
       perform it.

Core reset
----------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Case
     - Outcome
   * - rst_n in mid-traffic
     - Transfers that complete at L1 or L2 take place. The site in progress,
       the link beats already accepted, the vector FIFO and all result beats
       not yet taken are discarded, including rows of complete sites. At
       L = 3 a row can be cut off between its two beats. The registers return
       to their reset values, so link_ready stays low after the reset until
       you set CTRL.enable, and N and the scales are 64 and 0 until you write
       them. vec_ready can rise before CTRL.enable is set.
   * - Sources after a core reset
     - Both sources must start again at the first beat of a site. The link
       source restarts at t = 0, c = 0, s = 0, and the vector source at t = 0,
       c = 0 and beat 0. The engine takes the first link beat accepted after
       the reset as beat 0 of a site whatever the source sends, so a source
       that resumes mid-site frames all later sites wrongly and the engine
       cannot detect it. The result consumer must drop a partial row or site
       received before the reset.
   * - rst_n during a register handshake
     - If reg_ack rose before the core reset forced it low, the access was
       performed before the reset and is not repeated, and the reset then
       returns the registers to their reset values. Otherwise the access is
       performed once after the core domain leaves reset, with the values
       captured at its load edge, and reg_ack rises within 8 reg_clk cycles
       of H3 on reg_clk. This holds for a request loaded before rst_n fell
       and for one loaded while it was low.
   * - Next request raised while a core reset holds reg_ack low
     - The host has seen reg_ack rise and fall, so it may raise its next
       request. The port loads it once the core's acknowledge of the previous
       access has fallen, and the core performs it after it leaves reset.
       reg_ack rises within 8 reg_clk cycles of H3 on reg_clk.
   * - reg_req held high after reg_ack across a core reset
     - reg_ack falls with the reset. If reg_req is still high when the core
       domain leaves reset, reg_ack rises again with reg_rdata unchanged and
       falls after reg_req falls. The access is not performed again, so a
       write of CTRL.enable = 1 held this way leaves enable at 0 after the
       reset.

Register-port reset
-------------------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Case
     - Outcome
   * - reg_rst_n while the engine runs
     - The handshake returns to idle with reg_ack low. Streams, sites and
       registers are not affected. An access whose reg_ack rose before
       reg_rst_n fell has been performed.
   * - reg_rst_n after the load edge and before reg_ack rises
     - The access is performed completely, with the direction, address and
       data captured at its load edge, or not at all. Which of the two
       happens depends on how far the request had crossed, and either is
       correct, and it is settled before the port loads its next request.
       Changes on reg_write, reg_addr and reg_wdata after the load edge never
       reach the registers, and a read returns no data.
   * - reg_req held high through the release
     - The request is loaded after H3, at H4 at the earliest, with the values
       on the pins at its load edge. It is then performed once and
       acknowledged. This also holds for a request that had been loaded or
       acknowledged before reg_rst_n fell, so such an access can be performed
       twice. A second performance has no further effect, because every
       register access is idempotent.
   * - reg_req raised just as reg_rst_n falls
     - The register port takes its reset values only after L3, so a request
       that it samples high at L1, L2 or L3 can still be loaded. That covers
       a request raised within about the first two reg_clk cycles after
       reg_rst_n falls. Such an access may or may not be performed, and if
       it is, it is performed completely, with the values at its load edge.
       reg_ack stays low. If reg_req is still high at the release, the
       previous case applies as well.
   * - reg_req raised after L3 and dropped before the release
     - The access is never performed, and reg_ack stays low.
   * - rst_n and reg_rst_n together
     - Each acts as it does alone. A request still high when both domains
       are out of reset is performed once after the later release and then
       acknowledged.


Ports of cdo_tile
=================

This section is for integrating the hardened tile. All tile ports are on clk,
and the tile has no reset. Widths are given at L = 3 with the general form in
parentheses.

.. list-table::
   :header-rows: 1
   :widths: 14 7 14 65

   * - Port
     - Dir
     - Width
     - Meaning
   * - clk
     - in
     - 1
     - core clock
   * - lane_data
     - in
     - 32
     - the tile's link lane from the top's lane register, real part in bits
       15:0
   * - bcast_data
     - in
     - 96 (32L)
     - vector elements of the column, right-hand side j in bits 32j+31:32j
       with the real part in the low half
   * - beat_valid
     - in
     - 1
     - a link beat is present
   * - beat_slot
     - in
     - 2
     - slot s of the beat
   * - beat_first
     - in
     - 1
     - the beat has t = 0 and c = 0
   * - beat_last
     - in
     - 1
     - the beat has t = 8 and c = N - 1
   * - drain_sel
     - in
     - 1
     - this tile is read in this cycle
   * - drain_slot
     - in
     - 2
     - the hold slot that is read
   * - drain_data
     - out
     - 264 (88L)
     - right-hand side j with the real part in bits 88j+43:88j and the
       imaginary part in bits 88j+87:88j+44, each a 44-bit two's complement
       number with 30 fraction bits, all zero when the tile is not selected
   * - scan_en
     - in
     - 1
     - 0 in func, 1 in shift
   * - scan_in
     - in
     - 4
     - scan chain inputs
   * - scan_out
     - out
     - 4
     - scan chain outputs, tied to 0 until the chains are stitched

Tile timing
-----------

Each tile input is captured by a register next to its pin, and drain_data
comes straight from the drain register. Counting from the edge E0 at which the
top's lane register takes a beat, the tile acts as follows.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - Action
   * - E1
     - The input registers take lane_data, bcast_data and the beat control.
   * - E2
     - The partial-product stage takes its carry-save pairs.
   * - E3
     - The contribution registers take the 33-bit sums.
   * - E4
     - If the beat is valid, acc[slot] takes (first ? 0 : acc[slot]) plus the
       contribution. If it is also the last beat, hold[slot] takes the same
       sum.
   * - D1
     - The command register takes drain_sel and drain_slot, independently of
       beats.
   * - D1 + 1
     - The drain register takes hold[drain_slot] ANDed with drain_sel, and
       drives drain_data.

A hold slot written at E4 can be read by a command taken at E4 or later.
Because the tile has no reset, its driver must hold beat_valid and drain_sel low
for at least four clk cycles before the tile's results are used. The top does
this during every core reset. An accumulator holds no meaningful value until a
beat with beat_first loads it.
