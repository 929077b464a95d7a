Interface
=========

Shyok-FPK sees the shader front end through four valid/ready interfaces on
the north edge and an AXI4-Lite register port on the west edge. This page
gives every port, field and register, and the result wherever two requests
meet on one location or resource. Every number that the testbench needs is
stated here once.

This page describes release 1.1. Release 1.0 differs only in the kill credit
count, its report in ``STATUS`` and the ``ID`` value, and the text names it
where it differs.

Conventions
-----------

All ports except the AXI4-Lite port are synchronous to the rising edge of
``clk``. A transfer happens at a rising edge at which valid and ready (or a
credit) are both sampled 1. Cycle *t* is the clock period that ends with edge
*t*, so a transfer "in cycle *t*" is sampled at the end of that cycle.

Each interface has two lanes. Lane 0 is older than lane 1, and lane 1 can be
valid only when lane 0 is valid in the same cycle. A sender holds valid and
data of both lanes until the transfer. Latencies are counted from the cycle of
the input transfer to the first cycle in which the output's valid is 1, so a
latency of 7 means that a quad accepted in cycle *t* can show its kill in
cycle *t* + 7.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``clk``
     - 1
     - in
     - Core clock, 850 MHz in ``func``, 100 MHz in ``shift``
   * - ``rst_n``
     - 1
     - in
     - Synchronous reset, active low, held for at least two cycles
   * - ``reg_phase``
     - 1
     - out
     - 1 in each ``clk`` cycle that ends with a rising edge of ``reg_clk``, from the third cycle of the first reset on
   * - ``qin_valid``
     - 2
     - in
     - Quad-in lane valids
   * - ``qin_data0``, ``qin_data1``
     - 48 each
     - in
     - Quad of lane 0 and lane 1
   * - ``qin_ready``
     - 1
     - out
     - Both lanes can be accepted
   * - ``kill_valid``
     - 2
     - out
     - Kill-out lane valids
   * - ``kill_data0``, ``kill_data1``
     - 16 each
     - out
     - Kill of lane 0 and lane 1
   * - ``kill_credit``
     - 2
     - in
     - Each bit returns one credit to the pool of both lanes
   * - ``wb_valid``
     - 2
     - in
     - Writeback request lane valids
   * - ``wb_data0``, ``wb_data1``
     - 32 each
     - in
     - Writeback request of lane 0 and lane 1
   * - ``wb_ready``
     - 1
     - out
     - Both lanes can be accepted
   * - ``vd_valid``
     - 2
     - out
     - Verdict lane valids
   * - ``vd_data0``, ``vd_data1``
     - 14 each
     - out
     - Verdict of lane 0 and lane 1
   * - ``vd_ready``
     - 1
     - in
     - The front end takes both verdict lanes
   * - ``axi_*``
     - 112 in all
     - both
     - AXI4-Lite slave, 12-bit address, 32-bit data, on ``reg_clk``
   * - ``scan_en``, ``test_mode``
     - 1 each
     - in
     - Scan shift enable and test mode
   * - ``scan_in``, ``scan_out``
     - 16 each
     - in, out
     - Scan chains

``reg_clk`` is not a port. It is ``clk`` gated on every second cycle inside the
block, and the AXI4-Lite master must run on the same clock, which it finds
from ``reg_phase``.

Quad-in
-------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 10:0
     - ``age``
     - Age tag. Increases by one, modulo 2,048, for every accepted quad, lane 0 first
   * - 15:11
     - ``qx``
     - Quad column in the 64x64-pixel tile (0 to 31)
   * - 20:16
     - ``qy``
     - Quad row in the tile (0 to 31)
   * - 21
     - ``buffer``
     - Tile buffer (0 or 1)
   * - 25:22
     - ``coverage``
     - Covered pixels. Bit 0 is (2qx, 2qy), bit 1 (2qx+1, 2qy), bit 2 (2qx, 2qy+1), bit 3 (2qx+1, 2qy+1)
   * - 26
     - ``tile_start``
     - First quad of a new tile in ``buffer``
   * - 47:27
     - reserved
     - Sent as zero and not read. They are kept for a later depth field

A quad is sent to slice ``{qy[0], qx[1:0]}``. Within the slice its location is
the tile buffer and the 7-bit index ``{qy[4:1], qx[4:2]}``.

A quad can have no covered pixel. It is then claimed like any other quad,
kills nothing and needs its writeback like any other quad.

