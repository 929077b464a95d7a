Release 1.2 top: release 1.1's layout with the new slice
========================================================

Release 1.2 leaves the top as release 1.1 built it and changes only the
slice inside it. ``make final-lp-top`` copies release 1.1's final database
and netlist into ``build/fpk_top_lp``, writes the DEF again from that
database, and writes the GDS by taking release 1.1's final GDS and putting
the new slice's layout into the eight placements of ``fpk_slice``
(``scripts/merge_block_gds.py``). The top's routed timing, flat timing,
hand-off views and own checks then run the release 1.0 rules in a sub-make
whose top folder is ``build/fpk_top_lp`` and whose slice is the new one. The
runs below tried these rules before the new slice was signed off. They are
not the release run, and none of their figures is a sign-off figure.

The DEF and the frozen check
----------------------------

The plan starts the top's ``[frozen]`` table from release 1.1's final DEF
and keeps everything. Sign-off refuses a start that is byte for byte the
final DEF (``frozen.start is the final layout itself``), so a plain copy of
release 1.1's DEF as the top's DEF cannot be judged. The DEF written again
from release 1.1's final database differs from release 1.1's final DEF in
one line only, the comment that the flow's final step writes first::

  < # generated-by: ... source=a6fef608b6be

``make check-lp-top-def`` holds the two to that: the database is release
1.1's byte for byte, and the DEF is release 1.1's after its first line. A
copy with one placement changed fails the comparison
(``check-lp-top-def-case``).

The GDS merge
-------------

The old slice cell is renamed, the new slice's GDS is read so that every
cell that both files hold (the kit's cells, the vias and the empty register
files) is taken from the top's file, and each such cell must draw exactly
what the slice's file draws. Every placement of the old slice then places
the new one, the old cell and the cells that only it used are removed, and
the script fails if a shape or a placement of the top cell itself changed.
On release 1.1's GDS this takes about a minute.

Trials
------

First, release 1.0's slice stood in for the new one (commit bc4ed6c, slice
of the release 1.1 run's build folder). Then the new slice of commit
e196645 was built in the same folder by ``make slice-lp`` and the rules ran
on it (commit dac8f32).

.. list-table::
   :header-rows: 1

   * - Step
     - Release 1.0's slice standing in
     - New slice of e196645
   * - GDS merge
     - 8 placements, 181 shared cells alike
     - 8 placements, 177 shared cells alike
   * - DEF against release 1.1's
     - equal after the first line
     - equal after the first line
   * - ``frozen`` of ``fpk_top_lp`` (``--only frozen``)
     - 18 of 18 items, 148 s
     - not run
   * - Flat setup, func slow
     - +11.8 ps
     - +11.8 ps
   * - Flat hold, func fast
     - +14.3 ps
     - +8.9 ps (``scan_in[0]`` to ``u_slice0/rst_n_in`` SI)
   * - Slice registers' clock at the fast corner, mean (max)
     - 356.7 ps (381.2)
     - 364.7 ps (402.0)
   * - Slice LEF against release 1.0's
     - (the same file)
     - 151 pins and the rest equal
   * - Top LEF against release 1.0's
     - 384 pins and the rest equal
     - 384 pins and the rest equal
   * - Own checks (``own-checks-lp``)
     - 6 of 6 (no four-state run)
     - 7 of 7
   * - Slice equivalence (``equiv-lp``)
     - not run
     - synthesized and placed netlists proved equal to the RTL

With release 1.0's slice every flat figure equals release 1.1's, as it
must. With the new slice of e196645 the flat hold at the fast corner falls
by 5.4 ps, on the path from the top's scan input to the first flip-flop of
slice 0's chain, because the slice's registers are clocked about 8 ps later
on average. That slice is an early layout of the new clock step, not the
one that will be signed off, and the boundary arcs of the slice that is
signed off are held to release 1.0's within 5 ps by the slice's own checks.

A clean build
-------------

At commit 87231c8, with ``build/`` emptied, the steps of ``make signoff``
for release 1.2 ran in order on three threads, all but the two sign-off
runs and the steps that read them, in 28 minutes:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - Release 1.0 slice, layout and views
     - pass
     - 322 s
   * - Release 1.0 top
     - pass
     - 223 s
   * - Release 1.1 ECO
     - pass
     - 164 s
   * - Checksums of releases 1.0 and 1.1
     - GDS ``e0045d56`` and ``835e68f2``, DEF ``b0deb6b5`` and ``37da656e``
     - 3 s
   * - New slice, layout and views (``slice-lp``)
     - pass
     - 338 s
   * - New slice's equivalence with the RTL (``equiv-lp``)
     - pass
     - 42 s
   * - New slice against release 1.0 (``lp-checks``)
     - abstract and clock table pass; boundary arcs fail, 1,044 arcs more
       than 5 ps worse (slow corner: clock to output +94.8 ps at
       ``vd_pixels0[3]``, hold +80.1 ps at ``quad_data0[22]``)
     - 80 s
   * - Release 1.2 top, its DEF check and routed timing
     - pass
     - 107 s
   * - Hand-off views, both abstracts equal to release 1.0's
     - pass
     - 100 s
   * - Flat timing
     - pass: setup +11.8 ps, hold +8.9 ps (fast) and +23.8 ps (slow)
     - 97 s
   * - Own checks
     - 7 of 7
     - 246 s

