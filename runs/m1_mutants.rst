.. ===========================================================================
.. m1_mutants.rst : mutant runs of both levels
.. ===========================================================================

===================
M1: mutant runs
===================

1 Runs
======

``signoff run --only mutants`` draws 30 mutants over all modules and 20 more
in control logic, and counts a mutant as caught when a bench run fails or
hangs. The tile is tested where it stands, in the top's bench. The first run
of the top caught 25 of 30 in the first draw, one short of the bar of 85%.
Its survivors were then answered with tests: a back-pressure run that fills
the input FIFO with a continuous source, corner strips past every
derived-shift clamp and with memory-variable sums that step through every
sticky bit, and a one-cycle reset inside the first strip followed by a strip
of the same tag.

The results are listed below.

==========  =========  =================  =================
Level       Draw       Before the tests   After the tests
==========  =========  =================  =================
gunma_vep   all        25 of 30 (FAIL)    29 of 30
gunma_vep   control    passes             20 of 20
vep_tile    all        28 of 30           29 of 30
vep_tile    control    18 of 20           19 of 20
==========  =========  =================  =================

2 Survivors
===========

Each survivor left was read against the design and looks unobservable at
the ports; none was proved so.

- ``vep_tile_control.sv``: the control word's ``row_valid`` bit stuck at 1.
  Drain records are all zero, buoyancies included, so a drain row read as a
  strip row gives the same zeros as the mask. Its other use is the result
  slice's valid bit, which the top does not read.
- ``vep_tile_slice.sv``: the forwarded slice valid bit stuck at 1. Every
  granted slot delivers every half for every tile row before the working
  load, so a spurious capture is overwritten.
- ``vep_tile_control.sv``: the clock-gate enable of configuration word 11 of
  set 0 not opened by reset. Every packet rewrites word 11, and the first
  packet after reset goes to set 0.

The result slice's valid bit is driven by every tile and read by no logic in
the top, which writes rows from its own row history. This is listed as a
weakness: a mutant there cannot be caught at the ports.
