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

What was not checked
--------------------

Windows are cut with the shapes around them, so a fault that spans two
windows is seen from either. The register files have no layout and are
checked only as their LEF pins. ASAP7 has no antenna rules, and the deck
is the flow's, not a foundry's.
