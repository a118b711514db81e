.. ===========================================================================
.. p1_top_placement_stand_in.rst : top run P1
.. ===========================================================================

=============================================
P1: top placement with a stand-in tile abstract
=============================================

1 Run
=====

P1 synthesized the top's own logic (the tile and the SRAMs as black boxes)
and placed it on the designed floorplan: 16 tile instances in serpentine
order with channels of at most 8 um, the nine output SRAMs in a column on the
west edge with their pins facing east, the twelve input SRAMs on the south
edge facing the distribution logic, the 40 x 40 um north-east keep-out
blocked for cells and for routing on M1 to M7, and the M8 and M9 mesh.

The tile was represented by a stand-in abstract of 76.032 x 75.6 um, the
plan's first estimate, with the tile's ports on their edges and layers. The
tile placed in run T2 is 93.744 x 95.04 um, so P1's die (352.512 x 412.56 um)
and tile positions do not hold the real tile. P1 shows that the top's own
logic meets timing around the SRAM bands and that the floorplan scripts work
by query. It is not the top's placement.

The figures are listed below.

===================================  ============
Figure                               P1
===================================  ============
First synthesis, top's own cells     18,832
Placed cells (no taps or fill)       22,143
SLVT share                           0.0%
WNS at SS, global placement          +49.9 ps
WNS at SS, detailed placement        +52.4 ps
Hold WNS at FF (before the tree)     -164.9 ps
===================================  ============

2 Next
======

The top must be placed again with the abstract of the placed tile (LEF and
one timing view per corner, each written in a session with one corner and
from an SDC without ``set_driving_cell``), on a die derived from the real
tile: 4 x 93.744 um and 3 channels across, 4 x 95.04 um and 3 channels up,
plus the SRAM bands and the north strip for the keep-out.

Not run: the top with the real tile abstract, the clock tree, routing.
