Top placement on placed-slice views
===================================

The top was synthesized, floorplanned and placed on views of the slice
written from the slice's placed database (``3_place.odb``, outline
101.736 x 131.76 um, before its clock tree). The slice's clock is ideal in
these views and its wires are estimated from placement, so every figure
below that involves a slice port is an estimate. Each run was::

  make -f Makefile -f flow/fpk_top/top.mk THREADS=6 SLICE_VIEW_DB=<copy of that database> timing-top

at the slow corner with 5% OCV, 35 ps of setup uncertainty and ideal
clocks. Synthesis, placement and repairs used RVT and LVT cells only, as
the slice does. The run is repeatable: the last one was run twice from the
floorplan and gave the same figures.

Floorplan
---------

The outline comes from the slice's LEF. With the west column of 15 um,
slice columns 113.712 um apart (the slice width plus 12 um, rounded down to
the M5 pitch), 25 rows between the slice rows and 62 rows of north strip,
the die is 460.08 x 289.17 um (1.59:1). The channels are 11.976 um between
slice columns and 6.75 um between the rows. The rows in the column channels
are removed (2,928 pieces), and a soft placement blockage keeps logic out
of the channel between the rows. The north edge carries the 233 pins of
``flow/fpk_top/north_pins.txt``, 1.92 um apart on M7. The west edge carries
149 pins, 1.92 um apart on M6.

First placement
---------------

The first placement missed by 336 ps, with 23.3 ns of negative slack::

     slack  arrival levels  start                                          end
    -335.9    770.9      7  u_slice7/scan_out[1]                           scan_out[15]
    -312.9    747.9      7  u_slice7/scan_out[0]                           scan_out[14]
    -226.6   1324.9     32  u_kill_merge.g_queue[7].u_queue.count[2]...    u_kill_merge.g_queue[7].u_queue.entry[34]...

The kill merge paths came from placement. The placer put the kill item
queue of each back-row slice in the channel between the rows, next to the
slice's pins, while the merge logic that reads and writes the queue stayed
in the north strip. The path from the queue's count through the merge back
to a queue entry crossed the front row twice, with about 260 ps of wire.
The Specification (Slice ports) puts the top's register of every slice port
in the north strip, so the channel got a soft placement blockage, which
keeps global placement out and still lets repair place repeaters there.

The scan paths came from the order of the chains. Each chain ended at its
slice's ``scan_out``, which the slice drives 280 ps after the clock from a
flip-flop far from its pin, and the wire from a back-row slice to the west
edge is over 400 um long. That leaves nothing of the 435 ps that the
functional constraints give ``scan_out``. Each chain's top flip-flops are
now split into a head before the slice and a tail after it, so both port
ends of a chain are top flip-flops. The scan ports were also moved to the
north end of the west edge, since every chain's top flip-flops stand in the
strip.

Last, the flow's copy of the constraints leaves ``scan_en`` and
``test_mode`` free after the floorplan. Held at 0, their nets got no buffer
tree, and in shift mode the top's scan enable pins saw up to 417 ps of slew
against a limit of 320 ps. After the change the largest slew on them is
within the limit.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
   * - top-place-1
     - first placement
     - -335.9
     - -23,297.7
     - 19.5
   * - top-place-2
     - soft blockage over the channel, chains split around the slice
     - -79.5
     - -159.6
     - 18.6
   * - top-place-3
     - scan ports at the north end of the west edge
     - -5.0
     - -5.8
     - 18.7
   * - top-place-4
     - ``scan_en`` and ``test_mode`` free in the flow
     - 51.2
     - 0
     - 19.6
   * - top-place-5
     - driving cell on ``clk`` as on the other inputs
     - 7.5
     - 0
     - 12.1

The last change resynthesized the top, and its placement differs. Between
runs 4 and 5 the worst slack moved by 44 ps with no change to the layout
scripts, which is about the spread of one placement against another.

Result
------

The target at placement is a worst slack no worse than -59 ps (5% of the
period), and top-place-5 meets it. Its worst paths::

     slack  arrival levels  start                                          end
       7.5    663.5      6  rst_n                                          wb_ready
      26.1    584.9      4  rst_n                                          qin_ready
      31.6    403.4      5  u_kill_merge.g_queue[3].u_queue.entry[14]...   scan_out[14]
      33.6   1068.8     25  u_kill_merge.u_order_fifo.count[4]...          u_kill_merge.u_order_fifo.count[5]...
      47.1   1051.6     15  u_quad_dist.lane_valid[0]...                   u_quad_dist.ready...

The path from ``rst_n`` to ``wb_ready`` loses 103 ps in the AND gate that
drives the wire to the output buffer, which repair after the clock tree
can size. Fourteen pins exceed the 320 ps slew limit, by up to 102 ps. All
are on wires that cross the front row from the channel to the strip, about
220 um between repeaters, priced at the platform's average wire. The
router takes them to M6 and M7, whose resistance times capacitance per um
is about a third of that average.

The top holds 15,534 cells of 2,215 um2 at placement, with 2,238 scan
flip-flops. The strip's rows are 26.3% used, the west column's 6.0% and the
channel's 2.9%, where 771 of the 780 cells are buffers. Each of the 16
chains holds 139 or 140 top flip-flops around a slice chain of 2,181 or
2,182, so the longest chain is 2,322.

Run times on 6 threads, for the views, synthesis, floorplan, placement and
timing: 10 s, 8 s, 12 s, 25 s and 2 s.

Not checked
-----------

* Nothing after placement is part of this run, so routing, hold with real
  clocks, the power grid's drop and the via arrays above M6 against the
  design rules are unchecked. The grid's widths rest on no drop analysis
  yet.
* One trial of the clock tree step on these views ran ``clock_post.tcl``
  without error. It gave the top's flip-flops about 1.3 ns of clock latency
  against 0.59 ns at the slice clock pins, and -535 ps of hold from
  ``u_slice0/quad_credit``, because the views hold no tree inside the
  slice (964 fF on its ``clk`` pin, no insertion delay). The top's tree
  needs slice views written after the slice's own tree.
* The early sign-off run on the placed DEF passes the lock, the tap rule,
  the exceptions and the constrained check, and fails ``sdc``: the locked
  limits give no port entry for ``rst_n``, ``reg_phase``, the scan ports,
  the driver of ``clk``, or any port in ``shift``.
* In shift mode each slice's ``scan_en`` pin loads 4.5 pF, because the
  placed slice has no buffer tree on it, so the slew at those pins is about
  6 ns. That must be mended inside the slice.
* The slice's views carry its own OCV derates, and the top applies its own
  to the slice's arcs again, a few ps of pessimism on each slice port path.
