Design review
=============

Before design work started, the plan was reviewed against the requirements
by readers who had no part in it. They worked concrete cases through it and
reported only faults that they could show. The plan was then fixed as below,
and the Specification describes the fixed plan. Later changes to the
architecture get the same review.

Bench runs are named by their ``+test`` argument. The Murphi models
``fpk_messages`` and ``fpk_pipeline`` run with ``make model``. Layout checks
are the project's own scripts.

Findings of the review
----------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Quads N and N+1 go to word L one cycle apart. N writes L at the edge that captures N+1's read address, so N+1 reads L from before N. The forward compared N+1 with the pending-write register, which still held N-1, so for L, M, L nothing was forwarded and N was never killed.
     - Serious
     - Stage A compares with the address of the quad in stage B, and stage B forwards from the pending-write register loaded at the edge of the read. The macro model returns the old word on a read during a write.
     - ``same_location`` (L-L-L, L-M-L, both lanes to L, L every cycle), an assertion on the forward select, ``fpk_pipeline``
   * - DR-2
     - Quad 100 owns pixel P and retires, and 1,600 quads later quad 1,700 covers P. The modulo compare called tag 100 the younger, so quad 1,700 claimed nothing. A tile start that reached one slice only made such stale tags common.
     - Serious
     - The incoming quad always takes its covered pixels. Old tags are only kill candidates, which the in-flight table confirms by age, location and live pixels. A tile start goes to all eight slices in order and clears a valid bit per word and buffer.
     - ``age_wrap``, ``fpk_pipeline``
   * - DR-3
     - ``vd_valid`` is 1 and ``vd_ready`` 0 in one cycle, but the registered ready still shows the previous 1, so the verdict is overwritten, or repeated if the block waits for the copy. AXI B and R could not hold VALID until the handshake.
     - Serious
     - ``vd_ready``, ``axi_bready`` and ``axi_rready`` drive their output registers' load enables, with 671 ps and 1,137 ps left after the budgets.
     - ``ready_stalls``, ``registers``, protocol assertions that VALID holds and each transfer is seen once
   * - DR-4
     - With every port registered and every flip-flop scanned, the ``scan_en`` register loads chain data at the first shift edge, and a 0 there captures functional data at the next. A scanned ``test_mode`` toggles the clock gates' test enables during shift.
     - Serious
     - ``clk``, ``scan_en`` and ``test_mode`` reach their loads through buffers only. Case analysis holds them in ``func``, and ``scan_en`` is timed at 10 ns in ``shift``.
     - Scan shift simulation through every chain on the routed netlists
   * - DR-5
     - Slice A's table is full, so quad Q waits in the intake queue while it is shaded, and its writeback arrives. The checker matched Q's own coverage and answered 0, and Q's later claim took an entry that nothing frees, until the table stayed full.
     - Serious
     - The checker compares only with younger quads ahead of the claim. A quad written back before its claim is marked, and its claim allocates no entry.
     - ``table_full``, deadlock check in ``fpk_pipeline``
   * - DR-6
     - With one record per slice per cycle, the two oldest records sit in one slice in one adjacent pair out of eight, giving 1.875 quads per cycle. Kill counts repeating 3, 0, 0, 0 retired four quads in three cycles.
     - Serious
     - Each slice presents two claim records and two verdicts per cycle. The merge retires up to four records per cycle with at most two kills, and the in-flight table has two lookup ports.
     - ``workload`` (``sustained_quads_per_cycle``), ``uneven_kills``
   * - DR-7
     - P owns pixel 0 of L, Q (accepted in cycle 0) covers it, and P's writeback is accepted in cycle 2. In cycle 4 the checker retires P while the confirm step still sees P live, so kill-out carries a kill of P after P's empty verdict.
     - Serious
     - A retire wins over a confirm for the same entry in the same cycle. The Interface document states the order between kill-out and verdict and the front end's rule for a late kill.
     - ``kill_vs_verdict``, order check in ``fpk_messages``
   * - DR-8
     - 19,200 cells (3,000 um2) and 936 um2 of macros fill 76 x 98 um at 52.8% at synthesis. Hold buffers on the 568 macro inputs, taps and 8 to 24% growth to routing bring that to 57 to 65%.
     - Serious
     - The core is sized for the routed area, about 82 x 106 um, and utilization is held on the routed layout. The top grows to about 390 x 242 um.
     - Utilization and outline check on each level's final layout
   * - DR-9
     - ``rst_n`` falls in cycle 0 but ``qin_ready`` is still 1 in cycles 0 to 2, so a quad is accepted into a register being reset. At release ``qin_ready`` rose while back-row slices were still in reset, and a one-cycle reset between ``reg_clk`` edges never reset the register file.
     - Serious
     - Ready outputs are 0 from the first cycle of reset and rise only after the deepest register leaves it. Reset lasts at least two core cycles.
     - ``reset`` (mid-traffic, and an access on every port in the first cycle after reset)
   * - DR-10
     - Two 28 um macros stack to 56 um, but half the core was 49 um, so the stacks did not fit the south half.
     - Minor
     - The stacks stand against the south edge, and the logic band above them is sized from what is left.
     - Floorplan check (keep-outs, macro orientation) on the placed slice
   * - DR-11
     - The gate passes one ``clk`` pulse in two, 588 ps high. A ``-divide_by 2`` clock times its pulse width as 1,176 ps.
     - Minor
     - ``reg_clk`` is created on the gate's output with ``-edges {1 2 5}``.
     - Sign-off pulse width and setup in ``func``, ``registers``
   * - DR-12
     - The kit's slow-to-typical cell ratio is about 1.45, so the usual 10% derate on the typical-only macro view was far too small.
     - Minor
     - The constraints derate the macro by the measured ratio, and figures that rest on it are marked as estimates.
     - Sign-off constraint check (derate on typical-only instances), slice setup at the slow corner
   * - DR-13
     - The claim loop was given 850 ps, leaving out OCV and the hold buffers on the macro's write inputs.
     - Minor
     - The budget is restated as about 700 ps.
     - Slice setup at the slow corner from the macros' ``rclk``
   * - DR-14
     - After a reset in mid-traffic, kills that the front end had not yet read would return credits beyond its buffer.
     - Minor
     - The kill-out receiver is reset with the block.
     - ``kill_credits``, ``reset``

