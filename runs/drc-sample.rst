DRC on sampled windows
======================

The sign-off's DRC cuts the die into windows of 10 um and runs the deck on a
draw of them: 36 of the slice's 130, and 233 (a fifth) of the top's 1,161.
The draw is weighted towards windows with more signal wire, so the sparse
windows at the die's edges are seldom drawn. ``--seed`` gives another
draw. On the release layouts (``slice-route-7``, ``top-route-17``) further
draws were run, each with its own output folder::

  signoff run signoff/fpk_slice.toml --only drc --seed SEED -j 3 --out build/drc-sample/slice-SEED
  signoff run signoff/fpk_top.toml --only drc --seed SEED -j 3 --out build/drc-sample/top-SEED

and the windows that they checked were counted with::

  python3 scripts/drc_windows.py --jobs 4 --gds build/fpk_top/final/fpk_top.gds --top fpk_top 0=build/signoff/fpk_top SEED=build/drc-sample/top-SEED ...

The seeds were picked to reach every slice window in few runs, by
estimating each seed's draw from the layout's wire density beforehand.
What counts is what each run checked: ``scripts/drc_windows.py`` reads
each run's cut windows back and places each in the window that, widened by
the cut's margin, holds at least 90% of its small shapes. Seed 0 is the
draw of a run without ``--seed`` (the release run's own). An earlier
placement by the middle of a cut's shapes put two cuts of one top draw in
the same window; the present one gives the slice the same counts as
before and places every top cut in a window of its own.

Slice
-----

Every one of the 130 windows was checked at least once, in 14 draws, and
every draw passed, with no marker outside the rules that stock blocks of
the kit also break.

.. list-table::
   :header-rows: 1

   * - Seed
     - Windows not checked before
     - Checked so far
     - Markers in the stock blocks' rules
   * - 0 (``slice-signoff-8``)
     - 36
     - 36
     - 17,649
   * - 2
     - 22
     - 58
     - 17,347
   * - 36959
     - 23
     - 81
     - 17,884
   * - 2561
     - 14
     - 95
     - 16,308
   * - 3853
     - 8
     - 103
     - 16,597
   * - 10805
     - 7
     - 110
     - 16,903
   * - 16260
     - 4
     - 114
     - 17,327
   * - 626
     - 3
     - 117
     - 16,636
   * - 4025
     - 3
     - 120
     - 16,352
   * - 14637
     - 3
     - 123
     - 17,752
   * - 360
     - 2
     - 125
     - 16,929
   * - 1266
     - 2
     - 127
     - 16,512
   * - 4219
     - 2
     - 129
     - 16,982
   * - 93
     - 1
     - 130
     - 17,097

Top
---

The top's draws ran on the release layout: the GDS that each run read has
the checksum of the release run's (``e0045d56…``, ``top-route-17``). The
release run's own draw (seed 0, ``top-signoff-9``) and five further draws
each checked 233 windows and passed, with no marker outside the rules that
stock blocks of the kit also break. Seeds 366 and 930 ran beside the
release run on 3 cores each, seeds 551 and 460 after it on 5 cores each,
and seed 1383 on 4 cores, with the command above (``-j`` as stated).

.. list-table::
   :header-rows: 1

   * - Seed
     - Windows not checked before
     - Checked so far
     - Markers in the stock blocks' rules
     - Time
   * - 0 (``top-signoff-9``)
     - 233
     - 233
     - 123,352
     - 4,683 s
   * - 366
     - 152
     - 385
     - 122,299
     - 9,622 s
   * - 930
     - 126
     - 511
     - 120,663
     - 9,436 s
   * - 551
     - 108
     - 619
     - 124,652
     - 5,974 s
   * - 460
     - 95
     - 714
     - 126,172
     - 5,995 s
   * - 1383
     - 81
     - 795
     - 120,477
     - 6,256 s

795 of the top's 1,161 windows (68%) have been checked at least once, all
of them clean. The other 366 windows have not been checked by any draw.

Top of release 1.1
------------------

The ECO changes the top's layout only in the windows that hold a new cell
or a wire of a net that it routed. ``scripts/eco_windows.py`` lists them on
the same grid, from the ECO's final DEF and its lists of new cells and
routed nets::

  python3 scripts/eco_windows.py --gds build/fpk_top_eco/final/fpk_top.gds --top fpk_top \
      --def build/fpk_top_eco/final/fpk_top.def --cells build/fpk_top_eco/steps/cells_added.txt \
      --nets build/fpk_top_eco/steps/nets_routed.txt build/fpk_top_eco/steps/nets_resized.txt

That gives 195 windows: 19 hold new cells and 176 only rerouted wires,
most of them along the nets that the new cells tap, which run from the
kill merge in the north strip to the register file in the west column. The
draws below ran on the ECO's GDS (``835e68f2…``, which the release 1.1 run
rebuilt byte for byte), each on 233 windows, and passed with no marker
outside the rules that stock blocks of the kit also break. Seed 0 is the
draw of the record run ``top-eco-signoff-1`` (and of the release runs'
``top-eco-signoff-2`` and ``-3``, which drew the same windows); seeds 1350
and 3576 were picked to reach most ECO windows and ran on 3 cores each
beside it. Seed 1311, picked to reach the two new-cell windows that were
left, and seed 146, picked to reach the most windows of the whole die that
no draw had checked, ran on 3 cores each beside the release run of
4cd65ae::

  signoff run signoff/fpk_top_eco.toml --only drc --seed SEED -j 3 --out build/drc-sample/top-eco-SEED
  python3 scripts/drc_windows.py --jobs 6 --gds build/fpk_top_eco/final/fpk_top.gds --top fpk_top \
      --targets ECO_WINDOWS 0=build/signoff/fpk_top_eco 1350=build/drc-sample/top-eco-1350 \
      3576=build/drc-sample/top-eco-3576 1311=build/drc-sample/top-eco-1311 \
      146=build/drc-sample/top-eco-146

