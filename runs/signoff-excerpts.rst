Sign-off report excerpts
========================

The lines below are copied from the sign-off command's output. Only the
verdict line of each check is kept, with the notes that say what a check
left out or estimated, and the figures line where the run printed it.

``fpk_slice_lp``, ``slice-lp-eco-signoff-5`` (release 1.2 run, release bars)
-------------------------------------------------------------------------------

``make signoff RELEASE=1`` from a clean checkout of commit 844945e, with
``build/`` empty, on the release 1.2 slice made as an ECO on the rebuilt
release 1.0 slice::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  equiv        6 of 6 items passed, 140 s
          note: compared only with scan_en = 0, test_mode = 0
          note: outputs not compared: scan_out[0], scan_out[1]
  PASS  slack        36 of 36 items passed, 156 s
          note: paths that touch fakeregfile_64x64 are estimates: the timing views are typical only
  PASS  frozen       6 of 6 items passed, 164 s
          note: placement: frozen.except allows 3 changes
  PASS  lvs          7 of 7 items passed, 202 s
          note: black boxes with no layout, taken as their LEF pins: fakeregfile_64x64
          note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
  PASS  coverage     3 of 3 items passed, 309 s
  PASS  rtl          7 of 7 items passed, 381 s
          note: compared only with scan_en = 0, test_mode = 0
          note: outputs not compared: scan_out[0], scan_out[1]
          note: not a full proof: 1 of 11875 compare points rest on 20000 random cycles (u_claim.stage_a_word_valid)
  PASS  bench        15 of 15 items passed, 534 s
          note: tested through a level above, as fpk_tb.dut.u_slice0, fpk_tb.dut.u_slice1, fpk_tb.dut.u_slice2, fpk_tb.dut.u_slice3, fpk_tb.dut.u_slice4 and 3 more
  PASS  routing      6 of 6 items passed, 611 s
          note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
  PASS  power        3 of 3 items passed, 686 s
          note: activity comes from a run without cell delays, so glitch power is left out
          note: the power of fakeregfile_64x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
  PASS  ir           2 of 2 items passed, 752 s
          note: static, with ideal supplies: VDD over its 80 pin shapes on M5; VSS over its 81 pin shapes on M5
  PASS  drc          3 of 3 items passed, 757 s
          note: black boxes with no layout, taken as their LEF pins: fakeregfile_64x64
          note: the deck ran on 36 of the die's 130 windows; --seed draws others
          note: 17647 markers lie in 8 rules that stock blocks break too, and are not judged
  PASS  mutants      2 of 2 items passed, 821 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        7 of 7 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  figures: bench_sustained_quads_per_cycle=2 bench_kill_latency_max=7 bench_verdict_latency_max=4 synth_cells=28769 die_area_um2=11160 core_area_um2=10704 cell_area_um2=4604.6 wire_length_um=2.6824e+05 power_mw=14.473 period_ns=1.176 setup_slack_ns=0.031198 hold_slack_ns=0.01584 timed_endpoints=20342 exceptions=3 excepted_endpoints=0
  SIGNOFF PASS fpk_slice_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults

The other checks of the run (size, structure, grid, design, placement,
parasitics, electrical, corners, macros, crossings, exceptions,
constrained, clocks, sdc, gatesim) passed too. The mutants check's draw
left survivor 97, proved to change no output (``runs/lp-bench.rst``).

``fpk_top_lp``, ``top-lp-signoff-3`` (release 1.2 run, release bars)
--------------------------------------------------------------------