Found while writing the specification
-------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-15
     - ``qin_ready`` is gated by ``rst_n`` itself, which makes a path from the west pin to the north pin in one cycle. The plan set no budget for ``rst_n``, and at 60% of the period (706 ps), 1,176 − 35 − 706 − 530 leaves −95 ps for that path.
     - Minor
     - ``rst_n`` has an input delay of 353 ps (30%), which leaves 258 ps for a route of at most about 510 um, estimated at 205 ps. The top's layout on the slice with tile stamps then missed this path by 1.3 ps, because its two hold buffers and the derate on the reference latency take the rest, so the budget is now 330 ps (28%).
     - Sign-off setup in ``func`` on the paths from ``rst_n`` to ``qin_ready`` and ``wb_ready``
   * - DR-16
     - If the phase register is reset like the others, the gate stays closed for the whole reset and the register file is never reset. If it has no reset, the four-state simulation keeps ``reg_clk`` and the AXI outputs unknown.
     - Serious
     - The phase register is set to 1 while the reset is held, so ``reg_clk`` follows ``clk`` during reset and its phase after reset is fixed.
     - ``reset``, ``registers``, four-state simulation after reset
   * - DR-17
     - The 12 um channels between slice columns hold rows shorter than 14 um beside a macro, which get no tap cells. A repeater placed there breaks the tap rule.
     - Minor
     - The column channels are blocked for placement. Repeaters stand in the channel between the rows, the north strip and the west column.
     - Floorplan check (keep-outs), sign-off tap check on the placed top
   * - DR-18
     - With 12 um between the rows and slice outlines of 108.16 um (the core plus its 1.08 um margin), the top needs 247.4 um, so the planned 242 um cannot hold both rows.
     - Minor
     - The channel between the rows takes what is left, about 6.6 um. The column channels keep 12 um.
     - Utilization and outline check on the top's final layout

Second review
-------------

