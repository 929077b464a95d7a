Top on the slice with tile stamps, and its whole sign-off
=========================================================

These runs took the top through layout on the views of the slice of
``slice-signoff-6`` (RTL 10b1990), with the grid, bump arrays and scan order
of ``runs/fpk_top-power-scan.rst``, and then through the whole sign-off in
both modes at every corner::

  make THREADS=8 final-top timing-route-top
  make THREADS=4 flat-timing own-checks
  signoff run signoff/fpk_top.toml -j 8

Reset budget
------------

The first layout, ``top-route-15a``, missed setup on one path by 1.3 ps, with
2.0 ps of hold left on the same path::

  slack   path
   -1.3   rst_n -> input132 (BUFx12f) -> remap8616 (AND2x4) -> two hold buffers -> qin_ready
   +2.0   the same path, hold at the fast corner

Both ends count from one reference register, whose clock latency of about
710 ps takes the late derate at one end and the early one at the other, and
the path needs two hold buffers at the fast corner. The sum of setup and
hold slack is set by the budgets, not by the buffers, so no sizing could fit
both. The input budget of ``rst_n``, which is ours, fell from 353 ps to
330 ps. The hold side does not depend on it. In ``top-route-15`` the
sizing after global routing chose two ``BUFx2`` and reported setup +5.0 ps
and hold +13.1 ps before extraction.

Routed timing
-------------

.. list-table::
   :header-rows: 1

   * - Figure (flow's own timing, extracted)
     - ``top-route-15a``
     - ``top-route-15``
   * - Setup WNS, func, slow
     - -1.3 ps (TNS -1.3)
     - +16.8 ps (TNS 0)
   * - Hold WNS, func, fast
     - +2.0 ps
     - +11.8 ps
   * - Hold WNS, shift, fast
     - +1.6 ps
     - +11.8 ps
   * - Router markers
     - 0
     - 0
   * - Global-route overflow
     -
     - 42 tracks on 40 edges, none short of tracks
   * - Design area, utilization
     -
     - 92,006 um2, 83%

The worst setup path of ``top-route-15`` is still ``rst_n`` to ``qin_ready``,
and the worst hold path at the fast corner runs from the reset pipeline's
``slice_rst_n[4]`` register to the register file's kill counter.

Flat timing (``make flat-timing``, both netlists with each slice's SPEF at
its instance) agrees within a few picoseconds on setup and reads hold lower
than the slice views do, as expected for paths inside a slice::

  run          flat      views
  func_slow    +17.4     +16.8   setup
  func_fast    +8.9      +11.8   hold
  shift_fast   +5.9      +11.8   hold (axi_araddr[2] to u_regs.axi_rdata[9])

Own checks
----------

``make own-checks`` passed every check on these layouts, each also seen to
fail on its broken case: scan shift through both chains of the slice (1,874
flip-flops each) and all 16 chains of the top (2,013 or 2,014 flip-flops),
SLVT share 0% at both levels, the four-state reset check, floorplan and scan
targets, and the withdrawn shape.

Sign-off
--------

``top-signoff-5`` is the top's first whole sign-off run that finished. It
passes 29 checks and fails DRC (excerpt in ``runs/signoff-excerpts.rst``):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - setup +48.6 ps, hold +11.1 ps, both modes, every corner
   * - equiv, rtl
     - pass, including the 800 slice inputs (the scan order fix)
   * - gatesim
     - 24 of 24 runs pass (the writeback checker's checks now wait for reset)
   * - ir
     - 0.60% VDD (4.22 mV), 0.81% VSS (5.69 mV), each slice at 31.76 mW
   * - power
     - 259.8 mW at the typical corner
   * - lvs, levels
     - pass
   * - coverage, mutants
     - 100% of lines and branches; 29 of 30 and 19 of 20
   * - drc
     - 2,507 markers of M6.W.2 and 67 of V7.M7.EN.1, on 233 of 1,161 windows

Both DRC rules come from the power grid's stacks from M5 up to the M8
straps. Each stack has 20 rows of cuts under a 1.6 um strap, and its M6 pad
is then 1.57 um tall, against a maximum of 0.64 um for M6. Where an M8
strap covers only part of a slice's M5 pin (1.398 um of the 1.6, at
y = 128.0 um), the grid generator gives the V7 array 18 rows and the V6
array below it 17, and the last V7 cut has no M7 around it: all 67 markers
of the second rule sit at y = 127.98 to 128.02 um, one per such stack. The
earlier top layouts had the same stacks, but their DRC deck never
finished.

The grid fix: stacks of at most 7 rows
--------------------------------------

Limiting each stack from M5 to M8 to 7 rows of cuts
(``add_pdn_connect ... -max_rows 7`` for the top's own straps and for the
slices' pins) makes the M6 pads 0.53 um tall and gives the V6 and V7 arrays
the same rows, so that every V7 cut sits inside the M7 pad below it. The
top was laid out again with that grid in a copy of the project at this
flow (``top-route-16``) and checked in two partial sign-off runs
(``top-signoff-6``), which between them ran every check that reads the
layout. The checks that read only the RTL and the bench (bench, coverage,
mutants) stand from ``top-signoff-5``.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``top-route-15``, ``top-signoff-5``
     - ``top-route-16``, ``top-signoff-6``
   * - drc (sign-off, 233 of 1,161 windows)
     - 2,507 M6.W.2 and 67 V7.M7.EN.1 markers
     - pass, no marker outside the rules that stock blocks break
   * - Static drop VDD / VSS
     - 0.60% / 0.81%
     - 0.85% (5.94 mV) / 1.00% (7.03 mV)
   * - Setup / hold (sign-off slack)
     - +48.6 / +11.1 ps
     - +55.8 / +10.7 ps
   * - Setup / hold, flow's timing on the slice views
     - +16.8 / +11.8 ps
     - +14.9 / +4.8 ps
   * - Setup / hold, flat timing (own script)
     - +17.4 / +5.9 ps
     - -7.6 / -1.0 ps
   * - lvs, equiv, rtl, gatesim, power, levels, routing, sdc and the rest
     - pass
     - pass

The copy of the project still held the pending rows of the earlier top
(equiv, rtl, gatesim and ir), so those four checks report FAIL in
``top-signoff-6`` with the line "nothing fails under the pending row:
remove the row"; every item of their own passed. The goals check of the
partial run had no bench figures to read and reports ERROR. Neither run is
a whole run, so the top is not signed off.

Flat timing misses on ``top-route-16``: setup at the slow corner on the
paths from the kill merge's queues to ``scan_out[13]`` and ``scan_out[15]``
in the functional mode (-7.6 and -4.2 ps, TNS -11.9 ps), and hold at the
fast corner on ``rst_n`` to ``qin_ready`` (-1.0 ps). These are port paths,
timed from the reference register's clock arrival, which flat timing
places a few picoseconds from where the slice views put it; the sign-off's
own timing, on the views, passes them. They are the open items of the top.
The next layout takes them with margin (the scan outputs' functional
budget, and the hold buffers of the reset path sized against flat timing).

On ``top-route-16`` the own scan shift check passed through all 16 chains,
and the floorplan and scan target check and the SLVT share (0%) passed
again. The four-state reset check and the withdrawn-shape check read only
the RTL and the netlists of synthesis, which did not change.