The same run, on release 1.1's top with the new slice merged in, after the
slice's run::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  slack        36 of 36 items passed, 120 s
          note: timed by the project's Liberty views as given, not flat: fpk_slice
  PASS  frozen       18 of 18 items passed, 121 s
  PASS  equiv        6 of 6 items passed, 149 s
          note: compared only with scan_en = 0, test_mode = 0
          note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
  PASS  rtl          6 of 6 items passed, 344 s
          note: compared only with scan_en = 0, test_mode = 0
          note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
  PASS  routing      6 of 6 items passed, 354 s
          note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
  PASS  coverage     3 of 3 items passed, 356 s
  PASS  bench        15 of 15 items passed, 366 s
  PASS  power        3 of 3 items passed, 418 s
          note: activity comes from a run without cell delays, so glitch power is left out
          note: each fpk_slice counts with the 14.47 mW of its own run
  PASS  ir           2 of 2 items passed, 553 s
          note: static, with ideal supplies: VDD at the 1050 points of power.sources; VSS at the 810 points of power.sources
  PASS  lvs          7 of 7 items passed, 561 s
          note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
          note: traced to their pins, and not checked inside: fpk_slice
  PASS  mutants      2 of 2 items passed, 1306 s
  PASS  drc          3 of 3 items passed, 1934 s
          note: the deck ran on 233 of the die's 1161 windows; --seed draws others
          note: 123569 markers lie in 14 rules that stock blocks break too, and are not judged
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        11 of 11 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  figures: bench_sustained_quads_per_cycle=2 bench_kill_latency_max=7 bench_verdict_latency_max=4 synth_cells=12157 die_area_um2=1.1295e+05 core_area_um2=1.1146e+05 cell_area_um2=2572 wire_length_um=2.4952e+05 power_mw=121.48 period_ns=1.176 setup_slack_ns=0.026248 hold_slack_ns=0.013445 timed_endpoints=13041 exceptions=3 excepted_endpoints=0
  SIGNOFF PASS fpk_top_lp: 31 passed; not applicable: antenna, rebuilt, faults

The other checks of the run (size, structure, design, placement,
parasitics, electrical, corners, crossings, grid, macros, exceptions,
constrained, clocks, sdc, gatesim) passed too. The mutants check's draw
left survivor 99, release 1.0's, proved to change no output
(``runs/mutants.rst``).

``fpk_top_eco``, ``top-eco-signoff-3`` (release 1.1 run, release bars)
----------------------------------------------------------------------

``make signoff RELEASE=1`` from a clean checkout of commit 4cd65ae, with
``build/`` empty, on the ECO of the rebuilt release 1.0 top. The slice's
run of the same run, ``slice-signoff-11``, gave ``SIGNOFF PASS fpk_slice:
29 passed``, with the same figures as ``slice-signoff-9``::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  equiv        6 of 6 items passed, 255 s
  PASS  frozen       6 of 6 items passed, 297 s
  PASS  slack        36 of 36 items passed, 496 s
  PASS  rtl          6 of 6 items passed, 1030 s
  PASS  routing      6 of 6 items passed, 1138 s
  PASS  gatesim      24 of 24 items passed, 1299 s
  PASS  bench        15 of 15 items passed, 1315 s
  PASS  lvs          7 of 7 items passed, 1831 s
  PASS  ir           2 of 2 items passed, 2194 s
  PASS  mutants      2 of 2 items passed, 3837 s
  PASS  drc          3 of 3 items passed, 5976 s
          note: the deck ran on 233 of the die's 1161 windows; --seed draws others
          note: 123591 markers lie in 14 rules that stock blocks break too, and are not judged
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        8 of 8 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  figures: bench_sustained_quads_per_cycle=2 bench_kill_latency_max=7 bench_verdict_latency_max=4 synth_cells=12157 die_area_um2=1.1295e+05 core_area_um2=1.1146e+05 cell_area_um2=2572 wire_length_um=2.4952e+05 power_mw=259.42 period_ns=1.176 setup_slack_ns=0.026248 hold_slack_ns=0.013445 timed_endpoints=13041 exceptions=3 excepted_endpoints=0
  SIGNOFF PASS fpk_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

The other checks of the run (size, structure, design, placement,
parasitics, electrical, corners, crossings, grid, macros, power,
exceptions, clocks, constrained, sdc, coverage) passed as in
``top-eco-signoff-2``, the run of 536c8d5. Both logs hold the same lines
but for the times, the order in which the checks ended, and the lock check,
which now has three items against two. Goals and frozen figures: ``cells_added`` 43 (at most 43),
``cells_moved`` 0 (at most 0), ``nets_rerouted`` 90 (at most 90),
``cells_removed`` 0.

``fpk_slice``, ``slice-signoff-9`` (release 1.0 run, release bars)
--------------------------------------------------------------------

