Burn-down to sign-off
=====================

This table follows each class of check from the last recorded runs before
the closure work (``slice-signoff-6``, ``top-signoff-5`` and the partial
``top-signoff-6``) to the whole runs on the layouts of commit bd64788
(``slice-signoff-7`` on ``slice-route-7``, ``top-signoff-7`` on
``top-route-17``) and to the release run, ``make signoff`` from a clean
checkout (``slice-signoff-8``, ``top-signoff-8``), and then to the release
1.0 run with the release bars (``slice-signoff-9``, ``top-signoff-9``), at the
end. Sign-off figures are the
sign-off command's; flat timing and the clock figures are the project's own
scripts. Each change and its cause is in the record named in the last
column.

Slice
-----

.. list-table::
   :header-rows: 1

   * - Class
     - ``slice-signoff-6``
     - ``slice-signoff-7``
     - Cause of the change
   * - Setup, func, SS / TT / FF
     - +39.7 ps at SS
     - +31.3 / +228.0 / +279.4 ps
     - OCV folded into the register files' derate: the claim loop lost
       15 ps, and the worst path moved (``runs/macro-derate.rst``)
   * - Setup, shift, SS
     - 
     - +3,576 ps
     -
   * - Hold, func and shift, FF / SS
     - +16.8 ps
     - +16.0 / +45.2 ps
     - the new layout
   * - Electrical (slew, capacitance, fanout)
     - pass
     - pass, 13 of 13
     -
   * - Clock skew, port skew (sign-off)
     - 
     - 24.9 ps, 15.8 ps
     -
   * - Static drop
     - 0.32% VDD, 0.31% VSS
     - 0.31% (2.20 mV)
     -
   * - DRC
     - 0 markers, 36 of 130 windows
     - 0 markers, 36 of 130 windows; further draws in ``runs/drc-sample.rst``
     -
   * - LVS, equivalence, rtl, gate-level simulation
     - pass
     - pass
     -
   * - Mutants (all, control)
     - 26 of 30, 19 of 20
     - 27 of 30, 19 of 20
     - bench sequences of ``runs/mutants.rst``
   * - Goals (including ``die_area_um2``)
     - not in the limits
     - pass, 11,160 um2
     - the outline goal joined the locked limits
   * - Record
     - 
     - fail: cell area 4,601 against 4,703 recorded
     - the new layout; recorded again by the release run

Top
---

