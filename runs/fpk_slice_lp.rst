Release 1.2 slice: layout with gated register-file clocks
==========================================================

Release 1.2 puts a clock gate in front of each of the eight register-file
clock pins of the slice (``u_read_gate`` and ``u_write_gate`` in each
``fpk_owner_ram``, from the RTL patch of ``lp/``). The new slice is laid out
again by release 1.0's slice rules, run by ``flow/fpk_slice_lp/lp.mk`` in a
sub-make with ``build/fpk_slice_lp`` as the slice's folder, the patched
sources and ``flow/fpk_slice_lp/config.mk``. Those settings are release
1.0's but for the clock step. Release 1.0's scripts are not edited. Every
figure of release 1.0 below is read from its routed slice (``slice-route-7``)
and its views, with the same scripts and sessions as the new slice's.

Clock step
----------

Release 1.0's step takes every macro clock pin off its net and hangs both
pins of a macro on one buffer, which would stop at the first gated pin or
undo the gates. The new step (``flow/fpk_slice_lp/gated_clocks.tcl``) takes
each gate's clock input off the clock net before the tree is built, so the
tree builder neither balances the gates nor buffers their outputs. After
the tree, each gate and a new buffer are placed at their macro pin. The
gate drives the buffer over a short wire, because an ``ICGx1`` cannot drive
the 25 fF pin and its wire. Of the tree's nets within 40 um of the pin,
and of eight buffers from ``BUFx2`` to ``BUFx16f``, the pair whose arrival
at both corners comes nearest release 1.0's is kept, among those whose
transition is no worse than release 1.0's. Release 1.0's arrivals are taken
as estimated after its own tree (``release_1.0_clocks.csv``, written by
``make lp-clock-targets``), so that both releases are compared by the same
estimate.

``slice-lp-route-1`` routed every macro clock pin 2.4 to 9.7 ps later than
release 1.0's. Legalizing the gates and buffers after the choice had moved
bank 0 by 6 ps at the fast corner, and the new tree's estimate read about
5 ps nearer its routed arrival than release 1.0's did (release 1.0's
register-file pins routed 1 to 9 ps below their estimate, the new ones 3 ps
below to 2 ps above). The step now chooses again once the cells are legal,
and aims 5 ps below release 1.0's estimate. ``slice-lp-route-2`` routed
every pin within 6.1 ps of release 1.0's::

  clock: u_claim.g_bank[0].u_ram.u_macro/rclk (legalized) on BUFx4f_ASAP7_75t_R from clknet_leaf_4_clk, 311.3 and 174.9 ps against 310.3 and 165.8 (slow, fast), transition 76.7 and 33.9 against 102.6 and 46.7
  clock: u_claim.g_bank[1].u_ram.u_macro/rclk (legalized) on BUFx16f_ASAP7_75t_R from clknet_leaf_12_clk, 294.7 and 162.8 ps against 293.7 and 164.2 (slow, fast), transition 27.2 and 15.2 against 57.9 and 29.8

Bank 0 is the hardest pin to meet. In release 1.0 its buffer (``BUFx6f``)
drove both of the macro's pins with a 102 ps edge at the slow corner, which
delayed it more at the slow corner than at the fast one, and no tap and
buffer give a single pin the same ratio. It lands 3.9 ps early at the slow
corner and 3.8 ps late at the fast one.

A rebuild of the new slice from synthesis in an empty folder, at commit
``6531c32``, gave the DEF and GDS of ``slice-lp-route-2`` byte for byte
(``aa7db3e9``, ``fd0151fb``).

Runs
----

Timing is the slice's own routed timing (``make lp-timing-route``, extracted
wires, one session a mode and corner) and then sign-off's. Hold is the worst
of both modes and corners. The clock shift is the range of the macro clock
pins' arrival against release 1.0's, both corners.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - WNS (ps)
     - Hold (ps)
     - Clock shift (ps)
     - Area (um2)
   * - ``slice-route-7``
     - release 1.0
     - +23.1
     - +17.3
     -
     - 5,579
   * - ``slice-lp-route-1``
     - first layout of the gated slice
     - +19.9
     - +15.6
     - +2.4 to +9.7
     -
   * - ``slice-lp-route-2``
     - taps chosen again on legal places, aimed 5 ps early
     - +21.7
     - +15.5
     - -6.1 to +3.9
     - 5,689
   * - ``slice-lp-signoff-1``
     - sign-off of ``slice-lp-route-2``, without DRC
     - +34.5
     - +15.3
     -
     - 5,689

Register-file clocks
--------------------

``make lp-clock-table`` on ``slice-lp-route-2`` (``scripts/macro_clocks.tcl``
and ``scripts/macro_clock_table.py``, tolerance 10 ps). Arrival is midway
between the early and late arrival of the rising edge, with OCV, in ps.