``make signoff RELEASE=1`` from a clean checkout of commit 9817cc1, with
``build/`` empty, on the rebuilt ``slice-route-7``. The run applied the
release bars (``--release``; its ``report.json`` reads ``"release": true``
at both levels) and compared its figures with the committed
``runs/signoff.csv`` (the ``record`` check)::

  PASS  lock         2 of 2 items passed, 0 s
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 58 s
  PASS  size         2 of 2 items passed, 59 s
  PASS  structure    6 of 6 items passed, 65 s
  PASS  design       14 of 14 items passed, 68 s
  PASS  grid         7 of 7 items passed, 73 s
  PASS  equiv        6 of 6 items passed, 250 s
          note: compared only with scan_en = 0, test_mode = 0
          note: outputs not compared: scan_out[0], scan_out[1]
  PASS  lvs          7 of 7 items passed, 285 s
          note: black boxes with no layout, taken as their LEF pins: fakeregfile_64x64
          note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
  PASS  crossings    4 of 4 items passed, 357 s
          note: scan_en is taken as 0, so paths along the scan chains are not searched
          note: scan_in[0] is taken as 0, so paths along the scan chains are not searched
          note: scan_in[1] is taken as 0, so paths along the scan chains are not searched
          note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
  PASS  electrical   13 of 13 items passed, 390 s
          note: neither Liberty nor the SDC limits fanout
  PASS  parasitics   3 of 3 items passed, 390 s
  PASS  slack        36 of 36 items passed, 392 s
          note: paths that touch fakeregfile_64x64 are estimates: the timing views are typical only
  PASS  corners      11 of 11 items passed, 392 s
          note: one set of RC rules serves the slow and the fast corner
  PASS  macros       7 of 7 items passed, 615 s
  PASS  coverage     3 of 3 items passed, 637 s
  PASS  routing      6 of 6 items passed, 902 s
          note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
  PASS  exceptions   3 of 3 items passed, 911 s
  PASS  constrained  19 of 19 items passed, 912 s
  PASS  clocks       10 of 10 items passed, 912 s
  PASS  sdc          20 of 20 items passed, 912 s
  PASS  rtl          7 of 7 items passed, 1218 s
          note: compared only with scan_en = 0, test_mode = 0
          note: outputs not compared: scan_out[0], scan_out[1]
          note: not a full proof: 1 of 11867 compare points rest on 20000 random cycles (u_claim.stage_a_word_valid)
  PASS  bench        15 of 15 items passed, 1264 s
          note: tested through a level above, as fpk_tb.dut.u_slice0, fpk_tb.dut.u_slice1, fpk_tb.dut.u_slice2, fpk_tb.dut.u_slice3, fpk_tb.dut.u_slice4 and 3 more
  PASS  power        3 of 3 items passed, 1347 s
          note: activity comes from a run without cell delays, so glitch power is left out
          note: the power of fakeregfile_64x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
  PASS  drc          3 of 3 items passed, 1400 s
          note: black boxes with no layout, taken as their LEF pins: fakeregfile_64x64
          note: the deck ran on 36 of the die's 130 windows; --seed draws others
          note: 17649 markers lie in 8 rules that stock blocks break too, and are not judged
  PASS  gatesim      24 of 24 items passed, 1408 s
  PASS  ir           2 of 2 items passed, 1473 s
          note: static, with ideal supplies: VDD over its 80 pin shapes on M5; VSS over its 81 pin shapes on M5
  PASS  mutants      2 of 2 items passed, 1563 s
          note: all: set aside by rule, without proof, and redrawn: 6. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
          note: survivor 97 (control): rtl/fpk_claim.sv:211: 'head_bank == 2'(bank)' stuck at 1, in the logic of u_claim.g_bank[1].u_ram.read_enable
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        2 of 2 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       17 of 17 items passed, 0 s
  figures: bench_sustained_quads_per_cycle=2 bench_kill_latency_max=7 bench_verdict_latency_max=4 synth_cells=28847 die_area_um2=11160 core_area_um2=10704 cell_area_um2=4601.4 wire_length_um=2.6807e+05 power_mw=31.716 period_ns=1.176 setup_slack_ns=0.031296 hold_slack_ns=0.015974 timed_endpoints=20326 exceptions=3 excepted_endpoints=0
  SIGNOFF PASS fpk_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``fpk_top``, ``top-signoff-9`` (release 1.0 run, release bars)
----------------------------------------------------------------