.. list-table::
   :header-rows: 1

   * - Seed
     - ECO windows checked
     - ECO windows checked so far
     - Markers in the stock blocks' rules
     - Time
   * - 0 (``top-eco-signoff-1``)
     - 51
     - 51
     - 123,591
     - 5,117 s
   * - 1350
     - 70
     - 91
     - 122,861
     - 10,124 s
   * - 3576
     - 63
     - 120
     - 121,122
     - 10,025 s
   * - 1311
     - 22
     - 142
     - 126,636
     - 10,268 s
   * - 146
     - 14
     - 156
     - 118,251
     - 9,563 s

156 of the 195 ECO windows have been checked, all clean, among them all 19
that hold new cells. ``drc_windows.py --targets`` fails on the other 39,
which hold rerouted wires only and which no draw has reached yet::

  (0,5) (1,2) (1,9) (1,10) (2,7) (2,8) (2,15) (2,17) (2,18) (2,21) (3,7)
  (3,8) (3,9) (3,14) (4,8) (4,16) (4,18) (5,8) (5,9) (5,10) (5,15) (5,21)
  (5,22) (6,11) (6,13) (6,23) (7,16) (7,19) (8,16) (8,18) (9,16) (9,18)
  (9,20) (9,21) (9,24) (10,17) (10,18) (10,22) (11,24)

The 39 windows left
~~~~~~~~~~~~~~~~~~~

Five further draws on the same GDS, with seeds picked beforehand from the
layout's wiring to reach the 39 windows in few draws (seed 2104 from an
earlier pick, then 6618, 15474, 13692 and 5253), ran on 2 or 3 threads
beside the release 1.2 runs, with the command above::

  python3 scripts/drc_windows.py --jobs 4 --gds build/fpk_top_eco/final/fpk_top.gds --top fpk_top \
      --targets THE_39_WINDOWS 2104=build/drc-sample/top-eco-2104 6618=build/drc-sample/top-eco-6618 \
      15474=build/drc-sample/top-eco-15474 13692=build/drc-sample/top-eco-13692 5253=build/drc-sample/top-eco-5253