A second reading of the plan and the requirements worked four more cases
through it. Each was then run on the design as it stood, as a directed test
or an assertion, before anything was changed.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-19
     - Quad A (location L, all four pixels) is still in flight when its tile buffer starts a new tile. B covers pixel 0 of L, and a masked write with one valid bit per word marks the word valid while pixels 1 to 3 still name A. C covers pixel 1, reads A's tag as valid, and the table confirms a kill of A, because A is live.
     - Serious
     - Already in the specification before the RTL: the first write to a word after a tile start writes all four pixels and marks the uncovered ones as having no owner, and stage B forwards the same word. The directed test passed on the design as it stood.
     - ``same_location`` (every slice, buffer and word group), ``fpk_pipeline``, reference model cases
   * - DR-20
     - Quad A of tile 0 (location L, pixel 0) is in flight, and tile 2 starts in the same buffer after a short tile 1. Quad B of tile 2 at L waits in the intake queue when A's writeback arrives. The checker masks A's verdict with every younger quad at L ahead of the table, so A loses pixel 0 to a quad of another tile. A front-end rule in the Interface document forbade the sequence, but the plan had no such rule, and it would hold a new tile back until every quad of the buffer's old tile had been written back.
     - Serious
     - The rule is dropped. Each slice stamps its quads with the count of tile starts of their buffer, pops a tile start only with claim stages A and B empty, and then marks the buffer's in-flight entries as old. The checker masks only with quads of the same tile. The directed test failed on the design as it stood (``table_full``: verdict pixels 0000 where 0001 was due).
     - ``table_full`` (the new quad in each place ahead of the table), ``age_wrap``, ``random``, ``fpk_pipeline`` and its ``WRONG_TILE_MASK`` counterexample, reference model cases
   * - DR-21
     - ``rst_n`` is low for the two cycles allowed, and the reset reaches the top's units and the slices through pipelines of different depth. If the two resets share no edge, a slice pops its intake queue and returns a credit after ``fpk_quad_dist`` has restored its count, which then holds one credit too many and later overruns the queue.
     - Serious
     - Already handled: the slices are first reset one edge after the top's units, so the shortest reset holds both at one common edge, at which the top's registers that take the slices' credits and records are in reset. The Specification now states the rule and why it holds. The directed test passed, and failed with the slice's reset one register deeper.
     - ``reset`` (ten two-cycle resets at offsets 0 to 9), the intake credit assertion
   * - DR-22
     - The plan says that kill-out returns one credit per lane, while ``fpk_kill_merge`` has one counter and the plan gives no count after reset. A front end with an eight-entry buffer per lane would lose the ninth kill sent on lane 0.
     - Serious
     - Already settled in the Interface document: one pool of 16 credits for the front end's one 16-entry buffer shared by both lanes, either bit returning a credit of either lane, 16 after reset. The text now says so in as many words. The directed test passed.
     - ``kill_credits``

Release 1.1 review
------------------

Release 1.1 limits the kill credit count to 16 and reports an excess credit
in ``STATUS``, as a functional ECO on the routed top of release 1.0. Its plan
was reviewed in one round, against the requirements, the plan and the
released design, by a reading that had no part in the plan. It showed four
serious and three minor faults, each with its failing case, and each was
checked against the released RTL before the plan was changed as below.

