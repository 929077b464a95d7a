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

A fix that was tried and not taken
----------------------------------

Limiting each stack from M5 to M8 to 7 rows of cuts
(``add_pdn_connect ... -max_rows 7`` for the top's own straps and for the
slices' pins) makes the M6 pads 0.53 um tall and gives the V6 and V7 arrays
the same rows, so that every V7 cut sits inside the M7 pad below it. The
top was laid out again with that grid in a copy of the project
(``top-route-16``) and signed off in two partial runs (``top-signoff-6``):

.. list-table::
   :header-rows: 1

   * - Figure
     - ``top-route-15``
     - ``top-route-16`` (7 rows)
   * - Static drop VDD / VSS
     - 0.60% / 0.81%
     - 0.85% / 1.00%
   * - Setup / hold, flow's timing on the slice views
     - +16.8 / +11.8 ps
     - +14.9 / +4.8 ps
   * - Setup / hold, flat timing
     - +17.4 / +5.9 ps
     - -7.6 / -1.0 ps
   * - slack, lvs, equiv, rtl, gatesim, power, levels (sign-off)
     - pass
     - pass
   * - drc (sign-off)
     - 2,574 markers in two rules
     - @@FIX_DRC@@

Flat timing missed on the new layout: setup at the slow corner on the
paths from the kill merge's queues to ``scan_out[13]`` and ``scan_out[15]``
in the functional mode (-7.6 and -4.2 ps), and hold at the fast corner on
``rst_n`` to ``qin_ready`` (-1.0 ps). These are port paths, timed from the
reference register's clock arrival, which flat timing places a few
picoseconds from where the slice views put it. The layout was therefore
not taken, and the grid of ``top-route-15`` stands, with its DRC open.
The next pass takes the 7-row stacks together with margin on those port
paths.
