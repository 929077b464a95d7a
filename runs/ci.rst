CI with release 1.2's slice netlist and early checks
====================================================

Until 9fbb737 every CI step that synthesized or constrained a slice read
release 1.0's sources. CI now also synthesizes release 1.2's slice from its
patched sources, proves that netlist equal to them (``make lp-equiv``),
checks that it holds the eight register-file clock gates that the slice's
ECO finds by name (``make check-lp-gates``), and runs the sign-off's early
check of ``fpk_slice_lp`` on that netlist and of ``fpk_top_lp`` on the
patched top netlist. The early check of ``fpk_top_lp`` reads the views of
release 1.0's slice that CI makes from the placed slice, because the
release 1.2 slice's own views come from its routed ECO, which CI does not
build.

Bad inputs
----------

Each new step was run once on a bad input in a scratch clone.

.. list-table::
   :header-rows: 1

   * - Bad input
     - Step
     - Result
   * - ``lp/rtl.patch`` with ``u_read_gate`` renamed ``u_rd_gate`` (four of
       the eight gates)
     - ``make lp-equiv``, then ``make check-lp-gates``
     - equivalence passed, the gate check failed: ``FAIL, 4 of 8 gates found``
   * - that netlist, with a multicycle path through
       ``u_claim.g_bank[0].u_ram.u_read_gate.u_icg/ENA`` added to the
       slice's functional constraints
     - early check of ``fpk_slice_lp``
     - ``SIGNOFF FAIL``, ``read/func`` (pin not found) and ``paths`` (1 of
       4 exceptions match no path)
   * - the top's functional constraints with a multicycle path through a
       pin that no slice has
     - early check of ``fpk_top_lp``
     - ``SIGNOFF FAIL`` in the same two items
   * - ``lp/rtl.patch`` instantiating a gate module that does not exist
     - ``make lp-equiv``
     - synthesis stopped: there is no module ``fpk_clock_gates``

Run time
--------

Each run below is ``.ci/run`` from a clean checkout with an empty ``HOME``
and the default 8 threads, with nothing else running on the machine, except
the first, during whose first five minutes three short jobs of four threads
ran beside it. The busy cores are the mean of samples of ``/proc/stat``
taken every 10 s over the run.

.. list-table::
   :header-rows: 1

   * - Commit
     - Lanes
     - Steps
     - Seconds
     - ``fpk_top_lp`` function checks
     - Busy cores
   * - 9fbb737 (before the change)
     - 2
     - 20
     - 1,465
     - 960
     - not sampled
   * - 0788b1e (new steps in the layout lane)
     - 2
     - 24
     - 1,293
     - 786
     - 4.6
   * - 3c7dca4 (release 1.0's slice coverage left out)
     - 2
     - 23
     - 1,454
     - 972
     - 4.6
   * - 9297e16 (three lanes)
     - 3
     - 23
     - 1,080
     - 1,050
     - 5.2
   * - 797da59 (documents only since 9297e16)
     - 3
     - 23
     - 1,034
     - 1,015
     - 5.4

With two lanes, the simulation lane ran the function checks of release
1.2's top after those of the slice and release 1.1, 344 s in, and every
bench build in that lane converts on one thread and compiles on at most
four, so its six threads were mostly idle until the mutant runs began. On
0788b1e the layout lane, with the new steps, ended 120 s after the
simulation lane, the last 200 s of it the coverage of release 1.0's slice
on two threads. That step was kept only to even out the lanes. Release
1.0's coverage was signed off with its frozen sources, and the shipped
design's coverage counts the top's and the slice's lines (725 of 725) and
branches (203 of 203), so 3c7dca4 left it out. That run was slower than
the one before it in nearly every step, and its ``fpk_top_lp`` checks took
972 s against 786 s. Step times on this machine vary from run to run by
that much.

9297e16 runs the function checks of release 1.2's top in a lane of their
own from the start, with half of the threads. The other function checks
and release 1.2's slice steps take a quarter and ended after 631 s. The
layout lane took the other quarter and ended after 804 s.

Not checked
-----------

Two runs of the three lanes were timed. If the mutant lane were as much
slower as the ``fpk_top_lp`` checks of 3c7dca4 were than those of 0788b1e
(972 s against 786 s), it would take about 1,300 s, 100 s over the aim. The early check of
``fpk_top_lp`` in CI judges the top's constraints against release 1.0's
slice views and not release 1.2's.
