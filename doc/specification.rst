Specification
=============

Shyok-FPK is the forward pixel kill unit of one shader core. Opaque quads
that have passed early depth arrive two per cycle. Each quad claims the owner
tags of the four pixels it covers, and an older quad that loses pixels is
killed, so the shader front end can drop it before it is shaded. When a
shaded quad later asks to write back, the block answers with the pixels the
quad still owns. The block runs at 850 MHz on ASAP7 and is one hardened top
(``fpk_top``) holding eight copies of one hardened slice (``fpk_slice``).

The owner tags were planned in two 128x64 macros per slice. That shape has
been withdrawn from the memory release, so each slice now keeps its tags in
four ``fakeregfile_64x64`` macros, 32 in all, with the same 131,072 bits.

This specification describes release 1.1. It differs from release 1.0 only
in the kill credit counter, which keeps the count at or below 16 and reports
a credit returned in excess (see Kill credit counter). Release 1.2 changes
only the slice, which gates each register-file clock pin with the enable of
its port to save power (see Register-file clock gates). Nothing seen at the
ports or registers changes.

The ports, fields, registers and the result of every collision are fixed in
the Interface document. The slice's ports and fields are fixed in the Slice
partition document. This specification says how the block meets them.

Targets
-------

These are the specification's limits. They hold at the slow corner (SS,
0.63 V, 100 C) with 5% OCV, and hold is also checked at the fast corner (FF,
0.77 V, 0 C).

.. list-table::
   :header-rows: 1

   * - Target
     - Value
   * - Core clock ``clk``
     - 850 MHz (1,176 ps)
   * - Register clock ``reg_clk``
     - 425 MHz (2,352 ps), gated from ``clk``
   * - Scan shift clock
     - 100 MHz (10 ns) on ``clk``
   * - Clock uncertainty
     - 35 ps setup, 8 ps hold
   * - Sustained throughput
     - 2 quads per cycle (1.7 Gquads/s), addresses spread evenly over the slices
   * - Quad-in to kill-out, without contention
     - at most 9 cycles
   * - Writeback request to verdict, without contention
     - at most 6 cycles
   * - SLVT cells
     - at most 28% of cells
   * - Slice utilization
     - 53% routed, outline about 1.3:1
   * - Top outline
     - about 1.6:1, long side north, channels between slices at most 12 um
   * - Routing layers
     - slice to M5, top to M7, M8 and M9 for power
   * - Static IR drop
     - at most 2% per rail over both levels, 2.0 mW assumed per macro

Units
-----

The top receives quads and writeback requests, sends each to the slice that
owns its location, and puts the slices' answers back in order. A slice owns
one eighth of the quad locations of both tile buffers and answers for them
alone. It never needs to know what the other slices are doing.

.. list-table::
   :header-rows: 1

   * - Level
     - Unit
     - Job
   * - top
     - ``fpk_quad_dist``
     - Quad-in registers, slice select, per-slice intake credits, ``qin_ready``
   * - top
     - ``fpk_kill_merge``
     - Merges the slices' claim records in acceptance order, kill credit counter limited to 16
   * - top
     - ``fpk_wb_order``
     - Sends writeback lookups to their slices, returns verdicts in request order
   * - top
     - ``fpk_regs``
     - AXI4-Lite slave and register file on ``reg_clk``
   * - top
     - ``fpk_clock_reset``
     - ``reg_clk`` gate, ``reg_phase``, reset pipeline, test controls
   * - slice
     - ``fpk_intake``
     - Intake queue, two writes and one read a cycle, bypassed when empty
   * - slice
     - ``fpk_claim``
     - Ownership claim pipeline around four ``fpk_owner_ram`` banks
   * - slice
     - ``fpk_inflight``
     - In-flight quad table with ``INFLIGHT_ENTRIES`` entries
   * - slice
     - ``fpk_wb_check``
     - Writeback checker, which also sees quads and kills still in the claim pipeline
   * - slice
     - ``fpk_kill_queue``
     - Confirmed kill items on their way to the top
   * - both
     - ``fpk_owner_ram``, ``fpk_clock_gate``
     - Wrappers around ``fakeregfile_64x64`` and the kit's integrated clock gate

A quad goes to slice ``{qy[0], qx[1:0]}``, so neighbouring quads land in
different slices. ``fpk_quad_dist`` writes the slice number of every accepted
quad into an order queue. Each slice returns one claim record per quad, in
the order it received them, and ``fpk_kill_merge`` takes the records in the
order queue's order. Because quads are accepted in age order, this puts the
kills in age order without any slice comparing ages with another.
``fpk_wb_order`` does the same for verdicts. A quad with ``tile_start`` is
sent to all eight slices in its place in the order, so that every slice moves
to the new tile at the same point. The copies for the seven other slices
carry ``home`` at 0.

Pipeline
--------

Edges are counted from the handshake. Edge 1 is the clock edge at which a
quad or a writeback request is accepted, and the table gives the register
that each later edge loads when nothing contends. An output register loaded
at edge *n* shows its valid in the cycle that ends with edge *n* + 1, so the
kill leaves 7 cycles after its quad and the verdict 4 cycles after its
request, as the Interface document states under Latency and throughput.

.. list-table::
   :header-rows: 1

   * - Edge
     - Kill path
     - Verdict path
   * - 1
     - Quad-in register
     - Writeback register
   * - 2
     - Slice input register
     - Slice input register
   * - 3
     - Claim stage A register, macro read address
     - Slice output register (verdict pixels)
   * - 4
     - Claim stage B register, macro write, pending-write register
     - Verdict register
   * - 5
     - Slice output register (confirmed kill items)
     -
   * - 6
     - The slice's item queue in the top
     -
   * - 7
     - Kill-out register
     -

The bounds are 9 and 6 cycles, so each path keeps two cycles in hand. Those
cycles are for contention only. No stage is added to absorb a timing problem.

In the cycle before edge 2 the top decodes the slice and drives the long wire
to it. The intake queue is bypassed when empty, so a quad that finds its
slice idle goes from the slice input register straight into stage A. A tile
start, home quad or copy, leaves the intake queue only when stages A and B
are both empty. They drain without stalls, so it waits at most two cycles,
and every older quad of the slice is then in the in-flight table.

Claim stage A works out the bank, the word address and the forwarding
selects, and presents the read address to the macro, which captures it at
edge 3. Stage B receives the old owner word 218 ps (typical) after edge 3,
selects the bank, applies the forward, and groups the old owners' pixels by
age into kill candidates. At edge 4 the macro writes the quad's own age into
the pixels it covers, and the pending-write register keeps a copy of that
write.

Between edges 4 and 5 the in-flight table confirms each candidate against a
live entry with that age, that location and those pixels, clears the pixels
from the victim's live mask and builds the claim record. The record leaves
the slice at edge 5 as one to four kill items, and edge 6 writes them into
the slice's item queue in the top. In the cycle before edge 7 the merge walks
the four oldest records in the order queue's order, across all eight slices,
and edge 7 loads the kill-out register.

