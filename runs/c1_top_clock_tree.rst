.. ===========================================================================
.. c1_top_clock_tree.rst : top clock tree runs C1 to C6
.. ===========================================================================

=============================
C1 to C6: the top's clock tree
=============================

1 Runs
======

Runs C1 to C6 built the top's clock tree on the placement of run P2, with
tile views written from the tile's quick clock tree of run T3 (insertion
delay 259 to 325 ps at SS). They judged the tree only: no timing repair ran
after it. The figures below are clock arrivals at SS, measured with the
sign-off SDC helper.

==== ====================================================  ==================  ===============  =================
Run  Tree                                                  Tile pins (ps)      Registers (ps)   SRAM pins (ps)
==== ====================================================  ==================  ===============  =================
C2   stock, tiles and SRAMs on the macro tree              539 to 1132         868 to 990       875 to 981
C1   stock, SRAMs taken off                                589 to 757          911 to 990       not clocked
C4   stock with one macro per cluster                      crashed (signal 11 in writeClockNetsToDb)
C5   stock, then each tile pin trimmed where it stood      spread grew each round
C6   own tile tree after the register tree                 trimmed to 16 ps    864 (aligned)    on the register tree
==== ====================================================  ==================  ===============  =================

2 Diagnosis
===========

The tree builder puts the tile pins on one macro tree with the ten clock
gates and, in C2, the 21 SRAMs. It does balance that tree against the
registers with the tiles' insertion delay (the mean tile pin led the
registers by about 290 ps), but it spreads the tile pins over 170 ps (C1) to
590 ps (C2). The late pins are the north-east tiles, whose buffers must stand
outside the array, beside the keep-out. The SRAMs, left on that tree in C2,
arrived with their neighbouring registers, so they need no special handling.

C5 trimmed the stock tree in place: a delay cell ahead of each early pin and,
for each late pin, a buffer one level up the tree. Both new cells were placed
at the tile pin, which lies in a channel without rows, so legalization moved
them far away and every round made the pins later.

C6 takes the tile pins off the clock net before the tree builder runs and
builds their tree after it, with every buffer in a channel crossing or band
(section 10 of *gunma-vep viscoelastic propagator*). Before the repeaters the
pins spread by 50 ps from the leaves' distances alone. The repeaters that
the 200 um branches need raised that to 97 ps, and the trim brought it to
16 ps in three rounds. The tile tree then lay at 515 to 534 ps against a
target of 279 ps (registers at 571 ps less 292 ps of insertion), so six
rounds of delay ahead of the register tree's root moved the registers to
864 ps, with the tile pins at 569 ps (gap +3 ps).

3 Result
========

``flow/gunma_vep/pre_cts.tcl`` and ``post_cts.tcl`` carry the C6 tree into
the flow. The alignment costs about 290 ps of register-tree latency, which
adds to the on-chip variation of every path between the top and a tile. Not
judged in these runs: timing repair after the tree, routed clock wires, and
the fast corner, where the alignment was not measured.