.. list-table::
   :header-rows: 1

   * - Pin
     - Corner
     - 1.0 arrival
     - 1.2 arrival
     - Shift
     - 1.0 transition
     - 1.2 transition
     - 1.2 buffer
   * - bank 0 ``rclk``
     - slow
     - 311.0
     - 307.1
     - -3.9
     - 102.3
     - 76.4
     - BUFx4f
   * - bank 0 ``wclk``
     - slow
     - 311.6
     - 307.0
     - -4.6
     - 102.4
     - 76.4
     - BUFx4f
   * - bank 1 ``rclk``
     - slow
     - 290.0
     - 287.4
     - -2.6
     - 57.4
     - 26.6
     - BUFx16f
   * - bank 1 ``wclk``
     - slow
     - 290.6
     - 287.8
     - -2.8
     - 57.6
     - 27.2
     - BUFx16f
   * - bank 2 ``rclk``
     - slow
     - 287.5
     - 291.4
     - +3.9
     - 39.1
     - 36.4
     - BUFx10
   * - bank 2 ``wclk``
     - slow
     - 288.1
     - 290.0
     - +1.9
     - 39.5
     - 36.4
     - BUFx10
   * - bank 3 ``rclk``
     - slow
     - 288.1
     - 289.0
     - +0.9
     - 56.8
     - 36.4
     - BUFx10
   * - bank 3 ``wclk``
     - slow
     - 288.7
     - 289.9
     - +1.2
     - 57.0
     - 36.3
     - BUFx10
   * - bank 0 ``rclk``
     - fast
     - 170.0
     - 173.8
     - +3.8
     - 46.3
     - 33.5
     - BUFx4f
   * - bank 0 ``wclk``
     - fast
     - 170.6
     - 173.8
     - +3.2
     - 46.6
     - 33.5
     - BUFx4f
   * - bank 1 ``rclk``
     - fast
     - 165.1
     - 159.3
     - -5.8
     - 29.3
     - 14.6
     - BUFx16f
   * - bank 1 ``wclk``
     - fast
     - 165.7
     - 159.6
     - -6.1
     - 29.8
     - 15.3
     - BUFx16f
   * - bank 2 ``rclk``
     - fast
     - 165.1
     - 166.7
     - +1.6
     - 23.3
     - 17.9
     - BUFx10
   * - bank 2 ``wclk``
     - fast
     - 165.7
     - 166.2
     - +0.5
     - 23.8
     - 17.9
     - BUFx10
   * - bank 3 ``rclk``
     - fast
     - 161.3
     - 164.2
     - +2.9
     - 28.5
     - 17.8
     - BUFx10
   * - bank 3 ``wclk``
     - fast
     - 161.9
     - 160.3
     - -1.6
     - 29.0
     - 17.8
     - BUFx10

Every pin is within 10 ps of release 1.0 and no transition is slower.

Claim loop and the macros' hold
-------------------------------

The same script gives the paths at stake, on the routed layouts with their
extracted parasitics. The claim loop is the worst setup through the read
data of any bank. The gates' enables are timed against the gates' own clock
pins, which see the edge 80 to 95 ps before the macro at the slow corner
(207 to 212 ps) and 40 to 45 ps before it at the fast one.

.. list-table::
   :header-rows: 1

   * - Path (worst endpoint)
     - Corner
     - Release 1.0 (ps)
     - Release 1.2 (ps)
   * - claim loop (``u_claim.stage_b_candidates[3]``)
     - slow
     - +124.9
     - +127.9
   * - claim loop
     - fast
     - +461.4
     - +463.4
   * - hold at the macros' inputs (bank 1 ``waddr_in[5]``; 1.0 bank 0 ``wen_in``)
     - fast
     - +32.8
     - +31.4
   * - hold at the macros' inputs
     - slow
     - +137.0
     - +137.7
   * - setup at the macros' inputs (bank 2 ``ren_in``)
     - slow
     - +342.1
     - +329.2
   * - setup at a gate's enable (bank 2 read gate)
     - slow
     - 
     - +220.4
   * - hold at a gate's enable (bank 0 write gate)
     - fast
     - 
     - +112.5

The library's 50 ps hold of the macros' inputs is inside these slacks. The
read enable meets its gate's setup with 220 ps to spare at the slow corner,
so no register was needed for it.

Hold buffers
------------

The final layout holds 1,662 hold buffers against release 1.0's 1,373 (1,399
added after the tree and 263 at global route, against 1,276 and 97). Nearly
all of them are on scan links, a flip-flop's QN to the next one's SI: 1,190
buffers end at an SI pin against 1,087, and 335 more stand inside such
chains against 174. Three end at a macro input, against one. The new tree
differs from release 1.0's (below), and the links of the location-stitched
chains see other skews.

Sign-off
--------

``slice-lp-signoff-1``, on ``slice-lp-route-2`` at commit ``4f003d2`` with
the sources of ``lp/rtl.patch``::

  signoff run signoff/fpk_slice_lp.toml -j 4 --out /var/cache/lp-flow-so/slice-lp-1 --only (every check but drc)

