Top clock tree, routing and GDS on the routed slice views
=========================================================

These runs took the top from synthesis to a routed, filled layout and a GDS
merged with the slices' own. The slices are hardened blocks from the views
of the routed slice (``6_final.odb`` with checksum ``0ea5b8a84480005f``):
the LEF abstract, a Liberty model for each corner written in a session of
its own, the routed netlist and each corner's SPEF. The slice is now
92.88 x 120.15 um, and the top's outline follows from its LEF. Each layout
was built with::

  make -o build/fpk_slice/views/views.sums final-top timing-route-top timing-top

The ``-o`` takes the slice's views as they stand, so that no slice stage
runs from the top's build. Timing is on extracted wires, in each mode at
the slow and fast corners, one session each, with 5% OCV and the
specification's uncertainty. Area counts cells, taps and slices.

Floorplan and placement
-----------------------

With the new slice the die is 424.71 x 265.95 um (1.60:1), with channels of
12.000 um between the slice columns and 6.75 um between the rows. The top
holds 11,591 cells after synthesis and 14,620 after placement, with 2,238
scan flip-flops, and the core is 82.1% used, nearly all of it by the eight
slices. Placement met the target of -59 ps at the slow corner in every run
(between -50.2 and +10.7 ps, depending on the grid), and the last run gave::

     slack  arrival levels  start                                                        end
      10.7   1063.4     21  u_kill_merge.g_queue[4].u_queue.count[2]$_SDFF_PP0_/QN       u_kill_merge.g_queue[0].u_queue.entry[24]$_DFFE_PP_/D
      35.1   1066.2     12  u_slice0/vd_pixels1[3]                                       u_wb_order.u_fifo.entry[17]$_DFFE_PP_/D
      35.6    635.4      5  rst_n                                                        wb_ready

Clock tree
----------

One tree drives the top's 2,238 flip-flops, the 24 clock gates and the
eight slice clock pins. The slices' models carry their own insertion delay
(``max_clock_tree_path``, about 320 to 350 ps at the slow corner), which
the tree builder counts into each slice pin's latency, so the slice pins
are reached about 330 ps after the root and the top's flip-flops about
700 ps after it. The tree is built with ``-max_skew 30`` and 196 buffers,
and the builder reports 24.8 ps of skew of its own. Flat timing (below)
shows how well the two levels line up, at the slow and fast corners:

.. list-table::
   :header-rows: 1

   * - Registers on ``clk`` (rising)
     - Slow (ps)
     - Fast (ps)
   * - Top, 2,238
     - 695.8 to 734.0, mean 724.6
     - 387.2 to 410.2, mean 403.6
   * - Slices, 28,528
     - 689.3 to 730.2, mean 706.6
     - 377.8 to 413.1, mean 396.3

The register file's branch behind the ``reg_clk`` gate is balanced with the
free branch: its registers see 621 to 723 ps (early to late) at the slow
corner. After the tree the constraints are read again with
``::clock_tree_built`` set, so that the port budgets count from the built
tree, and setup and hold are repaired at both corners.

The first repair after the tree ended 131 ps short, with 89 ns of negative
slack, all on ``scan_en``::

    706.0 1447.7 v input external delay
     ...
                         1875.1 v u_wb_order.stage3_pick[14]$_DFF_P_/SE (SDFHx4_ASAP7_75t_L)
                          -131.0   slack (VIOLATED)

The flow frees ``scan_en`` after the tree, so that its paths to the scan
enables get hold repair, and it had been given the functional budget of
706 ps as its latest arrival. From the west edge across the die to 2,238
scan enables and eight slices, the tree takes about 400 ps, and the repair
rebuilt the whole tree for paths that only exist in shift, at 10 ns. The
freed ``scan_en`` now keeps only its earliest arrival, and its setup is
left to the shift mode. The repair then ended at +3.4 ps. ``scan_en``
reaches its 2,246 loads through 321 buffers (hold buffers included), with
at most 90 ps of slew at a scan enable and 80 ps at a slice's pin in shift.

Power grid
----------

The top's M8 and M9 straps were widened from 0.48 to 1.6 um, in pairs every
10.8 um, for the drop from the bump sites (see the specification's Power
grid section). Each change below was judged from the flow's own grid check
and the router's markers:

.. list-table::
   :header-rows: 1

   * - Grid
     - Result
   * - M8 and M9 1.6 um at offset 2.7 um
     - the top's own rows lost VDD (``PSM-0069``, 2,676 cell pins cut off):
       the VSS strap covered an M6 pair, and the stacks from M5 to M8 were
       left out
   * - offset 1.4 um
     - connected, 24 router markers on M5 at the back row's north edge
   * - offset 2.0 um
     - connected, 24 markers
   * - M5 pairs midway between the slices' pin columns, every 5.76 um
     - 16 markers
   * - M5 straps one to a gap between pin columns, every 5.76 um
     - connected, no marker

The markers were all the same fault::

  violation type: Metal Spacing
      srcs: net:VSS net:net1720
      bbox = (49.8960, 121.2590) - (49.9200, 121.3260) on Layer M5

The top's M5 straps cross the channel right above the back row's pins,
which leave each slice on M5 every 0.576 um. A strap beside a pin column
left the router no room to leave the pin. The straps now stand midway
between two pin columns, VDD and VSS in neighbouring gaps, with the phase
taken from the slices' pins by query. The slice columns are 104.88 um apart,
not a whole number of pin pitches, so the four columns lie 0.144 um apart
in phase, and each strap keeps at least 0.144 um from a pin column.

Hold on ``rst_n`` to ``qin_ready``
----------------------------------

Routed, the fast corner missed hold by 1.1 ps on one path, from ``rst_n``
through one AND gate to ``qin_ready``. Both ports count from the same
reference register, whose latency gets the early derate at the input and
the late one at the output, about 50 ps apart, so the 55 ps of logic and
port buffers fell short. The repair after global routing gave up on it
(``RSZ-0064``). One buffer, inserted after the repair, was removed again by
the next repair (its name had a number appended, so ``set_dont_touch``
missed it). One kept buffer met hold by 4.5 ps, but the next grid change
moved the placement and the path missed by 4.1 ps again. Two buffers ahead
of the output buffer, kept from the later repairs, leave 3.4 ps at the
fast corner and cost setup nothing that matters (46.8 ps of setup on that
path before). The runs are ``top-route-2`` to ``top-route-8`` in the table
of runs.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup WNS, func, slow / fast
     - +7.2 / +134.8 ps
   * - Hold WNS, func, slow / fast
     - +13.7 / +3.4 ps
   * - Hold WNS, shift, slow / fast
     - +13.0 / +3.4 ps
   * - TNS, setup and hold, every mode and corner
     - 0
   * - Global route
     - 33 gcell edges over the adjusted capacity by 33 tracks, all with
       free tracks
   * - Router markers
     - 0
   * - Antenna violations
     - 0
   * - Top cells (no fill or taps)
     - 20,305, 2,625 um2, of them 8,517 repair buffers and inverters
   * - Hold buffers
     - 2,869
   * - Utilization (cells, taps and slices over the core)
     - 82.5%
   * - Wire
     - 257,843 um, M2 to M7

The flow's own drop analysis in the final report is no sign-off figure: it
feeds the grid over every strap and knows no slice power.

Flat timing
-----------

``make flat-timing`` times the top's routed netlist with each slice's own
routed netlist, the top's extracted wires and each slice's SPEF read at its
instance, in each mode at both corners. Against the timing on the slice
views:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup, flat / views (ps)
     - Hold, flat / views (ps)
   * - func, slow
     - +22.1 / +7.2
     - +13.9 / +13.7
   * - func, fast
     - +134.8 / +134.8
     - +3.5 / +3.4
   * - shift, slow
     - +1,371.5 / +1,354.6
     - +12.1 / +13.0
   * - shift, fast
     - +3,242.9 / +3,251.0
     - +4.4 / +3.4

The worst setup path on the views, ``scan_in[0]`` to the scan input of
``u_clock_reset.reg_phase`` (+7.2 ps), has +24.6 ps flat. Port budgets
count from the mean clock arrival at the registers, and flat timing takes
that mean over the slices' 28,528 registers too, about 17 ps earlier than
the top's own, so every input path gains that much. The worst path flat is
``rst_n`` to ``qin_ready``, in setup at the slow corner and in hold at the
fast one. Inside the slices the worst setup path flat has +38.8 ps, as in
the slice's own routed timing, and the worst hold at the fast corner
+14.6 ps (a write data input of a register file). Shift hold at the slow
corner is 0.9 ps worse flat than on the views.

First sign-off
--------------

