Release notes
=============

Release 1.2 of Shyok-FPK cuts the power of the owner-tag register files.
Each of a slice's eight register-file clock pins has a clock gate of its
own, enabled by the bank's read or write enable, so that a macro's clock
pins toggle only in the cycles that use them. The function, the registers,
the interface, the outline and the pins are those of release 1.1, which
holds the kill credit count at 16 or below and reports an excess credit in
``STATUS``, on release 1.0, the block rebanked onto four
``fakeregfile_64x64`` macros per slice.

Release 1.2
-----------

The owner-tag macros took 26.83 mW of each slice's 31.72 mW under the
workload in release 1.1, 18.83 mW of it in their clock pins, which toggled
in every cycle whether a bank was read or written or not. Release 1.2 puts
a clock gate (``ICGx1``) in front of each clock pin, ``rclk`` enabled by
the bank's read enable and ``wclk`` by its write enable, the signals that
already drive the macro's ``ren_in`` and ``wen_in``. A macro's reads and
writes happen at the same edges as before, so the block's behaviour at its
ports is that of release 1.1, cycle for cycle in functional mode. In scan
shift and with ``test_mode`` at 1 every gate is held open.

Design and layout
~~~~~~~~~~~~~~~~~

The change is in ``fpk_owner_ram``, which holds the two gates of its macro
and assertions on them, and in ``fpk_claim``, which connects them. No
flip-flop is added, so the scan chains are release 1.1's. The RTL change is
a patch in ``lp/``, which make applies to a copy of release 1.1's patched
sources (``make lp-sources``); ``rtl/``, the bench and the reference model
stay as they are.

The slice of release 1.2 is an ECO on release 1.0's routed slice
(``make slice-lp``). Three of release 1.0's four register-file clock
buffers make way for the eight gates, a clock buffer at each pin and two
delay buffers on chosen nets of the register tree; the fourth, bank 2's,
stays where it was as a load of its tap, so that the tap net keeps its
wiring. The 40 nets that the ECO touches are routed with every other net
held, no start cell moves, and the outline, pins and ports are release
1.0's. The top is release 1.1's routed top, unchanged, with the new slice
in place of release 1.0's in its GDS.

The slice's GDS, Liberty, netlists and SPEF and the top's GDS are new in
release 1.2. Both abstracts (LEF), the constraints, the pin lists, the
memory set-up script and the top's netlists, Liberty and SPEF are those of
release 1.1.

Results of release 1.2
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Power of a slice at the workload, typical corner
     - 31.72 mW
     - 14.47 mW
   * - Of it, the four register files
     - 26.83 mW
     - 9.65 mW
   * - Power of the block at the workload
     - 259.4 mW
     - 121.5 mW
   * - Worst static drop, slice / top
     - 0.31% / 1.00%
     - 0.13% / 0.48%
   * - Boundary arcs of the slice's Liberty views
     - 
     - every table within 3.3 ps of release 1.0's
   * - Register-file clock pins against release 1.0
     - 
     - 13 of 16 pin-corners within 10 ps; three listed misses, up to +11.1 ps
   * - Slice setup / hold at sign-off
     - +31.3 / +16.0 ps
     - +31.2 / +15.8 ps
   * - Flat timing of the top, setup / hold
     - +11.8 / +14.3 ps
     - +11.8 / +14.3 ps

Three register-file clock pin-corners are listed misses of the plan's
10 ps: bank 2's ``rclk`` (+11.1 ps) and ``wclk`` (+10.9 ps) at the slow
corner and bank 3's ``rclk`` (+10.4 ps) at the fast one. Near banks 2 and 3
no net of the register tree gives the gate and its buffer release 1.0's
arrival at both corners while the slice's boundary arcs stay within 5 ps of
release 1.0's, and bank 2's old buffer, kept on its tap for the slice's
hold, takes sites near its pins. The two paths that the tolerance guards
are not worse: the claim loop keeps +136.4 ps (release 1.0: +124.9 ps) and
the macros' input hold +32.1 ps (+32.8 ps).

