Release 1.1 ECO on the routed top
=================================

Release 1.1 changes the kill credit count and adds the CREDIT_EXCESS flag,
the new ID and STATUS[8] (Interface, Kill-out and Registers). The change is
made on a copy of release 1.0's final top database by ``make final-eco``,
which runs the steps of ``flow/fpk_top/eco/`` in order and saves a database
after each. Release 1.0 still builds byte for byte: ``make final-top`` gave
GDS ``e0045d56`` and DEF ``b0deb6b5`` after these changes. Figures below are
from the ECO of commit f5443e3 (GDS ``835e68f2``, DEF ``37da656e``), timed on
extracted wires in one session a mode and corner (``make timing-route-eco``,
``make flat-timing-eco``).

The cones
---------

The patched RTL is synthesized as a whole (12,157 cells). The registers
whose next state the patch changes are named in ``flow/fpk_top/eco.mk``: the
five credit count bits, CREDIT_EXCESS and read data bits 0, 1 and 8.
``flow/lib/eco_cone.py`` walks back from their D pins and stops at nets that
the start layout already has: register outputs and ports, the D nets of
registers that keep their logic (the kill-out register's next value), and
the nets that carry release 1.0's next count and read data, which the
patched RTL keeps as nets of their own and which are those registers' D
inputs in the start layout. The cones hold 42 gates and the flip-flop, with
45 such edge nets::

  eco_cone: 9 registers, 42 cells, 45 anchors
  anchor u_kill_merge.base_credits[0]: {'start_d_of': 'u_kill_merge.credits[0]'}
  anchor u_kill_merge.kill_next[0]: {'d_of': 'u_kill_merge.kill_valid[0]'}
  anchor u_regs.base_read_data[8]: {'start_d_of': 'u_regs.axi_rdata[8]'}

The first version of the patch took the changed registers' whole cones,
back to the merge walk and the read multiplexer: 154 gates in, 48 dead
gates out and 286 nets changed. Its own routed setup slack was -150.7 ps
with each cell aimed at the mean of its neighbours' pins once, -7.8 ps once
the aims were found by repeated averaging, and +5.1 ps after the sizing
step. Sign-off's routing check then found 53 minimum-area faults on M1 and
2 on M2, all on 39 nets that had lost a pin to the removed gates and kept
their stubs to it. Keeping release 1.0's logic and laying the change over
it left no stub, and took the ECO to the figures below.

Steps
-----

.. list-table::
   :header-rows: 1

   * - Step
     - What it does
     - Result
   * - 1 netlist
     - copies the cones in (names ``eco_*``), moves the changed registers'
       D pins to them and removes gates that then drive nothing
     - 42 gates and one flip-flop added, none removed, 87 nets touched
   * - 2 place
     - aims each new cell at the mean of its pins, frees only fillers with
       no other net's wire on M1, V1 or M2 above them, places the new cells
       with every start cell locked, joins the flip-flop to a clk leaf and a
       scan chain, sizes the new cells at the slow corner and repairs hold
       on them, with every start cell and net under dont_touch
     - 0 hold buffers; flip-flop on ``clknet_leaf_27_clk``, in chain 0
       between ``u_quad_dist.lane_quad[10]`` and ``lane_quad[13]``
   * - 3 route
     - reads the placed DEF in a scratch session, turns every other net's
       wires into special wiring, routes the 90 touched nets
     - 0 router violations
   * - 4 splice
     - takes the 90 nets' wiring into the placed DEF and reads it back
     -
   * - 5 size
     - sizes the new cells again on extracted wires
     - 10 cells resized, 32 nets to route again
   * - 6, 7
     - route and splice those nets, fill, connect the supplies
     - 0 router violations

The router in the scratch session sees the held nets as fixed shapes, so it
neither moves nor rips them up. Release 1.0's rules then finish the
database into the DEF, netlist and merged GDS.

Sign-off's ``frozen`` check on the result, against a copy of release 1.0's
final DEF (``build/signoff/eco-frozen-3``)::

  PASS  frozen       6 of 6 items passed, 125 s
          note: clock_tree: frozen.except allows 1 changes
  pass cells_moved 0 (at most 0)
  pass cells_added 43 (at most 43)
  pass nets_rerouted 90 (at most 90)

Timing
------

Slack in ps on extracted wires, func mode, setup at the slow corner and
hold at the fast one.

.. list-table::
   :header-rows: 1

   * - Path
     - Release 1.0
     - Release 1.1
   * - Worst setup, the kill merge (``g_queue[5]`` entry 68)
     - +12.4
     - +11.8
   * - Credit count D, worst bit, setup
     - +128.8
     - +64.6
   * - CREDIT_EXCESS D, setup
     -
     - +90.4
   * - Read data bits 0, 1 and 8, worst setup
     - +386.7
     - +253.1
   * - Kill-out register D, setup
     - +241.0
     - +198.3
   * - Worst hold, whole top
     - +14.3
     - +14.3
   * - Read data bit 0, hold
     - +44.8
     - +20.0
   * - Flat timing, setup / hold (4 runs)
     - +12.4 / +14.3
     - +11.8 / +14.3

The kill merge loses 0.6 ps, because the kill-out register's next value now
also drives the new count logic. The new logic's own paths keep more than
60 ps.

Reset to ``qin_ready`` in flat timing
-------------------------------------

An earlier version of this record gave the path from ``rst_n`` to
``qin_ready`` 7.5 ps of setup slack in flat timing, against 23.2 ps on the
slice views, with 14.5 fF on the net of the reset input's buffer
``input138`` (``net138``) in the flat session and 7.7 fF on the views.
``make trace-nets`` (``scripts/net_trace.tcl``) reports the net's pins, its
wire as read from the SPEF, the parasitic annotation and the worst path
through the buffer in both sessions, at the slow corner in functional mode.
Run on release 1.0's layout (``top-route-17``) and on release 1.1's from the
release run of 536c8d5, all four sessions agree:

.. list-table::
   :header-rows: 1

   * - Session
     - Loads on ``net138``
     - Wire / total (fF)
     - Setup slack, ``rst_n`` to ``qin_ready``
   * - Release 1.0, slice views
     - ``remap3536/B``, ``rebuffer353/A``
     - 6.11 / 7.07 to 7.67
     - +23.3 ps
   * - Release 1.0, flat
     - same
     - 6.11 / 7.07 to 7.67
     - +23.3 ps
   * - Release 1.1, slice views
     - same
     - 6.11 / 7.07 to 7.67
     - +23.2 ps
   * - Release 1.1, flat
     - same
     - 6.11 / 7.07 to 7.67
     - +23.2 ps

So the flat session reads nothing twice. The 7.5 ps came from a flat run on
the ECO's first layout, the one that copied the changed registers' whole
cones (see The cones). That layout's DEF lists a third load on
``net138``, the copied reset gate ``eco_13097_`` (AND2x2, the reset input
with ``u_clock_reset.reset_kill``), 72 um east of the buffer, which the
path report shows as a fanout of 3 and 14.5 fF. The earlier record compared
that run with the routed timing of the final layout. The final ECO keeps
release 1.0's next-count net, adds no load to ``net138``, and no flat
figure moves. The flat session leaves 552 drivers without parasitics, all
outputs that drive nothing (unused read data bits of the register files and
the carry outputs of full adders); the views session leaves the slices'
eight.

The 0.1 ps between the releases comes from the reference register of the
port budgets: the ECO adds a register on ``clk``, so the register at the
mean clock arrival is now ``u_wb_order.stage2_tag[11]`` in place of
``stage2_tag[18]``.

Scan
----

The flip-flop joins chain 0, one of the two chains that held 2,013
flip-flops, which now holds 2,014 like the other fourteen and no longer
inverts. The scan shift simulation of the routed netlist shifts through all
16 chains (``make own-checks-eco``).

What is not checked here
------------------------

The sign-off DRC runs on a draw of windows. 195 of the top's 1,161 windows
hold a new cell (19) or a wire of a routed net (``scripts/eco_windows.py``).
``runs/drc-sample.rst`` lists the draws that reached them: five clean draws
checked 156, all 19 with new cells among them, and 39 with rerouted wires
only were not checked at first. Later draws reached those 39; on a machine
where the same script lists 196 windows (18 with new cells), eleven clean
draws, read back in one count, checked all 196.