ended ``SIGNOFF FAIL fpk_slice_lp (not signed off): 27 passed; failed:
record``. The one failure is the record check, because ``runs/signoff.csv``
has no row of ``fpk_slice_lp`` until a recorded run. Slack, clocks, power,
the drop, the RTL check (the netlist's macro clocks are the RTL's gates),
equivalence, the bench, gate-level runs and mutants passed. DRC was left out
of this run. Main figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (``slice-signoff-10``)
     - Release 1.2 (``slice-lp-signoff-1``)
   * - Setup slack, func, slow
     - +31.3 ps
     - +34.5 ps
   * - Hold slack, worst of modes and corners
     - +16.0 ps
     - +15.3 ps
   * - Skew at the 144 port registers, slow
     - 7.2 ps
     - 12.8 ps
   * - Mean clock arrival at the registers, slow
     - 291.6 ps
     - 305.9 ps
   * - Worst static drop
     - 2.20 mV (0.31%)
     - 0.86 mV (0.12%)
   * - Cell area
     - 4,601 um2
     - 4,711 um2
   * - Power under the workload
     - 31.72 mW
     - 14.65 mW

The power goal of 16.0 mW is met. By sign-off's own split, at the typical
corner:

.. list-table::
   :header-rows: 1

   * - Part
     - Release 1.0 (mW)
     - Release 1.2 (mW)
   * - Register files (four), of it 8.0 mW assumed
     - 26.83
     - 9.65
   * - Clock tree
     - 1.20
     - 1.26
   * - Flip-flops
     - 0.75
     - 0.75
   * - Logic
     - 2.94
     - 2.99
   * - Slice
     - 31.72
     - 14.65

The register files' clock pins drop from 18.83 to 1.65 mW. The saving rests
on the typical view's clock-pin energy. A memory whose clock energy already
depends on its enable would show less.

Scan chains and clock tree
--------------------------

The two chains keep 1,874 flip-flops each, as in release 1.0, because the
patch adds no flip-flop, and ``make lp-scan-shift`` shifted 512 bits through
both chains of the routed netlist. ``make lp-clock-report`` (extracted, at
the registers, macros left out) shows the new tree later than release 1.0's:

.. list-table::
   :header-rows: 1

   * - Corner, registers
     - Release 1.0 mean / skew (ps)
     - Release 1.2 mean / skew (ps)
   * - slow, all 3,748
     - 293.0 / 25.4
     - 307.8 / 27.6
   * - slow, 144 at ports
     - 290.0 / 14.2
     - 303.6 / 22.0
   * - fast, all 3,748
     - 163.7 / 17.6
     - 171.5 / 28.2
   * - fast, 144 at ports
     - 162.7 / 12.2
     - 167.9 / 22.1

Abstract and boundary arcs
--------------------------

``make lp-abstract`` found the new LEF equal to release 1.0's, pin by pin,
with the same outline and obstructions (151 pins).

``make lp-arcs`` compares every setup, hold and clock to output table of the
new views with release 1.0's (``scripts/compare_arcs.py``, 5 ps) and fails:
1,236 of 1,752 tables are worse by more than 5 ps.

.. list-table::
   :header-rows: 1

   * - Corner
     - Arc
     - Worst change (ps)
     - Pin
   * - slow
     - setup
     - +93.5
     - ``wb_data1[4]``
   * - slow
     - hold
     - +65.6
     - ``quad_data0[22]``
   * - slow
     - clock to output, late
     - +78.1
     - ``vd_pixels1[2]``
   * - slow
     - clock to output, early (earlier)
     - +81.4
     - ``vd_pixels0[1]``
   * - typical
     - setup
     - +65.9
     - ``wb_data1[4]``
   * - typical
     - hold
     - +41.5
     - ``quad_data0[22]``
   * - typical
     - clock to output, late
     - +38.4
     - ``vd_pixels1[2]``
   * - typical
     - clock to output, early (earlier)
     - +48.2
     - ``vd_pixels0[1]``
   * - fast
     - setup
     - +52.1
     - ``wb_data1[4]``
   * - fast
     - hold
     - +26.7
     - ``quad_data0[22]``
   * - fast
     - clock to output, late
     - +34.4
     - ``scan_out[0]``
   * - fast
     - clock to output, early (earlier)
     - +28.7
     - ``vd_pixels0[1]``

The cause is the new layout itself, not the gates. Synthesis of the patched
RTL gives another netlist (of the 28,687 cell names that the two share,
8,159 keep their cell), so placement, the tree and the repairs all differ. The tree reaches the
registers 15 ps later on average at the slow corner (mean 307.8 against
293.0 ps), and each port path has other cells. On ``vd_pixels0[3]`` at the
slow corner the port register's clock came 17.5 ps later, its clock to
output took 5 ps more, and the output buffer, now an RVT ``BUFx2`` in place
of an LVT one, 23 ps more::

  1.0:  308.3 ^ clkbuf_leaf_62_clk/Y   401.3 v vd_pixels0[3]$_SDFF_PP0_/QN   490.9 ^ output142/Y (BUFx2_ASAP7_75t_L)
  1.2:  325.9 ^ clkbuf_leaf_153_clk/Y  424.0 v vd_pixels0[3]$_SDFF_PP0_/QN   541.6 ^ output142/Y (BUFx2_ASAP7_75t_R)

A layout made again from a new netlist moves the boundary arcs by tens of
ps, well beyond 5 ps, whatever the clock step does. Holding them within
5 ps needs the port paths and the tree of release 1.0, that is, the gates
laid into release 1.0's routed slice as an ECO, which the plan does not
provide. This miss stands in ``signoff/pending``.

