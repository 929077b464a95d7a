Release 1.2 bench: gated register-file clocks
=============================================

Release 1.2 gives each of the slice's eight register-file clock pins a
clock gate of its own. ``lp/rtl.patch`` changes two files of the slice.
``fpk_owner_ram`` takes ``reset`` and ``test_mode`` and holds the two gates
and the gate assertions, and ``fpk_claim`` connects the new ports. make
applies the patch to a copy of release 1.1's patched sources
(``make lp-sources``, in ``build/fpk_slice_lp/src``), so ``rtl/``, the bench,
the reference model and release 1.1's patches stay as they are.

.. list-table::
   :header-rows: 1

   * - Gate (eight in a slice, ``b`` from 0 to 3)
     - Drives
     - Enable
   * - ``u_claim.g_bank[b].u_ram.u_read_gate``
     - ``u_claim.g_bank[b].u_ram.u_macro/rclk``
     - ``read_enable``, the signal on ``ren_in``
   * - ``u_claim.g_bank[b].u_ram.u_write_gate``
     - ``u_claim.g_bank[b].u_ram.u_macro/wclk``
     - ``write_enable``, the signal on ``wen_in``

Each gate is an ``fpk_clock_gate`` (its cell is ``u_icg``) with
``test_mode`` on its test enable, as every other gate of the design.

Synthesis keeps the gates as written. In the flat netlist each is one
``ICGx1_ASAP7_75t_R``, ``u_claim.g_bank[b].u_ram.u_read_gate.u_icg`` and
``u_claim.g_bank[b].u_ram.u_write_gate.u_icg``, with ``CLK`` on ``clk``,
``SE`` on ``test_mode`` and ``GCLK`` alone on its macro's clock pin. No
flip-flop is added, so the scan chains keep their lengths. Release 1.0's
slice and the new one were synthesized with the project's rule::

  make synth-slice THREADS=3
  make synth-slice THREADS=3 SLICE=build/fpk_slice_lp/synth_check SLICE_SOURCES='<the files of designs/fpk_slice_lp.json>'

.. list-table::
   :header-rows: 1

   * - Synthesized slice
     - Cells
     - Flip-flops
     - Clock gates
   * - release 1.0 (``rtl/``)
     - 28,851
     - 3,748
     - 240
   * - release 1.2 (``lp/rtl.patch``)
     - 28,773
     - 3,748
     - 248

Bench
-----

The locked bench ran unchanged on the new slice, in two simulators: the
sign-off's own build of it, and the project's simulator. First the
sign-off's function checks::

  make lp-function THREADS=4
  # signoff run signoff/fpk_slice_lp.toml -j 4 --only lock,design,bench,coverage --out build/signoff/lp-function

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design
     - pass (3 and 14 items)
   * - bench
     - 12 of 12 runs pass: the ten directed runs with release 1.1's
       sequences and ``random`` with seeds 1 and 2, with the workload at 2.000 quads
       per cycle, kill latency 7, verdict latency 4
   * - coverage
     - 360 of 360 lines, 76 of 76 branches of the new slice

The run took 5.5 minutes beside other jobs on the machine (bench and
coverage 329 and 326 s side by side).

``make lp-bench`` runs the same twelve runs in the project's simulator,
which also checks the RTL's assertions, the four new gate assertions among
them. All twelve pass and no assertion fails.

Cross-release traces
--------------------

The bench prints its transfers with ``+trace`` but not the other ports, and
it is locked. ``tests/fpk_port_trace.sv`` is therefore bound into
``fpk_top`` for these runs and prints the value of every port at each
``clk`` edge, before the edge's update, whenever a port has changed. The
bench's transfer lines go to the same log. ``make trace-compare-lp`` runs
the twelve runs on release 1.1's patched sources and on release 1.2's, and
``scripts/trace_compare.py`` requires both sets of lines to be equal, in
the same order, with a finished trace on both sides::

  make trace-compare-lp
  trace_compare: 12 of 12 runs agree

The twelve runs cover 50,543 cycles with 140,694 transfer lines, all with
``test_mode`` and ``scan_en`` at 0, which is functional mode. The
comparison fails on a trace with one changed cycle, an unfinished trace and
a missing run (``tests/test_trace_compare.py``). On the gate mutants below
it also fails wherever the bench fails.

Gate mutants
------------

The sign-off draws its mutants from the RTL without the assertions and
counts one as caught only when a bench run fails. Each gate was held shut
and open, as four patches in ``tests/cases/lp_mutants``, and all twelve
runs were run on each in the simulator, with the assertions on::

  make lp-mutants