.. list-table::
   :header-rows: 1

   * - Class
     - ``top-signoff-5`` (``top-signoff-6``)
     - ``top-signoff-7``
     - Cause of the change
   * - Setup, func, SS / FF
     - +48.6 ps (+55.8)
     - +27.3 / +193.4 ps
     - new layout on the re-derated slice views; worst path inside the
       kill merge (``runs/fpk_top-closure.rst``)
   * - Setup, shift, SS
     - 
     - +2,641 ps
     -
   * - Hold, func and shift, FF / SS
     - +11.1 ps (+10.7)
     - +13.4 / +38.6 ps
     -
   * - Flat timing, setup / hold
     - +17.4 / +5.9 ps (-7.6 / -1.0 on ``top-route-16``)
     - +12.4 / +14.3 ps
     - chain ends at the ``scan_out`` pins, ports timed from sign-off's
       reference registers (``runs/fpk_top-closure.rst``)
   * - Electrical
     - pass
     - pass, 13 of 13
     -
   * - Clock skew, port skew (sign-off)
     - 
     - 23.3 ps, 12.7 ps
     -
   * - Static drop (each slice at its own run's power)
     - 0.60% VDD, 0.81% VSS (0.85%, 1.00%)
     - 1.00% (7.02 mV)
     -
   * - DRC
     - 2,507 M6.W.2 and 67 V7.M7.EN.1 markers (pass)
     - pass, 233 of 1,161 windows
     - grid stacks of at most 7 rows (``runs/fpk_top-signoff.rst``)
   * - LVS, equivalence, rtl, gate-level simulation, power
     - pass
     - pass
     -
   * - Mutants (all, control)
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
     - survivors answered in ``runs/mutants.rst``
   * - Levels
     - pass
     - fail: the slice's run of the same day failed its record check only
     - passes once the slice's run records
   * - Goals
     - 
     - pass, 5 of 5 (die 112,952 um2)
     -
   * - Record
     - 
     - fail: cell area and wire length against ``top-signoff-5``
     - the new layout; recorded again by the release run

Run of 76f7324
--------------

``make signoff`` from a clean checkout of commit 76f7324 rebuilt both
layouts byte for byte and gave SIGNOFF PASS at both levels
(``slice-signoff-8``, ``top-signoff-8``). Every figure above repeats, but
the slice's mutants, now 30 of 30 with the bench sequences of that commit,
and the record and levels checks, which pass once the figures are recorded
(``runs/signoff.csv`` from this run). The lock check is not applicable in a
checkout outside the project's own folder; ``signoff lock`` passes in the
project.

.. list-table::
   :header-rows: 1

   * - Level
     - Setup, func SS
     - Hold, FF
     - Drop
     - DRC, LVS
     - Mutants
     - Verdict
   * - ``fpk_slice``
     - +31.3 ps
     - +16.0 ps
     - 0.31%
     - pass, pass
     - 30 of 30, 19 of 20
     - SIGNOFF PASS
   * - ``fpk_top``
     - +27.3 ps
     - +13.4 ps
     - 1.00%
     - pass, pass
     - 29 of 30, 19 of 20
     - SIGNOFF PASS

Flat timing passed in the same run (+12.4 ps setup, +14.3 ps hold). The
own checks could not run in it, for want of pytest and of the slice's
routed timing; with both mended they passed on the same build (Release
notes, State of sign-off). ``signoff/pending`` stays empty.

Release 1.0 run
---------------

``make signoff RELEASE=1`` (8 threads) from a clean checkout of commit
9817cc1, with ``build/`` empty, passed every step: ``signoff: 11 passed, 0
failed in 116 min``. It rebuilt both layouts byte for byte (the GDS and DEF
checksums equal those of ``slice-route-7`` and ``top-route-17``), and the
sign-off ran at both levels with the release bars and compared its figures
with the committed ``runs/signoff.csv``. Every figure of the sign-off equals
that of ``slice-signoff-8`` and ``top-signoff-8`` except the time of the RTL
simulation, which the record does not hold.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - Slice layout and views
     - pass
     - 166 s
   * - Equivalence of the slice's synthesized and placed netlists with the RTL
     - pass, both proved
     - 30 s
   * - Top layout and routed timing
     - pass
     - 202 s
   * - Hand-off views and their model check
     - pass
     - 49 s
   * - Withdrawn shape, every stage and view
     - pass
     - 11 s
   * - Sign-off of ``fpk_slice`` with the release bars (``slice-signoff-9``)
     - SIGNOFF PASS, 29 passed, ``record`` 17 of 17 and ``lock`` passed
     - 1,569 s
   * - The slice's power for the top
     - 31.72 mW
     - 1 s
   * - Sign-off of ``fpk_top`` with the release bars (``top-signoff-9``)
     - SIGNOFF PASS, 30 passed, ``record`` 17 of 17, ``levels`` and ``lock`` passed
     - 4,691 s
   * - Workload figures on the RTL and both netlists of both levels
     - 20 runs read, 0 misses
     - 0 s
   * - Flat timing, both modes, slow and fast
     - 4 runs, 0 misses; +12.4 ps setup, +14.3 ps hold
     - 37 s
   * - Own checks
     - all seven passed
     - 197 s

.. list-table::
   :header-rows: 1

   * - Level
     - Setup, func SS
     - Hold, FF
     - Flat setup / hold
     - Drop
     - DRC, LVS
     - Mutants
     - Verdict, release bars
   * - ``fpk_slice``
     - +31.3 ps
     - +16.0 ps
     - 
     - 0.31%
     - pass, pass
     - 30 of 30, 19 of 20
     - SIGNOFF PASS
   * - ``fpk_top``
     - +27.3 ps
     - +13.4 ps
     - +12.4 / +14.3 ps
     - 1.00%
     - pass, pass
     - 29 of 30, 19 of 20
     - SIGNOFF PASS

The changes that led to this run, each from the review of what had landed
up to 864b0c2:

* ``make signoff`` wrote the figures with ``--record`` on every run, so the
  ``record`` check read not applicable and could not fail on a moved figure.
  It now compares with the committed ``runs/signoff.csv`` by default, and
  ``RECORD=1`` renews the file as a step of its own. In this run ``record``
  passed at both levels, 17 of 17 figures within their 2%.
* The release bars needed a second whole run of each level. ``RELEASE=1``
  passes ``--release`` to both levels in the same run, and the top's
  ``levels`` check read the slice's release run of that run.
  ``slice-release-1`` (``signoff run --release`` on the slice alone, from the
  project folder) stands as an earlier run.
* The commit named as the release, 76f7324, did not pass its own ``make
  signoff``: its own checks could not start there, and the scripts that
  mend them came after it. The release is now 9817cc1, the commit of this
  run. The run of 76f7324 stays above as the run before it.
* The top's DRC sample: further draws on the release layout, each with its
  own output folder, all passed (``runs/drc-sample.rst``).
* The ``rtl`` check of the slice rests one of its 11,867 compare points
  (``u_claim.stage_a_word_valid``) on 20,000 random cycles. The run now
  includes the project's equivalence proofs of the slice's synthesized and
  placed netlists with the RTL, which passed, and the sign-off's ``equiv``
  check of the synthesized against the routed netlist passed at both
  levels. The README's open list says so.

``signoff/pending`` is empty, and ``signoff lock`` passes.

Release 1.1 run of 536c8d5
--------------------------

``make signoff RELEASE=1`` (8 threads) from a clean checkout of commit
536c8d5, with ``build/`` empty, rebuilt release 1.0's layouts byte for byte,
applied the ECO to the top, rebuilt the ECO's GDS and DEF byte for byte
(``835e68f2``, ``37da656e``) and signed off ``fpk_slice`` and
``fpk_top_eco`` with the release bars, comparing their figures with the
committed record. It ended ``signoff: 10 passed, 1 failed in 121 min``.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - Slice layout and views
     - pass
     - 221 s
   * - Equivalence of the slice's synthesized and placed netlists with the RTL
     - pass, both proved
     - 35 s
   * - Release 1.0 top layout
     - pass
     - 197 s
   * - Release 1.1 ECO and routed timing
     - pass
     - 150 s
   * - Hand-off views, the top's abstract equal to release 1.0's
     - pass
     - 102 s
   * - Sign-off of ``fpk_slice`` with the release bars (``slice-signoff-10``)
     - SIGNOFF PASS, 29 passed
     - 1,580 s
   * - The slice's power for the top
     - 31.72 mW
     - 0 s
   * - Sign-off of ``fpk_top_eco`` with the release bars (``top-eco-signoff-2``)
     - SIGNOFF PASS, 31 passed, ``frozen``, ``goals``, ``record`` 17 of 17, ``levels`` and ``lock`` passed
     - 4,778 s
   * - Workload figures on the RTL and both netlists of both levels
     - 20 runs read, 0 misses
     - 0 s
   * - Flat timing, both modes, slow and fast
     - 4 runs, 0 misses; +11.8 ps setup, +14.3 ps hold
     - 46 s
   * - Own checks
     - six passed; the withdrawn-shape check failed
     - about 190 s

The withdrawn-shape check stopped with ``no file of the kind fpk_top views
netlist``: it expects the view netlists of both levels, and ``make
views-eco`` writes those of the ECO'd top only. Commits fcc1c82 and 43ed208
have the check write release 1.0's top view netlists in a make of their own
and read the ECO's as well. ``make own-checks-eco`` at 43ed208, in the same
build folder, then passed all seven checks, the withdrawn-shape check
reading 175 files of the stages and views and 8 files of the ECO. A whole
clean run of 43ed208 has not been made.

.. list-table::
   :header-rows: 1

   * - Level
     - Setup, func SS
     - Hold, FF
     - Flat setup / hold
     - Drop
     - DRC, LVS
     - ECO goals
     - Verdict, release bars
   * - ``fpk_slice``
     - +31.3 ps
     - +16.0 ps
     -
     - 0.31%
     - pass, pass
     -
     - SIGNOFF PASS
   * - ``fpk_top_eco``
     - +26.2 ps
     - +13.4 ps
     - +11.8 / +14.3 ps
     - 1.00%
     - pass, pass
     - 43 added, 0 moved, 90 nets
     - SIGNOFF PASS

Release 1.1 run of 4cd65ae
--------------------------

``make signoff RELEASE=1`` (8 threads) from a clean checkout of commit
4cd65ae, with ``build/`` empty and the lock copied in, passed every step:
``signoff: 11 passed, 0 failed in 160 min``. It rebuilt release 1.0's top
(GDS ``e0045d56``, DEF ``b0deb6b5``) and the ECO (GDS ``835e68f2``, DEF
``37da656e``) byte for byte, and the slice's GDS as before (``9f6672a3``).
Both sign-off runs compared their figures with the committed record and
found them equal. Two DRC draws and the first layout work of release 1.2
ran beside it on the other cores, which is why the two sign-off runs took
longer than in the run of 536c8d5.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - Slice layout and views
     - pass
     - 206 s
   * - Equivalence of the slice's synthesized and placed netlists with the RTL
     - pass, both proved
     - 34 s
   * - Release 1.0 top layout
     - pass
     - 167 s
   * - Release 1.1 ECO and routed timing
     - pass
     - 140 s
   * - Hand-off views, the top's abstract equal to release 1.0's
     - pass, model check within 1.68 ps
     - 62 s
   * - Sign-off of ``fpk_slice`` with the release bars (``slice-signoff-11``)
     - SIGNOFF PASS, 29 passed
     - 2,793 s
   * - The slice's power for the top
     - 31.72 mW
     - 0 s
   * - Sign-off of ``fpk_top_eco`` with the release bars (``top-eco-signoff-3``)
     - SIGNOFF PASS, 31 passed, ``frozen`` 6 of 6, ``goals`` 8 of 8, ``record`` 17 of 17, ``levels`` and ``lock`` passed
     - 5,986 s
   * - Workload figures on the RTL and both netlists of both levels
     - 20 runs read, 0 misses
     - 0 s
   * - Flat timing, both modes, slow and fast
     - 4 runs, 0 misses; +11.8 ps setup, +14.3 ps hold
     - 39 s
   * - Own checks
     - seven of seven passed: scan shift of the slice (2 chains) and the top
       (16 chains, 4,097 bits), SLVT share, four-state reset on the patched
       RTL, clock report, floorplan and scan targets, withdrawn shape
     - 213 s

The figures of both levels are those of the run of 536c8d5 in the table
above: setup +31.3 and +26.2 ps, hold +16.0 and +13.4 ps, drop 0.31% and
1.00%, DRC on the release draw and LVS passed.

Release 1.2
-----------

From the first recorded ECO slice to the release run, in the order run:

.. list-table::
   :header-rows: 1

   * - Run
     - What changed
     - Result
   * - ``slice-lp-eco-5``, ``slice-lp-eco-signoff-2``
     - the ECO slice of the earlier record
     - SIGNOFF PASS without the release bars; hold +9.3 ps against release
       1.0's +16.0; clock table 14 of 16
   * - ``slice-lp-eco-9``
     - bank 2's old clock buffer kept on its tap (``make lp-hold-trace``
       found the tap net's new route 12.5 ps late at two gates)
     - hold +17.2 ps in the slice's own timing; arcs within 3.3 ps; clock
       table 13 of 16, three listed misses
   * - ``slice-lp-eco-signoff-3``
     - ``[frozen]`` against release 1.0's final slice DEF, the ECO's goals,
       recorded
     - SIGNOFF PASS, 29 passed; 14.47 mW; hold +15.8 ps
   * - ``top-lp-signoff-1``
     - the top with the new slice, recorded, DRC included
     - SIGNOFF PASS, 30 passed; 121.5 mW; drop 0.48%
   * - release run of 4018168 (``slice-lp-eco-signoff-4``, ``top-lp-signoff-2``)
     - ``make signoff RELEASE=1`` from a clean checkout
     - 16 of 17 steps; both levels SIGNOFF PASS with the release bars; the
       withdrawn-shape check asked for a file that the ECO slice does not
       have
   * - release run of 844945e (``slice-lp-eco-signoff-5``, ``top-lp-signoff-3``)
     - the withdrawn-shape check reads the ECO slice's own files
     - 17 of 17 steps in 53 minutes

The release run of 844945e, step by step (8 threads; DRC draws of the
release 1.1 top ran beside it on 8 more):

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - Release 1.0 slice layout and views
     - pass
     - 85 s
   * - Release 1.0 top layout
     - pass
     - 75 s
   * - Release 1.1 ECO
     - pass
     - 46 s
   * - Release 1.0 and 1.1 checksums
     - pass: top GDS ``e0045d56`` and ``835e68f2``, DEF ``b0deb6b5`` and ``37da656e``
     - 0 s
   * - Release 1.2 slice layout and views
     - pass
     - 99 s
   * - Release 1.2 slice equivalence with the RTL
     - pass: synthesized and routed netlists proved
     - 17 s
   * - Release 1.2 slice clock pins and boundary arcs against release 1.0
     - pass: abstract equal, 13 of 16 pin-corners and 3 listed misses,
       every arc within 3.3 ps
     - 19 s
   * - Release 1.2 top: GDS merge, DEF held to release 1.1's, routed timing
     - pass
     - 37 s
   * - Release 1.2 checksums
     - pass: slice GDS ``a0271c68``, DEF ``917abe93``; top GDS ``1d8c8bb4``, DEF ``72ebe954``
     - 1 s
   * - Hand-off views, abstracts equal to release 1.0's
     - pass, model check within 1.68 ps
     - 28 s
   * - Sign-off of ``fpk_slice_lp`` with the release bars (``slice-lp-eco-signoff-5``)
     - SIGNOFF PASS, 30 passed, ``frozen`` 6 of 6, ``record`` 17 of 17
     - 826 s
   * - The slice's power for the top
     - 14.47 mW
     - 0 s
   * - Sign-off of ``fpk_top_lp`` with the release bars (``top-lp-signoff-3``)
     - SIGNOFF PASS, 31 passed, ``frozen`` 18 of 18, ``goals`` 11 of 11,
       ``record`` 17 of 17, ``levels`` and ``lock`` passed
     - 1,938 s
   * - The slice's power as the top counted it
     - 14.47 mW a slice
     - 0 s
   * - Workload figures on the RTL and both netlists of both levels
     - 20 runs read, 0 misses
     - 0 s
   * - Flat timing, both modes, slow and fast
     - 4 runs, 0 misses; +11.8 ps setup, +14.3 ps hold
     - 12 s
   * - Own checks
     - seven of seven passed: scan shift of the slice (2 chains) and the
       top (16 chains), SLVT share, four-state reset on the patched RTL,
       clock report, floorplan and scan targets, withdrawn shape
     - 46 s