On the verdict path the slice looks the request up in the in-flight table in
the cycle before edge 3. The answer is masked with every quad of the same
tile that is younger than the one written back, was accepted no later than
the request and has not yet reached the table (in the slice input register,
the intake queue, stages A and B and the confirm step). The lookup retires
the entry. ``fpk_wb_order`` then lines the two
lanes up in request order into the verdict register at edge 4.

Claim forwarding
~~~~~~~~~~~~~~~~

A quad to the same location can arrive in every cycle. The macro captures a
quad's read address at the same edge at which it captures the previous
quad's write, and the project's macro model returns the word from before that write.
A read is therefore stale by exactly one write, and only by the write of the
quad directly ahead of it in stage B.

Stage A compares the incoming word address with the address of the quad now
in stage B and registers the result per pixel. In stage B the pending-write
register, loaded at the edge of the read, replaces the macro's data for the
pixels it wrote. A write two quads back has already landed in the macro. The
bank select and the forward select both come from stage A registers, so only
the macro's data arrives late in stage B.

Take quads N and N+1 to location L, one cycle apart or in both lanes of one
cycle. N writes L at the edge where N+1's read address is captured, so N+1
reads L as it was before N. The stage A compare hits, and stage B replaces
the pixels that N wrote with N's age. N+1 therefore kills N for those
pixels. For the sequence L, M, L the compare of the second L quad is against
M and misses, and the macro already holds the first quad's write.

Ownership and stale tags
~~~~~~~~~~~~~~~~~~~~~~~~

Each slice claims its quads in acceptance order, which is age order, so the
incoming quad always takes every pixel it covers. The old owner tags are only
kill candidates, and stage B compares the old tags with each other (never
with the incoming age) to group the pixels of one victim into one kill.

A tag can be stale. Its quad may have been written back long ago, and its
age may since have come round again, because ages wrap at 2,048. The
in-flight table rejects such a tag, since no live entry at that location has
that age with that pixel live. The front end keeps fewer than 1,024 ages
outstanding, and live entries are the only ones compared by age.

A tile start must not leave the previous tile's tags behind. Each slice keeps
a valid bit for each word and tile buffer, 256 in all, and a tile start
clears the 128 bits of its buffer in one cycle. A word whose valid bit is 0
gives no candidates, and the first write to it in the new tile writes all
four pixels, marking those the quad does not cover as having no owner.

The full first write matters when quads of the buffer's earlier tile are
still outstanding, which the front end is allowed. Take quad A (location L,
all four pixels) still in flight when a tile starts in its buffer, then B
covering pixel 0 of L and C covering pixel 1. With a masked write, B would
set the word valid over pixels 1 to 3 that still name A, and C would kill A
for pixel 1 although it belongs to another tile. The full write leaves pixel
1 with no owner, so C kills nothing.

Writeback checker
~~~~~~~~~~~~~~~~~

A verdict reflects every quad accepted before its writeback request or in the
same cycle. A writeback can arrive before its own quad has been claimed,
because the slice's table was full or kill credits ran out. The checker then
answers with the quad's coverage less the pixels of younger quads ahead of
the claim, and marks the waiting quad. When that quad is claimed it kills as
usual but allocates no in-flight entry, because nothing would ever free it.

Tile starts
^^^^^^^^^^^

The checker must not mask a quad with a younger quad of a later tile in the
same buffer. Take A (location L, pixel 0) of tile 0, claimed and in flight,
a short tile 1 in the other buffer, and tile 2 starting in A's buffer with a
quad B at L covering pixel 0 that still waits in the intake queue when A's
writeback arrives. B matches A's location, but it claims nothing from A,
because the tile start removed A's tags, so A's verdict keeps pixel 0.

Each slice therefore stamps every quad it receives, tile-start copies too,
with the number of tile starts of its buffer received so far, counted
modulo 32 in the slice input register (lane 0 before lane 1). The pipe ahead
of the table holds at most 16 quads, so two stamps are equal exactly when
no tile start of the buffer lies between the two quads. The intake queue
pops a tile start only when claim stages A and B are empty, and at that pop
the slice records the tile start's stamp as its buffer's claimed stamp and
marks every in-flight entry of the buffer as old. The checker then masks

* a table hit that is not old with the quads ahead of the table whose stamp
  equals the claimed stamp of its buffer, and a table hit that is old with
  none,
* a waiting quad with the younger quads ahead of the table that carry its
  own stamp.

The wait for empty stages costs at most two cycles per tile start in each
slice, and nothing when the slice is idle.

Consistency
^^^^^^^^^^^

A writeback that retires an entry wins over a kill confirmed for the same
entry in the same cycle. The kill is then dropped, which the Interface
document allows under Ownership. A kill that does leave never names a pixel
that the victim's verdict returned, so the front end can drop a kill for a
quad whose verdict it already has.

Throughput
----------

The front end offers up to 2 quads per cycle. With addresses spread evenly,
each slice sees a quarter of a quad per cycle, and its claim pipeline takes
one per cycle, so the slices have a factor of four in hand. Both lanes go to
the same slice in one cycle out of eight on average. The intake queue absorbs
this, and the slice claims lane 1 one cycle after lane 0.

The merge is the narrow point. A slice presents up to two kill items per
cycle, which is two claim records when neither holds more than one kill. The
merge retires up to four records per cycle with at most two kills. Empty
records cost no kill slot. The following cases show why each limit is set
where it is.

* With one record per slice per cycle, the two oldest records sit in one
  slice in one adjacent pair out of eight, and the merge retires only one
  quad then. The rate falls to 1.875 quads per cycle.
* Kill counts repeating 3, 0, 0, 0 average 0.75 kills per quad. Retiring two
  records per cycle gives four quads in three cycles. Retiring four records
  with two kills keeps the rate at 2 quads per cycle.
* Two kills per cycle is the kill-out port's width, so a workload that
  averages more than two kills per cycle is limited by the port itself.

Verdicts need no such rule. Each slice's in-flight table has two lookup
ports and answers a lookup in one cycle whatever else it is doing, so the two
verdicts of a request cycle come back together and in order.

Back-pressure
~~~~~~~~~~~~~

Three things can stop the flow: a full in-flight table, missing kill credits
and a stalled verdict port. Each backs up to ``qin_ready`` or ``wb_ready``
without losing a transfer. Writebacks never wait for quads, so a writeback
that frees an entry always gets through.