The saving rests on the register file's typical Liberty view, whose clock
pins draw their energy at every edge whatever the enables are. A memory
whose clock energy already depends on its enables would save less. Release
1.2 is commit 844945e, whose release run signed off ``fpk_slice_lp``
and ``fpk_top_lp`` with the release bars and passed every step (README,
Release 1.2).

Release 1.1
-----------

In release 1.0 the kill credit count is five bits wide and not limited. A
front end that returns more credits than kills it has received makes the
count read 17 or 18, and the block can then send up to two kills more than
the front end's 16-entry kill buffer holds, with nothing to show it.
Release 1.1 drops every credit that would take the count above 16 and sets
the sticky flag ``CREDIT_EXCESS``. Nothing else in the function changes. The
Interface document gives the rules under Kill-out, Reset and Registers.

Register map change
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Register
     - Release 1.0
     - Release 1.1
   * - ``ID``
     - 0x4650_4B01
     - 0x4650_4B02
   * - ``CONTROL[2]``
     - reads 0, a write changes nothing
     - a write of 1 clears ``CREDIT_EXCESS``, reads 0
   * - ``STATUS[4:0]``
     - kill credits held, 17 or 18 after an excess credit
     - kill credits held, never above 16
   * - ``STATUS[8]``
     - reads 0
     - ``CREDIT_EXCESS``, sticky

The reset values are unchanged, and ``STATUS`` still reads 0x0000_0010 after
reset. No other register and no port changes.

Software
~~~~~~~~

Software can read ``ID`` to tell the releases apart. ``CREDIT_EXCESS`` at 1
means that the front end has returned at least one credit for a kill it
never received, which breaks the interface's credit rule. The block finds
such a credit only at an edge at which the count would pass 16, so the flag
can be set after the front end's buffer has already been overrun (Interface,
Excess credits). It is a report of a fault in the front end, not a recovery
from it. To clear the flag while the counters run, software writes 0x5 to
``CONTROL``, because ``CONTROL[0]`` shares the byte with the clear bit.

Design and layout
~~~~~~~~~~~~~~~~~

The change is in ``fpk_kill_merge``, which limits the count, and in
``fpk_regs``, which holds the flag, its clear and the new ``ID``. It adds
one flip-flop, ``CREDIT_EXCESS``, on ``clk``. The RTL, the scripts and the
flow of release 1.0 stay as they are, so make still rebuilds release 1.0
from them. The RTL change is a patch in ``eco/``, which ``make eco-sources``
applies to a copy of ``rtl/``, ``tb/`` and ``model/`` in ``build/``, and
``make synth-eco`` synthesizes the patched top.

The layout of release 1.1 is an ECO on release 1.0's routed top. The cells
of the changed logic come from the patched top's synthesized netlist, every
other cell stays where it is, and only the nets that the patch touches are
routed again (Design review, ER-2). The slices are not touched, and their
layout and views are those of release 1.0. The flag's flip-flop is a scan
flip-flop in one of the top's chains (Integration notes, Scan).

The top's GDS, Liberty, netlists and SPEF are new in release 1.1. Its
abstract (LEF), its constraints and pin lists, the memory set-up script and
every view of the slice are those of release 1.0.

Results of release 1.1
~~~~~~~~~~~~~~~~~~~~~~

The ECO adds 42 gates and the ``CREDIT_EXCESS`` flip-flop, removes no cell,
moves no start cell and routes 90 nets again (the ECO's record in
``runs/``). On extracted wires the kill merge keeps +11.8 ps of setup slack
at the slow corner (release 1.0: +12.4 ps), the new logic keeps at least
+64.6 ps, and hold stays at +14.3 ps at the fast corner, also in flat timing
across the slices. Release 1.1 is commit 4cd65ae, whose release run signed
off ``fpk_slice`` and ``fpk_top_eco`` with the release bars and passed every
step (README, Release 1.1).

Release 1.0
-----------

Release 1.0 of Shyok-FPK is the block rebanked onto the new memory release.
``fpk_top`` holds eight copies of the hardened ``fpk_slice``, and every slice
now keeps its owner tags in four ``fakeregfile_64x64`` macros instead of two
128x64 macros. The release is commit 9817cc1, whose RTL is that of the RTL
freeze (Specification, RTL freeze). Its layouts are ``slice-route-7`` and
``top-route-17``, which the release run, ``make signoff RELEASE=1`` from a
clean checkout of that commit with ``build/`` empty, rebuilt byte for byte.
That run passed every step in 116 minutes on 8 threads.