On that build, sign-off of ``fpk_top_lp`` with ``--only lock,frozen,macros``
passed 3 of 3 checks (frozen 18 of 18 items, macros 7 of 7), and its early
run on the top's synthesized netlist passed lock, sdc, constrained and
exceptions.

The same steps, from ``slice-lp`` on, ran again on the slice of commit
3e2f7ef (its clock step aimed 5 ps earlier), merged into the working tree
for the trial only. Flat timing then equals release 1.1's (setup +11.8 ps,
hold +14.3 ps at the fast corner and +29.3 ps at the slow one), the
register-file clock table passes (16 pins and corners within 10 ps), the
abstracts and views pass, and the boundary arc comparison still fails with
1,236 arcs more than 5 ps worse (slow corner: setup +93.5 ps at
``wb_data1[4]``, clock to output +81.4 ps at ``vd_pixels0[1]``).

Flat timing with the ECO slice
------------------------------

``make flat-timing-lp`` on release 1.1's routed top with the slice of
``slice-lp-eco-9`` (both netlists and their extracted parasitics, one
session a mode and corner), against the same run with the views:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup (ps)
     - Worst setup endpoint
     - Hold (ps)
     - Worst hold endpoint
   * - func, slow
     - +11.8
     - ``u_kill_merge.g_queue[5].u_queue.entry[68]``, top
     - +39.4
     - ``qin_ready``, output port of the top
   * - func, fast
     - +143.9
     - ``qin_ready``, output port of the top
     - +14.3
     - ``u_wb_order.stage3_tag[5]`` (scan input), top
   * - shift, slow
     - +2,590.9
     - ``u_wb_order.u_fifo.entry[136]``, top
     - +39.6
     - ``u_kill_merge.g_queue[0].u_queue.count[3]``, top
   * - shift, fast
     - +3,789.5
     - ``u_slice3/u_inflight.g_entry[18].quad_age[8]`` (scan enable), slice
     - +14.3
     - ``u_wb_order.stage3_tag[5]`` (scan input), top

Every worst func figure equals release 1.1's and lies in the top's own
logic. The worst paths that end in a slice: setup +23.2 ps at the slow
corner (``u_slice7/wb_in_data[25]`` to ``u_slice7/u_kill_queue.count[4]``),
hold +16.5 ps at the fast corner (``scan_in[1]`` to
``u_slice0/wb_in_data[4]``, scan input) and +41.6 ps at the slow one. With
``slice-lp-eco-5`` the fast hold was +10.1 ps, inside a slice; the cause
and the mend are in the slice's record (``runs/fpk_slice_lp.rst``, Hold).

Recorded sign-off with the ECO slice
------------------------------------

``top-lp-signoff-1`` ran ``signoff run signoff/fpk_top_lp.toml -j 7
--record`` in the project's build, after the slice's recorded run
``slice-lp-eco-signoff-3``, on release 1.1's top with the slice of
``slice-lp-eco-9`` merged into its GDS (GDS ``1d8c8bb4``, DEF ``72ebe954``
written again from release 1.1's final database; ``make check-lp-top-def``
passed). It wrote the figures of ``fpk_top_lp`` to ``runs/signoff.csv``::

  PASS  frozen       18 of 18 items passed, 191 s
  PASS  power        3 of 3 items passed, 587 s
          note: each fpk_slice counts with the 14.47 mW of its own run
  PASS  ir           2 of 2 items passed, 784 s
  PASS  lvs          7 of 7 items passed, 798 s
  PASS  mutants      2 of 2 items passed, 1877 s
  PASS  drc          3 of 3 items passed, 3050 s
          note: the deck ran on 233 of the die's 1161 windows; --seed draws others
          note: 123569 markers lie in 14 rules that stock blocks break too, and are not judged
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        11 of 11 items passed, 0 s
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS fpk_top_lp: 30 passed; not applicable: antenna, rebuilt, faults, record

``frozen`` kept ports, logic, netlist, clock tree, placement, base layers,
pins, pin order, outline and the wiring of M1 to M9 against release 1.1's
DEF: 0 cells added, removed, resized or moved, 0 nets rerouted. ``levels``
read the slice's verdict from ``slice-lp-eco-signoff-3``, and
``scripts/slice_power.py used`` found that the top's power report counted
each slice with that run's 14.47 mW.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (``top-eco-signoff-3``)
     - Release 1.2 (``top-lp-signoff-1``)
   * - Power of the block at the workload
     - 259.4 mW
     - 121.5 mW (goal at most 135 mW)
   * - Of it, the eight slices
     - 253.8 mW
     - 115.8 mW
   * - Worst static drop
     - 1.00%
     - 0.48% (3.36 mV)
   * - Setup / hold slack, top on the slice views
     - +26.2 / +13.4 ps
     - +26.2 / +13.4 ps
   * - Flat timing, setup / hold
     - +11.8 / +14.3 ps
     - +11.8 / +14.3 ps

The workload figures of both runs (``make workload-figures``): 20 runs
read, 0 misses, 2.000 quads per cycle, kill latency 7, verdict latency 4.
The run took 3,050 s on 7 threads beside DRC draws of both levels.

What was not run
----------------

The trials above ran on three threads beside other runs, and the first two
took release 1.0 and 1.1's layouts from an earlier release run's build
folder. The macros' power and timing rest on their typical view, so the
power and drop figures are estimates.
