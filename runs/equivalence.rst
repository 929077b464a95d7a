Equivalence of the slice's netlists with the RTL
================================================

Two make targets prove a slice netlist equal to the RTL. ``make
equiv-slice`` takes the synthesized netlist. ``make equiv-slice-placed``
takes the last netlist of the flow through placement, written from
``3_place.odb``, in which every flip-flop has been swapped for its scan twin,
the two chains are stitched and placement has added port buffers and
repairs. Each target writes the reference from the RTL sources anew. The
four register-file macros are black boxes on both sides and are compared at
their pins, and the clock gates are compared as cells.

A pass says that, from the end of four cycles with ``rst_n`` at 0, every
output of the slice and every input pin of the macros gives the RTL's value
in every later cycle, for any inputs. The registers are matched by the
checker, not one to one by name. The placed netlist is checked in
functional mode: ``scan_en`` is held at 0 and ``scan_out`` is left out of
both sides, because the RTL ties it to 0 and stitching drives it from the
last flip-flop of each chain. ``test_mode`` stays free, so the test enables
of the clock gates are covered at both values.

Why the first check gave no answer
----------------------------------

The first check of the synthesized slice (run ``eq-slice-1``, 128 in-flight
entries, 8 threads) stopped at its wall budget after 851 s with 27,415
compare points undecided, and no relation found between the registers of
the two designs. That job asked the netlist to agree with the RTL for every
value that an unknown of the RTL could take.

The slice has one source of unknowns. The intake queue has 12 entries and a
4-bit read pointer, so the RTL reads ``entry_data``, ``entry_marked`` and
``mark_set`` past their end at pointers 12 to 15, where simulation gives x
and synthesis any value. The pointers wrap at 12, so these reads never
happen after reset. To use that, the checker has to find the invariant on
the pointer first, and until it has one it cannot match any register behind
the queue head, which is nearly all of the slice. A check with the
registers paired one to one by name (``eq-slice-paired``) showed this
directly. It ended without a verdict after 151 s, and its first differing
points were the read enable and read address of bank 0, in a state with the
intake read pointer at 12 or above.

The in-flight table, the macros, the clock gates and the reset were not the
cause. With the netlist free to give any value where the RTL gives x, the
same netlist passed in 19 s on 6 threads (``eq-slice-3``).

Runs
----

Each job used the stages that synthesis kept as hints, unless the table
says otherwise. Runs ``eq-slice-1`` to ``eq-placed-2`` checked the slice
with 128 in-flight entries, on the synthesis of run ``slice-synth-2`` and
the placement built from it. Runs ``eq-slice-96`` and ``eq-placed-96`` are
the two make targets on 96 entries, run as ``make BUILD=build/equiv/run
THREADS=6 equiv-slice equiv-slice-placed`` from synthesis on, in a build
folder of their own. Run ``eq-top-1`` took the top synthesized from the same
RTL on the slice's existing views.

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - Where the RTL gives x
     - Hints
     - Threads
     - Result
     - Wall time
   * - ``eq-slice-1``
     - synthesized
     - must agree
     - yes
     - 8
     - no answer, 27,415 points open
     - 851 s
   * - ``eq-slice-2``
     - synthesized
     - must agree, and registers that reset leaves unset may start anywhere
     - yes
     - 3
     - no answer, 27,415 points open
     - 414 s
   * - ``eq-slice-3``
     - synthesized
     - any value
     - yes
     - 6
     - equivalent
     - 19 s
   * - ``eq-slice-4``
     - synthesized
     - any value
     - no
     - 3
     - equivalent
     - 199 s
   * - ``eq-placed-1``
     - placed, scan stitched
     - any value
     - yes
     - 6
     - equivalent
     - 20 s
   * - ``eq-placed-2``
     - placed, scan stitched
     - any value
     - no
     - 3
     - no answer
     - 812 s
   * - ``eq-slice-96``
     - synthesized, 96 entries
     - any value
     - yes
     - 6
     - equivalent
     - 15 s
   * - ``eq-placed-96``
     - placed, 96 entries
     - any value
     - yes
     - 6
     - equivalent
     - 18 s
   * - ``eq-top-1``
     - top, synthesized, slices as boxes
     - no x in the top
     - yes
     - 6
     - equivalent
     - 8 s

The hints matter for the placed netlist, which synthesis never saw. Without
them the search gave no answer in 13 minutes. With them the whole chain of
``eq-placed-96`` (synthesis, floorplan, scan swap, placement, stitching, the
netlist and the proof) took 87 s after synthesis, of which the proof took
18 s. In ``eq-placed-96`` the checker compared 47 outputs and 576 macro
pins over 3,804 stored bits of the RTL and 3,802 of the netlist (3,562
flip-flops and 240 clock gates). The two bits without a partner are bit 23,
the tile-start flag, of the claim's stage A and stage B registers, which
the checker found unread.

Every pass came with a proof certificate that the checker's own proof
checker accepted.

Faulty netlists
---------------

The steps of the placed target were run from a scratch makefile on two
faulty copies of the ``eq-placed-96`` netlist, to see them fail. Both ended
as not equivalent and make failed, with no ``verdict.txt``.

.. list-table::
   :header-rows: 1

   * - Fault
     - First difference
     - Wall time
   * - One AND2 cell swapped for an OR2 (it feeds the write enable of bank 3)
     - write enable of bank 3
     - 63 s
   * - The scan enable of the ``kill_return_in[0]`` flip-flop moved from
       ``scan_en`` to ``test_mode``
     - ``kill_valid[0]``
     - 69 s

The step that writes the placed netlist also fails when a port that it is
asked to leave out does not exist in the layout.

What is not proved
------------------

- Scan shift. With ``scan_en`` at 0 and ``scan_out`` left out, the chains
  themselves are not checked here. The scan shift simulation covers them.
- The intake queue's reads past its end. The netlist's value there is not
  compared, and that the pointers stay below 12 rests on the RTL and its
  simulations.
- The register files. They are compared at their pins, so their model and
  its read-during-write result are not part of the proof.
- Power-up without reset. The claim starts after four reset cycles.
- Glitches on clocks and clears. The slice has one clock, and the
  checker's guard against pulses that the RTL lacks is a best effort.
- Netlists after the clock tree, routing and fill. The targets stop at
  placement, as CI does. The same steps take a later database, but none was
  run here.
- The top. Its own logic, with the eight slices as boxes, was proved on a
  synthesized top (``eq-top-1``), with the same steps called from a scratch
  makefile, but no make target runs it yet. The placed top was not checked.
  Its chains run through top flip-flops into the slices' ``scan_in`` pins,
  so those box pins differ from the RTL in every mode, and a check with the
  slices as boxes would have to leave them out on both sides.