Memory change
~~~~~~~~~~~~~

The architecture assumed two 128x64 1R1W macros per slice. The new memory
release withdraws that shape (``fakeregfile_128x64``), so each slice rebanks
onto four 64x64 1R1W macros.

.. list-table::
   :header-rows: 1

   * - Item
     - Before
     - Release 1.0
   * - Macros per slice
     - 2 x 128x64
     - 4 x ``fakeregfile_64x64``
   * - Macros in the block
     - 16
     - 32
   * - Capacity
     - 131,072 bits
     - 131,072 bits
   * - Bank select
     - tile buffer
     - tile buffer and the top bit of the quad index

Each macro holds 64 words of 64 bits, one word per quad location of a tile
buffer, with a bit mask so that a claim writes only the pixels it covers.
The two stacks of two macros stand against the south edge of each slice, on
either side of the claim logic. The bank mux that the rebanking adds sits
behind the macro's 218 ps read access in the claim loop, and its select
comes from a register, so that only the macro's data arrives late. The
Specification gives the details under Memories and Claim stage timing. Both
latency bounds are those fixed for the old shape, and the rebanked block
keeps them without an added stage.

Memory set-up script
^^^^^^^^^^^^^^^^^^^^

``flow/tech_setup.py`` removes the withdrawn shape from the kit's macro list.
The Makefile runs it before any other step when the copy is missing or the
script has changed::

    make kit

It can also be run alone, for example by a parent flow that builds with the
same kit::

    python3 flow/tech_setup.py --out build/kit
    python3 flow/tech_setup.py --source $FLOW_HOME/platforms/asap7 --out build/kit

Without ``--source`` it reads the ASAP7 platform under ``$FLOW_HOME``
(``/opt/orfs/flow`` when that is not set). It changes nothing in the
installed kit. It does the following:

* It mirrors the platform into ``OUT/asap7`` as one symbolic link per file,
  and leaves out every file whose name starts with ``fakeregfile_128x64``,
  the shape's LEF, Liberty and Verilog model. A copy made earlier is
  deleted first.
* It lists the memory macros of the copy, every LEF of class BLOCK that has
  a Liberty beside it, and stops with an error if the withdrawn shape is
  still among them. With the installed kit the list holds the other 17
  memories.
* It measures the median delay ratio of the RVT standard cells between
  corners, 1.436 from typical to slow and 0.739 from typical to fast. The
  constraints derate the typical-only ``fakeregfile_64x64`` with these
  ratios.
* It writes ``OUT/kit.mk`` with the path of the copy, the withdrawn shape
  and the files left out, the macro list with each macro's LEF and Liberty,
  the cell LEF and Liberty files of each threshold voltage and corner, and
  the two ratios. The Makefile includes this file, and synthesis and the
  layout take every library from it.

Because synthesis reads only the copy, RTL that names the withdrawn shape
fails synthesis with an undefined module, and no netlist or DEF can contain
it. The links point into the installed kit, which must therefore stay in
place.

Results
~~~~~~~

Each figure names the run that made it. Runs are recorded in ``runs/``. The
release run signs off the slice as ``slice-signoff-9`` and the top as
``top-signoff-9``, both with the release bars.

.. list-table::
   :header-rows: 1

   * - Check
     - Target
     - Result
     - Run
   * - Withdrawn shape in a netlist or DEF
     - none at any level
     - none in the 178 files read: the netlists and DEF of every stage from synthesis to the final layout, the equivalence netlists, the GDS, and every view of both levels, hand-off views included
     - withdrawn-shape step of the release run, on ``slice-route-7`` and ``top-route-17``
   * - RTL that names the withdrawn shape
     - fails synthesis
     - synthesis stops at the undefined module
     - release run. The same file passes synthesis once the shape's Liberty is put back (record Withdrawn memory shape).