``top-signoff-1`` ran ``signoff run signoff/fpk_top.toml -j 8`` on the
layout of ``top-route-8``, with the supply fed at the bump sites that the
specification's Power grid section places (40 a rail, 250 and 275 feed
points on the M9 straps). Sign-off's own timing gave +7.5 ps of setup and
+34.6 ps of hold at the slow corner and +11.5 ps of hold at the fast one.
Placement, routing, grid, macros, LVS by trace,
parasitics, corners, slack (36 items, both modes at both corners), clocks,
electrical, sdc, constrained, exceptions, crossings, bench, coverage and
power passed. These failed::

  fail unread_input: 52 unread inputs not listed under [[allow]] what = "unread_input": axi_araddr[0], axi_araddr[1], axi_arprot[0], axi_arprot[1], axi_arprot[2] and 47 more
  fail macros: 16 of 800 macro inputs differ from the synthesised netlist: u_slice7/scan_in[0], u_slice7/scan_in[1], u_slice6/scan_in[0], ...
  fail synth/test=workload: fails from ones: %Error: fpk_wb_check.sv:104: Assertion failed in fpk_tb.dut.u_u_slice0.u_wb_check.unnamedblk5.wb_check_table_or_waiting
  fail drop/VDD: 2.145 % (at most 1.5), 15 mV at u_slice7 (377.285, 46.871)
  fail drop/VSS: 1.9087 % (at most 1.5), 13.4 mV at u_slice7 (377.126, 47.79)

The same 16 slice scan inputs also fail the RTL check (``rtl``). Stitching
drives each slice's chain input from a top chain head after synthesis, and
the configuration can name inserted top ports only. The gate-level runs
fail from the all-ones start only: the slices are simulated there as RTL,
and an immediate assertion of the writeback checker, which waits for no
reset, fires at time 0. Each of these stands in the pending list.

The mutants now reach the bar, and the check failed only on the pending
row that still named them, which was removed.

The 52 unread inputs are the reserved bits 47:27 of both quad-in words,
AXI address bits 1:0 and the AXI protection fields, all of which the
interface specification leaves unread. They are now listed under
``[[allow]]`` with that reason, and ``--only structure`` then passed
(7 of 7 items).

Static drop
-----------

Sign-off counts each slice with its own run's 31.82 mW, and the worst drop
is at the supply pins of the south-east slice (``u_slice7``). A
trial layout (``top-route-trial``, built in a folder of its own and timed
only by ``signoff run ... --only ir``) halved the M8 and M9 pitch to 5.4 um,
at an offset of 1.4 um:

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD drop
     - VSS drop
   * - 1.6 um pairs every 10.8 um (signed-off layout)
     - 2.145% (15.0 mV)
     - 1.909% (13.4 mV)
   * - 1.6 um pairs every 5.4 um (trial)
     - 1.224% (8.6 mV)
     - 61.8% (432 mV) at ``clkbuf_0__02634_`` (343.98, 261.36)

The denser mesh brings VDD within the top's 1.5%. VSS in the trial has a
part of the strip that is joined to the mesh only a long way round, which
the flow's own connectivity check passed. Its cause was not found in this
run. The trial also missed hold by 1.2 ps at the fast
corner on ``u_quad_dist.lane_quad[0]`` to ``scan_out[0]``. Neither the
trial grid nor a round of repair on extracted wires after detailed routing,
which moved that path by only 0.3 ps, is in the scripts, so the scripts
build the signed-off layout.

Run times
---------

On 8 threads, while another sign-off run shared the machine: synthesis
about 10 s, floorplan 9 s, placement 22 s, clock tree 38 s, global route
28 s, detailed route 18 s, fill and the final report 10 s, GDS merge 28 s.
The four routed timing sessions take about 20 s and the four flat ones
45 s.

Not checked
-----------

* The slices' views are written from the slice layout with checksum
  ``0ea5b8a84480005f``, on which the slice's own whole sign-off passed. A
  newer slice layout needs new views, and the top rebuilt on them.
* The drop limit is not met (see above), and the specification's bump
  pitch and strap pitch will change with the fix.
* When this record was written, ``top-signoff-1`` had been running for an
  hour on a shared machine and was still in ``drc`` (130 of its windows
  done), with ``levels``, ``goals`` and ``record`` still to come. Its
  verdict stands in ``build/signoff/fpk_top/report.json`` once it ends.
* The top's hold buffers (2,869) were not broken down by path. Most are
  expected on the scan links and on the slice ports, whose models place
  the slice's registers about 350 ps behind their clock pin.