.. list-table::
   :header-rows: 1

   * - Queue
     - Size
     - Reason
   * - Intake queue per slice (``INTAKE_DEPTH``)
     - 12
     - ``qin_ready`` is registered, so two quad pairs can arrive before it falls, all to one slice, and the return of the slice's quad credit takes a few cycles more. At 8, random bursts stopped ``qin_ready`` in about 0.1% of cycles.
   * - Kill items per slice in the top (``KILL_ITEM_DEPTH``)
     - 8
     - An item credit takes about four cycles to return to the slice, at up to two items per cycle
   * - Kill credits (``KILL_CREDITS``)
     - 16
     - The front end's kill buffer, shared by both lanes, so ``fpk_kill_merge`` keeps one counter. At two kills per cycle, 16 credits cover a return loop of 8 cycles.
   * - Verdicts held in the top
     - at least 8
     - ``wb_ready`` is registered and a verdict takes four cycles, so four request cycles of two verdicts each can be past ``wb_ready`` when ``vd_ready`` falls

The block takes about three cycles of the kill credit loop (its output and
input registers and the counter). A front end that returns a credit within
five cycles of taking the kill never holds the kill port below two kills per
cycle.

Kill credit counter
~~~~~~~~~~~~~~~~~~~

``fpk_kill_merge`` keeps the count of kill credits in a 5-bit register. The
two ``kill_credit`` bits are registered at the port, and the count adds them
one edge later. The sum of the count and the registered credits is first
limited to 16, and the kills that the same edge loads into the kill-out
register are then taken off. The kills are subtracted last because they reach
the front end only after the edge, so the front end cannot have returned
their credits yet. A sum above 16 raises ``credit_drop`` for that cycle, and
``fpk_regs`` sets the ``CREDIT_EXCESS`` flip-flop, which runs on ``clk``, at
the same edge. The kill budget of a cycle still comes from the count
register alone, so the merge walk and the kill path are those of release
1.0.

The flag's clear is the ``CONTROL`` write seen from ``clk``, taken only in
the cycle that ends with the ``reg_clk`` edge of that write, as for the
counters' clear. A drop at that edge wins over the clear. The count and the
flag are reset by the pin and by the reset pipeline (see Reset), and the
Interface document gives the cycles after reset in which a credit is
dropped without a report.

Release 1.0 adds the credits and takes off the kills in one sum, without a
limit, so its count can read 17 or 18.

Memories
--------

Each slice holds 256 owner words of 64 bits, 128 quad locations for each of
the two tile buffers. A word holds the four pixels of one quad, and the
macro's bit mask lets a claim write only the pixels it covers.

.. list-table::
   :header-rows: 1

   * - Bits of pixel *p* (0 to 3)
     - Field
   * - 16\ *p* + 10 to 16\ *p*
     - Age of the pixel's owner
   * - 16\ *p* + 11
     - The pixel has an owner in this tile
   * - 16\ *p* + 15 to 16\ *p* + 12
     - Unused, written as 0

The 7-bit location index within the slice is ``{qy[4:1], qx[4:2]}``. The
bank is ``{buffer, index[6]}`` and the word address in the bank is
``index[5:0]``, so each macro holds 64 words.

.. list-table::
   :header-rows: 1

   * - ``fakeregfile_64x64``
     - Value
   * - Organization
     - 64 words of 64 bits, one read port and one write port with a bit mask
   * - Size
     - 8.36 x 28 um
   * - Signal pins
     - all on the west edge, on M4 (142 inputs besides ``rclk`` and ``wclk``, 64 outputs)
   * - Supply pins
     - M4
   * - Read access (``rclk`` to ``rdata_out``)
     - 218 ps, typical view only
   * - Setup and hold of the inputs
     - 50 ps each, typical view only
   * - Read during write to one word at one edge
     - Returns the old word
   * - Power
     - 2.0 mW assumed

In releases 1.0 and 1.1 both macro clocks are ``clk``. Release 1.2 gates
each of them (see Register-file clock gates). The kit's Verilog model of
this macro has the wrong ports, so the project has its own model with the
LEF's pins and the read-during-write result above. The model changes
``rdata_out`` only at an ``rclk`` edge with ``ren_in`` at 1.

The project's technology set-up makes a run-time copy of the kit's macro list
without ``fakeregfile_128x64``. Synthesis and the layout read only that copy,
so RTL that names the withdrawn shape fails synthesis, and no netlist or DEF
can contain it.

Register-file clock gates
~~~~~~~~~~~~~~~~~~~~~~~~~

The macro is charged its clock-pin energy at every edge of ``rclk`` and
``wclk``, whatever its enables say, while with addresses spread evenly a
slice reads and writes only about a quarter of a word per cycle across its
four macros. In release 1.2 each of a slice's eight macro clock pins
therefore has a clock gate of its own, an ``fpk_clock_gate`` in
``fpk_owner_ram``:

.. list-table::
   :header-rows: 1

   * - Gate
     - Drives
     - Enable, the signal on the macro's enable pin
   * - ``u_claim.g_bank[b].u_ram.u_read_gate``
     - ``rclk`` of bank *b*
     - ``read_enable`` (``ren_in``): ``head_valid`` and ``head_home``, with the head's bank equal to *b*
   * - ``u_claim.g_bank[b].u_ram.u_write_gate``
     - ``wclk`` of bank *b*
     - ``write_enable`` (``wen_in``): ``stage_a_valid``, with stage A's bank select equal to *b*

The enable pins stay connected as before, so the macro takes exactly the
reads and writes of release 1.1 at the same edges. A gate's latch holds the
enable while ``clk`` is high, as for every other gate, and its enable is
timed against the gate's clock pin, which is earlier than the macro's. No
flip-flop and no pipeline stage is added, so both latencies and the scan
chains stay as they are. Both gates take ``test_mode`` on their test enable,
so in shift and in test mode every macro is clocked at every edge.

With ``rclk`` gated, a bank's ``rdata_out`` holds the word of the last read
of that bank until the bank is read again. Stage B uses read data only in
the cycle after a read of the bank that it selects. ``stage_a_valid`` is set
only by a home quad leaving the intake, which enables the read of its bank
at that edge, and ``stage_a_bank`` is registered from the same head at the
same edge. Take quad N reading bank 2 at edge *e* and quad N+1 reading bank
0 at edge *e* + 1. Between *e* and *e* + 1 stage B selects bank 2, which
holds N's word. After *e* + 1 bank 2 still holds N's word, but stage B
selects bank 0, whose data N+1's read has just loaded. If no quad leaves the
intake at *e* + 1, ``stage_a_valid`` is 0 and stage B reads nothing. A head
that waits (a full table, say) still enables its bank's read in each cycle,
so the held data is never older than the last head of that bank. The write
at the edge of a read goes on as before, and the forward of claim stage B
covers it.

Assertions in ``fpk_owner_ram`` check the gates in every simulation of the
RTL, and synthesis ignores them. Outside shift and test mode the gated
clock of each port pulses only at an edge whose enable is set, and at every
edge whose enable is set the macro's clock pulses, so every read and write
of the ungated design reaches the macro. The assertions count the edges of
each gated clock and compare the count at each ``clk`` edge. A gate held
open changes no output, which is why only these assertions (and the power
figure) see it.

Claim stage timing
~~~~~~~~~~~~~~~~~~

