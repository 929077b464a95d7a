Slice placement: floorplan repair and thresholds
================================================

The slice was taken through floorplan, scan swap, stitching and placement
six times. Timing is at the slow corner with ideal clocks, estimated wires,
scan flip-flops, clock gates, 5% OCV, the macro derate of 1.44 and 35 ps of
setup uncertainty. Area counts cells, taps and macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - SLVT
     - Utilization
   * - ``slice-place-1``
     - first run, core 98.9 x 128.8 um, RVT, LVT and SLVT
     - +100.9
     - 0
     - +13.8
     - 23.0%
     - 48.0%
   * - ``slice-place-2``
     - no timing repair at the floorplan
     - +52.0
     - 0
     - +16.8
     - 26.7%
     - 47.9%
   * - ``slice-place-3``
     - layout barred from SLVT
     - −3.4
     - −22.7
     - +16.8
     - 3.8%
     - 48.3%
   * - ``slice-place-4``
     - synthesis and layout on RVT and LVT only
     - +27.1
     - 0
     - +15.8
     - 0%
     - 48.7%
   * - ``slice-place-5``
     - core 99.576 x 129.6 um, from the RVT and LVT synthesis
     - +12.6
     - 0
     - +13.4
     - 0%
     - 48.1%
   * - ``slice-place-6``
     - driving cell on ``clk`` in the constraints
     - +18.0
     - 0
     - +13.5
     - 0%
     - 48.4%

Repair at the floorplan
-----------------------

In the first run the floorplan step repaired timing before anything was
placed, on wire-load estimates, and before the layout's list of barred cells
was in force::

  [WARNING EST-0027] no estimated parasitics. Using wire load models.
  [INFO RSZ-0051] Resized 12925 instances: 2563 up, 0 up match, 0 down, 10362 VT

It moved 10,362 cells to a faster threshold, which took SLVT from 10.7% of
the cells at synthesis to 23.0%, and it let in 883 cells that the platform
bars (807 of them INVxp33). The slack that it bought does not survive: it
was gained on wires that the placement then changes. From the second run
the step only removes synthesis's buffers, as timing-driven placement does
anyway.

Thresholds
----------

Without that repair, placement itself took SLVT to 26.7% of the cells,
with the clock tree and its repairs still to come, against the
specification's cap of 28%. Barring SLVT in the layout alone cost 55 ps,
because the resizer then swapped synthesis's own SLVT cells for slower ones.
Synthesis on RVT and LVT only, with no SLVT anywhere, placed with 27 ps of
slack, and was kept. The SLVT check in synthesis and the share in the
placement report stay, so that a later change shows.

Worst paths
-----------

In every run from the second on, the worst paths end in the kill queue and
start either at the claim stage's candidate ages or at the writeback lookup
register. In ``slice-place-6``:

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - Levels
     - Start
     - End
   * - +18.0
     - 29
     - ``u_claim.candidate_age[5]``
     - ``u_kill_queue.g_entry[7].item[17]``
   * - +12.6 (run 5)
     - 29
     - ``wb_in_data[22]``
     - ``u_kill_queue.write_pointer[1]``

The first spends 277 ps fanning each candidate age out to the 128 in-flight
entries (five inverter and buffer stages, 17 and 20 loads), 270 ps in the
age compare and its OR tree, 250 ps in the confirm and no-live arithmetic
(XNOR and MAJ cells) and 120 ps packing the confirmed kills into the queue's
entries. The second is the writeback lookup of the same table, which must
win over a confirm of the same entry in the same cycle. Both are one cycle
from register to register, and neither has room for the clock tree's skew.
The macro read path (claim stage B, from ``rdata_out`` through the bank mux
and forwarding to ``u_claim.stage_b_candidates``) has 205 ps.

Repeatability and run time
--------------------------

The floorplan and placement of run 5 were made once with 6 threads and once
with 8, and gave the same database, byte for byte. On 8 threads synthesis
takes about 15 s, floorplan 6 s, placement 21 s (14 of them in global
placement) and the timing report 2 s.

Clock tree trial
----------------

The clock scripts for the next stage were tried once, on a copy of the
placed database of ``slice-place-6`` outside the slice's build folder
(``slice-cts-trial``). The eight macro clock pins left the clock net before
the tree was built and joined the register tree afterwards, the constraints
were read again against the tree, and timing was repaired::

  clock: 8 macro clock pins taken off the tree
  [INFO CTS-0901]  Latency 295.4 - 316.0 ps, skew 20.6 ps, largest slew at a register 45.3 ps, wire 10409 um
  clock: 4 macros on the leaves of the register tree

Setup slack was +30.1 ps and hold slack +13.7 ps at the slow corner, with
propagated clocks and the port budgets against the tree's mean arrival, and
no slew, capacitance or fan-out limit was broken. In a first try the macro
pins loaded two BUFx2 leaves, whose slew rose to 480 ps. A smaller leaf
buffer that takes a macro is now swapped for a BUFx6f. The macros' clock
still arrives 55 to 80 ps after that of the claim stage's flip-flops,
mostly on the wire from the nearest leaf whose flip-flops are on the ungated
clock (61 ps into bank 2). That is left to the clock tree stage.

Not yet checked: hold at the fast corner, shift mode, routing, and the
clock tree on the slice's own build.

Placement with 96 in-flight entries
-----------------------------------

The clean-checkout CI run of commit 3f169cb placed the slice with 96
in-flight entries on its 90.72 x 117.99 um core (``ci-slice-place-96``):
+59.2 ps of setup slack and +13.5 ps of hold at the slow corner, no negative
slack, 30,544 cells, 3,562 of them flip-flops, no SLVT, and 48.1% of the
core used before the clock tree.