To see what the miss costs, release 1.1's routed top was timed once with
the new slice, outside the flow: with the new views, and flat with the new
slice's routed netlist and parasitics (``scripts/flat_timing.tcl``, func and
shift, slow and fast). The top's worst slack did not move (setup +11.8 ps at
slow, hold +14.3 ps at fast, both in the top's own logic), and flat hold
inside the slices was +29.3 ps at slow. On the views, the worst setup on
paths into the slices fell from +156.6 to +101.6 ps and out of them from
+114.6 to +63.1 ps at slow, and the worst hold into the slices from +16.2 to
+15.3 ps at fast. These are not sign-off figures.

Not checked
-----------

DRC was not part of ``slice-lp-signoff-1``. One draw of the default seed
followed on the same GDS (``slice-lp-drc-1``, ``--only drc``) and passed on
36 of the slice's 130 windows, with 18,216 markers in the rules that stock
blocks break too (release 1.0's draw of the same seed: 17,649). The other
windows have not been drawn. The record check needs a recorded run. The
views' models were not checked against the routed layout (``check_views``),
and the top was not signed off with the new slice. The macros' timing rests
on their typical view, derated, so every figure on a macro path, and power
and drop, are estimates.

ECO on release 1.0's routed slice
=================================

The layout above meets its clock table but moves the boundary arcs by up to
93.5 ps, because every port path and the whole tree are new. So the release
1.2 slice is now also made as an ECO on a copy of release 1.0's final slice
database (``flow/fpk_slice_lp/eco.mk``, steps in ``flow/fpk_slice_lp/eco/``),
the way release 1.1 changed the top. ``LP_LAYOUT`` picks the layout, ``eco``
by default and ``resynthesis`` for the layout above. Both leave their
database, DEF, GDS and views at the same paths, so ``lp-checks``,
``lp-views`` and ``signoff/fpk_slice_lp.toml`` read either. The ECO is the
default because it is the only one of the two whose boundary arcs stay
within 5 ps of release 1.0's.

Steps
-----

.. list-table::
   :header-rows: 1

   * - Step
     - What it does
   * - 1, 2 gates
     - takes the eight gates' names from the patched synthesis
       (``u_claim.g_bank[b].u_ram.u_read_gate.u_icg`` and ``u_write_gate``),
       removes release 1.0's buffer of each macro, adds each gate (ENA on the
       net of ``ren_in`` or ``wen_in``, SE on the test_mode net of the nearest
       gate), a clock buffer at each pin and a delay buffer where one is
       chosen, picks taps (below), places the new cells in freed sites with
       every start cell locked
   * - 3, 4 route and splice
     - routes the 37 touched nets in a scratch session with every other net
       held as special wiring and splices their wiring back
       (``flow/fpk_top/eco/route.tcl``, ``flow/lib/eco_splice.py``)
   * - 5 trim
     - sizes the delay and pin buffers again on extracted wires
   * - 6, 7
     - routes and splices the nets of the resized buffers, fills, connects
       the supplies; release 1.0's slice rules then finish the database

A tap is a net of the ungated register tree. Only the 144 port registers
carry the boundary arcs, and 57 of the tree's 98 nets lead to none of them,
so those are taken freely. A net that leads to at most six port registers
may take one delay buffer placed at its driver, which adds one input pin to
it. Each choice is the estimate of the new cells and wires, corrected by the
tap's own estimate error against its routed arrival, that misses release
1.0's arrival least at the worse corner.

Why the taps are hard to meet
-----------------------------

The gate (``ICGx1``) takes about 32 ps at the slow corner and 16 ps at the
fast one, and a pin buffer driving the 25 fF pin another 50 and 24 ps with
RVT. From release 1.0's tap a gate and a buffer are 15 to 20 ps late at the
slow corner and only 3 to 6 ps at the fast one, and one level up in the tree
they are about as early. No tree net has the right arrival at both corners
near banks 2 and 3. LVT pin and delay buffers, whose delay differs less
between the corners, took about 10 ps off the slow corner and 3 ps off the
fast one. Banks 2 and 3 have no tap without port registers that is early
enough, so bank 2 takes a delay buffer at the driver of
``clknet_3_3__f_clk`` (six port registers below) and bank 3 shares it.

Runs
----

All from the same start and patched netlist, checked with ``make
lp-checks``. Arcs is the worst change of any setup, hold or clock to output
table, over 1,752 tables.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Clock shift (ps)
     - Arcs (ps)
   * - ``slice-lp-eco-1``
     - RVT buffers, a delay buffer at each pin, two on ``clknet_3_3__f_clk``
     - -0.4 to +16.4
     - +5.7
   * - ``slice-lp-eco-2``
     - LVT buffers allowed, one delay buffer a macro; bank 2 from
       ``clknet_3_2__f_clk``, 56 um away
     - -8.3 to +17.0
     - +3.3
   * - ``slice-lp-eco-3``
     - bank 2 shares bank 3's delay buffer
     - -8.4 to +13.2
     - +3.3
   * - ``slice-lp-eco-4``
     - buffers sized again on extracted wires (step 5)
     - -9.4 to +13.2
     - +3.3
   * - ``slice-lp-eco-5``
     - bank 2 chosen first, bank 3 shares its delay buffer
     - -9.4 to +10.6
     - +3.3
   * - ``slice-lp-eco-6``
     - no sharing; bank 3 on a tap without port registers
     - -9.4 to +17.1
     - +3.3
   * - ``slice-lp-eco-7``
     - no sharing; banks 2 and 3 each a delay buffer on ``clknet_3_3__f_clk``
     - -9.4 to +1.8
     - +5.8
   * - ``slice-lp-eco-8``
     - as 7, delay buffers of small input pin
     - -9.9 to +3.7
     - +7.0