Stage B starts at the macro's ``rclk`` and is the tightest path of the slice.
The macro has only a typical view, so the constraints derate it by the kit's
slow-to-typical ratio for standard cells, which is well above the 10% that a
typical-only view needs at least. The technology set-up measures the ratio
from the kit's Liberty as the median over the standard-cell arcs, 1.436 from
typical to slow and 0.739 from typical to fast. A derate given to one cell
replaces the global on-chip variation for that cell's arcs rather than
multiplying it, so the macro's derates carry the 5% as well: 1.436 x 1.05
= 1.51 late and 0.739 x 0.95 = 0.70 early.

.. list-table::
   :header-rows: 1

   * - Item
     - ps
   * - Clock period
     - 1,176
   * - Setup uncertainty
     - −35
   * - OCV, 5% of the remaining path
     - −54
   * - Macro read access, 218 ps typical derated by 1.51
     - −329
   * - Setup at the end of the path (the macro's, which covers a flip-flop's)
     - −50
   * - Left for the bank mux, forward, victim grouping and wires
     - about 708

The plan allows about 700 ps for that logic, which leaves a little for hold
buffers that end up on the path. The write word and mask depend only on the
incoming quad and the word's valid bit, never on the read, so the RTL builds
them from stage A registers. This keeps the
write inputs' hold buffers (about five per input, for the macro's 50 ps hold
at every corner) off the read path. The two macro stacks stand on either side
of the claim logic to keep the 256 read-data wires short.

These figures rest on the typical-only macro view and are estimates.

.. list-table::
   :header-rows: 1

   * - Stage B figure (slow corner, routed slice)
     - Value
   * - Worst setup slack from a macro ``rclk``
     - not measured separately; the slice's worst path at the slow corner runs from the stage B candidate registers through the table's confirm to the kill queue, +27.9 ps (``slice-route-6``)
   * - Logic and wire delay on that path
     - not measured

In-flight table size
~~~~~~~~~~~~~~~~~~~~

``INFLIGHT_ENTRIES`` sets how many claimed quads a slice can hold until their
writebacks. The accepted range is 96 to 128, and the slice has 96. The front
end keeps fewer than 1,024 quads outstanding, which is fewer than 128 per
slice on average, so 128 entries fill only when the spread is uneven.
With 96 entries a slice fills once more than 768 quads are outstanding in
all, which at 2 quads per cycle is a shading latency above 384 cycles, and
``qin_ready`` then stalls.

An entry holds the age (11 bits), the location (8 bits), the live pixels (4),
a valid bit and an old bit (see Tile starts), 25 flip-flops. Three ports compare all entries (two
writeback lookups and the kill confirm). At 128 entries the table held 3,211
of the slice's 4,363 flip-flops in the first synthesis (``slice-synth-1``),
so it decides the slice's area. The rule was to keep 128 if that synthesis
left the slice within the area estimate, and otherwise to reduce the size in
steps of 16, not below 96. ``slice-synth-1`` gave 34,262 cells per slice,
against about 22,000 instances estimated for the partition and the 19,200
cells (3,000 um2) that the first floorplan was sized for. The table was
therefore cut to 96 entries, which comes nearest the estimate that the
accepted range allows. At 96 entries the synthesis that the core is sized
from gave 27,653 cells, 3,562 of them flip-flops, and the synthesis of the
slice's sign-off run ``slice-signoff-4`` gave 27,649. That run passed at
51.2% routed utilization. The tile stamps and old bits took the slice to
28,904 cells and 53.1% (``slice-signoff-6``). The size is reported in ``CONFIG[7:0]``.

.. list-table::
   :header-rows: 1

   * - First synthesis of ``fpk_slice``
     - Value
   * - Cells, ``INFLIGHT_ENTRIES`` = 128
     - 34,262, macros aside (``slice-synth-1``)
   * - Standard-cell area, ``INFLIGHT_ENTRIES`` = 128
     - 4,465 um2 (``slice-synth-1``)
   * - Share of ``fpk_inflight`` in that area
     - not measured
   * - ``INFLIGHT_ENTRIES`` chosen
     - 96

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Frequency
     - Use
   * - ``clk``
     - port, west edge
     - 850 MHz in ``func``, 100 MHz in ``shift``
     - everything except the register port
   * - ``reg_clk``
     - integrated clock gate on ``clk`` in ``fpk_clock_reset``
     - 425 MHz
     - AXI4-Lite slave and register file

``reg_clk`` is made by gating ``clk``, not by dividing it. A phase register
toggles on every ``clk`` edge and enables the gate, which therefore passes
one ``clk`` pulse in two. The pulse keeps ``clk``'s high time, so ``reg_clk``
is high for 588 ps and low for 1,764 ps. The constraints create it on the
gate's output pin with ``-edges {1 2 5}`` (the first rise, first fall and
third rise of ``clk``). A ``-divide_by 2`` clock would claim a 1,176 ps high
time and would time pulse width wrongly.

The output ``reg_phase`` leaves a register of its own. ``reg_phase`` toggles
with the phase register and is set with it during reset, so it matches it
from the first reset on. It is 1 in the ``clk`` cycle that ends with a rising
edge of ``reg_clk``, which lets a master outside the block find the register
clock's edges.

::

   time (ps)  0       1176    2352    3528    4704
   clk        ----____----____----____----____----
   reg_phase  ________--------________--------____
   reg_clk    ----____________----____________----

Both clocks come from one source and one tree, so they form one domain and
the block has no asynchronous crossing. A path from a ``clk`` register to a
``reg_clk`` register, or back, has one core cycle. The gate's enable is timed
by the clock gating check at the gate.

Every clock gate takes ``test_mode`` on its test enable, so in test every
gate is open and ``reg_clk`` equals ``clk``, in shift and capture alike.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - ``clk``
     - ``scan_en``
     - ``test_mode``
     - ``reg_clk``
   * - ``func``
     - 1,176 ps
     - 0, case analysis
     - 0, case analysis
     - 2,352 ps
   * - ``shift``
     - 10 ns
     - timed input
     - 1, case analysis
     - equals ``clk``

``clk``, ``scan_en`` and ``test_mode`` reach their loads through buffers only
and never pass a flip-flop. A scanned copy of ``scan_en`` would load chain
data on the first shift edge and could leave shift on the next one. In
``shift`` the constraints leave ``scan_en`` free, so its buffer tree is timed
at 10 ns and the shift paths get hold repair.

Reset
-----

There is one reset, ``rst_n``, for both clocks. It is synchronous to
``clk``, active low and held for at least two core cycles. Neither clock's
logic can be reset alone. A reset of the block always resets the register
file too, so ``CONTROL``, ``SCRATCH``, the counters and ``CREDIT_EXCESS``
return to their reset values with the pixel pipeline. Flip-flops have no asynchronous reset,
because no scan flip-flop of the kit has one.

``rst_n`` is registered at the west edge. That register feeds a second one
for each top unit and each slice, and each slice registers its copy again at
its port before its logic sees it. A few loads take the pin as well, because
the ports must react at once:

* the gating of ``qin_ready`` and ``wb_ready``, which is combinational, and their ready registers,
* the ``kill_valid`` and ``vd_valid`` output registers,
* the AXI4-Lite channel registers, which hold the slave's ready and valid outputs,
* the kill credit count, the register of ``kill_credit`` and ``CREDIT_EXCESS``, so that credits returned during reset are dropped without a report.

The phase register is set to 1 for as long as the west register holds the
reset. The gate is then open in every cycle of a reset and ``reg_clk``
follows ``clk``, so every ``reg_clk`` register sees the reset, and the phase
after reset is known. Before the phase register is set, ``reg_clk`` still
rises on every second edge, so a reset of two cycles gives the AXI4-Lite
channel registers one ``reg_clk`` edge at which the pin itself is 0.

In the table, edge *a* is the first edge at which ``rst_n`` is sampled 0 and
edge *r* the first at which it is sampled 1 again. Cycle *n* ends with edge
*n*, as in the Interface document.

.. list-table::
   :header-rows: 1

   * - Output
     - During reset
     - After reset
   * - ``qin_ready``, ``wb_ready``
     - 0 in every cycle in which ``rst_n`` is 0
     - 0 up to cycle *r* + 2, 1 from cycle *r* + 3
   * - ``kill_valid``, ``vd_valid``
     - 0 from cycle *a* + 1
     - 0 until traffic returns
   * - Kill credits held (``STATUS[4:0]``) and ``CREDIT_EXCESS``
     - 16 and 0, and credits returned during reset are ignored
     - as the Interface document states under Reset
   * - ``reg_phase``
     - 1 from cycle *a* + 2
     - 1 up to cycle *r* + 1, then 0 in *r* + 2, 1 in *r* + 3 and so on
   * - ``reg_clk``
     - rises at every edge from *a* + 2
     - rises at every edge up to *r* + 1, then at *r* + 3, *r* + 5 and so on
   * - ``axi_awready``, ``axi_wready``, ``axi_arready``, ``axi_bvalid``, ``axi_rvalid``
     - 0 after the first ``reg_clk`` edge at which ``rst_n`` is 0 (edge *a* or *a* + 1)
     - the slave leaves reset at edge *r* + 3 and can accept its first address at edge *r* + 5

The top's units are last reset at edge *r* + 1 and the slices at edge *r* +
2, which is the deepest register. ``qin_ready`` and ``wb_ready`` therefore
rise in cycle *r* + 3, and a quad accepted at edge *r* + 3 reaches its slice
a cycle after the slice has left reset.

The top's units are first reset at edge *a* + 2 and the slices at *a* + 3.
Even the shortest reset of two cycles therefore holds both levels in reset
together at one edge, and this overlap is what keeps slice-to-top traffic
from outliving a reset. The quad credits and kill items that a slice sends
leave slice registers and are taken by top registers whose valid bits the
top's reset clears, and verdict pixels are read only under valid bits that
``fpk_wb_order`` keeps itself. A credit or record that a slice sends at
edge *a* + 2, its last edge before reset, is caught at *a* + 3 by a top
register in reset. From *a* + 3 on, the slice's registers hold their reset
values until the top has left reset. Without the overlap, a slice could
return a credit for a quad of the old traffic after ``fpk_quad_dist`` had
restored its count, and the count would hold one credit too many. Any
change to the reset pipeline must keep the slices' first reset edge no later
than the top's last one.

A reset in mid-traffic drops every quad, kill, writeback and verdict inside
the block. Owner tags, tile buffers and the credit count start afresh. The
front end's kill buffer is reset with the block, so it returns no credit for
a kill that it received before the reset.

Port budgets
------------

Every top port has a register on the block's side, with three exceptions.
The ready inputs of the ports on which the block sends (``vd_ready``,
``axi_bready``, ``axi_rready``) drive the load enables of their output
registers, because a registered ready would lose or repeat a transfer. The
gating of ``qin_ready`` and ``wb_ready`` by ``rst_n`` is combinational. And
``clk``, ``scan_en`` and ``test_mode`` are buffered only.

Budgets count from the mean clock arrival at the port registers. The first
five rows are the specification's, and the others are ours.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input and output delay (max)
     - Min
   * - ``qin_*``
     - ``clk``
     - 530 ps
     - 0
   * - ``kill_*``
     - ``clk``
     - 590 ps
     - 0
   * - ``wb_*``
     - ``clk``
     - 470 ps
     - 0
   * - ``vd_*``
     - ``clk``
     - 470 ps
     - 0
   * - ``axi_*``
     - ``reg_clk``
     - 1,180 ps
     - 0
   * - ``rst_n``
     - ``clk``
     - 330 ps (28% of the period)
     - 0
   * - ``reg_phase``
     - ``clk``
     - 706 ps (60% of the period)
     - 0
   * - ``scan_in``
     - ``clk`` in ``func``
     - 470 ps (40% of the period)
     - 0
   * - ``scan_out``
     - ``clk`` in ``func``
     - 706 ps (60% of the period)
     - 0
   * - ``scan_in``, ``scan_out``, ``scan_en``
     - ``clk`` in ``shift``
     - 5 ns (50% of the period)
     - 0

Inputs are driven by ``BUFx2_ASAP7_75t_R`` and outputs load 4 fF.

The ready inputs leave 671 ps (``vd_ready``) and 1,137 ps (``axi_bready``,
``axi_rready``) to reach their load enables. ``rst_n`` gets a short budget
because the path from the pin through the gating to ``qin_ready`` must fit in
one cycle with ``qin_ready``'s own 530 ps. That leaves 1,176 − 35 − 330 − 530
= 281 ps for the path from the west edge to the north edge. The longest such
route, from the middle of the west edge to the north-east corner, is about
510 um, and a repeated wire on M6 or M7 takes about 0.4 ps per um, estimated
from the kit's wire resistance and capacitance with a repeater every 110 um.
That is about 205 ps.

Each ``scan_in`` port drives the first flip-flop of a slice chain directly,
up to 460 um from the west edge, because the chains enter the slices before
they pass the top's own flip-flops. At 706 ps the chains into the two east
columns of slices missed setup by up to 41 ps (``top-route-9``), so
``scan_in`` keeps 470 ps, the least budget of the functional ports.

Slice ports
~~~~~~~~~~~

Every slice port has a register on both sides. The slice's register stands
next to its pin, and the top's stands in the north strip. The side
outside the slice 60% of the period in both directions.

.. list-table::
   :header-rows: 1

   * - Slice ports
     - Clock
     - Input and output delay (max)
     - Min
   * - ``quad_*``, ``wb_*``, ``kill_return``, ``rst_n``, ``quad_credit``, ``vd_pixels*``, ``kill_valid``, ``kill_item*``
     - ``clk``
     - 706 ps
     - 0
   * - ``scan_in``, ``scan_out``, ``scan_en``
     - ``clk`` in ``shift``
     - 6 ns
     - 0

