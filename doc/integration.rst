Integration notes
=================

Shyok-FPK is handed over as one hard block, ``fpk_top``, placed once in each
shader core. It is 390 x 242 um with the long side north, runs at 850 MHz on
ASAP7, and holds eight hardened ``fpk_slice`` blocks and 32
``fakeregfile_64x64`` macros. The four wide interfaces face the shader front
end on the north edge, and the register port, clock, reset and scan are on
the west edge. Ports, fields, registers and the front end's obligations are
given in the Interface document. This page says what the parent design
receives and what it must provide.

Hand-off views
--------------

The Makefile builds every view from a clean checkout, from the final routed
layout of each level.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - ``fpk_top`` with the eight slices merged. The kit has no layout for ``fakeregfile_64x64``, so its 32 instances are empty cells under the LEF's name.
   * - LEF
     - Abstract of ``fpk_top``: outline, signal pins on the north and west edges, supply pins on M9, obstructions on M1 to M9
   * - Liberty
     - One timing model per corner, slow (SS, 0.63 V, 100 C) and fast (FF, 0.77 V, 0 C), each written in a session with only that corner loaded
   * - Netlist
     - Verilog of ``fpk_top`` and ``fpk_slice`` after routing, with scan stitched and the macros as instances
   * - SPEF
     - Parasitics of the top and of the slice. The kit has one set of extraction rules, so there is one SPEF per level, and the slice's is read once for each of its eight instances.
   * - SDC
     - The block's constraints for ``func`` and ``shift``
   * - Pin order file
     - The order of the north-edge pins
   * - Memory set-up script
     - The technology set-up step that removes the withdrawn macro

Every port has a register close to it, so no arc of the Liberty passes
through a macro. Paths inside the block that start at a macro rest on its
typical-only view, derated as the Specification describes under Claim stage
timing, and their slacks are estimates.

The timing models are written from constraints without the driving cell,
because the driver's delay would otherwise be counted into every arc.

Pins and layers
---------------

The north edge carries quad-in, kill-out, writeback request and verdict,
233 pins on M7, in the order given by the pin order file. That order follows
the shader front end's pins, so the wires between the two blocks need not
cross. The parent should take the file unchanged and place the front end's
matching pins in the same order.

The west edge carries the AXI4-Lite port, ``clk``, ``rst_n``, ``reg_phase``,
``scan_en``, ``test_mode``, ``scan_in`` and ``scan_out``, 149 pins on M6.

The block uses every routing layer up to M7 for signals and M8 and M9 for its
power mesh. The parent must not route over it.

Memory set-up
-------------

The memory release withdrew ``fakeregfile_128x64``. The technology set-up
script makes a run-time copy of the kit's macro list without that shape, and
synthesis and the layout read only the copy. A parent flow that builds with
the same kit should run the same set-up, so that the withdrawn shape cannot
enter its netlist either. The script leaves the installed kit unchanged.

The project also supplies its own simulation model of ``fakeregfile_64x64``,
because the kit's model has the wrong ports. It has the LEF's pins and
returns the old word when one word is read and written at the same edge.

Clocks
------

``clk`` runs at 850 MHz in functional use. Its duty cycle must be 50%,
because ``reg_clk`` is a gated copy of ``clk`` and keeps its high time of
588 ps, and the register port is timed with that pulse. The block's timing
assumes 35 ps of setup uncertainty and 8 ps of hold uncertainty on ``clk``,
which must cover the parent's jitter. The block's clock insertion delay is in
the Liberty, and the parent balances its own registers on the interface paths
against it.

In ``shift`` the same pin runs at up to 100 MHz, with ``test_mode`` at 1.

Register port and ``reg_phase``
-------------------------------

The AXI4-Lite slave runs on ``reg_clk``, which exists only inside the block.
The parent's AXI4-Lite master must run on the same edges, and ``reg_phase``
tells it where they are. ``reg_phase`` is 1 in each ``clk`` cycle that ends
with a rising edge of ``reg_clk``. The master can use it in one of two ways.

