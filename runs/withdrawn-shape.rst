Withdrawn memory shape
======================

The memory release withdraws ``fakeregfile_128x64``. ``flow/tech_setup.py``
makes the run-time copy of the kit in ``build/kit`` and leaves the shape's
LEF, Liberty and Verilog out of it, so that its macro list holds the other
17 memories only. Two checks stand on that copy, and each was run once on a
bad input to see it fail.

Synthesis of RTL that names the shape
-------------------------------------

``make check-withdrawn-rtl`` synthesizes ``tests/cases/withdrawn_shape.sv``,
a bank on the withdrawn shape, against the whole macro list of the copy. The
target passes only if synthesis stops, with the message for an undefined
module on the shape's name, and leaves no netlist::

  synthesis of tests/cases/withdrawn_shape.sv, which must stop at fakeregfile_128x64
  ERROR: [SV-001] tests/cases/withdrawn_shape.sv:12: there is no module, interface, program or primitive 'fakeregfile_128x64'

With the installed platform's Liberty of the shape put back into the list
(``MACRO_LIBS`` given on make's command line), synthesis accepted the same
file and the target failed, as it should::

  synthesis accepted tests/cases/withdrawn_shape.sv, which names fakeregfile_128x64
  make: *** [Makefile:121: check-withdrawn-rtl] Error 1

Netlists and DEF
----------------

``scripts/check_withdrawn.py`` reads every netlist and DEF given to it and
fails on any line that names a withdrawn shape. ``make check-withdrawn``
gives it every synthesized netlist and placed DEF under ``build/`` at all
levels, and also runs it on ``tests/cases/withdrawn_shape.v``, where it must
fail::

  tests/cases/withdrawn_shape.v:7: fakeregfile_128x64: fakeregfile_128x64 u_macro (
  check_withdrawn: 1 lines name a withdrawn shape

Given no file at all, it fails too, so that an empty build never passes.

What is not covered: the GDS and the abstracts, which the flow does not
write yet.
