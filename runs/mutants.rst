Mutant survivors
================

The sign-off's mutant check draws 30 mutants over all the RTL and 20 more in
its control logic, and the bench must catch 26 and 14 of them. Both levels
passed those bars, but each draw left survivors. The check ran on both
levels with its default seed, every survivor was answered with a test or
a proof, and the check ran again. The RTL was not changed::

  signoff run signoff/fpk_top.toml -j 3 --only mutants --out build/mutants/top
  signoff run signoff/fpk_slice.toml -j 3 --only mutants --out build/mutants/slice

The survivors, as the check names them::

  survivor 16 (all): rtl/fpk_owner_ram.sv:20: u_slice0.u_claim.g_buffer[0].g_group[0].u_gate.clk inverted at pin wclk of u_slice7.u_claim.g_bank[1].u_ram.u_macro
  survivor 99 (control): rtl/fpk_item_queue.sv:70: 'count != '0' stuck at 1 in 'in_valid[0] | (count != '0)', in the logic of u_kill_merge.g_queue[3].u_queue.u_gate.enable
  survivor 0 (all): rtl/fpk_inflight.sv:105: u_inflight.probe_location[5] stuck at 0 in 'alloc_location == probe_location', in the logic of u_inflight.location_match
  survivor 26 (all): rtl/fpk_inflight.sv:148: '~allocate[entry]' stuck at 1, in the logic of u_inflight.old
  survivor 31 (all): rtl/fpk_inflight.sv:148: 'old[entry] | (valid[entry] & tile_pop[location[entry][INDEX_BITS]])' stuck at 1 in 'old[entry] <= ~allocate[entry]', in the logic of u_inflight.old
  survivor 97 (control): rtl/fpk_claim.sv:211: 'head_bank == 2'(bank)' stuck at 1, in the logic of u_claim.g_bank[1].u_ram.read_enable

The first two are the top's, the other four the slice's. The slice's draw
mutates every slice of the bench's top at once.

Slice survivors 0, 26 and 31: new tests
---------------------------------------

The three slice survivors each touch one entry of the in-flight table,
which the check's netlist shows: entry 81 for survivor 0, entry 69 for
survivor 26 and entry 88 for survivor 31. The bench filled whole tables
only to hold quads, and never checked those entries in the two cases that
these mutants break, so two sequences were added that visit every entry of
every slice.

* ``same_location`` now starts with the same-edge sweep. Two quads to one
  location share a cycle, so the second stands in claim stage A while the
  first is allocated, and confirms its kill against that allocation
  (``alloc_location == probe_location``). The second is written back while
  it waits, so it takes no entry, and each pair fills the next entry. The
  location alternates between all ones and all zeros and the second round
  swaps them, so every bit of that compare is seen at both values for every
  entry. Four slices run at a time to keep fewer than 1,024 ages
  outstanding. Survivor 0 then misses the kill at entry 81.
* ``table_full`` now starts with the entry masks. The tables are filled in
  entry order and a tile start of their buffer makes every entry old. A
  quad of the new tile waits at each location while the old owner is
  written back, whose verdict must stay whole, and then a third quad of the
  new tile waits while the second is written back, whose verdict must lose
  the pixel. Survivors 26 and 31 leave an entry old that should not be, and
  return the pixel.

The rerun caught all three::

  0 all caught test=same_location
  26 all caught test=table_full
  31 all caught test=table_full

Survivors 16, 99 and 97: proofs
-------------------------------

No test can catch the other three, because none changes an output. Each is
proved equal to the RTL by ``scripts/mutant_proof.py``, which puts the unit
beside an edited copy of it on the same inputs, with ``test_mode`` at 0 as
the check holds it. Yosys makes both clock edges steps of one global clock,
so the write on the falling edge and the clock gates' latches keep their
timing, and yosys-smtbmc proves that the outputs never differ, with a base
case from zero and one step of induction. The induction asserts that every
register and memory of the two copies is equal, apart from the few
relations given below, and so proves those too.

Survivor 16 writes bank 1 on the falling edge, half a cycle early. The only
read that can see the early write is the one at the next rising edge, to
the same word, and stage B then takes every written pixel from the
pending-write register (Specification, Claim forwarding), so the macro's
value of those pixels is never used. The proof is on ``fpk_claim``, which
all eight slices share, with its four macro models. The relations are that
bank 1 of the copy holds the RTL's write while the clock is low, that its
read data differs only in forwarded pixels when stage B uses it, and that
stage A's bank select matches its location.

Survivor 97 reads bank 1 whenever a home quad waits, whatever its bank.
Stage B uses a bank's read data only for a quad of that bank, whose read
both copies make. The proof is on ``fpk_claim``, and the relation is that
bank 1's read data is equal whenever stage B uses it.

Survivor 99 keeps the clock gate of slice 3's kill items in the top open.
When the queue is empty and no item arrives, it then loads the slice's
idle item bus into entries 0 and 1, above its count. It takes three proofs:

* ``top-99-queue``: with inputs that follow the rules of their sources, the
  mutated queue shows the same valid flags, credit returns and valid items
  as the RTL's. The relation is that the items below the count are equal.
* ``top-99-merge``: in the RTL's merge, a second copy of the walk that sees
  junk in every item not flagged valid gives the same kills, retires and
  pops, and the merge never pops an item that is not flagged valid, nor the
  second before the first. These are the queue's input rules above. The
  relation is that each order FIFO entry names at most one slice. The walk
  is the merge's only reader of the items.
* The slice raises its second item valid only with its first, because its
  kill queue's output register loads ``{send_count == 2, send_count != 0}``
  or clears. The proofs take the same rule on their inputs.

Together they show that the merge and so the top see no difference. Each
proof has a control edit that does change an output, and each control
fails with a trace from reset::

  python3 scripts/mutant_proof.py build/mutants/proof-final

  PASS proved top-16: 120 registers and 8 memories, base case of 4 steps passed, induction passed
  PASS proved top-99-queue: 22 registers and 0 memories, base case of 4 steps passed, induction passed
  PASS proved top-99-merge: 116 registers and 0 memories, base case of 4 steps passed, induction passed
  PASS proved slice-97: 120 registers and 8 memories, base case of 4 steps passed, induction passed
  PASS control shows a fault control-claim: 120 registers and 8 memories, base case of 4 steps shows a fault, induction not run
  PASS control shows a fault control-queue: 22 registers and 0 memories, base case of 4 steps shows a fault, induction not run
  PASS control shows a fault control-merge: 116 registers and 0 memories, base case of 4 steps shows a fault, induction not run
  7 of 7 passed

The whole script took 2.5 minutes on one thread. A first attempt with the
two merges side by side gave no answer, from yosys-smtbmc within 15 minutes
nor from ABC's ``dprove`` and ``pdr`` within 10, which is why the merge's
proof adds the checks to one copy instead. The check itself still lists the three as survivors. Its own
proof cuts out the macros, whose pins two of them change, and keeps a
mutant that is still undecided after about a minute.

Word-valid bits at a tile start
-------------------------------

While a tile start had to wait for the writebacks of its buffer's earlier
quads, clearing the buffer's word-valid bits at the tile start was taken
for redundant, because every tag of the old tile then named a quad that
the in-flight table no longer holds. Now that it need not wait, the clear
is needed, and the bench already has the cases that show it. The bench was
built on a copy of the RTL in which the tile start no longer clears the
bits (``bits[word] <= bits[word] | ...`` in ``fpk_claim``), with the
options of the sign-off's bench build, and ran all twelve runs. Here
``$RTL_FILES`` are the copy's files in the order of ``designs/fpk_top.json``::

  verilator --timing --timescale 1ns/1ps --cc --main --exe --build -j 3 --top-module fpk_tb \
    --x-initial unique --x-assign unique tb/models/ICGx1_ASAP7_75t_R.sv \
    $COPY/macros/fakeregfile_64x64.v $RTL_FILES tb/fpk_tb_pkg.sv tb/fpk_tb.sv
  obj_dir/Vfpk_tb +verilator+seed+1 +verilator+rand+reset+1 +test=NAME +period_ns=1.176

Five failed::

  same_location   BENCH FAIL cycle 1846: kill-out lane 0: got age 1580 pixels 0001 no_live 0, expected no kill
  age_wrap        BENCH FAIL cycle 2254: kill-out lane 0: got age 1654 pixels 0100 no_live 0, expected no kill
  table_full      BENCH FAIL cycle 5990: kill-out lane 0: got age 291 pixels 0001 no_live 1, expected no kill
                  BENCH FAIL cycle 5990: verdict lane 0: got tag 291 pixels 0000, expected tag 291 pixels 0001
  random seed 1   BENCH FAIL cycle 48: kill-out lane 0: got age 1 pixels 1000 no_live 1, expected age 25 pixels 0010 no_live 1
  random seed 2   BENCH FAIL cycle 81: kill-out lane 0: got age 83 pixels 1011 no_live 0, expected age 96 pixels 1111 no_live 1

The first is the partial first write of DR-19 (quad 1580 owns all four
pixels, a tile start follows, and the new tile's quads at its location kill
it for pixels 0 and 1), and the third is the Interface document's example
under Ownership (DR-20), in which quad A also loses its pixel from its
verdict. That was the bench from before the two sequences above, so no new
case was needed.

Results
-------

.. list-table::
   :header-rows: 1

   * - Level, draw
     - Before
     - After
   * - ``fpk_top``, all
     - 29 of 30 (16 survived)
     - 29 of 30 (16 survives, proved equal)
   * - ``fpk_top``, control
     - 19 of 20 (99 survived)
     - 19 of 20 (99 survives, proved equal)
   * - ``fpk_slice``, all
     - 27 of 30 (0, 26, 31 survived)
     - 30 of 30
   * - ``fpk_slice``, control
     - 19 of 20 (97 survived)
     - 19 of 20 (97 survives, proved equal)

The check replaced the mutants that its own proof found equivalent (number 3
in the slice's draw over all the RTL and five in its control draw) and one
that it set aside by rule (number 6, a clock gate's test pin). The same seed gave the same
draws after the bench change on both levels. Bench and coverage
passed on both levels with the new sequences, at 100% of 702 lines and 191
branches in the top and of 349 lines and 76 branches in the slice. The
twelve runs took 18.7 s together in the top's run (22.5 s in the slice's,
on a busier machine), against about 16 s before, with ``table_full`` the
longest at about 4.8 s::

  signoff run signoff/fpk_top.toml -j 3 --only bench,coverage --out build/mutants/bench-top
  signoff run signoff/fpk_slice.toml -j 3 --only bench,coverage --out build/mutants/bench-slice
  signoff run signoff/fpk_slice.toml -j 3 --only mutants --out build/mutants/slice-after
  signoff run signoff/fpk_top.toml -j 3 --only mutants --out build/mutants/top-after

Not checked
-----------

The proofs hold ``test_mode`` at 0, as the check does. They cover the
claim pipeline and the kill merge as units, so the step from them to the
slice and the top rests on those units' ports, as argued above, and not on
a proof of the whole top. Only the default seed was drawn. The gate-level
runs (gatesim) were not run with the new sequences.