The estimate of a long delay net routed 8 to 20 ps short, and each extra
input pin on ``clknet_3_3__f_clk`` moved the six port registers below it by
about 2.5 ps. So the clock table and the arcs pull against each other on
banks 2 and 3: ``slice-lp-eco-7`` meets the clock table and misses the arcs
by 0.8 ps, ``slice-lp-eco-5`` meets the arcs and misses the clock table by
0.6 ps at two pin-corners. The scripts as committed give
``slice-lp-eco-5`` (DEF ``f1455265``, GDS ``afc6283d``). Run again from
its start, the ECO gave the same final database byte for byte.

Result of ``slice-lp-eco-5``
----------------------------

``make lp-abstract``: 151 pins and the rest equal to release 1.0's LEF.
``make lp-arcs``: no table worse than release 1.0's by more than 5 ps.

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup (ps)
     - Hold (ps)
     - Clock to output, late (ps)
   * - slow
     - +3.3 (``wb_data1[10]``)
     - +3.3 (``kill_return[0]``)
     - +3.2 (``vd_pixels0[1]``)
   * - typical
     - +2.4
     - +2.2
     - +2.1
   * - fast
     - +1.9
     - +1.7
     - +1.6

Of the 144 port registers, the six below ``clknet_3_3__f_clk``
(``kill_return_in[0]`` and ``[1]``, ``vd_pixels0[1]``, ``wb_in_data[5]``,
``[8]`` and ``[15]``) are clocked 2.9 to 3.0 ps later than in release 1.0 at
the slow corner, and eight ``wb_in`` registers below the net that lost bank
1's old buffer 2.4 to 3.4 ps earlier. Every other one moves by less than
1 ps.

``make lp-clock-table`` (tolerance 10 ps), in ps:

.. list-table::
   :header-rows: 1

   * - Pin
     - Tap, delay, pin buffer
     - Slow: 1.0 / ECO
     - Fast: 1.0 / ECO
     - Transition slow, fast: 1.0 / ECO
   * - bank 0 ``rclk``
     - ``clknet_leaf_25_clk``, none, BUFx6f LVT
     - 311.0 / 303.2
     - 170.0 / 169.5
     - 102.3, 46.3 / 44.4, 22.6
   * - bank 0 ``wclk``
     - ``clknet_leaf_25_clk``, none, BUFx6f LVT
     - 311.6 / 302.2
     - 170.6 / 169.3
     - 102.4, 46.6 / 46.1, 24.5
   * - bank 1 ``rclk``
     - ``clknet_3_1__f_clk``, BUFx4f LVT at the pins, BUFx10
     - 290.0 / 288.3
     - 165.1 / 163.6
     - 57.4, 29.3 / 37.0, 18.7
   * - bank 1 ``wclk``
     - as ``rclk``
     - 290.6 / 288.8
     - 165.7 / 163.8
     - 57.6, 29.8 / 37.0, 18.6
   * - bank 2 ``rclk``
     - ``clknet_3_3__f_clk``, BUFx12f LVT at its driver, BUFx10 LVT
     - 287.5 / 292.5
     - 165.1 / 171.8
     - 39.1, 23.3 / 30.3, 16.3
   * - bank 2 ``wclk``
     - as ``rclk``
     - 288.1 / **298.7**
     - 165.7 / 174.3
     - 39.5, 23.8 / 30.4, 16.3
   * - bank 3 ``rclk``
     - bank 2's delay buffer, BUFx6f LVT
     - 288.1 / 296.5
     - 161.3 / **171.6**
     - 56.8, 28.5 / 44.9, 23.0
   * - bank 3 ``wclk``
     - as ``rclk``
     - 288.7 / 293.4
     - 161.9 / 170.2
     - 57.0, 29.0 / 44.0, 22.4

Bank 2's write clock at the slow corner (+10.6 ps) and bank 3's read clock
at the fast corner (+10.3 ps) are outside the 10 ps. No transition is
slower than release 1.0's. The paths at stake, on the routed layouts:

.. list-table::
   :header-rows: 1

   * - Path
     - Corner
     - Release 1.0 (ps)
     - ECO (ps)
   * - claim loop (``u_claim.stage_b_candidates[3]``)
     - slow
     - +124.9
     - +136.4
   * - claim loop
     - fast
     - +461.4
     - +463.2
   * - hold at the macros' inputs
     - fast
     - +32.8
     - +32.1
   * - hold at the macros' inputs
     - slow
     - +137.0
     - +139.8
   * - setup at a gate's enable
     - slow
     -
     - +251.4
   * - hold at a gate's enable
     - fast
     -
     - +141.3