The outside share holds the top register's clock-to-output, the top's logic
on the path and the long wire. That logic is the slice decode of the quad
valids on the way in, and the choice of slice for each verdict lane on the
way out. For a back-row slice the wire crosses the front row, which is 120 um
of M7 between repeaters, and it can be up to about 400 um long in all, about
160 ps at 0.4 ps per um. The inside share holds
only a port buffer and a short wire to the register. An even split would
give the top 588 ps for all of its part, while the slice would use little of
its half. With 60% outside, the top has 706 ps and the slice has 470 ps,
less uncertainty in each case. The two shares add up to one period, so a
crossing that meets both budgets also meets flat timing as long as the clock
reaches the registers on both sides together. Sign-off checks the clock skew
at port registers, and flat timing of the top with the slices' parasitics
checks the real crossings.

Floorplan
---------

The slice and the top are sized for their routed area. The sizes are derived
from synthesis, and each routed figure names the run that measured it.

Slice
~~~~~

.. image:: images/fpk_slice.png
   :width: 320
   :alt: Floorplan of fpk_slice: the four register files in two stacks on the south edge, the standard-cell rows, the M5 straps and the north pins

The slice, 92.88 x 120.15 um, has its four ``fakeregfile_64x64`` macros in
two stacks against the south edge, with the standard-cell rows between and
above them. The M5 supply straps run north to south over cells and macros,
and all 149 signal pins sit on the north edge (``make pictures``, from the
final DEF of ``slice-route-7``).

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um2)
     - Basis
   * - Standard cells at synthesis
     - 3,604
     - 27,653 cells at 96 in-flight entries, 3,562 of them flip-flops
   * - Scan flip-flops in place of plain ones
     - 312
     - 3,562 at 0.0875 um2 each
   * - Growth to routing, 15%
     - 587
     - placement repair, clock tree, scan
   * - Hold buffers at the macros
     - 170
     - 568 macro inputs, about five ``HB1xp67`` each
   * - Tap cells and end caps
     - 60
     - estimate
   * - Macros
     - 936
     - 4 x 8.36 x 28 um
   * - Total
     - 5,669
     -
   * - Core at 53%
     - 10,696
     - 90.72 x 117.99 um, 1.30:1

Utilization counts standard cells, taps and macros over the core. The first
row comes from the synthesis at 96 entries that the core is sized from. The
tile stamps (see Tile starts) later added 1,255 cells and 186 flip-flops
(28,908 and 3,748 at synthesis), which the same core holds at 53.1% routed. The
core is 90.72 x 117.99 um (1,680 sites of 0.054 um by 437 rows of 0.27 um),
and the outline is 1.08 um larger on each side (92.88 x 120.15 um).

The four macros stand in two stacks of two against the south edge, 56 um tall
plus halos. The west stack stands flush with the west edge of the core and
is mirrored so that its pins face east, and the east stack stands flush with
the east edge facing west. Both face the claim logic, which fills the band of
about 74 um between the two pin edges. Standing flush leaves no short rows
outside the stacks, because a row shorter than about 14 um beside a macro
gets no taps. The halos leave the pin sides 2 um for pin access and the hold
buffers.

The in-flight table and the writeback checker fill the band to the north of
the macros, about 60 um high, where the claim logic below and the pins above
are both close. The intake queue, the kill queue and all 149 slice pins are
on the north edge. The pins are on M5, spread evenly a little over 0.5 um
apart, with the quad intake and kill items over the west half and the
writeback lookup over the east half. Clock,
reset and scan pins are at the north-west corner.

.. list-table::
   :header-rows: 1

   * - Slice figure (routed)
     - Value
   * - Utilization
     - 53.1% (``slice-signoff-6``), 51.2% before the tile stamps (``slice-signoff-4``)
   * - Standard-cell area
     - 4,745 um2 with taps, the 5,681 um2 of cells, taps and macros less the macros (``slice-signoff-6``)
   * - Hold buffers at the macros
     - not counted

Top
~~~

The top places the eight slices in two rows of four, all in R0. A strip of
top logic about 18 um high runs along the north edge and holds quad
distribution, the kill merge, writeback and verdict ordering and the port
registers. A column 15 um wide on the west edge holds the register file, the
clock gate, the reset pipeline and scan control.

.. list-table::
   :header-rows: 1

   * - Width
     - um
   * - Core margins, west and east
     - 2 x 1.08
   * - West column
     - 15
   * - Four slice outlines
     - 4 x 92.88
   * - Three channels between slice columns
     - 3 x 12
   * - Core's east edge snapped to the next site
     - 0.03
   * - Total
     - 424.71

.. list-table::
   :header-rows: 1

   * - Height
     - um
   * - Core margin, south
     - 1.08
   * - Two slice outlines
     - 2 x 120.15
   * - Channel between the rows, 25 rows
     - 6.75
   * - North strip, 62 rows, with the core margin
     - 17.82
   * - Total
     - 265.95

The outline is 424.71 x 265.95 um, 1.60:1. The top's layout settings derive
it from the slice's abstract, with the slice columns on the M5 pitch so that
the slices' pins fall on the top's tracks. The channel between the rows is
6.75 um, which is enough for the back row's pins to climb to M6 and M7 and
for their first repeaters. The channels between slice columns hold
no cells. Their rows would be shorter than 14 um beside a macro and would get
no taps. They carry routes and power only, and they take the full 12 um to
bring the outline to 1.6:1.

The back-row slices' pins face the channel between the rows. Their wires
climb to M6 and M7 there and cross the front row to the strip. Repeaters can
stand only in that channel, in the strip and in the west column, so the
longest unbuffered run is the front-row crossing on M7, about 120 um. About
560 signal wires cross the front row, which uses about one M7 track in ten
over the four front slices.

All four wide interfaces are on the north edge in the pin order file's
order, 233 pins on 424.71 um. The register port, the clock, the reset and
scan are on the west edge, 149 pins on 265.95 um.

.. list-table::
   :header-rows: 1

   * - Top figure (routed)
     - Value
   * - Outline
     - 424.71 x 265.95 um, 1.60:1 (``top-route-15``, unchanged since ``top-route-8``)
   * - Widest channel
     - 12.000 um between slice columns, 6.75 um between the rows (``top-route-15``)
   * - Utilization of the core, slices included
     - 83% (``top-route-15``); the strip and column alone were not measured

Size against the estimate
-------------------------

The plan estimated about 188,000 placed instances for the block, about
22,000 in each slice and 12,000 of the top's own. With the in-flight table at
96 entries, the least size that the specification accepts, an early
placement of the slice gave about 30,500 and of the top about 14,600,
about 259,000 in all. The layouts of the release give these counts
(sign-off's figures of ``slice-signoff-8`` and ``top-signoff-8``; tap and
filler cells and the macros are not counted):