The sustained workload offers 2 quads per cycle with addresses spread evenly
over the slices. Its run fails when the throughput falls below 2.0 quads per
cycle or either latency passes its bound, so a pass on a netlist shows that
all three held there. The gate-level runs start from four states (three
random seeds and all ones). In the top's runs the slices are RTL, and the
slice's netlists run as ``u_slice0`` inside the top's testbench.

.. list-table::
   :header-rows: 1

   * - Workload figure
     - Target
     - RTL
     - Synthesized netlists
     - Final netlists
   * - Sustained throughput
     - at least 2.0 quads per cycle
     - 2.000
     - 2.000 in all eight runs
     - 2.000 in all eight runs
   * - Quad-in to kill-out
     - at most 9 cycles
     - 7
     - 7
     - 7
   * - Writeback request to verdict
     - at most 6 cycles
     - 4
     - 4
     - 4
   * - Run
     -
     - bench of ``slice-signoff-9`` and ``top-signoff-9``
     - gate-level runs of ``slice-signoff-9`` and ``top-signoff-9``, four at each level
     - the same, on ``slice-route-7`` and ``top-route-17``

The activity run for power gave the same three figures at both levels.

State of sign-off
^^^^^^^^^^^^^^^^^

Every row is from the release run, ``make signoff RELEASE=1`` from a clean
checkout of commit 9817cc1, which ended with ``signoff: 11 passed, 0
failed in 116 min``.

.. list-table::
   :header-rows: 1

   * - Level or check
     - Result
     - Run
   * - ``fpk_slice`` with the release bars (``signoff run --release``)
     - SIGNOFF PASS, 29 checks passed and 5 not applicable, ``lock`` passed and ``record`` 17 of 17 figures equal to the committed record
     - ``slice-signoff-9`` on ``slice-route-7``
   * - ``fpk_top`` with the release bars
     - SIGNOFF PASS, 30 checks passed and 4 not applicable, ``lock`` passed and ``record`` 17 of 17. Its ``levels`` check found the slice's release-bar run of the same run passed on the same GDS and RTL.
     - ``top-signoff-9`` on ``top-route-17``
   * - Flat timing of the top with the slices' netlists and parasitics
     - pass in both modes at both corners, worst setup +12.4 ps (``func``, slow), worst hold +14.3 ps (``func``, fast)
     - release run
   * - Equivalence of the slice's synthesized and placed netlists with the RTL
     - both proved
     - release run
   * - Hand-off views and their model check, withdrawn shape, workload figures
     - pass
     - release run
   * - Scan shift of both levels, SLVT share, four-state reset check, floorplan and scan targets, withdrawn shape, clock report
     - all seven own checks passed
     - release run

Not applicable in both sign-off runs: ``frozen`` (nothing is frozen),
``antenna`` (the kit has no antenna rules), ``rebuilt`` (no rebuilt view is
listed) and ``faults`` (no project fault is listed); at the slice,
``levels`` too (it holds no hardened block).

An earlier run, ``make signoff`` from a clean checkout of commit 76f7324
(``slice-signoff-8``, ``top-signoff-8``), gave the same sign-off figures,
with the figures recorded rather than compared. Five of its seven own
checks could not start there: the machine's Python had no pytest, and the
clock report found no routed timing of the slice. Commits 0c63a72 and
43624cb mend both, so 76f7324 is not the release. ``slice-release-1`` is an
earlier release-bar run of the slice alone.

Views
-----

