.. ===========================================================================
.. p3_top_to_route.rst : top run P3
.. ===========================================================================

==================================
P3: the top through routing to GDS
==================================

1 Run
=====

P3 ran the top from synthesis on commit c9035be (local phase counters and the
registered output read) on the outline that the 57% tile gives, 451.008 x
507.6 um (section 9.2 of *gunma-vep viscoelastic propagator*). The tile was
taken by its views: from the tile's clock tree (run T4) up to the top's clock
tree, and from the routed tile's hand-off for global routing on. The top's
clock tree is the one of run C6.

The figures are listed below, at SS for setup and FF for hold. Detailed
routing took 7 iterations from 12,688 violations to none.

========================  ==========  ============  ==============
Figure                    Placed      Clock tree    Global route
========================  ==========  ============  ==============
Cells (no taps or fill)   22,534      29,545        -
Setup WNS / TNS           +227.8 ps   -56.7 ps      -73.8 ps
                          0           -0.105 ns     -0.126 ns
Hold WNS                  -29.2 ps    -58.9 ps      -14.1 ps
Overflow                  -           -             0
========================  ==========  ============  ==============

The tile pins arrive within 12.5 ps of each other (645.2 to 657.7 ps at SS),
and lead the mean of the top's registers (948.9 ps) by the tile's insertion
delay of 299.6 ps within 0.7 ps.

2 Diagnosis
===========

Global routing first ended with five gcells one track over capacity, below
the south pins of the first tile row and over the tiles on M6 and M7, with
7.8% of all tracks used. The platform's derating of 25% on every layer was
lowered to 10% for the top (``flow/gunma_vep/pre_global_route.tcl``), and the
next global route had no overflow.

The worst setup path after the tree runs from ``m_axis_tready`` into the
enable of the skid register's clock gate:

::

    Startpoint: m_axis_tready (input port clocked by core_clk)
    Endpoint: stream_out/skid_gate/gate
              (rising clock gating-check end-point clocked by core_clk)
                                    -73.78   slack (VIOLATED)

A clock gate sees its clock earlier than the registers behind it by their
subtree, about 180 ps here, and the port's budget of 450 ps counts from the
registers' mean. Commit b113f9e moves the selects that ``m_axis_tready``
decides to the registers' D inputs and opens both output gates on register
state alone. P3's database is from the RTL before that change.

At global route 63 pins miss the slew limit, most of them scan-enable pins
in ``stream_in`` and ``configuration`` (472 ps against 320 ps), because the
flow repaired that tree while case analysis held the enable low. The top's
ECO stage repairs slew with the enable free.

3 Routed top
============

The flow's final report stopped in its drop analysis, because one channel
crossing has no VDD (PSM-0069): the crossing south-west of tile (3, 3), which
holds the quadrant buffer of the north-east quadrant, the leaf of tile (3, 3)
and their delay cells. The final database, netlist, SPEF and GDS were written
before that step and were taken on from there. ``signoff run`` was made on
commit c9035be's RTL (synthesized again for the run) with the tile views of
run T4, and failed these items:

::

    FAIL  slack        setup/func/SS: -0.066353 ns, distribute/column[0].slice_data[59] to
                       tile_row[0].tile_column[0].tile/south_slice[59]; 42 endpoints miss
                       hold/func/SS: -0.093236 ns, tile_row[0].tile_column[0].tile/west_result[95]
                       to collect/captured[0][95]; 522 endpoints miss
                       hold/scan_shift/SS: -0.21882 ns, scan_en to stream_out/output_data[13]/SE
    FAIL  grid         connected/VDD: 213 pins and shapes are cut off
    FAIL  electrical   slew/func/SS: 120 pins over, scan-enable pins at 0.4516 ns (at most 0.32)
    FAIL  structure    496 constant outputs and 304 unread inputs not listed under [[allow]]
    FAIL  equiv        8 of 11930 macro inputs differ from the synthesised netlist (the first
                       tile row's scan inputs)
    FAIL  lvs          vep_tile is not drawn as in its library

Passed: lock, size, design, placement, crossings, parasitics, corners,
bench, routing, macros, coverage, gate-level simulation, power, exceptions,
constrained, sdc and mutants. The DRC of the top, which the command runs in
469 windows, had reached window 22 after 40 minutes when the session ended,
so the top has no DRC result yet.

The beat bits that the specification leaves unused are now listed under
``[[allow]]`` (a run of the structure check on the same database passed). The
first tile row's scan inputs differ because the stitch puts the top's own
flops ahead of the tiles, where the RTL joins those inputs to the scan
ports; ``[[inserted]]`` takes ports only, so the stitch must put the top's
flops after the tiles instead. The drop analysis found VDD in two pieces
(the crossing above) and 6.47% on VSS against the top's 2.5% share, at a
clock buffer of ``stream_in`` in the south band. Port registers lie up to
101 ps from the mean arrival against 50 ps, and 12 clock pins exceed the
60 ps slew limit.
The LVS miss comes from this run alone: the top was placed with the tile's
LEF from its clock tree and routed with the routed tile's LEF.

The project's own checks on the routed top:

==============================  =====================================================
Check                           Result
==============================  =====================================================
Pin alignment                   6,600 of 6,612 links straight; 12 take a via to M4
Flat timing, func, SS           setup -110.4 ps (185 endpoints), hold -113.2 ps
Flat timing, func, FF           setup +245.7 ps, hold -75.4 ps (1,094 endpoints)
Link skew                       worst 40.4 ps at SS, 30.5 ps at FF, limit 100 ps
Link hold at FF                 every one of the 6,600 links, worst +106.1 ps
Hierarchy skew                  236.8 ps at SS, 157.8 ps at FF, limit 100 ps
Scan shift simulation           pass, 8 chains of 9,734 to 9,738 flops
Four-state reset simulation     pass
==============================  =====================================================

The links between tiles hold with room to spare, so the 85 ps margin of the
tile's inputs is more than the tree needs. The misses lie between the top's
registers and the tiles: the top's register tree spreads over 193 ps at SS
(850 to 1,042 ps), and the tile pins were aligned to its mean. The
distribution and collection registers beside the first tile row and column
clock late against the tiles, so the slices into the tiles lose setup and
the result slices out of them lose hold. Balancing the
top's gated branches against each other, and the scan-enable root delay that
run T5 brings to the tile, are the next changes of the top's tree. Not run on
this database: flat timing in scan_shift mode.