The bench runs named here come with release 1.1's patch to the bench, and
the layout checks are those of the ECO's sign-off configuration
``fpk_top_eco``. Each bench run failed on the release 1.0 RTL where release
1.0 differs (``runs/eco-bench.rst``), and all of them passed in the
sign-off of the ECO'd top, together with its ``lock``, ``frozen`` and
``goals`` checks, flat timing and the scan shift simulation
(``runs/fpk_top-eco.rst``, README).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - ER-1
     - The count is 12 with four kills held by the front end. In one cycle the front end frees one entry but returns two credits. The count becomes 14 with only 13 free entries, nothing is dropped and ``STATUS[8]`` stays 0, and with the shader stalled the block can send a 17th kill into the 16-entry buffer. The block cannot know the front end's occupancy, so this cannot be caught earlier.
     - Serious
     - The plan and the Interface document state that an excess credit is found only at an edge at which the count would pass 16, and that the buffer can be overrun before then.
     - ``credit_excess_full`` (flag set, count held at 16 at a full pool), ``credit_excess_pair`` (two credits at 15), ``credit_excess_kills`` (excess at an edge that sends kills), ``credit_excess_late`` (the late report under load, the only run in which the bench's buffer check allows the stated overrun)
   * - ER-2
     - The ECO removed only the changed nets' wiring and bounded the rerouted nets by the nets of the patch. On a routed database the router also moves untouched neighbours and clock trunks, whatever their wire type, so the bound on rerouted nets fails. A moved trunk in the kill merge, where flat timing has +12.4 ps, can break setup on a path that the ECO is not allowed to repair.
     - Serious
     - The changed nets are routed in a scratch session from the DEF with every other net held as special wiring, and their wiring is spliced into the patched DEF. Only if that fails does the ECO fall back to an incremental route, and then the whole top and flat timing are timed again.
     - ``frozen`` and ``goals`` checks of ``fpk_top_eco``, flat timing of the ECO'd top
   * - ER-3
     - The lock check wants every sign-off configuration to include the locked limits file of its own name, and only ``fpk_slice`` and ``fpk_top`` had one, so the lock check fails on ``fpk_top_eco``.
     - Serious
     - ``fpk_top_eco.limits.toml`` is locked with the same limits as the top.
     - ``lock`` check of ``fpk_top_eco``
   * - ER-4
     - ``rst_n`` rises before edge *R*, and a credit is registered at edge *R*, but the count's reset, which comes through the reset pipeline, holds until edge *R* + 1 and drops it. The plan said both that the flag is set at any edge that drops a credit and that the reset clears the flag, which contradict each other at that edge.
     - Serious
     - A credit returned in the first cycle after reset is dropped by the reset and not reported, and one returned a cycle later is counted and reported. The Interface document gives the exact cycles, derived from the RTL.
     - ``credit_after_reset`` (a credit in the first and in the second cycle after each reset, in mid-traffic)
   * - ER-5
     - The ``[frozen]`` table of ``fpk_top_eco`` was to start from the layout tool's database, which sign-off cannot read.
     - Minor
     - The table starts from a kept copy of release 1.0's final DEF of the top, and one reason covers all its exceptions.
     - ``frozen`` check of ``fpk_top_eco``
   * - ER-6
     - ``CONTROL[0]`` shares byte 0 with the clear bit, so a write of 0x4 to clear the flag stops the counters.
     - Minor
     - The Interface document tells software to write 0x5 to clear the flag while the counters run.
     - ``credit_excess_clear`` (a clear with the counters running, and a clear at the edge of a drop), ``registers`` (``ID`` 0x4650_4B02, ``CONTROL[2]`` and ``STATUS[8]``)
   * - ER-7
     - Fourteen of the sixteen top chains hold 2,014 flip-flops, so the flag's flip-flop in one of them would add a shift cycle to every load.
     - Minor
     - The flag's flip-flop goes into one of the two shorter chains, so the shift cycles per load stay as in release 1.0.
     - Scan shift simulation through every chain of the ECO'd top, and the chain table of the Integration notes

Release 1.2 review
------------------

Release 1.2 gates each register-file clock pin of the slice with the enable
of its port, to save the macros' clock-pin power. Its plan was reviewed in
one round, against the requirements, the plan and the released design, by
readings that had no part in the plan. The rows below give each finding,
its fix and what covers it so far. Release 1.2 is not signed off yet, and
a row whose cover is still open says so.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - LP-1
     - Release 1.0's clock step takes every register-file clock pin off its net and hangs both pins of a macro on one buffer of the register tree. With a gate in front of each pin it stops, or it undoes the gating, so the power stays and ``rtl`` fails.
     - Serious
     - The new slice has clock steps of its own and leaves release 1.0's scripts as they are. Made as an ECO on release 1.0's routed slice (the shipped layout), it removes three of release 1.0's four macro buffers, keeps bank 2's on its tap as a load, and puts each gate, with its own pin buffer, on a chosen net of the tree. Laid out again (an experiment, not shipped), its clock step takes the gates off the tree before it is built and places them at their pins after.
     - The sign-off's ``rtl``, ``equiv`` and ``frozen`` checks of ``fpk_slice_lp`` passed on the ECO (``slice-lp-eco-signoff-3``, recorded, and the release run), with power 14.47 mW against the 16.0 mW goal. The release run rebuilt releases 1.0 and 1.1 to their checksums (README, Release 1.2)
   * - LP-2
     - An ``ICGx1`` driving a macro clock pin adds about 190 ps at the slow corner, so the claim loop fails and the macros' write hold grows.
     - Serious
     - Each gate drives its pin through a clock buffer of its own at the pin, and taps the tree where the pin arrives within 10 ps of release 1.0, with no slower transition.
     - ``make lp-clock-table`` on the shipped ECO (``slice-lp-eco-9``), a step of the release run: 13 of 16 pin-corners within 10 ps and no transition slower; bank 2 ``rclk`` (+11.1 ps) and ``wclk`` (+10.9 ps) at slow and bank 3 ``rclk`` (+10.4 ps) at fast are listed misses in the pending list, which the check holds to their figures. Claim loop +136.4 ps (release 1.0 +124.9), macro input hold +32.1 ps (+32.8) (``runs/fpk_slice_lp.rst``)
   * - LP-3
     - A top ECO to mend a boundary path could never pass the top's ``[frozen]`` table, which keeps everything.
     - Serious
     - The top is not changed. Each boundary arc of the new slice stays within 5 ps of release 1.0's. A slice laid out again moved 1,236 of the 1,752 arc tables by more than 5 ps (up to 93.5 ps), so the slice is made as an ECO on release 1.0's routed slice, which keeps the port paths.
     - ``make lp-arcs`` on ``slice-lp-eco-9``, a step of the release run: every table within 3.3 ps; on the re-layout it fails. The top's ``frozen`` check passes with every kind kept against release 1.1's DEF, and flat timing with the new slice gives +11.8 ps setup and +14.3 ps hold, as release 1.1 (``top-lp-signoff-1``, ``make flat-timing-lp`` in the release run)
   * - LP-4
     - The steps of ``make signoff`` that read the slice's sign-off run read release 1.0's, so the block's power would count each slice at 31.72 mW or at 0 mW.
     - Serious
     - ``make signoff VERSION=1.2`` reads ``fpk_slice_lp``'s run in the slice-power guard, the top's configuration and the workload figures, and checks after the top's run that its power report counted each slice with that run's power.
     - ``scripts/slice_power.py`` and its test, and the steps "slice power for the top" and "slice power counted by the top" of the release run, on ``top-lp-signoff-1``'s report
   * - LP-5
     - The sign-off draws its mutants from the RTL and counts one as caught only when a bench run fails. A gate held shut loses reads or writes and is caught, but a gate held open changes no output, so it is proved equivalent or survives.
     - Minor
     - None in the design. A gate held open is seen by the gate assertions in the RTL and by the power goal, and a survivor of the sign-off's draw is proved and listed as before.
     - ``make lp-mutants``: the read and write gates held shut fail the bench, and held open pass every run with release 1.1's port traces and fail only the gate assertions. The sign-off's draw on ``fpk_slice_lp`` catches the write gate stuck shut and leaves release 1.0's survivor 97, proved again on the new RTL by ``scripts/mutant_proof.py`` (``runs/lp-bench.rst``)
   * - LP-6
     - A register for the gates' enables would lengthen a slice chain and every top chain through it, which the frozen top cannot rebalance.
     - Minor
     - No flip-flop is added. The enables are the read and write enables that already drive ``ren_in`` and ``wen_in``. The cycle-for-cycle claim is made for functional mode.
     - ``make trace-compare-lp`` (the port traces of all twelve runs equal release 1.1's, with ``test_mode`` at 0), the flip-flop count of the new slice's synthesis against release 1.0's (``runs/lp-bench.rst``), and the scan shift through both chains of the ECO slice's routed netlist and the top's 16 chains with it (own checks of the release run; 1,874 flip-flops a slice chain, as in release 1.0)
   * - LP-7
     - The new slice is placed and routed again, so release 1.0's DRC draws do not cover it.
     - Minor
     - Every slice window is drawn at least once on the new slice's GDS, with seeds picked from the layout beforehand.
     - Every one of the 130 windows of the shipped ECO slice's GDS was drawn, all clean, in 15 draws with seeds picked from its layout (``runs/drc-sample.rst``); the release run's own draw is seed 0
   * - LP-8
     - Every gate is forced open in shift and in test mode, so an assertion that a gated clock pulses only with its enable fails there.
     - Minor
     - The assertions that a clock pulses only with its enable hold with ``test_mode`` at 0 only. Those that every read and write is clocked hold in every mode.
     - ``make lp-owner-ram-test`` (random enables with ``test_mode`` at 0, at 1 and at 0 again: the assertions stay quiet, and each gated clock pulses exactly at the edges due), the twelve runs of ``make lp-bench`` with the assertions on