The same run, on the rebuilt ``top-route-17``, after ``slice-signoff-9``,
whose result the ``levels`` check read::

  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  PASS  size         2 of 2 items passed, 39 s
          note: cells inside fpk_slice are not counted
  PASS  structure    7 of 7 items passed, 42 s
          note: unread inputs that are listed: 52
  N/A   antenna      the kit has no antenna rules
  PASS  design       14 of 14 items passed, 54 s
  PASS  placement    4 of 4 items passed, 110 s
  PASS  parasitics   3 of 3 items passed, 280 s
  PASS  electrical   13 of 13 items passed, 280 s
          note: neither Liberty nor the SDC limits fanout
  PASS  slack        36 of 36 items passed, 282 s
          note: timed by the project's Liberty views as given, not flat: fpk_slice
  PASS  corners      11 of 11 items passed, 282 s
          note: one set of RC rules serves the slow and the fast corner
  PASS  equiv        6 of 6 items passed, 317 s
          note: compared only with scan_en = 0, test_mode = 0
          note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
  PASS  rtl          6 of 6 items passed, 592 s
          note: compared only with scan_en = 0, test_mode = 0
          note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
  PASS  routing      6 of 6 items passed, 638 s
          note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
  PASS  grid         7 of 7 items passed, 690 s
  PASS  bench        15 of 15 items passed, 754 s
  PASS  coverage     3 of 3 items passed, 760 s
  PASS  crossings    4 of 4 items passed, 771 s
          note: scan_en is taken as 0, so paths along the scan chains are not searched
          note: scan_in[0] is taken as 0, so paths along the scan chains are not searched
          note: scan_in[1] is taken as 0, so paths along the scan chains are not searched
          note: scan_in[2] is taken as 0, so paths along the scan chains are not searched
          note: scan_in[3] is taken as 0, so paths along the scan chains are not searched
          note: scan_in[4] is taken as 0, so paths along the scan chains are not searched
          note: scan_in[5] is taken as 0, so paths along the scan chains are not searched
          note: scan_in[6] is taken as 0, so paths along the scan chains are not searched
          note: scan_in[7] is taken as 0, so paths along the scan chains are not searched
          note: scan_in[8] is taken as 0, so paths along the scan chains are not searched
          note: scan_in[9] is taken as 0, so paths along the scan chains are not searched
          note: scan_in[10] is taken as 0, so paths along the scan chains are not searched
          note: scan_in[11] is taken as 0, so paths along the scan chains are not searched
          note: scan_in[12] is taken as 0, so paths along the scan chains are not searched
          note: scan_in[13] is taken as 0, so paths along the scan chains are not searched
          note: scan_in[14] is taken as 0, so paths along the scan chains are not searched
          note: scan_in[15] is taken as 0, so paths along the scan chains are not searched
          note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
  PASS  macros       7 of 7 items passed, 776 s
          note: fakeregfile_64x64 is not placed at this level, so its views were not compared
  PASS  gatesim      24 of 24 items passed, 782 s
  PASS  power        3 of 3 items passed, 934 s
          note: activity comes from a run without cell delays, so glitch power is left out
          note: each fpk_slice counts with the 31.72 mW of its own run
  PASS  lvs          7 of 7 items passed, 1181 s
          note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
          note: traced to their pins, and not checked inside: fpk_slice
  PASS  ir           2 of 2 items passed, 1309 s
          note: static, with ideal supplies: VDD at the 1050 points of power.sources; VSS at the 810 points of power.sources
  PASS  exceptions   3 of 3 items passed, 1394 s
  PASS  clocks       13 of 13 items passed, 1395 s
  PASS  constrained  19 of 19 items passed, 1395 s
  PASS  sdc          20 of 20 items passed, 1395 s
  PASS  mutants      2 of 2 items passed, 2340 s
          note: survivor 16 (all): rtl/fpk_owner_ram.sv:20: u_slice0.u_claim.g_buffer[0].g_group[0].u_gate.clk inverted at pin wclk of u_slice7.u_claim.g_bank[1].u_ram.u_macro
          note: survivor 99 (control): rtl/fpk_item_queue.sv:70: 'count != '0' stuck at 1 in 'in_valid[0] | (count != '0)', in the logic of u_kill_merge.g_queue[3].u_queue.u_gate.enable
  PASS  drc          3 of 3 items passed, 4683 s
          note: the deck ran on 233 of the die's 1161 windows; --seed draws others
          note: 123352 markers lie in 14 rules that stock blocks break too, and are not judged
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        5 of 5 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       17 of 17 items passed, 0 s
  figures: bench_sustained_quads_per_cycle=2 bench_kill_latency_max=7 bench_verdict_latency_max=4 synth_cells=11680 die_area_um2=1.1295e+05 core_area_um2=1.1146e+05 cell_area_um2=2568 wire_length_um=2.4751e+05 power_mw=259.41 period_ns=1.176 setup_slack_ns=0.027334 hold_slack_ns=0.013445 timed_endpoints=13036 exceptions=3 excepted_endpoints=0
  SIGNOFF PASS fpk_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``fpk_slice``, ``slice-signoff-8`` (run of 76f7324)
---------------------------------------------------

``make signoff`` from a clean checkout of commit 76f7324, with
``--record``, on ``slice-route-7``. The lock check's line is left out: it
is not applicable in a checkout outside the project's own folder, and
``signoff lock`` passes in the project::

  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 61 s
  PASS  size         2 of 2 items passed, 63 s
  PASS  structure    6 of 6 items passed, 69 s
  PASS  design       14 of 14 items passed, 70 s
  PASS  grid         7 of 7 items passed, 73 s
  PASS  electrical   13 of 13 items passed, 203 s
          note: neither Liberty nor the SDC limits fanout
  PASS  parasitics   3 of 3 items passed, 210 s
  PASS  corners      11 of 11 items passed, 211 s
          note: one set of RC rules serves the slow and the fast corner
  PASS  slack        36 of 36 items passed, 211 s
          note: paths that touch fakeregfile_64x64 are estimates: the timing views are typical only
  PASS  lvs          7 of 7 items passed, 215 s
          note: black boxes with no layout, taken as their LEF pins: fakeregfile_64x64
          note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
  PASS  macros       7 of 7 items passed, 463 s
  PASS  coverage     3 of 3 items passed, 572 s
  PASS  rtl          7 of 7 items passed, 659 s
          note: compared only with scan_en = 0, test_mode = 0
          note: outputs not compared: scan_out[0], scan_out[1]
          note: not a full proof: 1 of 11867 compare points rest on 20000 random cycles (u_claim.stage_a_word_valid)
  PASS  equiv        6 of 6 items passed, 734 s
          note: compared only with scan_en = 0, test_mode = 0
          note: outputs not compared: scan_out[0], scan_out[1]
  PASS  exceptions   3 of 3 items passed, 781 s
  PASS  constrained  19 of 19 items passed, 781 s
  PASS  clocks       10 of 10 items passed, 782 s
  PASS  sdc          20 of 20 items passed, 782 s
  PASS  crossings    4 of 4 items passed, 816 s
          note: scan_en is taken as 0, so paths along the scan chains are not searched
          note: scan_in[0] is taken as 0, so paths along the scan chains are not searched
          note: scan_in[1] is taken as 0, so paths along the scan chains are not searched
          note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
  PASS  bench        15 of 15 items passed, 934 s
          note: tested through a level above, as fpk_tb.dut.u_slice0, fpk_tb.dut.u_slice1, fpk_tb.dut.u_slice2, fpk_tb.dut.u_slice3, fpk_tb.dut.u_slice4 and 3 mor
  PASS  power        3 of 3 items passed, 1030 s
          note: activity comes from a run without cell delays, so glitch power is left out
          note: the power of fakeregfile_64x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
  PASS  gatesim      24 of 24 items passed, 1074 s
  PASS  routing      6 of 6 items passed, 1075 s
          note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
  PASS  drc          3 of 3 items passed, 1104 s
          note: black boxes with no layout, taken as their LEF pins: fakeregfile_64x64
          note: the deck ran on 36 of the die's 130 windows; --seed draws others
          note: 17649 markers lie in 8 rules that stock blocks break too, and are not judged
  PASS  ir           2 of 2 items passed, 1160 s
          note: static, with ideal supplies: VDD over its 80 pin shapes on M5; VSS over its 81 pin shapes on M5
  PASS  mutants      2 of 2 items passed, 1210 s
          note: all: set aside by rule, without proof, and redrawn: 6. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
          note: survivor 97 (control): rtl/fpk_claim.sv:211: 'head_bank == 2'(bank)' stuck at 1, in the logic of u_claim.g_bank[1].u_ram.read_enable
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        2 of 2 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS fpk_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``fpk_top``, ``top-signoff-8`` (run of 76f7324)
-----------------------------------------------

The same run, on ``top-route-17``::

  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  PASS  size         2 of 2 items passed, 32 s
          note: cells inside fpk_slice are not counted
  N/A   antenna      the kit has no antenna rules
  PASS  structure    7 of 7 items passed, 37 s
          note: unread inputs that are listed: 52
  PASS  design       14 of 14 items passed, 58 s
  PASS  parasitics   3 of 3 items passed, 182 s
  PASS  electrical   13 of 13 items passed, 182 s
          note: neither Liberty nor the SDC limits fanout
  PASS  slack        36 of 36 items passed, 183 s
          note: timed by the project's Liberty views as given, not flat: fpk_slice
  PASS  corners      11 of 11 items passed, 184 s
          note: one set of RC rules serves the slow and the fast corner
  PASS  rtl          6 of 6 items passed, 397 s
          note: compared only with scan_en = 0, test_mode = 0
          note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
  PASS  equiv        6 of 6 items passed, 448 s
          note: compared only with scan_en = 0, test_mode = 0
          note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
  PASS  grid         7 of 7 items passed, 500 s
  PASS  coverage     3 of 3 items passed, 507 s
  PASS  placement    4 of 4 items passed, 510 s
  PASS  crossings    4 of 4 items passed, 548 s
          note: scan_en is taken as 0, so paths along the scan chains are not searched
          note: scan_in[0] is taken as 0, so paths along the scan chains are not searched
          note: scan_in[1] is taken as 0, so paths along the scan chains are not searched
          note: scan_in[2] is taken as 0, so paths along the scan chains are not searched
          note: scan_in[3] is taken as 0, so paths along the scan chains are not searched
          note: scan_in[4] is taken as 0, so paths along the scan chains are not searched
          note: scan_in[5] is taken as 0, so paths along the scan chains are not searched
          note: scan_in[6] is taken as 0, so paths along the scan chains are not searched
          note: scan_in[7] is taken as 0, so paths along the scan chains are not searched
          note: scan_in[8] is taken as 0, so paths along the scan chains are not searched
          note: scan_in[9] is taken as 0, so paths along the scan chains are not searched
          note: scan_in[10] is taken as 0, so paths along the scan chains are not searched
          note: scan_in[11] is taken as 0, so paths along the scan chains are not searched
          note: scan_in[12] is taken as 0, so paths along the scan chains are not searched
          note: scan_in[13] is taken as 0, so paths along the scan chains are not searched
          note: scan_in[14] is taken as 0, so paths along the scan chains are not searched
          note: scan_in[15] is taken as 0, so paths along the scan chains are not searched
          note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
  PASS  routing      6 of 6 items passed, 692 s
          note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
  PASS  bench        15 of 15 items passed, 696 s
  PASS  macros       7 of 7 items passed, 713 s
          note: fakeregfile_64x64 is not placed at this level, so its views were not compared
  PASS  gatesim      24 of 24 items passed, 760 s
  PASS  power        3 of 3 items passed, 764 s
          note: activity comes from a run without cell delays, so glitch power is left out
          note: each fpk_slice counts with the 31.72 mW of its own run
  PASS  lvs          7 of 7 items passed, 946 s
          note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
          note: traced to their pins, and not checked inside: fpk_slice
  PASS  ir           2 of 2 items passed, 1062 s
          note: static, with ideal supplies: VDD at the 1050 points of power.sources; VSS at the 810 points of power.sources
  PASS  exceptions   3 of 3 items passed, 1087 s
  PASS  clocks       13 of 13 items passed, 1087 s
  PASS  constrained  19 of 19 items passed, 1087 s
  PASS  sdc          20 of 20 items passed, 1087 s
  PASS  mutants      2 of 2 items passed, 2378 s
          note: survivor 16 (all): rtl/fpk_owner_ram.sv:20: u_slice0.u_claim.g_buffer[0].g_group[0].u_gate.clk inverted at pin wclk of u_slice7.u_claim.g_bank[1].
          note: survivor 99 (control): rtl/fpk_item_queue.sv:70: 'count != '0' stuck at 1 in 'in_valid[0] | (count != '0)', in the logic of u_kill_merge.g_queue[3
  PASS  drc          3 of 3 items passed, 4256 s
          note: the deck ran on 233 of the die's 1161 windows; --seed draws others
          note: 123352 markers lie in 14 rules that stock blocks break too, and are not judged
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        5 of 5 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS fpk_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

``fpk_slice``, ``slice-signoff-6``
----------------------------------

Run on the layout of ``slice-route-6`` (RTL 10b1990) with ``--record``::

  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 44 s
  PASS  size         2 of 2 items passed, 47 s
  PASS  structure    6 of 6 items passed, 52 s
  PASS  grid         7 of 7 items passed, 61 s
  PASS  design       14 of 14 items passed, 73 s
  PASS  lvs          7 of 7 items passed, 202 s
  PASS  crossings    4 of 4 items passed, 245 s
  PASS  macros       7 of 7 items passed, 422 s
  PASS  electrical   13 of 13 items passed, 565 s
  PASS  parasitics   3 of 3 items passed, 567 s
  PASS  corners      11 of 11 items passed, 567 s
  PASS  slack        36 of 36 items passed, 567 s
  PASS  equiv        6 of 6 items passed, 593 s
  PASS  routing      6 of 6 items passed, 630 s
  PASS  bench        15 of 15 items passed, 1011 s
  PASS  coverage     3 of 3 items passed, 1015 s
  PASS  rtl          7 of 7 items passed, 1070 s
  PASS  exceptions   3 of 3 items passed, 1118 s
  PASS  clocks       10 of 10 items passed, 1118 s
  PASS  constrained  19 of 19 items passed, 1118 s
  PASS  sdc          20 of 20 items passed, 1118 s
  PASS  drc          3 of 3 items passed, 1278 s
  PASS  gatesim      24 of 24 items passed, 1284 s
  PASS  power        3 of 3 items passed, 1350 s
  PASS  ir           2 of 2 items passed, 1418 s
  PASS  mutants      2 of 2 items passed, 1480 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  N/A   goals        no [[goal]] has a bound
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  figures: bench_sustained_quads_per_cycle=2 bench_kill_latency_max=7 bench_verdict_latency_max=4 synth_cells=28904 die_area_um2=11160 core_area_um2=10704 cell_area_um2=4702.9 wire_length_um=2.6651e+05 power_mw=31.756 period_ns=1.176 setup_slack_ns=0.039699 hold_slack_ns=0.016849 timed_endpoints=20326 exceptions=3 excepted_endpoints=0
  SIGNOFF PASS fpk_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Notes of that run on what was left out or estimated::

  note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
  note: paths that touch fakeregfile_64x64 are estimates: the timing views are typical only
  note: the deck ran on 36 of the die's 130 windows; --seed draws others
  note: the power of fakeregfile_64x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates

``fpk_top``, ``top-signoff-5``
-------------------------------

Run on the layout of ``top-route-15`` (RTL 10b1990) with every mode and
corner, after ``slice-signoff-6``::

  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  PASS  size         2 of 2 items passed, 29 s
  PASS  structure    7 of 7 items passed, 33 s
  N/A   antenna      the kit has no antenna rules
  PASS  design       14 of 14 items passed, 63 s
  PASS  placement    4 of 4 items passed, 70 s
  PASS  equiv        6 of 6 items passed, 116 s
  PASS  crossings    4 of 4 items passed, 131 s
  PASS  parasitics   3 of 3 items passed, 368 s
  PASS  electrical   13 of 13 items passed, 371 s
  PASS  slack        36 of 36 items passed, 373 s
  PASS  corners      11 of 11 items passed, 376 s
  PASS  grid         7 of 7 items passed, 430 s
  PASS  rtl          6 of 6 items passed, 744 s
  PASS  coverage     3 of 3 items passed, 744 s
  PASS  routing      6 of 6 items passed, 947 s
  PASS  macros       7 of 7 items passed, 1084 s
  PASS  bench        15 of 15 items passed, 1111 s
  PASS  gatesim      24 of 24 items passed, 1126 s
  PASS  power        3 of 3 items passed, 1174 s
  PASS  exceptions   3 of 3 items passed, 1464 s
  PASS  clocks       13 of 13 items passed, 1464 s
  PASS  constrained  19 of 19 items passed, 1465 s
  PASS  sdc          20 of 20 items passed, 1466 s
  PASS  lvs          7 of 7 items passed, 1586 s
  PASS  ir           2 of 2 items passed, 1915 s
  PASS  mutants      2 of 2 items passed, 2566 s
  FAIL  drc          3 of 5 items passed, 4688 s
          fail rule/M6.W.2: 2507 of 'Max. vertical width of M6 : 640nm' at (168.26, 255.47) in fpk_top, (174.02, 255.47) in fpk_top, (168.84, 258.07) in fpk_top and 2504 more; stock blocks have none
          fail rule/V7.M7.EN.1: 67 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' at (18.50, 128.00) in fpk_top, (239.24, 128.00) in fpk_top, (244.73, 128.00) in fpk_top and 64 more; stock blocks have none
          note: the deck ran on 233 of the die's 1161 windows; --seed draws others
          note: 184305 markers lie in 14 rules that stock blocks break too, and are not judged
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        3 of 3 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF FAIL fpk_top (not signed off): 29 passed; failed: drc; not applicable: frozen, antenna, rebuilt, faults

Notes of that run on what was left out or estimated::

  note: timed by the project's Liberty views as given, not flat: fpk_slice
  note: each fpk_slice counts with the 31.76 mW of its own run
  note: the deck ran on 233 of the die's 1161 windows; --seed draws others


``fpk_top``, ``top-signoff-6``
-------------------------------

Two partial runs on the layout of ``top-route-16`` (stacks of at most 7
rows), in a copy of the project that still held the earlier pending rows
of equiv, rtl, gatesim and ir, which is why those four report FAIL with
every item of their own passed. First ``--only drc,ir,slack,lvs``::

  PASS  slack        36 of 36 items passed, 566 s
  PASS  lvs          7 of 7 items passed, 1092 s
  FAIL  ir           2 of 4 items passed, 1293 s
          fail pending/drop/VDD: nothing fails under the pending row fpk_top:ir:drop/VDD: remove the row
          fail pending/drop/VSS: nothing fails under the pending row fpk_top:ir:drop/VSS: remove the row
  PASS  drc          3 of 3 items passed, 3526 s
          note: the deck ran on 233 of the die's 1161 windows; --seed draws others
  SIGNOFF FAIL fpk_top (not signed off): 3 passed; failed: ir; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, power, corners, parasitics, clocks, electrical, sdc, constrained, exceptions, rebuilt, lev

Then every other check that reads the layout::

  PASS  size         2 of 2 items passed, 40 s
  PASS  structure    7 of 7 items passed, 44 s
  PASS  design       14 of 14 items passed, 82 s
  PASS  placement    4 of 4 items passed, 349 s
  FAIL  equiv        6 of 7 items passed, 598 s
          fail pending/macros: nothing fails under the pending row fpk_top:equiv:macros: remove the row
  PASS  crossings    4 of 4 items passed, 643 s
  PASS  grid         7 of 7 items passed, 740 s
  FAIL  rtl          6 of 7 items passed, 748 s
          fail pending/macros: nothing fails under the pending row fpk_top:rtl:macros: remove the row
  PASS  macros       7 of 7 items passed, 755 s
  PASS  power        3 of 3 items passed, 789 s
  PASS  routing      6 of 6 items passed, 800 s
  FAIL  gatesim      24 of 25 items passed, 879 s
          fail pending/*: nothing fails under the pending row fpk_top:gatesim: remove the row
  PASS  electrical   13 of 13 items passed, 897 s
  PASS  parasitics   3 of 3 items passed, 899 s
  PASS  corners      11 of 11 items passed, 899 s
  PASS  exceptions   3 of 3 items passed, 1854 s
  PASS  constrained  19 of 19 items passed, 1854 s
  PASS  clocks       13 of 13 items passed, 1854 s
  PASS  sdc          20 of 20 items passed, 1855 s
  PASS  levels       1 of 1 items passed, 0 s
  ERROR goals        0 of 3 items passed, 0 s
  PASS  record       10 of 10 items passed, 0 s
  SIGNOFF FAIL fpk_top (not signed off): 18 passed; failed: gatesim, equiv, rtl, goals; not run: lock, bench, coverage, mutants, frozen, antenna, ir, drc, lvs, slack, rebuilt, faults