* Run the master on ``clk`` and let its registers load only when
  ``reg_phase`` is 1. Its paths to and from the block then have two core
  cycles.
* Gate ``clk`` with the parent's own integrated clock gate, enabled by
  ``reg_phase``. This gives a copy of ``reg_clk`` with the same edges.

For example, if ``reg_phase`` is 1 in the cycle that ends at edge 10, the
slave samples its inputs at edges 10, 12, 14 and so on, and the master must
present its signals for those edges.

``reg_phase`` leaves a register with an output delay of 706 ps, so the
parent's path from the pin to its load enable or gate has the rest of the
core cycle. The AXI4-Lite ports have 1,180 ps on each side of the 2,352 ps
``reg_clk`` period.

From the second cycle of a reset ``reg_phase`` is 1 in every cycle and
``reg_clk`` follows ``clk``. The master must be held in reset for as long as
the block, and AXI4-Lite already requires its valid outputs to be 0 then.
After reset ``reg_phase`` is 1 once more, then 0, and alternates from there.
The slave accepts its first address at the third ``reg_clk`` edge after
``rst_n`` is first sampled 1, five ``clk`` edges later. The Specification
gives the exact cycles under Reset.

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
     - synchronous to ``clk``, launched by a parent register, input delay at most 330 ps
   * - Length
     - at least two ``clk`` cycles
   * - Ready after release
     - ``qin_ready`` and ``wb_ready`` rise three cycles after ``rst_n`` is first sampled 1

The input delay is short because ``rst_n`` gates ``qin_ready`` and
``wb_ready`` directly, so the ready outputs fall in the first cycle of reset.
The Specification gives every output's behaviour in and after reset under
Reset.

The front end's kill buffer and kill credit state must be reset by the same
reset as the block. The block's credit count returns to 16, and credits
returned while ``rst_n`` is 0 are ignored.

Front end rules
---------------

The block relies on the rules listed under Front end rules in the Interface
document. In short, each accepted quad gets one writeback request in a later
cycle, fewer than 1,024 quads are outstanding, a tile buffer is restarted only
after its last tile has been written back, and no more kill credits are
returned than kills received. A kill that arrives for a quad whose verdict has
already been received must be dropped, as the Interface document explains
under Ownership.

For full throughput the front end should return each kill credit within five
cycles of taking its kill. The block's 16 credits then cover the whole loop
at two kills per cycle. A slower return is still correct, but can hold kills
back and, through them, ``qin_ready``.

Test
----

In functional use ``scan_en`` and ``test_mode`` must be held at 0. They reach
their loads through buffers only, so they must be driven cleanly by the
parent's test controller and never left floating. For shift both are 1 and
``clk`` runs at up to 100 MHz. For capture ``scan_en`` is 0 and ``test_mode``
stays 1, which keeps ``reg_clk`` equal to ``clk``. The block has sixteen
chains, from ``scan_in[i]`` to ``scan_out[i]``. The scan flip-flops of the kit
invert their data, so a chain can invert, and the chain lengths and
inversions are listed with the layout.

Power
-----

The block is fed at bump sites on its M9 straps. Its static IR drop, inside
the slices and the top together, stays within 2% of the nominal 0.7 V when the supply
is ideal at those sites. The drop in the package and in the parent's grid
beyond the block is not included. Each macro is assumed to draw 2.0 mW, and
the block's power for the sustained workload comes from that run's
activity at the typical corner.

.. list-table::
   :header-rows: 1

   * - Figure for the parent
     - Value
   * - Block power, sustained workload, typical corner
     - 259.8 mW, each slice 31.76 mW and each macro 2.0 mW (``top-signoff-5``), estimate
   * - Clock insertion delay at the slow and fast corners
     - about 690 to 740 ps and 380 to 420 ps from ``clk`` to the registers of the top and the slices; the slices' pins at 325 ps and 183 ps (``top-route-15``)
