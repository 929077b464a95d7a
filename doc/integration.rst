Integration notes
=================

Shyok-FPK is handed over as one hard block, ``fpk_top``, placed once in each
shader core, so the flagship GPU holds twelve copies. Each copy is
424.71 x 265.95 um with the long side north, runs at 850 MHz on ASAP7, and
holds eight hardened ``fpk_slice`` blocks and 32 ``fakeregfile_64x64``
macros. The four wide interfaces face the shader front end on the north edge,
and the register port, clock, reset and scan are on the west edge. This page
says what the parent design receives and what it must provide. The ports,
fields and registers are fixed in the Interface document, and the hand-off
views are listed in the Release notes.

Figures measured on the layout name the run that made them. They are
those of release 1.0, whose layouts are ``slice-route-7`` and
``top-route-17``, and whose sign-off runs are ``slice-signoff-9`` and
``top-signoff-9``, the release run's, with the release bars. Runs are
recorded in ``runs/``.

Release 1.2
-----------

Release 1.2 gives each register-file clock pin of the slice a clock gate of
its own (Release notes, Release 1.2). The top is release 1.1's routed top,
and the slice is an ECO on release 1.0's routed slice. For the parent
design it changes the following.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.2
     - What the parent does
   * - Outline, pins and supply pins (the LEF views of both levels)
     - unchanged, pin by pin equal to release 1.0's
     - nothing, the floorplan stays as for release 1.0
   * - GDS of the top and of the slice
     - new: the slice's cells and wires around its register files
     - takes the new GDS
   * - Liberty, netlists and SPEF of the slice
     - new; every setup, hold and clock-to-output table of the slice within 3.3 ps of release 1.0's
     - takes the new views; the top's own Liberty, netlists and SPEF are release 1.1's
   * - Power at the workload
     - each slice 14.47 mW against 31.72 mW, the block 121.5 mW against 259.4 mW
     - sizes the block's supply share again
   * - Worst static drop
     - slice 0.13% against 0.31%, top 0.48% against 1.00%
     - nothing, both are within their shares of the 2%
   * - Registers, ports, protocol, reset, scan chains and constraints
     - unchanged
     - nothing

The power saving rests on the register file's typical Liberty view, in
which the clock pins draw their energy at every edge. With the gates, a
macro's clock pins pulse only in cycles in which the bank is read or
written, and the view's clock-pin power falls from 18.83 mW to 1.65 mW a
slice. A memory whose clock energy already depends on its enables would
save less, so the parent should take the figure as an estimate, as for the
macros' power in release 1.1.

On release 1.2's layout the flat timing across the slices gives +11.8 ps of
setup slack at the slow corner and +14.3 ps of hold slack at the fast one,
both in the top's own logic (``make flat-timing-lp``), as in release 1.1.

Release 1.1
-----------

Release 1.1 is an ECO on the routed top of release 1.0. It keeps the kill
credit count at or below 16 and reports an excess credit in ``STATUS[8]``
(Release notes, Release 1.1). For the parent design it changes the
following.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.1
     - What the parent does
   * - Outline, pins and supply pins (the LEF view)
     - unchanged
     - nothing, the floorplan stays as for release 1.0
   * - GDS, Liberty, netlists and SPEF of the top
     - new
     - takes the new views and times the block again with them
   * - Constraints, pin lists, memory set-up script, and every view of the slice
     - unchanged
     - nothing
   * - Registers
     - ``ID`` 0x4650_4B02, ``CONTROL[2]`` clears ``CREDIT_EXCESS`` in ``STATUS[8]``
     - the driver reads the flag, and writes 0x5 to ``CONTROL`` to clear it while the counters run
   * - Kill-out
     - a credit that would take the count above 16 is dropped and reported
     - nothing, the front end keeps the same credit rule
   * - Scan
     - one top chain gains the flag's flip-flop (see Scan)
     - generates its patterns from the new netlist

A parent that keeps release 1.0 gets no report of an excess credit, and the
Interface document, under Excess credits, says what the block then does.