.. list-table::
   :header-rows: 1

   * - Level
     - Estimate
     - Synthesized cells
     - Cells in the final layout
   * - ``fpk_slice``, each of eight
     - 22,000
     - 28,844
     - 34,119
   * - ``fpk_top``, its own cells
     - 12,000
     - 11,679
     - 19,759
   * - Whole block
     - 188,000
     - 242,431 (sign-off's ``all_levels_cells``)
     - 292,711

Release 1.1's ECO adds 43 cells to the top, which then holds 19,802 of its
own in the final layout (292,754 in all), and the patched top synthesizes to
12,157 cells, because it keeps release 1.0's next credit count and read data
as nets of their own (``top-eco-signoff-1``).

The slice accounts for nearly all of the difference, because it is counted
eight times. Its estimate rested on about 19,200 cells at synthesis, 4,200
flip-flops and 15,000 others. The in-flight table is what the estimate
missed. Three ports compare every entry in every cycle (two writeback
lookups and the kill confirm), and at 128 entries the table held 3,211 of
the slice's 4,363 flip-flops and most of its AO32 and AO221 cells
(``slice-synth-1``). At 96 entries synthesis gave 27,653 cells (see
In-flight table size), and the tile stamps added 1,255 more. Scan adds no
cell, because each flip-flop is swapped for its scan twin.

The layout then adds port buffers, the clock tree, timing repair and hold
buffers, most of the latter on the scan links, which run straight from one
flip-flop's output to the next one's scan input. That is 5,275 cells in each
slice and 8,080 in the top, whose repeaters drive the long wires across the
front row of slices. The top's own logic came out of synthesis close to its
estimate.

The design was neither trimmed to meet the estimate nor filled out to reach
it. The in-flight table is the one size that the specification leaves open,
and it already stands at the least accepted size.

Layers
------

.. list-table::
   :header-rows: 1

   * - Level
     - Signals
     - Power
     - Pins
   * - Slice
     - M1 to M5
     - M1 and M2 rails, M5 straps (also over the macros, whose supply pins are on M4)
     - signals on M5 at the north edge, supplies on M5
   * - Top
     - M1 to M7
     - M8 and M9 mesh, M5 and M6 straps over the top's own cells
     - north edge on M7, west edge on M6

Power grid
----------

The top's M8 and M9 mesh carries the supply over the whole block. It reaches
each slice's M5 supply pins through via stacks where its M8 straps cross
them, and its own cells through M5 and M6 straps. The top is fed at bump
sites on its M9 straps, not over every strap.

The bumps stand in two square arrays with a pitch of 40 um, one for each
rail, each centred on the die: 11 x 7 VDD bumps and 10 x 6 VSS bumps, the
VSS array offset from the VDD array by half a pitch both ways, so that
neighbouring bumps are about 28 um apart. Each bump has a 16 um pad, which
lands on the M9 straps of its own rail beneath it. For the sign-off's drop
analysis each bump is a row of feed points 4 um apart along every strap of
its rail under the pad. ``flow/fpk_top/bumps.py`` writes these points from
the final DEF.

The M8 and M9 straps are 1.6 um wide, in VDD and VSS pairs. The M9 pairs
repeat every 5.4 um. The M8 pairs repeat every 5.768 um, 22 pitches to the
126.9 um between the two rows of slices, so that both rows see the same
pattern, and each slice's north edge, where its signal pins are, lies
midway between two pairs. Each of a slice's M5 supply pins then gets a via
stack from M8 about every 5.8 um, 21 per pin and rail, and the VSS strap
lies over the south end of every pin. The top's own rows take M6 pairs
every 11.5 um, in every other gap between the M8 pairs, because the grid
generator leaves out a stack from M5 to M8 where its M8 strap covers an M6
strap of the other net.

The drop grows with the length of a slice's 0.12 um M5 pin that the current
must run along to reach a load, at about 4 ohm per um, and with the
distance of a slice from the nearest bumps. With pairs every 10.8 um, bump
arrays at 50 um that began at the die's south-west corner, and one VDD
strap 3.8 um from the pins' south ends, the top's drop was 2.15% (VDD)
and 1.91% (VSS) in ``top-signoff-1``. The denser M8 pairs brought it to
0.81% and 1.01% with 50 um arrays centred on the die, and 40 um arrays to
0.60% and 0.81%, all with the same slice. Each stack from M5 to M8 now has
at most 7 rows of cuts, because a taller stack's M6 pad breaks M6's
maximum width of 0.64 um, and the drop with the new slice is 0.85% and
1.00% (``top-signoff-6``).

The static drop is limited to 2% of the nominal 0.7 V (14 mV) per rail, and
the two levels share it out as 0.5% (3.5 mV) inside a slice and 1.5%
(10.5 mV) in the top. A cell in a slice sees the drop in the top's grid from
the bump to the slice's pins plus the drop in the slice's grid from its pins
to the cell. Each level is analysed alone, the slice with ideal supplies at
its pins and the top with each slice as a load drawing its own sign-off
run's power, so the two results add and their limits must add up to 2%. The
top gets the larger share because its grid carries the current of all eight
slices from the bump sites, while a slice's current runs at most half an M8
pitch along M5.

Each macro is assumed to draw 2.0 mW, which is 2.9 mA at 0.7 V. A slice's
four macros draw 11 mA, all in the south band, and the 32 macros draw 64 mW
in all. The slice's M5 straps cross the macros' M4 supply stripes, and
together with the top's M8 pitch above them they must carry that current
within the slice's 3.5 mV.

.. list-table::
   :header-rows: 1

   * - Power figure (workload activity)
     - Value
   * - Slice power, macros included
     - 31.8 mW (``slice-signoff-6``), estimate
   * - Worst static drop in a slice
     - 2.21 mV, 0.32% VDD, and 2.17 mV VSS (``slice-signoff-6``), estimate
   * - Block power
     - 259.8 mW, each slice at 31.76 mW (``top-signoff-5``), estimate
   * - Worst static drop in the top
     - 5.94 mV, 0.85% VDD, and 7.03 mV, 1.00% VSS (``top-signoff-6``), estimate

Figures that include the macros rest on the assumed 2.0 mW and the
typical-only macro view, and are estimates.

Scan
----

Every flip-flop is a scan flip-flop, and every clock gate takes a test enable
(see Clocks). A slice has two chains and the top sixteen. Top chain *i* runs
from ``scan_in[i]`` through chain *i* mod 2 of slice *i* / 2 and then
through a share of the top's flip-flops to ``scan_out[i]``, so all chains
are about the same length. The slice's ``scan_in`` pins are wired as the
RTL wires them, and only the top's own flip-flops are stitched in layout.
Each share is walked nearest first from the slice's ``scan_out`` pin, and
the chain ends on a flip-flop near the port that is not behind the
``reg_clk`` gate. Chains are stitched by location after the first global
placement. A slice's chains start and end at its north-west corner.

With 3,748 flip-flops per slice (``slice-signoff-6``), a slice chain is
1,874 long, and a top chain adds a sixteenth of the top's own 2,238
flip-flops, 139 or 140. A pattern then takes about 2,014 shift cycles,
about 20 us at 100 MHz. The figures below come from ``make own-checks`` on
the layouts of ``slice-signoff-6`` and ``top-route-15``.

.. list-table::
   :header-rows: 1

   * - Scan figure
     - Value
   * - Longest slice chain
     - 1,874 flip-flops (both chains)
   * - Longest top chain
     - 2,014 flip-flops (14 chains, the other two 2,013)

These are the chains of release 1.0. Release 1.1 adds the flip-flop of
``CREDIT_EXCESS`` to one of the two shorter top chains (Integration notes,
Scan).

Model checking
--------------

The ownership, kill and writeback rules are model-checked in Murphi before
the claim RTL is written. ``make model`` runs both models, outside CI.

.. list-table::
   :header-rows: 1

   * - Model
     - Holds
     - Checks
   * - ``fpk_messages``
     - Quads, kills, writebacks, verdicts and kill credits between the front end and the block, with the block as the Interface document's sequential model. A message that a state does not expect is an error.
     - Ownership, verdict contents, kill and verdict order, deadlock
   * - ``fpk_pipeline``
     - One slice cycle by cycle, with the intake queue, claim stages A and B, the macro with its read-during-write result, the pending-write register, the in-flight table and the checker, with the stalls and forwards stated here and no others
     - The same against the sequential model, and deadlock with a full table

Both run at the smallest size at which requests collide, with few locations,
ages and entries, and fields that no longer matter are cleared to keep the
state count down. Both let a tile start come while quads of its buffer are
outstanding. The sizes and what each model leaves out are listed in the
models' own notes. Two deliberately wrong variants must each give a
counterexample: ``WRONG_FORWARD`` forwards from the pending-write register
as DR-1 describes, and ``WRONG_TILE_MASK`` masks verdicts across tile starts
as DR-20 describes.

.. list-table::
   :header-rows: 1

   * - Model run (``make model``, 4 threads)
     - States
     - Time
     - Result
   * - ``fpk_messages``
     - 6,166,656
     - 92 s
     - no error
   * - ``fpk_pipeline``
     - 12,610,293
     - 166 s
     - no error
   * - ``fpk_pipeline`` with ``WRONG_FORWARD`` (1 thread)
     - 81,387
     - 2 s
     - counterexample after 4 edges
   * - ``fpk_pipeline`` with ``WRONG_TILE_MASK`` (1 thread)
     - 1,587
     - under 1 s
     - counterexample after 2 edges

RTL freeze
----------

The RTL was frozen at commit 10b1990, the change that added the tile stamps
after the second design review. Both levels were laid out and signed off
from that RTL. A later change to ``rtl/`` needs a reason from a report, a
review or a failing test, which its commit message gives, and a finding in
the Design review document when it changes the architecture.

Release 1.1 leaves ``rtl/`` as frozen. Its change is a patch in ``eco/``,
which make applies to a copy in ``build/``, and the Design review document
lists the findings on its plan under Release 1.1 review.

Verification
------------

The top-level testbench checks every output against a reference model
written from the Interface document. Each run is selected by ``+test=NAME``.

.. list-table::
   :header-rows: 1

   * - Run
     - Stimulus
   * - ``workload``
     - 2 quads per cycle spread evenly over the slices, with overdraw and writebacks
   * - ``same_location``
     - One location in consecutive cycles, L-M-L, both lanes to one location, one location in every cycle, partial first writes after a tile start while the old owner is in flight (DR-19), and every in-flight entry of every slice allocated in the cycle the next quad to its location stands in claim stage A
   * - ``age_wrap``
     - Locations revisited after more than 1,024 and 2,048 ages, tile starts and tile buffer reuse without waiting for writebacks, and a tile start that leaves the other buffer alone
   * - ``ready_stalls``
     - Random stalls on ``vd_ready``, ``axi_bready`` and ``axi_rready``
   * - ``table_full``
     - One slice's table full, with writebacks of quads still waiting to be claimed, and a new tile's quad waiting in each place ahead of the table while the old tile's quad at its location is written back (DR-20), and the verdict mask at every entry of every slice, old after a tile start and not old
   * - ``uneven_kills``
     - Kill counts such as 3, 0, 0, 0, and both lanes to one slice
   * - ``kill_vs_verdict``
     - A writeback accepted while a kill of the same quad is in the claim pipeline
   * - ``reset``
     - Reset in mid-traffic, an access on every port in the first cycle after it ends, and ten resets of exactly two cycles at offsets 0 to 9 while an intake queue is full and popping (DR-21)
   * - ``kill_credits``
     - Kill credits run out, a reset with kills outstanding, and credits for lane 0's kills returned on bit 1 only and the reverse, into one pool of 16 (DR-22)
   * - ``registers``
     - Every register, write and read in either order, address and data in different cycles, undefined addresses
   * - ``random``
     - Random traffic with every stall, and tile starts in either buffer and lane that do not wait for writebacks

Release 1.1 adds the runs below. They come with its patch to the bench and
the reference model, and had not been run when this was written. The
bench's check of the front end's kill buffer allows the overrun described
in the Interface document under Excess credits in ``credit_excess_late``
only. The ``registers`` run then reads ``ID`` as 0x4650_4B02 and covers
``CONTROL[2]`` and ``STATUS[8]``.

.. list-table::
   :header-rows: 1

   * - Run
     - Stimulus
   * - ``credit_excess_full``
     - One and two credits returned at a full pool
   * - ``credit_excess_pair``
     - Two credits returned in one cycle at a count of 15
   * - ``credit_excess_kills``
     - An excess credit at an edge that sends one kill, and at one that sends two
   * - ``credit_excess_late``
     - An extra credit returned while kills are outstanding, kills up to the overrun that it allows, then every credit returned until the count would pass 16
   * - ``credit_excess_clear``
     - Clears of ``CREDIT_EXCESS`` with 0x5 while the counters run, and a clear at the edge of a drop
   * - ``credit_after_reset``
     - A credit returned in the first and in the second cycle after each reset, in mid-traffic

Release 1.2 runs the same twelve runs as release 1.1 on the new slice, with
the bench and the reference model unchanged. Its port traces must equal
release 1.1's cycle for cycle in every run. A trace bound into the top prints
every port's value at each ``clk`` edge for that comparison, because the
bench's own trace shows only the transfers.

The workload run prints three lines that the specification's limits read.

.. list-table::
   :header-rows: 1

   * - Line
     - Meaning
     - Limit
   * - ``FIGURE sustained_quads_per_cycle``
     - accepted quads over cycles in the steady window
     - at least 2.0
   * - ``FIGURE kill_latency_max``
     - longest quad-in to kill-out latency with no contention
     - at most 9
   * - ``FIGURE verdict_latency_max``
     - longest writeback request to verdict latency with no contention
     - at most 6

The workload run also gives the activity for power. The findings of the
design review and the run or check that covers each are listed in the Design
review document.
