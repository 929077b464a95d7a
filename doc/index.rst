Shyok-FPK
=========

Shyok-FPK is the forward pixel kill unit of a shader core, closed on ASAP7
at 850 MHz. It kills quads that later quads hide before they are shaded, and
tells each shaded quad which of its pixels it may still write.

* `Specification <specification.rst>`_: the design, its pipeline, clocks,
  reset, floorplan, power and scan
* `Interface <interface.rst>`_: ports, fields, registers and the result of
  every collision
* `Slice partition <partition.rst>`_: the hardened slice's ports and timing
* `Integration notes <integration.rst>`_: the outline, clocks, reset, port
  budgets, scan and power, as the parent design sees them
* `Pin order <pins.rst>`_: the order of the pins on the north and west edges
* `Release notes <release_notes.rst>`_: release 1.1 with its kill credit
  limit and report, release 1.0 on the rebanked memories, results, views and
  known limitations
* `Design review <design_review.rst>`_: the faults found in the plan, their
  fixes and the runs that cover them
