.. ===========================================================================
.. README.rst : flow and sign-off run table
.. ===========================================================================

==================
gunma-vep runs
==================

1 Run table
===========

Every run that decided something is listed below, with a record of its own
in this folder. Setup timing is at SS (0.63 V, 100 C) with 5% derates, 30 ps
of setup uncertainty and ideal clocks, since no run has reached the clock
tree yet. Hold is at FF. An empty cell was not measured in that run.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage
     - WNS (ps)
     - TNS (ns)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Cells
   * - T1
     - vep_tile
     - synthesis, tile RTL in progress
     -
     -
     -
     -
     -
     - 5,038
     - 40,513
   * - T2
     - vep_tile
     - global placement
     - -3.2
     -
     - -87.4
     -
     -
     - 4,843
     - 34,003
   * - T2
     - vep_tile
     - detailed placement
     - -8.1
     -
     - -87.4
     -
     -
     - 4,843
     - 34,003
   * - T3
     - vep_tile
     - detailed placement, committed outline
     - -4.0
     - -0.013
     - -87
     -
     -
     -
     - 34,441
   * - T3
     - vep_tile
     - quick clock tree
     - -38.3
     - -0.151
     - -2.4
     -
     -
     -
     - 37,619
   * - P1
     - gunma_vep
     - global placement, stand-in tile abstract
     - +49.9
     - 0
     - -164.8
     -
     -
     - 101,273
     - 22,050
   * - P1
     - gunma_vep
     - detailed placement, stand-in tile abstract
     - +52.4
     - 0
     - -164.9
     -
     -
     - 101,310
     - 22,143

   * - P2
     - gunma_vep
     - detailed placement, tile views from global placement
     - -114.7
     - -3.366
     - -16.3
     - 0 (global route)
     -
     -
     - 22,540

Hold misses before the clock tree are expected: the tile's link inputs carry
85 ps of hold margin at FF (*gunma-vep viscoelastic propagator*, section 11.2),
which the flow repairs after the tree. The top's cell area includes the 16
tiles and 21 SRAMs.

2 Records
=========

- ``t1_t2_tile_first_synthesis_and_placement.rst``: runs T1 and T2.
- ``t3_tile_final_outline.rst``: run T3.
- ``p1_top_placement_stand_in.rst``: run P1.
- ``p2_top_placement.rst``: run P2.
- ``m1_mutants.rst``: the mutant runs of both levels.