``make lp-timing-route`` (extracted, one session a mode and corner):

.. list-table::
   :header-rows: 1

   * - Run
     - Setup, func slow (ps)
     - Hold, worst (ps)
   * - release 1.0 (``slice-route-7``)
     - +23.1
     - +17.3
   * - ``slice-lp-eco-5``
     - +23.2
     - +10.1

The worst hold, at the fast corner, is now between two in-flight entries
(``g_entry[49].quad_location[1]`` to ``g_entry[29].quad_age[9]``), whose
capture clock runs through ``clknet_leaf_27_clk``, the net that lost bank 2's
old buffer and was routed again. No hold buffer was added.

The ECO adds 18 cells (eight gates, eight pin buffers, two delay buffers)
and removes release 1.0's four macro buffers, routes 37 nets and then 10
again after step 5, with no router violation. Every start cell stays where
it was. No flip-flop is added, so the scan chains are release 1.0's.

Sign-off of the ECO
-------------------

``slice-lp-eco-signoff-1``, on ``slice-lp-eco-5``::

  signoff run signoff/fpk_slice_lp.toml -j 6 --out /var/cache/lp-eco-so/slice-lp-eco-1 --only (every check but drc)

ended ``SIGNOFF PARTIAL fpk_slice_lp (not signed off): 27 passed; open:
record; not run: drc``. The ``equiv`` check proved the ECO's netlist equal
to the patched synthesis, and ``rtl`` matched it to the patched RTL (one of
11,875 points, ``u_claim.stage_a_word_valid``, on random cycles, as for the
re-layout). The bench, gate-level runs, mutants, routing, LVS, slack, clocks,
power and drop passed. ``record`` is open because ``runs/signoff.csv`` has
no row of ``fpk_slice_lp`` yet, and DRC was left out.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (``slice-signoff-10``)
     - Re-layout (``slice-lp-signoff-1``)
     - ECO (``slice-lp-eco-signoff-1``)
   * - Setup slack, func, slow
     - +31.3 ps
     - +34.5 ps
     - +30.8 ps
   * - Hold slack, worst
     - +16.0 ps
     - +15.3 ps
     - +9.3 ps
   * - Port skew
     - 15.8 ps
     - 15.4 ps
     - 12.9 ps
   * - Clock latency, slow
     - 291.6 ps
     - 305.9 ps
     - 292.8 ps
   * - Worst static drop
     - 2.20 mV
     - 0.86 mV
     - 0.91 mV (0.13%)
   * - Cell area
     - 4,601 um2
     - 4,711 um2
     - 4,604 um2
   * - Power under the workload
     - 31.72 mW
     - 14.65 mW
     - 14.46 mW

Power by sign-off's split, in mW: register files 26.83, 9.65 and 9.65,
clock tree 1.20, 1.26 and 1.13, flip-flops 0.75, 0.75 and 0.75, logic 2.94,
2.99 and 2.94 (release 1.0, re-layout, ECO). The ECO keeps release 1.0's
cells but for 18 added and four removed, so its cell area is within 3 um2
of release 1.0's.

Hold is 6.7 ps tighter than release 1.0's, in the in-flight table at the
fast corner, as in the slice's own timing above. Flat timing of a slice in
the top read hold 4 to 6 ps worse than the slice alone in release 1.0.
``make flat-timing-lp`` in the project's build, with the ECO's netlist and
parasitics in release 1.1's top, gives setup +11.8 ps (slow) and hold
+10.1 ps (fast) and +37.7 ps (slow), against release 1.1's +11.8, +14.3
and +39.4 ps.

Recorded sign-off
-----------------

``slice-lp-eco-signoff-2`` ran ``signoff run signoff/fpk_slice_lp.toml -j 8
--record`` on the ECO's layout built in the project's build folder (DEF
``f1455265``, GDS ``afc6283d``), DRC included. It wrote the figures of
``fpk_slice_lp`` to ``runs/signoff.csv``::

  PASS  drc          3 of 3 items passed
          note: the deck ran on 36 of the die's 130 windows; --seed draws others
          note: 17653 markers lie in 8 rules that stock blocks break too, and are not judged
  PASS  goals        3 of 3 items passed
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  figures: ... power_mw=14.464 period_ns=1.176 setup_slack_ns=0.03082 hold_slack_ns=0.009314 ...
  SIGNOFF PASS fpk_slice_lp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Power 14.46 mW (register files 9.65, clock tree 1.13, flip-flops 0.75,
logic 2.94), static drop 0.13%. The run did not apply the release bars,
which would fail on the open items of the pending list.

Hold: the tap net that was routed again
---------------------------------------