.. list-table::
   :header-rows: 1

   * - Mutant
     - Bench runs failed
     - Port traces against release 1.1
     - Gate assertion that fails
   * - read gate held shut
     - 11 of 12 (first ``workload`` at cycle 63: ``verdict lane 0: got tag 20 pixels 0000, expected tag 20 pixels 1100``)
     - differ in 11 runs
     - ``owner_ram_every_read_clocked``, in all 12
   * - write gate held shut
     - 11 of 12 (the same first failure)
     - differ in 11 runs
     - ``owner_ram_every_write_clocked``, in all 12
   * - read gate held open
     - 0 of 12
     - equal in all 12
     - ``owner_ram_read_clock_only_when_enabled``, in all 12
   * - write gate held open
     - 0 of 12
     - equal in all 12
     - ``owner_ram_write_clock_only_when_enabled``, in all 12

A gate held shut is caught by the bench. A gate held open changes no
output, so no bench run and no port trace can see it. It is caught only by
the gate assertions, and in the layout by the slice's power goal. The run
that misses both shut gates is ``registers,credit_excess_clear``, whose 304
quads give the same kills and verdicts without any word from a macro.

The sign-off's own draw, with its default seed, on the new slice::

  signoff run signoff/fpk_slice_lp.toml -j 4 --only mutants --out build/signoff/lp-mutants

.. list-table::
   :header-rows: 1

   * - Draw
     - Result
   * - all (30)
     - 30 of 30 caught, 1 more proved equivalent, 1 set aside as scan mode
       only
   * - control (20)
     - 19 of 20 caught, 5 more proved equivalent, survivor 97

The check passed in 719 s. One mutant fell on a new gate (number 7, the
write gate's output stuck at 0 on bank 0's ``wclk``), and ``uneven_kills``
caught it. Survivor 97 is release 1.0's slice survivor 97, drawn from the
same expression: ``head_bank == 2'(bank)`` stuck at 1 in bank 1's read
enable, which now also opens bank 1's read gate whenever a home quad
waits. It changes no output, because stage B uses bank 1's read data only
for a quad of bank 1, whose read both designs make.
``scripts/mutant_proof.py`` proves that on the patched claim pipeline as
before, with ``--rtl`` naming the copy. The new RTL adds bank 1's read gate
latch and the assertions' edge counts to the registers that may differ,
and the control edit, which drops bank 1's reads, still shows a fault::

  make lp-mutant-proofs

  PASS proved slice-97: 136 registers and 8 memories, base case of 4 steps passed, induction passed
  PASS control shows a fault control-claim: 136 registers and 8 memories, base case of 4 steps shows a fault, induction not run
  2 of 2 passed

``make lp-owner-ram-test`` drives one bank alone with random enables, with
``test_mode`` at 0, then at 1, then at 0 again, and counts the gated clocks'
edges. In test mode both clocks pulse at every edge and the assertions stay
quiet. In functional mode each clock pulses exactly at the edges whose
enable is set. The read gate held open fails the test first:

.. list-table::
   :header-rows: 1

   * - Phase (402 cycles each)
     - Reads, writes
     - ``rclk`` and ``wclk`` edges
   * - functional mode
     - 97, 90
     - 97, 90
   * - test mode
     - 104, 110
     - 402, 402
   * - functional mode again
     - 98, 106
     - 98, 106

The project's pytest cases, with the sign-off's bench build of the new
slice in place of release 1.0's (``FPK_BENCH``), passed 122 of 122. Among
them the reference model replays a random run of the new slice and agrees
with every kill and verdict, and the new cases show the trace comparison,
the mutant judge and the design file check failing on bad inputs.

CI
--

``make ci`` makes release 1.2's sources and checks its design files before
the lanes start. The simulation lane adds the sign-off's bench of
``fpk_slice_lp`` after release 1.1's steps, and the layout lane the trace
comparison and the bank test before the slice's coverage.

``make ci THREADS=4`` passed all 19 steps in 32.4 minutes (``ci: 19
passed, 0 failed``), beside other jobs on the machine, with both new steps
still in the simulation lane. The simulation lane took 1,946 s and the
layout lane, on one thread, about 1,580 s. The trace step there took 3 s,
because its runs were already up to date, and 127 s from an empty folder
afterwards. It was then moved to the layout lane, which ends first, and
the whole of CI was not run again.

.. list-table::
   :header-rows: 1

   * - Step
     - Seconds, 4 threads
   * - ``signoff function fpk_slice_lp`` (lock, design, the 12 bench runs)
     - 214 in CI, 207 alone
   * - ``make trace-compare-lp lp-owner-ram-test`` (24 runs and the bank test)
     - 127 alone, from an empty folder

The last recorded CI at 8 threads took 1,054 s. The two steps add about
6 minutes of work with 4 threads, so CI at 8 threads should take about 20
to 22 minutes, at or a little over its 20-minute aim. That estimate has not
been measured.

Not run
-------

The sign-off's mutants were drawn with the default seed only, and the hand
mutants were run with seed 1 of the simulator. The bench was not run on a
netlist of the new slice (``gatesim``), which waits for its layout. Shift
and test mode are exercised only by the bank test, because the bench holds
``test_mode`` and ``scan_en`` at 0. The scan shift simulation of the new
slice belongs to its layout run.