``make views`` builds the hand-off views of both levels into
``build/views`` from the final routed layouts. It is one folder, and each
file is named by its level and, where it has one, its corner. Nothing in
``build/`` is kept in the repository. The table describes the views of
release 1.0. Release 1.1 has new GDS, Liberty, netlists and SPEF of the top,
built in the same way from the ECO's layout, and keeps the other views.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Contents
   * - GDS
     - ``fpk_top.gds``, ``fpk_slice.gds``
     - The top holds the eight slices as instances of the ``fpk_slice`` cell. The kit has no layout of ``fakeregfile_64x64``, so its instances are empty cells under the LEF's name.
   * - LEF
     - ``fpk_top.lef``, ``fpk_slice.lef``
     - Abstract of each level: outline, signal pins, supply pins and obstructions
   * - Liberty
     - ``fpk_top_slow.lib``, ``_typical.lib``, ``_fast.lib``, the same for ``fpk_slice``
     - One timing model for each corner and level: slow (SS, 0.63 V, 100 C), typical (TT, 0.7 V, 25 C) and fast (FF, 0.77 V, 0 C). Each is written in a session with only that corner loaded, from the functional constraints without the driving cell, with the clock tree's delays inside.
   * - Netlists
     - ``fpk_top.v``, ``fpk_top_pg.v``, the same for ``fpk_slice``
     - Verilog of each level after routing, with scan stitched and the macros as instances. The first has no supplies and no cells without function. The second has the supply connections and keeps the tap and end cap cells, which tie the wells.
   * - SPEF
     - ``fpk_top_slow.spef``, ``_typical.spef``, ``_fast.spef``, the same for ``fpk_slice``
     - Parasitics of each level, one file for each corner. The kit has one set of extraction rules, so the three files of a level hold the same parasitics.
   * - SDC
     - ``fpk_top.func.sdc``, ``fpk_top.shift.sdc``, the same for ``fpk_slice``
     - The constraints of each level for ``func`` and ``shift`` (see Known limitations)
   * - Pin lists
     - ``fpk_top_pins.txt``, ``fpk_slice_pins.txt``, ``fpk_top_north_pins.txt``, ``fpk_top_west_pins.txt``
     - Every signal pin of each level by edge, with its layer and position, and the order of the top's two edges that the floorplan reads. The Pin order page gives the same order as a table.
   * - Memory set-up script
     - ``tech_setup.py``
     - ``flow/tech_setup.py``, described above
   * - Model check
     - ``model_check.txt``, ``model_check.csv``
     - Each Liberty model against its routed layout at the same corner, port by port
   * - Notes
     - ``README.txt``
     - What each file holds

The model check compares the setup and hold time of every input and the
clock to output of every output, at the constraints' slews and loads, with a
tolerance of 5 ps. In the release run every arc of the six models was within
it, and the largest difference was 1.67 ps (``fpk_top``, slow, setup of
``axi_bresp[0]``).

Known limitations
-----------------

These hold for both releases, except where a release is named.

* In release 1.1 an excess credit returned while kills are outstanding is
  found only at an edge at which the count would pass 16, so the front
  end's kill buffer can be overrun before ``CREDIT_EXCESS`` is set
  (Interface, Excess credits). Release 1.0 reports no excess credit at all.
* The SDC views source ``/opt/signoff/sdc.tcl``, a Tcl file of the sign-off
  command, for ``at_mean_arrival``, which returns the register nearest the
  mean clock arrival of the level as the reference of the port budgets. A
  parent flow will not have that file, and must remove the line and give
  the reference itself. The top's constraints take it from the variable
  ``flat_port_reference`` when that is set, a dictionary from each clock
  (``clk``, and ``reg_clk`` in ``func``) to a register's clock pin, as the
  project's flat timing does.
  The slice's constraints have no such variable.
* The path from ``rst_n`` to ``qin_ready`` and ``wb_ready`` is
  combinational, and the parent must time it (Integration notes, Reset).
* ``fakeregfile_64x64`` has a typical Liberty view only. Its power is that
  view's, with an assumed 2.0 mW added for each macro. Slack on paths
  through the macros, block power and static drop are estimates.
* DRC runs on sampled windows, LVS extracts no devices, and the kit has no
  antenna rules. The Integration notes list these under What rests on
  estimates.
* The sign-off's ``rtl`` check of the slice leaves one compare point, the
  register ``u_claim.stage_a_word_valid``, to 20,000 random cycles. The
  project's equivalence proofs of the slice's synthesized and placed
  netlists with the RTL, and the sign-off's ``equiv`` check of the
  synthesized against the routed netlist, ran in full in the release run
  and passed.
* Each slice has 96 in-flight entries, the least that the specification
  accepts. With addresses spread evenly, ``qin_ready`` stalls once more than
  768 quads are outstanding, which at 2 quads per cycle is a shading latency
  above 384 cycles.
* Release 1.0's layouts hold 292,711 cells, taps, fillers and macros aside,
  against the plan's estimate of 188,000 instances (``slice-signoff-9``,
  ``top-signoff-9``, and Specification, Size against the estimate).
