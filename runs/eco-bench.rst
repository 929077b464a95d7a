Release 1.1 bench: excess kill credits
======================================

Release 1.1 limits the kill credit count to 16 and reports a dropped credit
in ``STATUS[8]``. The bench's part of the ECO is ``eco/tb.patch``, with
``eco/rtl_checks.patch`` for one assertion of the RTL patch. Both are
applied by ``make eco-sources`` after ``eco/rtl.patch``, and
``signoff/fpk_top_eco.toml`` runs the sign-off's function checks on the
result.

The bench used to accept a ``STATUS`` read anywhere in a window of up to 4
credits around its own count. It now keeps the block's count and flag
cycle by cycle, as the release 1.1 behaviour defines them, and compares
every ``STATUS`` read exactly. The count adds the registered credit pair,
limits the sum to 16, and then takes off the kills of the edge. It holds
16 up to the second edge after ``rst_n`` rises, and the flag clears at the
``reg_clk`` edge that performs the ``CONTROL`` write, unless a credit is
dropped at that edge. The model also checks that no edge sends more kills
than the count before it. All twelve runs of release 1.0 passed with it,
on the 1.0 RTL (apart from the ``ID`` reads) and on the patched RTL, so
the window was not needed.

The front end can now return a credit for no kill, on a chosen bit in a
chosen cycle, and let single owed credits through while the rest are held.
The kill buffer check takes an overfill only from a run that states it,
which ``credit_excess_late`` alone does.

Sequences
---------

The sign-off takes twelve runs at most, and release 1.0 already had
twelve, so a run now names one or more sequences, separated by commas.
The new ones join ``reset``, ``kill_credits`` and ``registers`` in
``designs/fpk_top_eco.json``. Each can also run alone.

.. list-table::
   :header-rows: 1

   * - Sequence
     - What it checks
     - First failure on the 1.0 RTL
   * - ``credit_excess_full``
     - an extra credit at a full pool on bit 0, bit 1 and both: dropped,
       flag set, ``STATUS`` 0x110, and then exactly 16 kills with credits
       withheld
     - cycle 119: ``STATUS 0x00000011, expected 0x00000110``
   * - ``credit_excess_pair``
     - with 14 held, two owed credits at one edge both count; with 15 held,
       one owed and one extra at one edge, either bit: one dropped
     - cycle 103: ``STATUS 0x00000011, expected 0x00000110``; cycle 130:
       kill overflows the front end's kill buffer
   * - ``credit_excess_kills``
     - quad K kills two quads at one edge; an extra credit two, one and zero
       edges before that edge, alone at 16 held or beside an owed one at
       15: dropped each time, count 14 after the kills; at least one drop
       must meet the kills' own edge (one did for each case)
     - cycle 63: ``STATUS 0x0000000f, expected 0x0000010e``
   * - ``credit_excess_late``
     - 4 kills held, one entry freed and two credits returned: 14 counted,
       nothing dropped, flag 0; the 14th kill then finds the buffer full;
       the excess is dropped and reported only when every credit is back
     - cycle 165, at the end: ``STATUS 0x00000011, expected 0x00000110``
   * - ``credit_excess_clear``
     - 0x5 clears the flag, reads back 1 and the counters go on; 0x1, 0x3
       and 0x5 without byte 0 leave the flag; a read taken at the clear's
       edge still sees it; 0x4 clears it and stops the counters; a drop at
       the clear's edge, and one edge later, leaves it set
     - cycle 29: ``STATUS 0x00000011, expected 0x00000110``
   * - ``credit_after_reset``
     - four resets in mid-traffic, two with the flag set: credits in the
       first cycle with ``rst_n`` at 1 are lost, unreported; in the second
       they are counted and dropped as excess; the block then spends
       exactly 16
     - the first-cycle cases pass; cycle 243, after the second reset:
       ``STATUS 0x00000011, expected 0x00000110``, then a kill overflow
   * - ``registers``
     - ``ID`` 0x4650_4B02, ``CONTROL`` compared as a whole word, ``STATUS``
       with the flag set and after a write of 0xFFFF_FFFD
     - cycle 13: ``ID 0x46504b01, expected 0x46504b02``

The failures are from the simulator, with the patched bench on the 1.0
RTL. Before each of the ``STATUS`` lines above, the 1.0 assertion
``kill_credit_limit`` (``next_credits`` at most 16) fails too. Alone, on
the patched RTL, in the sign-off's bench build:

.. list-table::
   :header-rows: 1

   * - Sequence
     - Cycles
     - Seconds
   * - ``credit_excess_full``
     - 284
     - 0.09
   * - ``credit_excess_pair``
     - 424
     - 0.29
   * - ``credit_excess_kills``
     - 514
     - 0.17
   * - ``credit_excess_late``
     - 298
     - 0.16
   * - ``credit_excess_clear``
     - 412
     - 0.20
   * - ``credit_after_reset``
     - 744
     - 0.39