Kill-out
--------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 10:0
     - ``age``
     - Age tag of the victim quad
   * - 14:11
     - ``pixels``
     - Pixels taken from the victim (never zero)
   * - 15
     - ``no_live``
     - The victim has no live pixel left

Kill credits
~~~~~~~~~~~~

The block starts with 16 kill credits after reset, which is the size of the
front end's kill buffer. The buffer is shared by both lanes, and the credits
form one pool. Each kill sent takes one credit, whatever its lane, and each
bit of ``kill_credit`` that is 1 at an edge returns one. The two bits only
allow two returns per cycle, so a credit for a kill sent on lane 0 can come
back on either bit. A front end with a separate buffer per lane does not fit
this port. The front end must not return more credits than kills it has
received since reset. A kill counts as received in the cycle in which
``kill_valid`` shows it, so its credit can be returned in that cycle. Kills
use lane 0 before lane 1. Credits returned while ``rst_n`` is 0 are ignored,
and the count goes back to 16, because the front end's kill buffer is reset
with the block. Reset gives the cycles around a
reset in which a credit is counted.

A kill is sent at the edge that loads it into the kill-out register, and
``kill_valid`` shows it in the cycle after that edge. A credit returned in
cycle *t* is registered at edge *t* and added to the count at edge *t* + 1.
At each ``clk`` edge the count becomes::

   min(count + credits added, 16) - kills sent

Here count is the value before the edge, which ``STATUS[4:0]`` shows in the
cycle that ends with the edge. The kills sent at an edge follow the count
before it, so they are at most two and at most that count.

Excess credits
~~~~~~~~~~~~~~

A credit that would take the count above 16 before the kills of the same
edge are taken off is an excess credit. Those kills reach the front end only
after the edge, so the front end cannot have freed their entries yet. An
excess credit is dropped, and ``CREDIT_EXCESS`` (``STATUS[8]``) is set at
that edge. When both credits of an edge are in excess, both are dropped.

The block cannot see how full the front end's buffer is, so it finds an
excess credit only at an edge at which the count would pass 16. An excess
credit returned while kills are outstanding is taken into the count, and the
block can overrun the buffer before the pool is next full. For example, the
count is 12 and the front end holds four kills. In one cycle the front end
frees one entry but returns two credits. The count becomes 14 while the
buffer has 13 free entries. Nothing is dropped, and ``CREDIT_EXCESS`` stays
at 0. If the shader then stalls and the front end frees nothing more, the
block can send 14 kills, and the last of them is a 17th kill for the
16-entry buffer. The excess stays in the count until every kill sent has had
its credit returned. The last of those credits would take the count to 17,
so it is dropped and reported, and the count is right again.

Integrators who keep release 1.0 should know that there an excess credit
raises the 5-bit count to 17 or 18, the block can then send up to two kills
more than the buffer holds, and nothing reports it.

Writeback request
-----------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 10:0
     - ``age``
     - Age tag of the quad being written back
   * - 15:11
     - ``qx``
     - Quad column, as sent with the quad
   * - 20:16
     - ``qy``
     - Quad row, as sent with the quad
   * - 21
     - ``buffer``
     - Tile buffer, as sent with the quad
   * - 31:22
     - ``tag``
     - Front end's own tag, returned with the verdict

Verdict
-------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 3:0
     - ``pixels``
     - Pixels that the quad still owns, to be written
   * - 13:4
     - ``tag``
     - ``tag`` of the writeback request

Verdicts leave in the order of the requests: the verdict of lane 0 of a
request cycle comes before that of lane 1, and both before those of later
requests. Two verdicts can share one output cycle in either lane.

Front end rules
---------------

The block relies on these rules, and the result is unspecified when one is
broken.

* Every accepted quad gets exactly one writeback request, in a later cycle
  than the one in which the quad was accepted. A quad with no live pixel
  left can skip shading, but still sends its writeback.
* The ages of all outstanding quads lie within 1,024 consecutive ages. A quad
  is outstanding from its acceptance to the acceptance of its writeback
  request. A count alone is not enough, because one quad left outstanding
  while 2,048 others come and go would share its age with a newer one.
* Each slice can hold ``INFLIGHT_ENTRIES`` claimed quads (96 in this
  release). The front end can exceed that, but the slice then holds the
  next quad in its intake queue until a writeback frees an entry, which can
  stop ``qin_ready``.

Ownership
---------

The function is defined by a sequential model, which the reference model in
``model/`` implements. Events are taken in this order: cycle by cycle, first
the accepted quads (lane 0, then lane 1), then the accepted writeback
requests (lane 0, then lane 1).