The figures below are release 1.0's unless a row names release 1.1. On the
layout of release 1.1 the flat timing across the slices gives +11.8 ps of
setup slack at the slow corner and +14.3 ps of hold slack at the fast one
(``make flat-timing-eco``). The port-to-port path from ``rst_n`` to
``qin_ready`` (see Reset below) has 23.2 ps of setup slack at the slow
corner in release 1.1's flat timing and in its timing on the slice views,
against 23.3 ps in release 1.0, and more than 23.7 ps of hold slack at the
fast one. Its cells and wires are those of release 1.0. An earlier figure
of 7.5 ps came from a flat run on a first layout of the ECO, which put a
third load on the reset input's buffer net and was not shipped (the ECO's
record in ``runs/`` gives the trace). The parent should time this path
with its own clock skew, as for release 1.0.

Outline and pins
----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 424.71 x 265.95 um (112,952 um2), 1.60:1, origin at the south-west corner
   * - Twelve copies
     - 1.355 mm2 of die
   * - North edge
     - quad-in, kill-out, writeback request and verdict, 233 pins on M7
   * - West edge
     - AXI4-Lite, ``clk``, ``rst_n``, ``reg_phase``, scan and test controls, 149 pins on M6
   * - East and south edges
     - no pins
   * - Supply pins
     - VDD and VSS on the M9 straps, and at the ends of the M8 straps on the east and west edges (see Power)
   * - Layers used
     - M1 to M7 for signals, M8 and M9 for the block's own supply mesh

The block covers every layer up to M9, so the parent must not route over it.
The order of the pins on both edges is given in the Pin order document,
which is generated from the same files that the floorplan reads. The north
order follows the shader front end's pins, so the wires between the two
blocks need not cross. The parent should place the front end's matching
pins in the same order. Exact pin coordinates are in the LEF view.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Where
     - Frequency
     - Use
   * - ``clk``
     - input, west edge
     - 850 MHz (1,176 ps) in ``func``, up to 100 MHz in ``shift``
     - everything except the register port
   * - ``reg_clk``
     - inside the block only, made by the integrated clock gate in ``fpk_clock_reset``
     - 425 MHz (2,352 ps)
     - AXI4-Lite slave and register file
   * - ``reg_phase``
     - output, west edge
     - a level that changes on ``clk``
     - tells the AXI4-Lite master where the edges of ``reg_clk`` are

``reg_clk`` is ``clk`` passed through a clock gate that opens on every
second cycle, so it keeps ``clk``'s high time. The register port is timed
with a 588 ps high pulse, and the duty cycle of ``clk`` must therefore be
50%. Both clocks come from one pin and one tree, so the block has no
asynchronous crossing, and the parent sees only ``clk``.

Insertion delay and skew
~~~~~~~~~~~~~~~~~~~~~~~~

Every port budget counts from the mean arrival of ``clk`` at the top's own
registers, not from the pin. The parent must balance its own tree so that
the front end's interface registers see ``clk`` at that mean arrival. Any
difference is taken out of the parent's share of each port budget. For
example, if the front end's registers are clocked 20 ps later than the
block's mean, every input from the front end has 20 ps less than its budget
outside the block, and every output 20 ps more. The block's own side of each
path is timed with 35 ps of setup and 8 ps of hold uncertainty, and that
must also cover the jitter of ``clk``.