The workload run is unchanged: 2.000 quads per cycle, kill latency 7,
verdict latency 4.

An assertion of the RTL patch
-----------------------------

``credit_after_reset`` failed on the patched RTL in the simulator, at the
edge after each first-cycle credit::

  ERROR: fpk_regs.sv:306: [ProcAssertFail] concurrent assertion failed
         Scope: fpk_tb.dut.u_regs.credit_excess_set

The credit is dropped at the second edge after ``rst_n`` rises, where the
reset pipeline still holds the register file, so the flag correctly stays
0. ``credit_excess_set`` had the reset in its disable condition, which
reads the values after the edge, when the pipeline has released the
register file, and so expected the flag. The sign-off's bench did not fail on
it. ``eco/rtl_checks.patch`` moves the reset into the antecedent, where it
is sampled with the drop, and changes no logic.

Mutants
-------

The sign-off's draw with its default seed put one mutant into the new
logic (number 11, ``~port_reset`` inverted in ``clear_excess``), which
``registers,credit_excess_clear`` catches. Its two survivors, 16 and 99,
are the 1.0 top's, in the claim pipeline's write clock and a kill queue's
clock gate, which the ECO does not touch. ``runs/mutants.rst`` proves that
neither changes an output.

Because the draw reaches the new logic so rarely, 19 mutants of the
project's own were also run through the new sequences in the simulator, with assertions off.
The first run missed two (a clear in both cycles of the ``CONTROL`` write,
and a clear on any ``CONTROL`` write), and ``credit_excess_clear`` gained
the writes of 0x1 and 0x3 and the read at the clear's edge. The rerun:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Caught by
   * - drop at a sum of 16, not 17
     - full, pair, late, clear, after_reset, registers
   * - no drop (the 1.0 count)
     - all seven
   * - kills taken off before the limit
     - kills
   * - credit bit 1, or bit 0, not added
     - all seven
   * - clear wins over a drop at its edge
     - clear
   * - clear without ``reg_edge``
     - clear
   * - clear on any ``CONTROL`` write
     - clear
   * - clear on bit 1
     - pair, clear, registers
   * - flag in ``STATUS[7]``
     - all seven
   * - ``kill_valid`` not cleared in reset
     - after_reset
   * - limit at 15
     - all seven
   * - flag never set
     - all seven
   * - drop wins over reset
     - after_reset
   * - second kill not taken off
     - kills, after_reset, registers
   * - ``ID`` 0x4650_4B01
     - clear, after_reset, registers
   * - flag cleared by the pipeline's reset only, not by the pin
     - none
   * - clear not gated by the reset
     - none
   * - count takes the merge's kills, not ``kill_valid``
     - none

The last three change no output. The pin and the pipeline differ only in
the first cycles of a reset, when no read can be taken and the read data
register is reset before it loads again. The flag's reset wins over the
clear in any case. ``kill_valid`` and the merge's kill count differ only
while the count itself is held in reset.

Function sign-off
-----------------

::

  signoff run signoff/fpk_top_eco.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/hb-function

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design
     - pass
   * - bench
     - 12 of 12 runs, 22.0 s of simulation together
   * - coverage
     - 709 of 709 lines, 197 of 197 branches
   * - mutants
     - 29 of 30, and 19 of 20 in control logic

The run took 12.4 minutes, of which the mutants took 740 s. The model's
trace replay (``model/fpk_model.py``, which has no credit count) agreed
with every kill and verdict of the three runs that hold the new
sequences: 1,655 kills and 5,326 verdicts.

CI
--

``make ci THREADS=8`` from an empty build folder passed all 15 steps in
1,798 s (30.0 minutes). The simulation lane is the longer one:

.. list-table::
   :header-rows: 1

   * - Lane, step
     - Seconds
   * - simulation: slice function (lock, design, bench)
     - 159
   * - simulation: pytest
     - 26
   * - simulation: 1.0 top function, with coverage and mutants
     - 755
   * - simulation: 1.1 top function, with coverage and mutants
     - 833
   * - simulation lane
     - 1,773
   * - layout lane, with the 1.1 top's synthesis (11 s)
     - 882

Without the 1.1 step the run would take about 16 minutes. With it, CI is
about 10 minutes over its 20-minute aim.

Not run
-------

The bench was not run on the synthesized or routed netlists (``gatesim``),
which waits for the ECO's layout. The sign-off's mutants were drawn with
the default seed only. The 1.0 failures above were taken in the simulator,
not in the sign-off's bench build.