.. list-table::
   :header-rows: 1

   * - Seed
     - Of the 39 windows
     - Markers in the stock blocks' rules
     - Time
   * - 2104
     - 4
     - 122,872
     - 3 threads, about 70 min
   * - 6618
     - 15
     - 121,787
     - 6,687 s on 2 threads
   * - 15474
     - 11
     - 118,216
     - 6,581 s on 2 threads
   * - 13692
     - 6
     - 120,596
     - 6,451 s on 2 threads
   * - 5253
     - 3
     - 124,370
     - 6,471 s on 2 threads

Every draw was clean, and ``drc_windows.py --targets`` passes on all 39:
every one of the 195 ECO windows of the earlier list has now been checked.
The five draws reached 653 windows of the whole die between them.

On the machine of that run ``scripts/eco_windows.py`` listed 196 windows,
not 195 (18 with new cells, 178 with rerouted wires only), from the same
DEF and lists of cells and nets; the cause was not found (the KLayout module
there and on the later machine is 0.30.12). Each of the 39 is among the 196.
The five earlier draws' window lists had not been kept there, so their
windows were estimated from the layout, which left (3,18) and (4,23), two
wire-only windows not in the earlier list.

All 196, read back
~~~~~~~~~~~~~~~~~~

On a later machine the release 1.1 top was built again from the committed
files, byte for byte (GDS ``835e68f2``, DEF ``37da656e``, ``make
eco-top``), and ``eco_windows.py`` again listed 196 windows. One more draw,
seed 40052, picked beforehand from the layout's wiring to reach (3,18) and
(4,23), ran on it, and the ten earlier draws were run again on the same
GDS, so that the windows of every draw are read back rather than
estimated::

  signoff run signoff/fpk_top_eco.toml --only drc --seed SEED -j THREADS --out build/drc-sample/top-eco-SEED
  python3 scripts/drc_windows.py --jobs 8 --gds build/fpk_top_eco/final/fpk_top.gds --top fpk_top \
      --targets THE_196_WINDOWS 0=build/drc-sample/top-eco-0 1350=build/drc-sample/top-eco-1350 ... \
      40052=build/drc-sample/top-eco-40052

Each of the ten repeated draws passed with the same count of markers in
the stock blocks' rules as its first run (the tables above), which shows
that each drew the same windows. Seed 40052 passed with 123,378 such
markers and none outside those rules.

.. list-table::
   :header-rows: 1

   * - Seed
     - Of the 196 windows
     - Not checked by the draws above it
     - Checked so far
     - Threads, time
   * - 0
     - 51
     - 51
     - 51
     - 2, 8,693 s
   * - 1350
     - 71
     - 41
     - 92
     - 2, 8,657 s
   * - 3576
     - 62
     - 27
     - 119
     - 2, 8,607 s
   * - 1311
     - 65
     - 21
     - 140
     - 2, 8,840 s
   * - 146
     - 59
     - 13
     - 153
     - 2, 8,247 s
   * - 2104
     - 50
     - 5
     - 158
     - 3, 4,241 s
   * - 6618
     - 58
     - 15
     - 173
     - 3, 4,198 s
   * - 15474
     - 59
     - 11
     - 184
     - 3, 4,150 s
   * - 13692
     - 59
     - 6
     - 190
     - 3, 4,182 s
   * - 5253
     - 50
     - 4
     - 194
     - 3, 4,325 s
   * - 40052
     - 50
     - 2
     - 196
     - 14, 2,334 s

``drc_windows.py --targets`` passes: all 196 windows that hold a new cell
or a rerouted wire of the release 1.1 ECO, the 18 with new cells among
them, have been checked in eleven clean draws. Between them the eleven
draws checked 975 of the die's 1,161 windows. The times are those of the
deck, with the draws side by side on 15 cores.

Whole die
---------