The model keeps, for each tile buffer and each of the 1,024 quad locations,
the age tag last written for each pixel (or none), and for each outstanding
quad its live pixels.

A quad *C* with ``tile_start`` first removes the tags of every location of
its buffer. Then the covered pixels of *C*'s location that hold a tag are
grouped by tag. For each group, the victim *V* is the outstanding quad with
that age at that location, if there is one, and the pixels taken from it are
those of the group that are live in *V*. Then *C*'s age is written into every
pixel it covers, its live pixels are its coverage, and it becomes outstanding.

Each victim that loses at least one pixel gives one kill: *V*'s age, the
pixels taken, and ``no_live`` set when *V* has no live pixel left. One claim
can kill up to four quads. Its kills are sent in the order of the lowest pixel
of each group, and the kills of an older quad come before those of a younger
one.

Because a tile start removes the tags of its buffer, a quad of a later tile
never takes a pixel from a quad of an earlier tile in the same buffer. The
front end can therefore start a tile in a buffer whose earlier quads are
still being shaded. They keep their live pixels, and their verdicts are not
reduced by the new tile's quads. For example, quad A of tile 0 owns pixel 0
of location L in buffer 0 and is outstanding when tile 2 starts in buffer 0.
Quad B of tile 2 covers pixel 0 of L. B's claim finds no tag and kills
nothing, and A's verdict holds pixel 0, whether A's writeback request is
accepted before B, after B, or in the cycle of the tile start and B.

A tag can be stale: its quad has had its writeback, and its age may since
have come round again. Such a tag never takes a pixel, because an outstanding
quad with the same age at the same location does not have that pixel live.

A writeback request for *Q* gives the verdict *Q*'s live pixels at that point,
and *Q* stops being outstanding. A writeback request for a quad that is not
outstanding gives the verdict 0.

Because of this order, a verdict includes the effect of every quad accepted
in the same cycle as the writeback request or before it, whether or not that
quad has already been claimed in its slice.

