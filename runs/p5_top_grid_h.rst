.. ===========================================================================
.. p5_top_grid_h.rst : run P5, top on grid h, lost in routing
.. ===========================================================================

=======================================
Run P5: top on grid h, lost in routing
=======================================

1 Run
=====

Run P5 took the top from synthesis on commit 6035505 (RTL b113f9e) with the
tile views of run T4 and the grid of commit 0614bd8 (M3 straps 5.4 um apart
per net). Its databases, logs and reports were lost with the build machine
during detailed routing, so this record holds only the figures that were
read from the flow's logs while it ran.

2 Results
=========

The stage figures are listed below, setup at SS and hold at FF.

=============================  ======================================
Stage                          Figure
=============================  ======================================
Global placement               47 minutes
Detailed placement             206 s (run P4: stopped after 45 minutes)
Clock tree, tile pins          637 to 651 ps at SS
Clock tree, register leaves    690 to 713 ps before alignment
Alignment                      register tree at 936 ps (tile pins
                               plus 292 ps of tile insertion)
Scan enable                    2 delay cells
Global route, overflow         0
Global route, setup WNS / TNS  -94.1 ps / -447.8 ns
Global route, hold WNS         -24.0 ps
Detailed route                 132 violations at the last iteration read
=============================  ======================================

3 Diagnosis
===========

The grid of commit 0614bd8 placed in 206 s, so the M3 strap pitch was the
cause of run P4's stalled detailed placement. The worst setup path at global
route ended at ``tile_row[0].tile_column[1]`` on a scan input, and the worst
hold paths ended at the collection registers. These paths were not read in
full before the machine was lost, so no fix follows from this run alone.

4 What follows
==============

Run P6 takes the top again, on the tile views of run T9, and the paths above
are read at its clock tree and global route.