The Liberty views carry the tree's delays inside the block. The table
gives the insertion delay of each clock, from the ``clk`` pin to a register's
clock pin, midway between its early and late arrival. The slow and fast
figures come from the record Clock insertion delay and skew, which timed the
release layouts with their extracted parasitics, one session per level and
corner and one flat session with the slices' own netlists. The typical
figures are sign-off's mean arrival at the top's own registers.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow
     - Typical
     - Fast
     - Run
   * - Mean insertion delay of ``clk`` at the top's 2,116 registers, which is what the parent sees at the pin and what the port budgets count from
     - 578.8 ps
     - 423.5 ps (sign-off's mean arrival)
     - 331.5 ps
     - ``top-route-17``, typical from ``top-signoff-9``
   * - Mean insertion delay of ``reg_clk`` at its 122 registers
     - 572.4 ps
     - 416.8 ps (sign-off's mean arrival)
     - 324.9 ps
     - ``top-route-17``, typical from ``top-signoff-9``
   * - Spread of the top's ``clk`` registers, flat session
     - 565.9 to 585.3 ps (19.5 ps)
     - not measured
     - 320.0 to 339.6 ps (19.5 ps)
     - ``top-route-17``
   * - Spread of the slices' 29,984 registers, flat session
     - 563.2 to 605.0 ps (41.8 ps)
     - not measured
     - 306.7 to 353.7 ps (47.0 ps)
     - ``top-route-17`` with ``slice-route-7``
   * - Skew of the top's 536 port registers on ``clk``
     - 17.0 ps (567.3 to 584.3 ps)
     - not measured
     - 19.5 ps (320.0 to 339.6 ps)
     - ``top-route-17``
   * - Skew the port budgets leave for the parent's tree
     - none beyond the parent's own share of each budget
     - the same
     - the same
     - Specification, Port budgets
   * - Uncertainty for jitter, setup and hold
     - 35 ps and 8 ps
     - 35 ps and 8 ps
     - 35 ps and 8 ps
     - Specification, Targets

The slices' registers have the same mean as the top's to within 1 ps (578.5
against 578.8 ps at the slow corner), so the whole block can be taken as one
insertion delay, with about twice the spread of either level alone.
Sign-off's own mean arrival at the top's registers on the same layout is
578.2 ps slow and 333.1 ps fast (``top-signoff-9``), within 2 ps of the
figures above.

Register port and ``reg_phase``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The AXI4-Lite slave runs on ``reg_clk``, which exists only inside the block.
The parent's AXI4-Lite master must run on the same edges, and ``reg_phase``
tells it where they are. Once the block has been reset, ``reg_phase`` is 1 in
each ``clk`` cycle that ends with a rising edge of ``reg_clk``. The master can
use it in one of two ways.

* Run the master on ``clk`` and let its registers load only when
  ``reg_phase`` is 1. Its paths to and from the block then have two core
  cycles.
* Gate ``clk`` with the parent's own integrated clock gate, enabled by
  ``reg_phase``. This gives a copy of ``reg_clk`` with the same edges.

For example, if ``reg_phase`` is 1 in the cycle that ends at edge 10, the
slave samples its inputs at edges 10, 12, 14 and so on, and the master must
present its signals for those edges.

``reg_phase`` leaves a register, and the parent's path from the pin to its
load enable or gate has 706 ps of the core cycle. The AXI4-Lite ports have
1,180 ps on each side of the 2,352 ps ``reg_clk`` period.

From the third cycle of a reset ``reg_phase`` is 1 in every cycle and
``reg_clk`` follows ``clk``. After reset ``reg_phase`` is 1 once more, then
0, and alternates from there. The slave accepts its first address at the
third ``reg_clk`` edge after ``rst_n`` is first sampled 1, five ``clk``
edges later. The Specification gives the exact cycles under Reset.

Reset
-----

``rst_n`` resets both clocks' logic together. There is no way to reset the
register port alone, so a reset of the block also returns the registers to
their reset values.

.. list-table::
   :header-rows: 1

   * - Requirement on ``rst_n``
     - Value
   * - Polarity
     - active low
   * - Timing
     - synchronous to ``clk``, launched by a register of the parent, input delay at most 330 ps
   * - Length
     - at least two ``clk`` cycles
   * - Ready after release
     - ``qin_ready`` and ``wb_ready`` rise three cycles after ``rst_n`` is first sampled 1

The two-cycle minimum makes sure that the ``reg_clk`` logic sees at least
one edge with ``rst_n`` at 0, and that the top and the slices are in reset
together at one edge. The AXI4-Lite master must be held in reset for as
long as the block, and AXI4-Lite already requires its valid outputs to be 0
then. The front end's kill buffer and kill credit state must be reset by the
same reset as the block. The block's credit count returns to 16, and credits
returned while ``rst_n`` is 0 and in the first cycle after it are not counted
(Interface, Reset).

The path from ``rst_n`` to the ready outputs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

No port may accept a transfer while the logic behind it is in reset, so
``qin_ready`` and ``wb_ready`` must fall in the first cycle in which
``rst_n`` is 0. They are therefore gated by the pin itself, through one AND
gate, and the block has a combinational path from ``rst_n`` on the west edge
to both ready outputs on the north edge. The budgets on the two sides leave
this much inside the block:

.. list-table::
   :header-rows: 1

   * - Item
     - To ``qin_ready`` (ps)
     - To ``wb_ready`` (ps)
   * - Period of ``clk``
     - 1,176
     - 1,176
   * - Setup uncertainty
     - −35
     - −35
   * - ``rst_n`` input budget, in the parent before the pin
     - −330
     - −330
   * - Output budget, in the parent after the pin
     - −530
     - −470
   * - Left for the block, from the west edge to the north edge
     - 281
     - 341

Both ends of this path lie in the parent, from the register that launches
``rst_n`` to the front end's register that takes ``qin_ready`` or
``wb_ready``, within one cycle. The parent must time this port-to-port path
itself, through the arc from ``rst_n`` to each ready output in the Liberty
views, for setup at the slow corner and for hold at the fast one, with its
own clock skew between the two registers. In the release run's flat timing
of ``top-route-17``, the path from ``rst_n`` to ``qin_ready`` has 23.3 ps of
setup slack at the slow corner and 17.1 ps of hold slack at the fast one,
both counted from the block's reference register.

Interfaces
----------

Every input goes straight into a flip-flop and every output comes straight
from one, except for the three cases below. The budgets are the time the
parent may take outside the block, as input and output delays against the
mean arrival of the port's clock at the top's own registers. The minimum
delay is 0 for every port. Inputs are timed as driven by a
``BUFx2_ASAP7_75t_R`` and outputs as loading 4 fF, so a weaker driver or a
larger load must be timed again with the Liberty views.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Budget outside the block (max)
   * - Quad-in
     - ``qin_valid``, ``qin_data0``, ``qin_data1`` in, ``qin_ready`` out
     - ``clk``
     - 530 ps
   * - Kill-out
     - ``kill_valid``, ``kill_data0``, ``kill_data1`` out, ``kill_credit`` in
     - ``clk``
     - 590 ps
   * - Writeback request
     - ``wb_valid``, ``wb_data0``, ``wb_data1`` in, ``wb_ready`` out
     - ``clk``
     - 470 ps
   * - Verdict
     - ``vd_valid``, ``vd_data0``, ``vd_data1`` out, ``vd_ready`` in
     - ``clk``
     - 470 ps
   * - AXI4-Lite
     - ``axi_*``
     - ``reg_clk``
     - 1,180 ps
   * - Reset
     - ``rst_n`` in
     - ``clk``
     - 330 ps
   * - Register phase
     - ``reg_phase`` out
     - ``clk``
     - 706 ps
   * - Scan, in ``func``
     - ``scan_in`` in, ``scan_out`` out
     - ``clk``
     - 470 ps for ``scan_in``, 706 ps for ``scan_out``
   * - Scan, in ``shift``
     - ``scan_in``, ``scan_out``, ``scan_en``
     - ``clk`` at 10 ns
     - 5 ns

In ``shift`` every other port keeps its functional budget, and the AXI4-Lite
ports, which then run on ``clk``, keep 1,180 ps.

The exceptions to registered ports are these:

* ``vd_ready``, ``axi_bready`` and ``axi_rready`` drive the load enables of
  their output registers, because a registered ready would lose or repeat a
  transfer. Inside the block they have 671 ps and 1,137 ps.
* ``qin_ready`` and ``wb_ready`` are gated by ``rst_n`` (see Reset).
* ``clk``, ``scan_en`` and ``test_mode`` reach their loads through buffers only.

Protocol rules
~~~~~~~~~~~~~~

The Interface document is the full statement. The rules that the parent's
logic must keep are these:

.. list-table::
   :header-rows: 1

   * - Interface
     - Rules
   * - All four wide interfaces
     - A transfer happens at a rising edge of ``clk`` at which valid and ready (or a credit) are both 1. Lane 0 is older than lane 1, and lane 1 can be valid only when lane 0 is. The sender holds valid and data of both lanes until the transfer.
   * - Quad-in
     - ``qin_ready`` takes both lanes. The age tag rises by one, modulo 2,048, for every quad, lane 0 first. The ages of all outstanding quads lie within 1,024 consecutive ages. The reserved bits 47:27 are sent as 0.
   * - Kill-out
     - No ready. The block holds 16 credits after reset, one pool for both lanes. Each bit of ``kill_credit`` at 1 returns one credit, and the front end must not return more credits than kills it has received. A credit that would take the count above 16 is dropped and reported in ``STATUS[8]``. A kill for a quad whose verdict the front end already has must be dropped.
   * - Writeback request
     - Every accepted quad gets exactly one writeback request, in a later cycle than the quad. ``wb_ready`` takes both lanes.
   * - Verdict
     - ``vd_ready`` takes both lanes. Verdicts leave in the order of their requests.
   * - AXI4-Lite
     - On the edges of ``reg_clk``, 12-bit address, 32-bit data. Address bits 1:0 and the protection fields are not read. An undefined address returns SLVERR.

For full throughput the front end should return each kill credit within five
cycles of taking its kill. The block's 16 credits then cover the whole loop
at two kills per cycle. A slower return is still correct, but can hold kills
back and, through them, ``qin_ready``. Each slice holds 96 claimed quads, and
a front end with more outstanding quads in one slice sees ``qin_ready`` stop
until writebacks free entries.

Scan
----

Every flip-flop of the block is a scan flip-flop. There are sixteen chains,
from ``scan_in[i]`` to ``scan_out[i]``. Chain *i* runs from its input
straight into chain *i* mod 2 of slice *i* / 2 and then through a share of
the top's own flip-flops, and it ends on the top flip-flop nearest its
``scan_out`` port.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Chains
     - 16, stitched by location in the layout
   * - Chain length
     - 2,014 flip-flops in 14 chains and 2,013 in chains 0 and 4, each with 1,874 in the slice and 139 or 140 in the top (stitch report of ``top-route-17``)
   * - Shift clock
     - ``clk``, up to 100 MHz
   * - Shift cycles per load
     - 2,014, about 20 us at 100 MHz
   * - Shift
     - ``scan_en`` = 1, ``test_mode`` = 1
   * - Capture
     - ``scan_en`` = 0, ``test_mode`` = 1
   * - Functional use
     - ``scan_en`` = 0, ``test_mode`` = 0

``scan_en`` and ``test_mode`` reach their loads through buffers only, so the
parent's test controller must drive them cleanly and never leave them
floating. ``test_mode`` holds every clock gate open, so ``reg_clk`` equals
``clk`` in shift and capture alike. The chains link each flip-flop's
inverted output to the next one's scan input, so a chain can invert, and the
pattern generator must take that from the netlist. The project's scan shift
simulation passed through all 16 chains of the routed netlist of
``top-route-17``, in the own checks of the release run.

The table gives the chains of release 1.0. In release 1.1 the flip-flop of
``CREDIT_EXCESS`` is stitched into chain 0, one of the two shorter chains,
between ``u_quad_dist.lane_quad[10]`` and ``lane_quad[13]``. Chain 0 then
holds 2,014 flip-flops like fourteen of the others, and no longer inverts.
The shift cycles per load therefore stay at 2,014.

Power
-----

The block's supply mesh is on M8 and M9, with 1.6 um straps in VDD and VSS
pairs. The M9 straps run north to south, a pair every 5.4 um, and they are
the block's supply pins. The M8 straps run east to west, a pair every
5.768 um, and reach the slices' M5 supply pins through via stacks. The LEF
view also gives the ends of the M8 straps on the east and west edges as
supply pins. The nominal supply is 0.7 V.

The drop analysis assumes that the supply enters at bump sites on the M9
straps, with the supply ideal at each site. The sites stand in two square
arrays with a pitch of 40 um, one for each rail, both centred on the die.
The VSS array is offset from the VDD array by half a pitch both ways, so
that neighbouring bumps are about 28 um apart.

.. list-table::
   :header-rows: 1

   * - Rail
     - Sites
     - First site (um from the south-west corner)
     - Feed points
   * - VDD
     - 11 x 7, 77 sites
     - (12.355, 12.975)
     - 1,050
   * - VSS
     - 10 x 6, 60 sites
     - (32.355, 32.975)
     - 810

Each site has a 16 um pad, which lands on the M9 straps of its rail beneath
it. The analysis feeds each strap under the pad every 4 um along it.
``flow/fpk_top/bumps.py`` writes these feed points from the block's final
DEF into the power section of the top's sign-off configuration. A parent
that feeds the block elsewhere, or through fewer sites, must repeat the
analysis.

The static drop is limited to 2% of 0.7 V (14 mV) per rail, and the two
levels share it out because their drops add. The drop in the package and in
the parent's grid beyond the bump sites is not included, so the 2% leaves
nothing for them.

.. list-table::
   :header-rows: 1

   * - Level
     - Share of the 2%
     - Worst static drop, VDD and VSS
     - Run
   * - ``fpk_slice``, from its M5 supply pins to its cells
     - 0.5% (3.5 mV)
     - 0.31% (2.14 mV) and 0.31% (2.20 mV)
     - ``slice-signoff-9``
   * - ``fpk_top``, from the bump sites to the slices' pins and its own cells
     - 1.5% (10.5 mV)
     - 0.85% (5.93 mV) and 1.00% (7.02 mV)
     - ``top-signoff-9``

The two worst cases added together give 1.15% (8.07 mV) on VDD and 1.32%
(9.22 mV) on VSS, which is the most that a cell in a slice can see below the
bump sites.

.. list-table::
   :header-rows: 1

   * - Power at the workload (2 quads per cycle), typical corner
     - Value
     - Run
   * - One block
     - 259.4 mW
     - ``top-signoff-9``
   * - Of it, each slice with its four macros
     - 31.72 mW
     - ``slice-signoff-9``
   * - Of each slice, its four macros
     - 26.83 mW, the power of their typical Liberty view (about 4.7 mW each) and the assumed 2.0 mW each
     - ``slice-signoff-9``, and Specification, Targets for the 2.0 mW
   * - Twelve blocks
     - about 3.1 W
     - from ``top-signoff-9``

The power figures take the activity of the testbench's workload run and are
estimates, because the macros' power rests on a typical-only view and an
assumed figure.

What rests on estimates
-----------------------

Some of the block's figures rest on views or checks that are weaker than a
full sign-off would use. The parent should treat them as estimates.

.. list-table::
   :header-rows: 1

   * - Item
     - What it affects
   * - ``fakeregfile_64x64`` has a typical Liberty view only
     - Every path that starts or ends at a macro is timed with the typical view derated by the kit's own slow-to-typical ratio (1.51 late and 0.70 early, with the 5% OCV), so its slack is an estimate. No arc of the block's Liberty views passes through a macro, because every port has a register close to it. The macros' power is that of the typical view with 2.0 mW each added.
   * - DRC runs on sampled windows
     - The sign-off deck ran on 36 of the slice's 130 windows (``slice-signoff-9``) and on 233 of the top's 1,161 (``top-signoff-9``). Further draws on the same layouts checked every window of the slice at least once in 14 draws, all of which passed. The release run's draw of the top and five further draws checked 795 of its 1,161 windows at least once, all clean; the other 366 have not been checked (record DRC on sampled windows). In release 1.2 every one of the 130 windows of the new slice's GDS was checked in 15 draws, all clean; the top's windows outside the slices are release 1.1's (README, Release 1.2). Markers of the rules that stock blocks of the kit also break are not judged.
   * - LVS extracts no devices
     - The kit has no LVS deck. The GDS's metal and vias were traced to the cells' pins and compared with the netlist, but no transistor was extracted.
   * - The kit has no antenna rules
     - The antenna check does not apply, so the block has not been checked for antenna violations.
   * - The macros have no layout
     - The kit has no GDS of ``fakeregfile_64x64``, so its 32 instances are empty cells under the LEF's name in the block's GDS.
   * - One compare point of the slice's RTL check rests on simulation
     - The sign-off's ``rtl`` check of the slice notes that one of its 11,867 compare points, the register ``u_claim.stage_a_word_valid``, rests on 20,000 random cycles, not on a proof. In the release run the project's equivalence proofs of the slice's synthesized and placed netlists with the RTL (every output and macro input pin from reset) and the sign-off's ``equiv`` check of the synthesized against the routed netlist ran in full and passed.
   * - The top is timed on the slices' Liberty views
     - Sign-off's timing of the top takes each slice as its Liberty model. The project's own flat timing of both netlists with their parasitics checks the crossings between the levels, and passes in both modes at both corners on ``top-route-17`` (+12.4 ps setup, +14.3 ps hold, release run).

Memory set-up
-------------

The memory release withdrew ``fakeregfile_128x64``. The technology set-up
script makes a run-time copy of the kit without that shape, and synthesis
and the layout read only the copy. A parent flow that builds with the same
kit should run the same set-up, so that the withdrawn shape cannot enter its
netlist either. The Release notes say how to run it and what it changes.

The project also supplies its own simulation model of ``fakeregfile_64x64``,
because the kit's model has the wrong ports. It has the LEF's pins and
returns the old word when one word is read and written at the same edge.
