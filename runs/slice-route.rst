Slice clock tree, routing and first sign-off runs
=================================================

These runs took the slice from placement to a routed, filled layout with a
GDS and hand-off views, and ran the whole sign-off on it three times. Each
layout was built by ``make final-slice`` from synthesis on, timed by ``make
timing-route-slice`` (extracted wires, each mode and corner in a session of
its own) and signed off by ``signoff run signoff/fpk_slice.toml``. Runs up
to ``slice-signoff-1`` have 128 in-flight entries and the 99.576 x 129.6 um
core. From ``slice-route-4`` on the slice has 96 entries and the 90.72 x
117.99 um core. Timing is at the slow corner with OCV, the macro derate and
35 ps of setup uncertainty, and hold is the worst of both corners and both
modes. Area counts cells, taps and macros. The routed timing stops when
the constraints leave faults, and it did so on a copy of the functional
constraints without the input delays of ``quad_data*`` (52 ports named in
its ``check_setup.rpt``).

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - WNS (ps)
     - Hold (ps)
     - Router markers
     - Area (um2)
   * - ``slice-cts-1``
     - macro clock pins on the nearest leaf of the register tree
     - +39.1
     - +20.0
     -
     -
   * - ``slice-cts-2``
     - a clock buffer of its own for each macro
     - +40.6
     - +19.7
     -
     - 6,560
   * - ``slice-route-1``
     - first route
     - +13.7 (global route)
     -
     - 2
     -
   * - ``slice-route-2``
     - macros of a stack 0.080 um apart
     - +18.3
     - −46.3 (shift)
     - 0
     - 6,603
   * - ``slice-route-3``
     - ``scan_en`` buffered and timed in the repair
     - +23.6
     - +17.7
     - 0
     - 6,603
   * - ``slice-signoff-1``
     - sign-off of ``slice-route-3``
     - +31.1
     - +17.0
     - 0
     - 6,603
   * - ``slice-route-4``
     - 96 entries, one strap pair over each macro's middle
     - +48.1
     - +18.2
     - 0
     - 5,429
   * - ``slice-signoff-2``
     - sign-off of ``slice-route-4``
     - +57.6
     - +17.5
     - 0
     - 5,429
   * - ``slice-route-5``
     - M5 strap pairs every 2.745 um
     - +38.8
     - +14.6
     - 0
     - 5,475
   * - ``slice-signoff-3``
     - sign-off of ``slice-route-5``
     - +49.9
     - +13.7
     - 0
     - 5,475
   * - ``slice-signoff-4``
     - the same layout, its GDS written without time stamps
     - +49.9
     - +13.7
     - 0
     - 5,475

Clock tree
----------

The tree builder puts macros on a tree of their own, so the register files'
clock pins leave the clock net before the tree is built and are hung on the
register tree afterwards. In ``slice-cts-1`` they joined the leaf nearest to
each macro, a BUFx6f that then drove 56 fF, most of it the two clock pins::

  5  56.5  162.8  62.6  388.9 ^ clkbuf_leaf_54_clk/Y (BUFx6f_ASAP7_75t_R)
          152.7  45.9  434.8 ^ u_claim.g_bank[0].u_ram.u_macro/rclk

The macros saw 153 to 160 ps of clock slew at the slow corner, above the
60 ps that sign-off allows at typical, and their clock came 80 ps after the
flip-flops around them (438 against 356 ps, late derate included). Each
macro now gets a buffer of its own beside its clock pins. It taps the tree
one or two levels above that leaf, and of the two taps and four sizes
(BUFx6f to BUFx24) the pair whose arrival comes nearest the mean arrival at
the flip-flops is kept. In ``slice-route-5`` the four macros came within
2.5 to 12 ps of their flip-flops::

  clock: u_claim.g_bank\[0\].u_ram.u_macro on BUFx12f_ASAP7_75t_R from clknet_leaf_18_clk, 326.1 ps against 334.1 ps at its flip-flops
  clock: u_claim.g_bank\[2\].u_ram.u_macro on BUFx6f_ASAP7_75t_R from clknet_leaf_66_clk, 346.9 ps against 334.8 ps at its flip-flops

The number of hold buffers changed little (1,456 against 1,370 with 128
entries), because most of them sit on the scan chains, whose links run
straight from one flip-flop's QN to the next one's SI. The tree is built
with ``-max_skew 30``. In ``slice-route-5`` the tree builder reports a
latency of 311 to 323 ps and 11.5 ps of skew, and sign-off measured
14.6 ps of skew at the port registers in ``slice-signoff-3``.

Macro stacks
------------

``slice-route-1`` ended with two spacing markers on M4, one over the seam of
each macro stack::

  1 at ( 1.18 29.10 ) - ( 9.34 29.14 ): pins or wires hemmed in by obstructions or supply wires

The floorplan put the upper macro of each stack on the M4 track grid just
above the lower one, 0.032 um apart. Both macros block M4 over their whole
height, and a shape that wide needs 0.072 um of space. The floorplan now
adds that spacing before snapping the upper macro to the grid, which leaves
0.080 um, and the router has ended with no marker since.

Scan enable in shift
--------------------

In ``slice-route-2`` every functional path met, but shift mode missed hold
by 46.3 ps at the slow corner and 36.2 ps at the fast one on one path::

  5   19.1   30.0    4.4  174.1 v scan_en (in)
                30.2    1.1  175.2 v rst_n_in$_DFF_P_/SE (SDFHx1_ASAP7_75t_R)

