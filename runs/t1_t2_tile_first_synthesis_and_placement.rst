.. ===========================================================================
.. t1_t2_tile_first_synthesis_and_placement.rst : tile runs T1 and T2
.. ===========================================================================

=========================================
T1, T2: tile first synthesis and placement
=========================================

1 Runs
======

T1 is the first synthesis of the tile RTL in the project flow
(``flow/vep_tile``), while the RTL was still being completed. T2 synthesized
the finished RTL and placed it on the designed floorplan: pins on all four
edges, every output on the track of its partner input, scan flops swapped in
after the floorplan and the chains stitched after global placement. Both ran
with the SLVT policy (LVT primary, SLVT left to repair).

The figures are listed below.

===============================  ============  ============
Figure                           T1            T2
===============================  ============  ============
Synthesized cells                40,513        35,023
Synthesized cell area (um2)      5,038         4,565
Placed cells (no taps or fill)   -             34,003
Cell area with taps (um2)        -             4,843
Core area (um2)                  -             8,506
Utilization                      -             56.9%
SLVT share                       -             0.0%
WNS at SS, detailed placement    -             -8.1 ps
Hold WNS at FF                   -             -87.4 ps
===============================  ============  ============

2 Cell count and tile count
===========================

The plan expected 22,000 cells a tile. The finished tile synthesizes to
35,023 cells in T2: the four 24x18 lanes with their Booth arrays take about
14,000, the coefficient unit 2,100, the differences and operand narrowing
4,200, and the z-window, halo, slices, requantization and control the rest. The size limit
(1.5 times the locked 44,000) is 66,000, so the tile passes the size check.

The plan's rule sets ``TILE_COUNT`` to whichever of 12 and 16 brings the
cluster nearer 370,000 cells, which is 16 only below about 25,400 cells a
tile. At 35,023 cells the rule gives 12 (12 tiles and the top: about 439,000
cells; 16 tiles: about 579,000). ``TILE_COUNT`` stays 16, because the locked
sign-off goal is 16 cells per 8 cycles and 12 tiles give 12. The choice is
open: either the tile is brought below the threshold, or 12 tiles are taken
and the goal is listed as pending.

3 Diagnosis
===========

The worst setup path at detailed placement runs from the derived-shift
register of the memory-variable narrowing (``relaxation_shift_n_q``) through
that narrowing and the stress sum into a stress result register (941.6 ps of
arrival against 933.4 ps required).
It is 8 ps short with ideal clocks and no SLVT, inside the 50 ps that the
first placement may miss. The core was sized from the synthesized area so
that the placed utilization is 57%: a die of 93.744 x 95.04 um with a
1.08 um margin, on the 0.432 um by 2.16 um origin grid.

Not run: the clock tree, timing repair after the tree, routing.
