.. ===========================================================================
.. t3_tile_final_outline.rst : tile run T3
.. ===========================================================================

=================================
T3: tile on its committed outline
=================================

1 Run
=====

T3 placed the finished tile RTL on the outline that ``flow/vep_tile/outline.py``
derives for 57%: the synthesized area times the placement growth measured on
a trial (1.046), over 0.57 less the tap density, snapped to the 0.432 um by
2.16 um grid with a 1.08 um core margin. After the scan-enable buffer tree was
added this gave a die of 93.312 x 97.2 um. A quick clock tree followed.

The figures are listed below.

================================  ===================  ==================
Figure                            Detailed placement   Quick clock tree
================================  ===================  ==================
WNS / TNS at SS                   -4.0 ps / -13.0 ps   -38.3 ps / -151 ps
Hold WNS at FF                    -87 ps               -2.4 ps
Cells (no taps)                   34,441               37,619
Utilization                       56.9%                62.6%
SLVT share                        0.0%                 0.5%
================================  ===================  ==================

The flops (4,549) lie on four chains of 1,137 or 1,138 with 175 hop buffers.
``scripts/check_floorplan.py tile`` found no fault, with all 551 pin partners
on one track. ``signoff run --early`` gave SIGNOFF PARTIAL with lock,
placement, exceptions, constrained and sdc passing.

2 Diagnosis
===========

The worst placed path (27 stages, 937 ps) runs from the position register
``control/position_q[2]`` through the control decode into a stress result
register. The position is static, so registering its decode in the RTL removes
the path.

After the tree, the worst paths are link inputs (``south_slice[138]``, -38 ps).
The 85 ps hold margin on every link input took about 2,300 HB4 delay cells
(about 85 ps each at SS) and 6 points of utilization, and those cells sit on
the input paths. Scan-enable hold left 333 endpoints unrepaired (-2.4 ps).

The clock's mean insertion was 369 ps at SS and 213 ps at FF. Port registers
spread from -16.7 to +25.3 ps around the mean at SS, against the 15 ps that
section 10 of the specification allows each tile.

M4 carries only the ring's horizontal sides: an M4 strap inside the core left
rails beside it without a stack to M5 (PDN-0178). The M5 straps and the ring
are the supply pins.

Not run: timing repair to closure after the tree, routing, IR drop.