Placement buffers no port under case analysis, so ``scan_en`` still drove
a flip-flop and four buffers of its tree straight from the pin, and the
functional constraints that the repair reads hold ``scan_en`` at 0, so the
path was never repaired. Before the tree, the port now gets a buffer of its
own. After the tree, the repair frees ``scan_en`` with the shift mode's
earliest arrival at the mean clock arrival, and the later stages keep it
free. Shift hold then came out equal to functional hold at both corners.

First sign-off
--------------

``slice-signoff-1`` failed on structure, equivalence, the RTL check, static
drop and simulation, besides the bench and mutants of the RTL::

  fail drivers: 1 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[0]
  fail macros: 1 of 576 macro inputs differ from the synthesised netlist: u_claim.g_bank[2].u_ram.u_macro/wdata_in[60]
  fail drop/VDD: 0.73743 % (at most 0.5), 5.16 mV at u_claim.g_bank[3].u_ram.u_macro (96.466, 43.104)

Synthesis had named the constant 0 of the tied scan outputs after
``scan_out[0]``, and stitching left that net on a macro input when it gave
the port a net of its own. Written out as Verilog, the two became one net
with two drivers. Before global routing such a net is now renamed, and
structure, equivalence and the RTL check passed in ``slice-signoff-2``.

Static drop
-----------

Sign-off draws each register file's current, about 9.6 mA with its clock
pins' own power, from the middle of the macro. With M5 strap pairs every
5.4 um from the core's edge, the nearest pair crossed each macro 2.3 um
from its middle, and the current ran that far along the macro's own M4
supply stripes. In ``slice-route-4`` the strap pitch was set so that one
pair crosses the middle of every macro, which brought the macros to
3.14 mV. The worst drop then moved to the macros' new clock buffers, whose
rows end at the halo and reached a strap only 4.2 um away::

  fail drop/VDD: 0.63714 % (at most 0.5), 4.46 mV at clkbuf_macro_u_claim_g_bank__0___u_ram_u_macro (12.042, 26.73)
  fail drop/VSS: 0.70114 % (at most 0.5), 4.91 mV at clkbuf_macro_u_claim_g_bank__1___u_ram_u_macro (12.042, 55.08)

``slice-route-5`` halves the pitch to 2.745 um, still with a pair over each
macro's middle, so that three pairs cross every macro and the rows beside
the macros reach a strap within 2.1 um. The pairs take about 13% of the M5
tracks, and the router still ended with no marker. ``slice-signoff-3``
read 2.20 mV (0.31%) as the worst drop.

Sign-off of ``slice-route-5``
-----------------------------

``slice-signoff-3`` ended with ``SIGNOFF PASS fpk_slice: 27 passed``, and
so did ``slice-signoff-4`` on the GDS written without time stamps, with the
same figures. The main ones, recorded in ``runs/signoff.csv``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, slow / typical / fast
     - +49.9 / +228.1 / +273.4 ps
   * - Hold slack, func and shift, slow / typical / fast
     - +37.1 / +26.2 / +13.7 ps
   * - Setup slack, shift, slow
     - +3,607 ps
   * - Clock latency (slow), skew, skew at port registers
     - 298 ps, 26.0 ps, 14.6 ps
   * - Clock slew at the registers (typical)
     - 27.8 ps
   * - Worst static drop
     - 2.20 mV (0.31%)
   * - Power under the workload, of it the four macros
     - 31.8 mW, 26.8 mW
   * - Utilization (cells, taps and macros over the core)
     - 51.2%
   * - Router markers, DRC violations judged
     - 0, 0
   * - Wire, vias
     - 258,739 um, 430,554

In ``slice-signoff-1`` and ``slice-signoff-2`` the mutants and the
gate-level runs failed as well. Those are items of the RTL and its bench,
which changed between the runs. The gate-level runs start from a random
state, and an assertion of the top fired in their first cycle, before any
reset. The assertions now wait until a reset has been seen.

The merged GDS carries the time at which it was written, so a rebuild of
the same layout gave a new file, while sign-off records each level's GDS by
its checksum. The copy that sign-off and the top read is therefore written
again without time stamps. Two rebuilds from synthesis gave the same
database and DEF, byte for byte, and so the same GDS.

Hand-off views
--------------

``make views-slice`` now writes the views from the routed database
``6_final.odb``, which it builds first: the LEF abstract, a Liberty model
and an extracted SPEF for each of the slow, typical and fast corners, each
in a session with that corner alone, the routed netlist and both modes'
constraints. The models come from the constraints without
``set_driving_cell``. A model's clock to output differs by corner as it
should, for ``quad_credit`` at the smallest slew and load 447 ps slow,
315 ps typical and 239 ps fast.

Run times
---------

On 8 threads, from synthesis to GDS: synthesis about 15 s, floorplan and
placement about 30 s, clock tree 21 s, global route 19 s, detailed route
40 s, fill and the final database 4 s, GDS merge 13 s. The routed timing
takes 20 s for all four sessions and the views 25 s. A whole sign-off took
30 minutes while other jobs shared the machine and 19 minutes alone.

Not checked
-----------

The macros' timing rests on their typical view, derated, so every figure
on a macro path is an estimate, as are power and drop, which rest on the
assumed 2.0 mW per macro. The slice's own drop was judged with ideal
supplies at its M5 pins. No run timed the slice flat inside the top.
