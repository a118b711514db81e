.. ===========================================================================
.. README.rst : flow and sign-off run table
.. ===========================================================================

==================
gunma-vep runs
==================

1 Run table
===========

Every run that decided something is listed below, with a record of its own
in this folder. Setup timing is at SS (0.63 V, 100 C) with 5% derates and 30
ps of setup uncertainty, with ideal clocks before the clock tree and the
built tree after it. Hold is at FF. Routed figures are timed with the
extracted SPEF read at each corner. An empty cell was not measured in that
run.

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
   * - T4
     - vep_tile
     - detailed placement, first outline
     - -7.5
     - -0.322
     - -96.2
     -
     -
     - 4,928
     - 34,450
   * - T4
     - vep_tile
     - clock tree, 57% outline
     - -17.1
     - -0.093
     - +4.3
     -
     -
     - 5,437
     - 37,794
   * - T4
     - vep_tile
     - global route, 57% outline
     - 0.0
     - 0
     -
     - 0
     -
     -
     -
   * - T4
     - vep_tile
     - final, SPEF at each corner
     - +3.0
     - 0
     - -17.3
     -
     - 0
     - 5,457
     - 38,071
   * - P3
     - gunma_vep
     - detailed placement, new RTL and outline
     - +227.8
     - 0
     - -29.2
     -
     -
     - 169,590
     - 22,534
   * - P3
     - gunma_vep
     - clock tree, own tile tree
     - -56.7
     - -0.105
     - -58.9
     -
     -
     - 170,489
     - 29,545
   * - P3
     - gunma_vep
     - global route, 10% derating
     - -73.8
     - -0.126
     -
     - 0
     -
     -
     -
   * - P3
     - gunma_vep
     - routed, ``signoff run``
     - -66.4
     -
     - -54.6
     -
     - 0 (router)
     -
     -
   * - T5
     - vep_tile
     - clock tree, scan-enable root delay, hold margin 30 ps
     - -48.7
     - -0.423
     - +28.3
     -
     -
     - 5,802
     - 41,552
   * - T6
     - vep_tile
     - global route, input hold margin 35 ps
     - +0.3
     -
     - +10.0
     - 0
     -
     -
     - 38,006
   * - T6
     - vep_tile
     - final, routed SPEF
     - -9.4
     - -0.038
     - +0.2
     -
     - 0 (router)
     - 5,398
     - 38,006
   * - T6
     - vep_tile
     - sign-off
     - -9.8
     - -0.042
     - +0.6
     -
     - passes
     - 5,398
     - 38,006
   * - P4
     - gunma_vep
     - detailed placement, stopped after 45 minutes
     -
     -
     -
     -
     -
     -
     -
   * - T8
     - vep_tile
     - final after ECO (18 cells to SLVT), routed SPEF
     - +0.1
     -
     - -3.5
     -
     - 0 (router)
     -
     -
   * - P5
     - gunma_vep
     - global route, after repair
     - -94.1
     - -447.8
     - -24.0
     - 0
     -
     -
     -
   * - T9
     - vep_tile
     - global route
     - -2.6
     - -0.005
     - +8.8
     - 0
     -
     -
     -
   * - T9
     - vep_tile
     - final after ECO (129 cells to SLVT, 29 slower), routed SPEF
     - +0.8
     -
     - +5.0
     -
     - 0 (router)
     -
     - 38,377
   * - T9
     - vep_tile
     - sign-off
     - +3.3
     -
     - +5.4
     -
     - passes
     - 5,430
     - 38,377
   * - P6
     - gunma_vep
     - clock tree, placement estimate
     - -38.8
     - -4.108
     - -1.1
     -
     -
     - 170,610
     - 30,640
   * - P6
     - gunma_vep
     - global route, after repair
     - -128.5
     - -5.060
     - -26.0
     - 0
     -
     -
     -
   * - P6
     - gunma_vep
     - final, routed SPEF
     - -187.1
     - -7.140
     - -103.6
     -
     - 0 (router)
     -
     -
   * - T10
     - vep_tile
     - final after ECO (T9's swaps and one slew driver to SLVT), routed SPEF
     - +10.0
     - 0
     - +5.4
     -
     - 0 (router)
     -
     - 38,377
   * - T10
     - vep_tile
     - sign-off, SIGNOFF PASS
     - +3.3
     -
     - +5.4
     -
     - passes
     - 5,430
     - 38,377
   * - P7
     - gunma_vep
     - clock tree, placement estimate
     - -33.7
     - -0.034
     - +6.1
     -
     -
     - 170,684
     - 31,456
   * - P7
     - gunma_vep
     - global route, after repair
     - -13.7
     - -0.014
     - -48.1
     - 0
     -
     - 170,776
     - 32,623
   * - P7
     - gunma_vep
     - final after both ECOs, routed SPEF
     - -13.1
     - -0.109
     - -25.8
     -
     - 0 (router)
     - 170,776
     - 32,623
   * - P7
     - gunma_vep
     - sign-off, all but drc
     - -19.0
     -
     - -25.8
     -
     - not run
     - 4,495 own
     - 32,586
   * - P8
     - gunma_vep
     - placed ECO on P7, swaps, routed SPEF
     - -11.2
     -
     - -0.3
     -
     - 0 (router)
     - 170,881
     - 33,412
   * - P8
     - gunma_vep
     - sign-off, all but drc
     - -19.9
     -
     - -4.2
     -
     - not run
     - 4,600 own
     - 33,412
   * - P9
     - gunma_vep
     - sign-off, full
     - -5.8
     -
     - -28.4
     -
     - passes (470 windows)
     -
     -
   * - P10
     - gunma_vep
     - second placed ECO round on P8, sign-off checks under the current limits
     - -5.7
     - -0.040
     - +8.4
     -
     - 0 (router)
     -
     - 33,716
   * - T11
     - vep_tile
     - sign-off with the drop fed at P11's stacks, SIGNOFF PASS
     - +3.3
     -
     - +5.4
     -
     - passes
     - 5,430
     - 38,377
   * - P11
     - gunma_vep
     - global route with the select trees, repair of setup and slew
     - -91.9
     -
     -
     - 0
     -
     -
     -
   * - P11
     - gunma_vep
     - routed, lost with the build machine in its ECO
     -
     -
     -
     -
     -
     -
     -
   * - T12
     - vep_tile
     - T10's flow rebuilt on a new machine, SIGNOFF PASS
     - +3.3
     -
     - +5.4
     -
     - passes
     - 5,430
     - 38,377
   * - P12
     - gunma_vep
     - global route, links left to the router, chains by clock leaf
     - -44.1
     - -5.44
     -
     - 0
     -
     -
     -
   * - P12
     - gunma_vep
     - detailed route, pass 10 (stopped with the session)
     -
     -
     -
     -
     - 13
     -
     -
   * - P13
     - gunma_vep
     - global route, tree of BUFx12f only (set aside)
     -
     -
     -
     - 5
     -
     -
     -
   * - P14
     - gunma_vep
     - global route, padding on the tree's buffers (set aside)
     - -20.9
     - -0.77
     -
     - 0
     -
     -
     -
   * - P15
     - gunma_vep
     - global route, tree buffers moved apart
     - -21.2
     - -0.67
     -
     - 0
     -
     -
     -
   * - P15
     - gunma_vep
     - detailed route and final report, before the ECO
     - -40.75
     - -73.67
     - -80.3
     - 0
     - 0 (router)
     -
     -
   * - P15
     - gunma_vep
     - ECO first round, sign-off timing (netlist rejected, second round stopped)
     - -72.4
     - -0.21
     - -64.7
     - 0
     - 675 (router)
     - 4,599.3 (standard cells, sign-off)
     - 32,917
   * - P18
     - gunma_vep
     - global route, P15's placement with the corrected scan regrouping (stopped)
     -
     -
     -
     - 0 (29 extra iterations)
     -
     -
     -
   * - P17
     - gunma_vep
     - global route, SRAM stacks of two rows of cuts
     - +2.7
     -
     -
     - 0
     -
     -
     -
   * - P17
     - gunma_vep
     - detailed route, 1 h 11 min on 8 threads, sign-off timing (the ECO's reading of -117.6 ps counted from a wrong reference register)
     - -17.6
     -
     - -58.7
     - 0
     - 0 (router)
     -
     -
   * - P17
     - gunma_vep
     - ECO first round, leaves cut at the median, sign-off timing (second round stopped)
     - +11.6
     - 0
     - -42.4
     - 0
     - 0 (router)
     -
     -
   * - P17
     - gunma_vep
     - ECO first round, leaves split by position, full sign-off run (second round lost)
     - +3.6
     - 0
     - -12.9
     - 0
     - 0 (router)
     -
     -
   * - P19
     - gunma_vep
     - ECO first round on P17's routing, stream leaves trimmed, sign-off timing
     - +7.9
     - 0
     - -51.0
     - 0
     - 0 (router)
     -
     -
   * - P19
     - gunma_vep
     - after the whole ECO chain, full sign-off run (SIGNOFF OPEN, clocks)
     - +12.0
     - 0
     - +8.1
     - 0
     - 0 (router), drc pass
     - 4,503.3 (standard cells, sign-off)
     - 31,893
   * - V1
     - vep_tile
     - T12 rebuilt from synthesis, views with scan enable arcs, SIGNOFF PASS
     - +3.3
     -
     - +5.4
     -
     - passes
     - 5,430
     - 38,377
   * - V1
     - gunma_vep
     - P19 rebuilt from synthesis on the new tile views (stage by stage the same), full sign-off run (SIGNOFF OPEN, clocks)
     - +12.0
     - 0
     - +8.1
     - 0
     - 0 (router), drc pass
     - 4,503.3 (standard cells, sign-off)
     - 31,893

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
- ``c1_top_clock_tree.rst``: the top's clock-tree runs C1 to C6.
- ``t4_tile_to_gds.rst``: run T4.
- ``p3_top_to_route.rst``: run P3.
- ``i1_top_grid_ir.rst``: run I1, static drop of the top's grid.
- ``t6_tile_input_margin.rst``: run T6.
- ``p4_top_dense_grid.rst``: run P4, stopped in detailed placement.
- ``p5_top_grid_h.rst``: run P5, lost with the build machine in routing.
- ``t9_tile_eco.rst``: runs T8 and T9, register balance and the routed ECO.
- ``p6_top_tile_t9.rst``: run P6, the top on run T9's views.
- ``t10_tile_slew_eco.rst``: run T10, the tile signed off after the slew ECO.
- ``p7_top_clock_root.rst``: run P7, the top with the tile tree rooted near
  the clock port.
- ``p8_top_placed_eco.rst``: run P8, placed ECO with incremental routing on
  P7's routed top.
- ``p9_p10_top_second_eco.rst``: runs P9 and P10, a second placed ECO round
  on P8's routed top, and drc on P8's GDS.
- ``p11_top_band_grid.rst``: run P11, the band grid with twice the stacks
  and fixes moved into the flow stages, and run T11.
- ``p12_top_rebuild.rst``: runs T12 and P12, both levels rebuilt on a new
  machine, the tile links drawn after global routing and the scan chains
  regrouped by clock leaf.
- ``p15_top_clock_spread.rst``: run P15, the tree builder's stacked clock
  buffers moved apart; detailed routing converged to no violation; the
  flow repeated to the routed database; the ECO's first round and the
  sign-off that found the scan regrouping's functional fault.
- ``p17_top_sram_stacks.rst``: runs P17 and P18, SRAM stacks of two rows of
  cuts for the gcell row on the input SRAMs' top edge.
- ``p19_top_clock_trim.rst``: run P19, P17's routing through the ECO with
  the stream leaves' balance buffers trimmed.
- ``v1_views_scan_enable.rst``: run V1, timing views with scan enable arcs,
  both levels rebuilt on a new machine (T12 and P19 repeated), and CI with
  the top placed.
