.. ===========================================================================
.. p6_top_tile_t9.rst : run P6, top on run T9's tile views
.. ===========================================================================

=======================================
Run P6: top on the tile views of run T9
=======================================

1 Run
=====

Run P6 took the top from synthesis on commit 5a59da1 (RTL b113f9e, grid of
commit 0614bd8). Synthesis, floorplan and placement read the tile's views
from its placement (``make tile-views``), and the clock tree, routing and
the final stage read the views of run T9's routed tile. The abstract LEF of
the placed tile and that of the routed tile are identical (diff), because
every layer from M1 to M5 already carries supply wires or pins at the
tile's floorplan, so the top's database holds the routed tile's abstract
from the start. The Liberty files were swapped in the views
folder with their old dates, so that make did not run the placement again.
``make signoff`` builds the top on the routed tile's views throughout.

2 Results
=========

The figures below are from the flow's reports, setup at SS and hold at the
corner that the report names.

=============================  ======================================
Stage                          Figure
=============================  ======================================
Clock tree, tile pins          637.5 to 650.1 ps at SS after the trim
Clock tree, register leaves    709.3 to 732.6 ps after the balance
Alignment                      register mean 940.1 ps, tile pins 642.4
                               ps, tile insertion 292.3 ps
Port registers                 -17.5 to +13.4 ps of the mean at SS,
                               -13.4 to +33.8 ps at FF
Scan enable                    2 delay cells, hold +11.1 ps
Clock tree, estimate           setup -38.8 ps (TNS -4.1 ns),
                               hold -1.1 ps at FF
Global route                   setup -128.5 ps (TNS -5.06 ns),
                               hold -26.0 ps (TNS -1.56 ns)
=============================  ======================================

Detailed routing ended with no violations, and the final stage wrote the
database and GDS. The final report, with the extracted SPEF, reads setup
-187.1 ps (TNS -7.14 ns) at SS and hold -103.6 ps (TNS -32.8 ns). P6 has not
been through ``signoff`` or the project's own checks.

3 Diagnosis
===========

The worst setup path at global route runs from ``scan_in[3]`` into the
scan input of tile (0, 1). The port's 400 ps count from the registers'
mean, which is 1,006.6 ps late-derated at SS, and the tile pin is captured
at 596.6 ps early-derated, with the tile's own setup of 141.4 ps:

::

    1006.6 1006.6   clock network delay (propagated)
     400.0 1406.6 v input external delay
            1464.0   data arrival time
            1566.6 ^ tile_row[0].tile_column[1].tile/clk (vep_tile)
    -141.4 1425.2   library setup time
                                -38.8   slack (VIOLATED)

The worst hold path runs from tile (2, 0)'s ``west_result[93]`` into
``collect/captured[2][93]``, with the tile pin at 594.5 ps and the
capture register at 1,084.5 ps. Both come from the same structure. The
tile tree and the register tree share only the clock port, so the 5%
derates act on about 640 ps of tile pin latency and 940 ps of register
latency with no common path to give back, about 80 ps on every path
between the top's registers and the tiles. The distribution slices into
the first tile row (-29.5 ps, register to tile) and the collection
registers show the same loss.

4 What follows
==============

The tile tree and the register tree must share their trunk as far as the
die's middle, so that only the alignment delay and the trees' own branches
stand apart. That is a change of ``flow/gunma_vep/post_cts.tcl`` and is
not yet made.
