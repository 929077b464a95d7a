Slice partition
===============

``fpk_slice`` is the hardened partition, placed eight times as ``u_slice0``
to ``u_slice7``. It owns one eighth of the quad locations of both tile
buffers and answers for them alone. Field positions are in ``rtl/fpk_pkg.sv``.

Ports
-----

Every slice output comes from a flip-flop and every slice input goes into
one, so that the long wires between a slice and the top's north strip have a
whole cycle.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``clk``
     - 1
     - in
     - Core clock
   * - ``rst_n``
     - 1
     - in
     - Reset from the top's reset pipeline, synchronous, active low
   * - ``scan_en``, ``test_mode``
     - 1 each
     - in
     - Scan controls, buffered only
   * - ``scan_in``, ``scan_out``
     - 2 each
     - in, out
     - Two scan chains
   * - ``quad_valid``
     - 2
     - in
     - Quads for this slice, lane 0 older
   * - ``quad_data0``, ``quad_data1``
     - 25 each
     - in
     - Age [10:0], index [17:11], buffer [18], coverage [22:19], tile start [23], home [24]
   * - ``quad_credit``
     - 1
     - out
     - One intake queue entry was freed
   * - ``wb_valid``
     - 2
     - in
     - Writeback lookups, lane 0 older
   * - ``wb_data0``, ``wb_data1``
     - 19 each
     - in
     - Age [10:0], index [17:11], buffer [18]
   * - ``vd_pixels0``, ``vd_pixels1``
     - 4 each
     - out
     - Verdict pixels, one cycle after the lookup entered the slice
   * - ``kill_valid``
     - 2
     - out
     - Kill items, item 0 older
   * - ``kill_item0``, ``kill_item1``
     - 18 each
     - out
     - Kill [15:0] in the kill-out format, has kill [16], last item of its claim record [17]
   * - ``kill_return``
     - 2
     - in
     - Each bit returns one item credit from the top's queue for this slice

A quad with ``home`` at 0 is the copy of a tile-start quad that belongs to
another slice. It clears the tile buffer in order, marks the buffer's
in-flight entries as old, advances the buffer's tile stamp and is otherwise
dropped: it takes no location, no entry, and gives no claim record.

Every home quad gives one claim record, made of one to four kill items. A
record with no kill is one item with ``has kill`` at 0. The last item of each
record has ``last`` at 1. The slice sends at most two items per cycle, and
holds ``KILL_ITEM_DEPTH`` item credits after reset.

A writeback lookup takes one cycle, whatever the slice is doing, so the top
can match verdicts to requests by their timing. Lookups of lanes 0 and 1 in
one cycle are independent and can retire two entries.

Timing
------

With no contention, a quad in the slice input register at edge 2 is in claim
stage A at edge 3 and stage B at edge 4, and its kill items are in the slice
output register at edge 5. A writeback lookup in the slice input register at
edge 2 has its verdict in the output register at edge 3.
