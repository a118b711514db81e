.. ===========================================================================
.. p2_top_placement.rst : top run P2
.. ===========================================================================

====================================
P2: top placement with the real tile
====================================

1 Run
=====

P2 placed the top with the tile's own views (LEF and one timing view per
corner, written from the tile's global placement by ``scripts/views.tcl``)
on an outline derived from the committed tile of 93.312 x 97.2 um:

::

    width  = 0.864 + 21.6 west band + 4 x 93.312 + 3 x 6.912 + 4.32 + 0.864 = 421.632 um
    height = 1.08 + 44.28 south band + 4 x 97.2 + 3 x 6.48 + 45.36 north strip = 498.96 um

The die is about 15% wider and 17% taller than the plan's first estimate of
365 x 425 um, because the tile is larger than planned. The outline is not yet
agreed and is fixed only at RTL freeze. The figures rest on the SRAM's
typical-only view and on tile views from global placement, so they are
estimates.

The figures are listed below.

=================================  ===================
Figure                             P2
=================================  ===================
Top's own cells, first synthesis   18,795
Placed cells (no taps or fill)     22,540
SLVT share                         0.0%
WNS / TNS at SS, global placement  -151.1 ps / -4.08 ns
WNS / TNS at SS, detailed          -114.7 ps / -3.37 ns
Hold WNS at FF, before the tree    -16.3 ps
Global route                       no overflow, WNS -181 ps
=================================  ===================

2 Diagnosis
===========

The misses come from the RTL, not the floorplan. The worst 74 endpoints run
from the sequencer's slot phase through the select of ``vep_collect`` into
the write data of output SRAMs 6 and 7 (about 190 ps of wire to the west band
and 330 ps of select fan-out). After global route the worst path runs from the
same phase into a distribution slice register. A local phase counter in
``vep_collect`` and in ``vep_distribute`` removes both. The read enable of the
output SRAMs still depends on ``m_axis_tready`` through the whole west column
and should be registered.

``check_floorplan.py top`` passes on P2's database and fails on the planted
bad input (8 faults). ``check_power_grid`` warns of unconnected instances on
the SRAMs and tiles although every supply pin shape has its vias; this is open
for the grid stage. Not run: the clock tree, routing, IR drop, DRC.
