.. ===========================================================================
.. p4_top_dense_grid.rst : run P4, top on the denser grid
.. ===========================================================================

================================
Run P4: top on the denser grid
================================

1 Run
=====

Run P4 started on commit 20e7a39 (RTL b113f9e, tile views of run T4) to take
the top to GDS with the fixes from run P3: the stitch after the tiles, the
register tree balance, the M8 straps aligned to the channel crossings and the
scan-enable repair. While it was in global placement, the grid of run I1
(commit c0e378f) was written into ``flow/gunma_vep/pdn.tcl``. The flow's
make file names the grid script as a prerequisite of the floorplan, so the
next stage started the run again from the grid, on the denser grid. A
running flow's inputs are edited no more: a trial grid gets a file and a
variant of its own.

2 Diagnosis
===========

Global placement took 36 minutes, and detailed placement then ran for over
45 minutes without an end, where run P3's had taken 3.5 minutes. The stage
was stopped there. The placed database was read again and the placer was run
on copies, each with part of the supply wiring removed:

========================================================  ==================
Supply shapes left in place                               detailed placement
========================================================  ==================
M1 and M2 rails only                                      4 s
rails, M1-M2 and M2-M3 vias, no M3 straps                 4 s
rails and M3 straps every 1.35 um, no vias                over 7 minutes,
                                                          stopped
========================================================  ==================

The M3 straps alone slow the placer. Run P3's straps, every 2.7 um, had
already cost 3.5 minutes against 4 s.

3 Fix
=====

The M3 straps went back to 2.7 um apart (5.4 um per net), and the rest of run
I1's grid was kept (commit 0614bd8). On run I1's testbed this grid gives
2.67% on VDD and 2.75% on VSS, over the top's 2.5% share, with the worst
points in the west band beside the output SRAMs (19.2 mV at (11.2, 197.6)
um). Run P5 takes this grid to GDS. The drop stays open.