``slice-lp-eco-5`` lost 7.2 ps of hold against release 1.0 at the fast
corner (+10.1 against +17.3 ps in ``make lp-timing-route``; +9.3 against
+16.0 ps at sign-off). ``make lp-hold-trace`` (``scripts/hold_trace.tcl``)
takes the new slice's five worst hold paths and times the same pairs of
registers in both layouts, with both clock paths expanded and every clock
net on them listed with its loads, its pin and wire capacitance and its
routed length. All five are scan links in the in-flight table whose
capture clock runs through ``clknet_leaf_27_clk`` to the clock gate of
entry 29 or 57. The launch clock and the data path are the same in both
layouts to 0.1 ps. The capture clock, fast corner, in ps (the gate's
figure holds the wire from the leaf buffer to the gate's clock pin):

.. list-table::
   :header-rows: 1

   * - Stage
     - Release 1.0
     - ``slice-lp-eco-5``
   * - ``clkbuf_3_3__f_clk`` (4 loads; 5 with bank 2's delay buffer)
     - 27.9
     - 28.6
   * - ``clkbuf_leaf_27_clk`` (load 41.0 fF; 39.2 fF)
     - 24.7
     - 22.9
   * - wire and gate ``g_entry[29].u_quad_gate``
     - 21.0
     - 33.6
   * - wire and gate ``g_entry[57].u_quad_gate``
     - 20.5
     - 33.0
   * - at the register (entry 29)
     - 176.1
     - 187.8

The cause is the net's new route. Release 1.0's buffer of bank 2 hung on
``clknet_leaf_27_clk``. The ECO took it away, which lightened the net
(13 to 12 loads, 41.0 to 39.2 fF) and made its buffer 1.8 ps faster, and
routed the net again in the scratch session, with every other net held.
The new route was shorter in all (48.7 against 55.4 um) but reached the
two gates by a longer way: the stage from the leaf buffer's output through
the wire and the gate took 12.5 to 12.6 ps more, with the gate's own load
and output slew unchanged. The extra load on ``clknet_3_3__f_clk`` (bank
2's delay buffer, the tap move) added 0.7 ps.

The ECO now leaves bank 2's old buffer (``BUFx24``) where it was, on
``clknet_leaf_27_clk``, with its output open (``LP_ECO_KEEP_LOAD_BANKS`` in
``flow/fpk_slice_lp/eco.mk``). The net keeps release 1.0's load and wiring
and is not routed again; the ECO routes 36 nets in its first pass, against
37. The run is ``slice-lp-eco-9`` (DEF ``917abe93``, GDS ``a0271c68``):

.. list-table::
   :header-rows: 1

   * - Figure (fast corner, ps)
     - Release 1.0
     - ``slice-lp-eco-5``
     - ``slice-lp-eco-9``
   * - worst hold, ``make lp-timing-route``
     - +17.3
     - +10.1
     - +17.2
   * - ``g_entry[49].quad_location[1]`` to ``g_entry[29].quad_age[9]``
     - +21.8
     - +10.1
     - +19.9
   * - ``g_entry[73].quad_age[3]`` to ``g_entry[57].quad_age[3]``
     - +20.2
     - +12.3
     - +20.3
   * - ``g_entry[72].quad_age[2]`` to ``g_entry[57].quad_location[4]``
     - +21.0
     - +13.5
     - +21.0
   * - ``location_match[29]`` to ``g_entry[29].quad_age[10]``
     - +26.8
     - +15.3
     - +25.1
   * - ``location_match[57]`` to ``g_entry[57].quad_age[1]``
     - +26.9
     - +15.8
     - +25.5

The gates' stage is back at 21.0 and 20.5 ps; what remains (up to 1.9 ps
on entry 29's pairs) is the leaf buffer's slower input edge behind bank
2's delay buffer on ``clknet_3_3__f_clk``. The new worst hold path,
``location_match[0]`` to ``g_entry[0].quad_age[8]`` at +17.2 ps, is
release 1.0's own worst path (+17.3 ps there).

The kept buffer costs a clock input of a ``BUFx24`` with no load. The
boundary arcs are as before, every table within 3.3 ps of release 1.0's
(the same worst changes at each corner as ``slice-lp-eco-5``). The clock
table moved at bank 2, because the gates and buffers of bank 2 no longer
take the old buffer's sites and stand further from the pins:

.. list-table::
   :header-rows: 1

   * - Pin, corner
     - Release 1.0
     - ``slice-lp-eco-5``
     - ``slice-lp-eco-9``
   * - bank 2 ``rclk``, slow
     - 287.5
     - 292.5 (+5.0)
     - 298.6 (+11.1)
   * - bank 2 ``wclk``, slow
     - 288.1
     - 298.7 (+10.6)
     - 299.0 (+10.9)
   * - bank 2 ``rclk``, fast
     - 165.1
     - 171.8 (+6.7)
     - 174.4 (+9.3)
   * - bank 2 ``wclk``, fast
     - 165.7
     - 174.3 (+8.6)
     - 174.6 (+8.9)
   * - bank 3 ``rclk``, fast
     - 161.3
     - 171.6 (+10.3)
     - 171.7 (+10.4)

Every other pin-corner is as in ``slice-lp-eco-5``. Three pin-corners now
lie outside the plan's 10 ps, by up to 1.1 ps, against two by up to 0.6 ps.
They stand as listed misses in ``signoff/pending`` (``macro-clocks-lp``),
and ``make lp-clock-table`` holds each to its figure
(``LP_CLOCK_LISTED_MISSES`` in ``flow/fpk_slice_lp/lp.mk``): it fails if
one moves further, or comes back within 10 ps and stays listed. The two
paths that the tolerance guards are unchanged: claim loop +136.4 ps
(release 1.0 +124.9) and macro input hold +32.1 ps (+32.8). So the 7.1 ps
of hold, which the top sees in flat timing, are kept, and up to 1.1 ps of
clock-table tolerance at bank 2 are given away, on no path that the table
guards.

Recorded sign-off of the release 1.2 slice
------------------------------------------

``slice-lp-eco-signoff-3`` ran ``signoff run signoff/fpk_slice_lp.toml -j 5
--record`` on ``slice-lp-eco-9`` in the project's build (DEF ``917abe93``,
GDS ``a0271c68``), at commit ``2f61e28``, whose configuration gained the
``[frozen]`` table with release 1.0's final slice DEF as its start and the
ECO's goals. It wrote the figures of ``fpk_slice_lp`` to
``runs/signoff.csv`` in place of ``slice-lp-eco-signoff-2``'s::

  PASS  frozen       6 of 6 items passed
          note: placement: frozen.except allows 3 changes
  PASS  drc          3 of 3 items passed
          note: the deck ran on 36 of the die's 130 windows; --seed draws others
          note: 17647 markers lie in 8 rules that stock blocks break too, and are not judged
  PASS  goals        7 of 7 items passed
  SIGNOFF PASS fpk_slice_lp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``frozen`` against release 1.0's slice: 18 cells added (the eight gates,
eight pin buffers and two delay buffers), 3 removed (release 1.0's clock
buffers of banks 0, 1 and 3, listed under ``except``), 0 resized, 0 moved,
and 40 nets rerouted. The goals hold these to 18, 3, 0, 0 and 46, and the
power to 16.0 mW. The netlist, the logic and the clock tree are not kept,
on purpose: the gates and buffers are new cells and nets, and the tree gains
the gates' branches at the chosen taps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (``slice-signoff-11``)
     - ``slice-lp-eco-signoff-2`` (``slice-lp-eco-5``)
     - ``slice-lp-eco-signoff-3`` (``slice-lp-eco-9``)
   * - Setup slack, func, slow
     - +31.3 ps
     - +30.8 ps
     - +31.2 ps
   * - Hold slack, worst of modes and corners
     - +16.0 ps
     - +9.3 ps
     - +15.8 ps
   * - Port skew, slow
     - 15.8 ps
     - 12.9 ps
     - 13.1 ps
   * - Clock latency, slow
     - 291.6 ps
     - 292.8 ps
     - 292.7 ps
   * - Worst static drop
     - 0.31%
     - 0.13%
     - 0.13% (0.91 mV)
   * - Cell area
     - 4,601 um2
     - 4,604 um2
     - 4,605 um2
   * - Power under the workload
     - 31.72 mW
     - 14.46 mW
     - 14.47 mW

Power by sign-off's split, in mW, release 1.0 and ``slice-lp-eco-9``:
register files 26.83 and 9.65, clock tree 1.20 and 1.14, flip-flops 0.75
and 0.75, logic 2.94 and 2.94. The clock tree's 1.14 mW includes bank 2's
kept buffer. The run took 1,275 s on 5 threads
beside four DRC draws.

Scan chains, clock report and views of the ECO slice
----------------------------------------------------

The own checks of release 1.2 (``make own-checks-lp``) ran on
``slice-lp-eco-9`` and passed 7 of 7. The scan shift simulation shifted 512
bits through both chains of the slice's routed netlist (1,874 flip-flops
each, not inverting, as in release 1.0) and 4,097 bits through the top's 16
chains with the new slice. The clock report, on extracted wires at the
registers with the macros left out, in ps:

.. list-table::
   :header-rows: 1

   * - Corner, registers
     - Release 1.0 mean / skew
     - ``slice-lp-eco-9`` mean / skew
   * - slow, all 3,748
     - 293.0 / 25.4
     - 294.1 / 23.0
   * - slow, 144 at ports
     - 290.0 / 14.2
     - 290.0 / 15.6
   * - fast, all 3,748
     - 163.7 / 17.6
     - 164.3 / 16.6
   * - fast, 144 at ports
     - 162.7 / 12.2
     - 162.7 / 12.1

The report lists bank 2's kept buffer apart, as a clock output on no net,
and does not count it among the drivers without parasitics
(``open_outputs.txt`` beside each corner's report). Two faults in the
release 1.2 rules were found and mended on the way: the own checks'
sub-make did not keep the ECO slice's saved stages and began to lay the
slice out again from a floorplan (stopped before it reached the routed
stage; the ECO's database was untouched), and the withdrawn-shape check
asked for floorplan, placement and tree stages that the ECO slice does not
have. It now reads the ECO's routed stage and the DEF of each ECO step
(82 files, none names the withdrawn shape).

``make views-lp`` wrote the ECO slice's views and checked each model
against the routed layout at the same corner, as for release 1.0: the
largest difference is +0.54 ps (slow), +0.42 ps (typical) and +0.26 ps
(fast), all within 5 ps, and the abstract is equal to release 1.0's, 151
pins and the rest.

Not checked
-----------

The DRC draws of the ECO slice's GDS are counted in ``runs/drc-sample.rst``.
The figures on macro paths, power and drop rest on the register file's
typical view and are estimates.
