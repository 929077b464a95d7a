Slice with tile stamps
=====================

The writeback checker masked a verdict with every younger quad at the same
location that was still ahead of the in-flight table. A waiting quad of a
new tile could therefore take pixels from a quad of the buffer's previous
tile, and only a front-end rule kept that sequence out (DR-20 in the Design
review). The rule was dropped, and the slice now stamps its quads with the
count of tile starts of their buffer, pops a tile start only with both
claim stages empty, and marks the buffer's in-flight entries as old at that
pop (Specification, Tile starts). These runs took the new RTL (commit
10b1990) through synthesis, layout and the whole sign-off, with the flow of
``slice-signoff-4`` unchanged::

  make THREADS=8 final-slice views-slice
  make THREADS=4 timing-route-slice
  signoff run signoff/fpk_slice.toml -j 6 --record

Cost
----

The stamps add 5 bits to each of the 16 places ahead of the table (input
register, 12 intake entries and both claim stages), two claimed stamps and
two arrival counters, and the old bit to each of the 96 entries. The table's
lookup now also reads the old bit of the hit entry, which loads the hit
nets. The worst routed path runs from the stage B candidate registers
through the table's confirm to the kill queue's count, +27.9 ps at the slow
corner in the flow's own timing (``slice-route-6``).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``slice-signoff-4`` (before)
     - ``slice-route-6``, ``slice-signoff-6`` (after)
   * - Cells at synthesis
     - 27,649
     - 28,904
   * - Flip-flops
     - 3,562
     - 3,748
   * - Cell area at synthesis
     - 4,497 um2
     - 4,703 um2
   * - Routed utilization
     - 51.2%
     - 53.1%
   * - Setup WNS, slow corner (sign-off)
     - +49.9 ps
     - +39.7 ps
   * - Hold WNS (sign-off)
     - +13.7 ps
     - +16.8 ps
   * - Static drop VDD / VSS
     - 0.31% / 0.31%
     - 0.32% / 0.31%
   * - Power, workload
     - 31.82 mW
     - 31.76 mW
   * - DRC markers
     - 0
     - 0

The die is unchanged, 92.88 x 120.15 um, and the routed utilization is now
on the specification's 53%.

Sign-off
--------

``slice-signoff-5`` passed every check but ``record``, whose figures had
moved with the design (28,904 cells against 27,649 recorded, 20,326 timed
endpoints against 19,396)::

  FAIL  record       13 of 17 items passed
        fail synth_cells: 28904, recorded as 27649 (within 553)

``slice-signoff-6`` ran the same layout with ``--record`` and renewed
``runs/signoff.csv``::

  PASS  lvs          7 of 7 items passed, 202 s
  PASS  slack        36 of 36 items passed, 567 s
  PASS  bench        15 of 15 items passed, 1011 s
  PASS  coverage     3 of 3 items passed, 1015 s
  PASS  drc          3 of 3 items passed, 1278 s
  PASS  ir           2 of 2 items passed, 1418 s
  PASS  mutants      2 of 2 items passed, 1480 s
  SIGNOFF PASS fpk_slice: 27 passed; not applicable: frozen, antenna,
  rebuilt, levels, goals, faults, record

Coverage was 100% of 349 lines and 76 branches, and the mutant draws
caught 26 of 30 (one proved equivalent, one set aside) and 19 of 20.

Not checked
-----------

Both sign-off runs used the bench as it stood when they started, before the
new directed tests of the second review were complete. The function checks
of CI run the final bench on this RTL.