The kill of victim *V* by claimer *C* is dropped in one case: when *V*'s
writeback request reaches *V*'s slice no later than *C*'s claim is confirmed
there. The retire then wins, and no kill is sent. Without contention this
happens exactly when the writeback request is accepted at most two cycles
after *C*. With contention (*C* waiting in its slice's intake queue) the window
is longer, but a kill is never dropped when *V*'s writeback request is
accepted after the kill has left the block. A kill that is sent is always
exactly the model's, and never names a pixel that *V*'s verdict returned, so
the front end can drop any kill for a quad whose verdict it has already
received.

A kill leaves the block before 40 more quads have been accepted after its
claimer, because the merge keeps the claim order of at most 32 quads and
``qin_ready`` falls when that order is full. With the age window above, the
age in a kill therefore always names the victim, never a newer quad with the
same age.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Quads to one location in consecutive cycles, or every cycle
     - Claimed in order. Each quad kills the previous owners of the pixels it covers
   * - Both lanes to one location in one cycle
     - Lane 0 is claimed first, and lane 1 can kill lane 0
   * - Both lanes to one slice in one cycle
     - Both are accepted. The slice claims lane 0 one cycle before lane 1
   * - A writeback request in the same cycle as a quad to the same location
     - The quad counts as earlier, so the verdict leaves out the pixels that the quad covers
   * - A writeback request for a quad still waiting to be claimed
     - The verdict is the quad's coverage less the pixels covered by later quads of the same tile accepted so far. The quad is claimed later, kills as usual, and holds no in-flight entry
   * - A writeback request and a kill of the same quad
     - The kill may be dropped (see Ownership). Kill-out and verdict order is free between them
   * - Two writeback requests in one cycle to one slice
     - Both are answered in the same cycle
   * - Kill credits at zero
     - Kills wait in the slices. Quads back up to ``qin_ready``. Writebacks and verdicts go on
   * - A credit added at an edge at which the count is 16 and no kill is sent
     - The credit is dropped and ``CREDIT_EXCESS`` is set. The count stays 16. Two credits at that edge are both dropped
   * - Two credits added at an edge at which the count is 15 and no kill is sent
     - One credit is counted and one dropped. The count becomes 16 and ``CREDIT_EXCESS`` is set
   * - An excess credit at an edge that sends kills (count 16, one credit added, two kills sent)
     - The credit is dropped before the kills are taken off. The count becomes 14 and ``CREDIT_EXCESS`` is set
   * - An excess credit while kills are outstanding (the count stays at or below 16)
     - The credit is counted and not reported. It is found at the first edge at which the count would pass 16 (see Excess credits)
   * - A clear of ``CREDIT_EXCESS`` at the ``clk`` edge of a drop
     - ``CREDIT_EXCESS`` stays 1
   * - A ``STATUS`` read at the ``clk`` edge of a drop or of a clear
     - The read returns ``CREDIT_EXCESS`` from before that edge
   * - ``vd_ready`` at 0
     - Verdicts wait in the block, and ``wb_ready`` falls before any would be lost
   * - In-flight table full in one slice
     - Quads for that slice wait in its intake queue. Writebacks go on, and free entries
   * - ``tile_start`` on both lanes, or on lane 1 after a quad in lane 0
     - Each is handled in its place in the order, also when both name one
       tile buffer. The second then removes the tags of the first, a tile of
       one quad
   * - ``tile_start`` while quads of earlier tiles in its buffer are outstanding
     - They keep their pixels. The new tile's quads neither kill them nor
       take pixels from their verdicts, also while those quads wait to be
       claimed
   * - AXI4-Lite read and write of one register at one ``reg_clk`` edge
     - The read returns the value from before the write

Latency and throughput
----------------------

Without contention, a kill leaves 7 cycles after its claiming quad was
accepted, and a verdict 4 cycles after its writeback request. The
specification's bounds are 9 and 6 cycles. Contention adds cycles: more than
two kills in one cycle, two quads for one slice in one cycle, a full intake
queue, missing kill credits, a stalled verdict port, or a tile start, which
waits in each slice until the quads ahead of it have left the two claim
stages (at most two cycles).

With addresses spread evenly over the slices and at most two kills per cycle
on average, the block accepts two quads and two writeback requests in every
cycle.

Reset
-----

``rst_n`` resets both clocks' logic. There is no reset of one clock alone.
``qin_ready`` and ``wb_ready`` are 0 in every cycle in which ``rst_n`` is 0,
including the first, because they are gated by the pin itself. They rise
again a fixed number of cycles after ``rst_n`` returns to 1, once the
deepest register in the slices has left reset. The AXI4-Lite ready outputs
come from ``reg_clk`` registers that are reset at the first ``reg_clk`` edge
at which ``rst_n`` is 0, and, as AXI4-Lite requires, the master keeps its
valid outputs at 0 during reset. ``kill_valid`` and ``vd_valid`` are 0 from
the cycle after ``rst_n`` is first sampled 0.

A reset in mid-traffic drops every quad, kill, writeback and verdict inside
the block. Owner tags, tile buffers, the kill credit count and
``CREDIT_EXCESS`` start afresh.

Kill credits around a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Here *F* is the first cycle in which ``rst_n`` is 0 and *R* the first cycle
in which it is 1 again. ``kill_credit`` is registered at every edge at which
``rst_n`` is 1, and the register is cleared at every edge at which it is 0.
The count is set to 16 and ``CREDIT_EXCESS`` is cleared by ``rst_n`` itself
at edges *F* to *R* - 1, and through the reset pipeline, two registers behind
the pin, at edges *F* + 2 to *R* + 1. The pool is full after a reset, so the
first credit that is counted is an excess credit.

.. list-table::
   :header-rows: 1

   * - Credit returned in
     - Outcome
   * - Cycle *F* - 1
     - Registered at edge *F* - 1. The pin resets the count at edge *F*, so the credit is lost and not reported
   * - Cycles *F* to *R* - 1
     - Ignored
   * - Cycle *R*
     - Registered at edge *R*. The reset pipeline resets the count and ``CREDIT_EXCESS`` at edge *R* + 1, so the credit is dropped and not reported
   * - Cycle *R* + 1 and later
     - Counted. A credit returned in cycle *R* + 1 is dropped at edge *R* + 2 and reported, and ``STATUS[8]`` is 1 from cycle *R* + 3

The register port takes its first address several cycles later (see the
Specification, Reset), so every ``STATUS`` read after the reset shows such a
drop.

Registers
---------

The AXI4-Lite slave decodes address bits 11:2. Address bits 1:0 and
``axi_awprot`` and ``axi_arprot`` are not read, because every register is a
32-bit word with no protection level. An access to an address not in the
table returns SLVERR (2), a read of it returns 0, and a write to it changes
nothing. Every other access returns OKAY (0). A write to a read-only
register changes nothing. ``axi_wstrb`` selects the bytes written.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Description
   * - 0x000
     - ``ID``
     - RO
     - 0x4650_4B02
     - Block identity and version (0x4650_4B01 in release 1.0)
   * - 0x004
     - ``CONFIG``
     - RO
     - see fields
     - [7:0] in-flight entries per slice, [11:8] slices (8), [20:16] kill credits (16)
   * - 0x008
     - ``CONTROL``
     - RW
     - 0x0000_0001
     - [0] counters run. Writing 1 to [1] clears the three counters, and writing 1 to [2] clears ``CREDIT_EXCESS``. Both read back 0
   * - 0x00C
     - ``STATUS``
     - RO
     - 0x0000_0010
     - [4:0] kill credits held by the block now, never above 16. [8] ``CREDIT_EXCESS``, set when a credit was dropped
   * - 0x010
     - ``QUAD_COUNT``
     - RO
     - 0
     - Accepted quads, modulo 2\ :sup:`32`
   * - 0x014
     - ``KILL_COUNT``
     - RO
     - 0
     - Kills sent, each counted at the edge that ends the cycle in which ``kill_valid`` shows it (one edge after the edge that sends it), modulo 2\ :sup:`32`
   * - 0x018
     - ``VERDICT_COUNT``
     - RO
     - 0
     - Verdicts sent, modulo 2\ :sup:`32`
   * - 0x01C
     - ``SCRATCH``
     - RW
     - 0
     - Free for software

Counters count while ``CONTROL[0]`` is 1. A new ``CONTROL[0]`` applies from
the ``clk`` edge after the one that performs the write. A counter read
returns the count as it stands in the cycle that ends with the ``reg_clk``
edge that accepts the read address, as a ``STATUS`` read does. It holds the
events of earlier edges and none of that edge's. A clear at an edge wins over
a count at that edge. Bits that the table does not define read 0, and a write
to them changes nothing.

``CREDIT_EXCESS`` is sticky. It is set at every ``clk`` edge that drops a
credit (see Excess credits), and it stays 1 until software clears it or the
block is reset. A write of 1 to ``CONTROL[2]`` clears it at the ``reg_clk``
edge that performs the ``CONTROL`` write, which is also a ``clk`` edge, in the
same way as ``CONTROL[1]`` clears the counters. A drop at that same edge wins
over the clear, so the flag stays 1 and no drop is lost. A ``STATUS`` read
shows the count and the flag as they stand in the cycle that ends with the
``reg_clk`` edge that accepts the read address.

``CONTROL[0]`` shares byte 0 with the two clear bits, and every write of
byte 0 writes it as well. To clear the flag while the counters run, software must
therefore write 0x5. A write of 0x4 clears the flag and stops the counters.

In release 1.0 ``CONTROL[2]`` and ``STATUS[8]`` read 0, and a write to
``CONTROL[2]`` changes nothing.

The slave takes a write address and its data in any order, in one cycle or
in different cycles. It performs the write at the ``reg_clk`` edge after the
one at which it takes the later of the address and the data, and raises
``axi_bvalid`` after that edge. It takes a new write address or data only
after the response of the previous write has been accepted. A read raises
``axi_rvalid`` after the edge that accepts its address, and the next read
address is taken after that response has been accepted. ``axi_bvalid`` and
``axi_rvalid`` hold, with their data, until the handshake.

AXI4-Lite ports:

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
   * - ``axi_awvalid``, ``axi_awready``
     - 1, 1
     - in, out
   * - ``axi_awaddr``, ``axi_awprot``
     - 12, 3
     - in
   * - ``axi_wvalid``, ``axi_wready``
     - 1, 1
     - in, out
   * - ``axi_wdata``, ``axi_wstrb``
     - 32, 4
     - in
   * - ``axi_bvalid``, ``axi_bready``
     - 1, 1
     - out, in
   * - ``axi_bresp``
     - 2
     - out
   * - ``axi_arvalid``, ``axi_arready``
     - 1, 1
     - in, out
   * - ``axi_araddr``, ``axi_arprot``
     - 12, 3
     - in
   * - ``axi_rvalid``, ``axi_rready``
     - 1, 1
     - out, in
   * - ``axi_rdata``, ``axi_rresp``
     - 32, 2
     - out

Scan
----

In ``shift`` mode ``scan_en`` and ``test_mode`` are 1 and every clock gate is
open, so ``reg_clk`` equals ``clk``. Chain *i* runs from ``scan_in[i]`` to
``scan_out[i]`` and passes through one chain of slice ``i / 2``. The scan
flip-flops of ASAP7 give the inverted data at their output, so a chain can
invert. The chain lengths and inversions are listed with the layout.