Outside the ECO's windows the layouts of release 1.0 and 1.1 are the
same, so a draw on either GDS counts there for both, while inside them a
draw counts only for the GDS that it read. ``drc_windows.py --list`` wrote
each draw's windows, and the union was taken by that rule:

.. list-table::
   :header-rows: 1

   * - Layout
     - Draws on its own GDS
     - Windows checked
     - Not checked
   * - Release 1.0 top (``e0045d56``)
     - seeds 0, 366, 930, 551, 460, 1383
     - 949 of 1,161
     - 212
   * - Release 1.1 top (``835e68f2``)
     - seeds 0, 1350, 3576, 1311, 146
     - 958 of 1,161
     - 203, of them 39 ECO windows

Every draw was clean. Seed 146 checked 55 windows of release 1.1's top that
no draw had reached. A further draw, seed 2104, was stopped unfinished to
free cores and is not counted.

Slice of release 1.2
--------------------

The slice of release 1.2 is an ECO on release 1.0's routed slice, so its
GDS differs from release 1.0's in the windows of its new cells and rerouted
nets. Every slice window is drawn again on the shipped ECO's GDS
(``a0271c68…``, ``slice-lp-eco-9``, which the release run rebuilt byte for
byte), with seeds picked from its layout beforehand as for release 1.0: a
draw favours the windows that hold more wires, so each seed's windows can
be estimated from the DEF's wiring, and the seeds were chosen so that few
draws reach every window. The three draws made earlier on the GDS of
``slice-lp-eco-5`` (``afc6283d``; seeds 0, 30688 and 6167, all clean) are
not counted, because that layout is not shipped::

  signoff run signoff/fpk_slice_lp.toml --only drc --seed SEED -j 2 --out build/drc-sample/slice-lp-SEED
  python3 scripts/drc_windows.py --jobs 3 --gds build/fpk_slice_lp/final/fpk_slice.gds --top fpk_slice \
      0=build/signoff/fpk_slice_lp SEED=build/drc-sample/slice-lp-SEED ...

.. list-table::
   :header-rows: 1

   * - Seed
     - Windows not checked before
     - Checked so far
     - Markers in the stock blocks' rules
     - Time (2 threads)
   * - 0 (``slice-lp-eco-signoff-3``)
     - 36
     - 36
     - 17,647
     - 1,137 s in the run
   * - 30688
     - 31
     - 67
     - 17,406
     - 783 s
   * - 6167
     - 19
     - 86
     - 16,587
     - 767 s
   * - 5457
     - 11
     - 97
     - 17,554
     - 912 s
   * - 7557
     - 7
     - 104
     - 16,858
     - 862 s
   * - 3853
     - 5
     - 109
     - 16,583
     - 873 s
   * - 10466
     - 4
     - 113
     - 16,813
     - 925 s
   * - 653
     - 3
     - 116
     - 16,829
     - 930 s
   * - 2489
     - 3
     - 119
     - 17,118
     - 930 s
   * - 6334
     - 3
     - 122
     - 17,092
     - 792 s
   * - 364
     - 2
     - 124
     - 16,964
     - 775 s
   * - 893
     - 2
     - 126
     - 16,711
     - 792 s
   * - 8535
     - 2
     - 128
     - 17,018
     - 905 s
   * - 56
     - 1
     - 129
     - 17,925
     - 972 s
   * - 25224
     - 1
     - 130
     - 16,384
     - 756 s

Every draw was clean, and all 130 windows of the release 1.2 slice have
been checked at least once (15 draws). Seed 0 is the draw of the recorded
run ``slice-lp-eco-signoff-3`` and of the release run. The draws ran two
or three side by side with the recorded runs of both levels. Seed 25224
was picked last, for the one window, (1,0), that the first 14 had not
reached.

What was not checked
--------------------

Windows are cut with the shapes around them, so a fault that spans two
windows is seen from either. The register files have no layout and are
checked only as their LEF pins. ASAP7 has no antenna rules, and the deck
is the flow's, not a foundry's.
