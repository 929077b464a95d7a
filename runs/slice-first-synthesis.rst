Slice, first synthesis and the core size
========================================

The first synthesis of ``fpk_slice`` (run ``slice-synth-1``) read the RTL
with 128 in-flight entries, the slow-corner Liberty of RVT, LVT and SLVT, and
the functional constraints. It came out far larger than the plan's estimate
of 19,200 cells and 3,000 um2, so the core was sized again from its count.

.. list-table::
   :header-rows: 1

   * - Figure
     - Plan
     - ``slice-synth-1``
     - ``slice-synth-2`` (RVT and LVT)
   * - Cells, macros aside
     - 19,200
     - 34,262
     - 34,379
   * - Flip-flops
     - 4,200
     - 4,363
     - 4,363
   * - Clock gates
     -
     - 304
     - 304
   * - Standard-cell area (um2)
     - 3,000
     - 4,465
     - 4,540
   * - SLVT share of cells
     - at most 28%
     - 10.7%
     - 0%

The in-flight table holds 3,211 of the 4,363 flip-flops, and its lookup and
confirm logic most of the AO32 and AO221 cells (10,500 AO32x1 alone). The
synthesis estimate met the clock with 6 ps to spare (28 ps on RVT and LVT)::

  Note: [FLOW-040] 34383 cells, 4363 of them registers, area 5457.0; the clock of 1176 ps is met with 28 ps to spare, ...
  Note: [FLOW-046] the latest path runs from u_claim.candidate_age[5]$_DFF_P_/QN to u_kill_queue.g_entry[2].item[17]$_DFF_P_/D

Core size
---------

With the same allowances as the plan (scan flip-flops, 15% growth to
routing, hold buffers at the macros, taps and the four macros), 53% routed
utilization needs a core of 12,879 um2. The layout now uses 99.576 x
129.6 um (1,844 sites by 480 rows), 1.30:1, against the plan's 82 x 106 um.
The derivation stands in the slice's layout settings. The top grows with
it: four slice outlines of 101.7 um, three channels of 12 um and the 15 um
west column make it about 460 um wide, and two outlines of 131.8 um, the
row channel and the north strip about 289 um high (1.59:1).

A synthesis with 96 in-flight entries, run once to size the choice that the
specification leaves open, gave 27,653 cells, 3,562 flip-flops and 3,622 um2
of standard cells. That needs a core of about 10,740 um2 (91 x 118 um).

Seen in the log
---------------

Synthesis warns three times that ``fpk_intake.sv`` reads a 12-entry array
with an index that can pass its end (SV-276, lines 73 and 74). Simulation
gives x there and the netlist any value, so the equivalence check has to
let the netlist take any value where the reference has x.

Not checked: equivalence of this netlist with the RTL. Two runs of the
checker ended without an answer after 18 and 14 minutes. The first had no
reset named, the second ran out of its budget with 27,415 compare points
open.
