.. ===========================================================================
.. i1_top_grid_ir.rst : run I1, static drop of the top's grid
.. ===========================================================================

====================================
Run I1: static drop of the top grid
====================================

1 Cause
=======

Run P3's sign-off failed the top's static drop: VSS 6.47% against the top's
share of 2.5%, and VDD was not analysed, because one channel crossing had no
VDD strap over it.

::

    fail drop/VSS: 6.4651 % (at most 2.5), 45.3 mV at clkbuf_leaf_26_stream_in/data_clk (270.108, 7.56)
    error drop/VDD: VDD is not in one piece; see the check grid

Run I1 rebuilt the grid on a copy of P3's routed database with its signal
wires removed and solved each rail with the sign-off's own drop script, its
instance power and its layer resistances. With P3's grid and bumps it gave
VSS 45.3 mV (6.47%), average 13.0 mV, the figure of the sign-off, so the
testbed was taken as exact for the grid. Each later row changes one thing.

2 Diagnosis
===========

The drop is spent in five places:

- The first M8 strap lay 7.5 um (VSS) and 10.1 um (VDD) above the south
  edge, so the south band's bottom rows reached the mesh through up to 10 um
  of 0.09 um M3 strap.
- A stack from M3 to M8 has a single V5 cut and about 35 ohm. One stack in
  the west band carried 0.40 mA, which is 13.8 mV on its own.
- The sign-off reads M8 and M9 at 0.401 ohm per square, whatever the flow's
  set_layer_rc says. With an ideal mesh the worst VDD point fell from 20.6
  to 12.9 mV.
- The sign-off loads each SRAM with 8.0 to 8.15 mW (``ir/VSS.tcl`` of run P3):
  the limits' 2.5 mW is added to the 5.5 mW of the SRAM's Liberty. About
  11.5 mA then flows through some 12 stacks of 9 ohm, about 9 mV per SRAM.
- The VSS bumps started at (50, 50) um, 42 um from the south band's bottom
  rows. The lattice now starts at the macro's origin (specification, section
  12.2).

The stack vias between M6 and M7 stood 34 nm apart, where the kit's rule asks
for 45 nm. Run P3's partial DRC output holds about 2,500 V6 spacing markers
along the M8 strap rows.

3 Fix
=====

The fix is one change of ``flow/gunma_vep/pdn.tcl``: M8 and M9 straps at 2.0
um (the layers' maximum), an M9 strap of each net every 6.0 um, an extra M8
pair along the south edge, M3 straps every 2.7 um per net, four rows of cuts
in every stack with a cut pitch of 0.08 um, twice the SRAM M5 straps and eight
rows of cuts in the SRAM stacks. Every crossing keeps both nets' M8 straps
inside its height.

The worst and average drop of each rail, in mV, are listed below. Rows after
the third load every tile with 14.2 mW, the figure of the tile's own
sign-off (run T4). The sign-off of run P3 gave the tiles no power.

=========================================================  =============  =============
Grid                                                       VDD            VSS
=========================================================  =============  =============
P3 grid and bumps, tiles at 0 W                            not solved     45.3 / 13.0
M8 aligned to the crossings, VSS bumps at 0, tiles at 0 W  37.2 / 4.20    32.4 / 3.98
same, tiles at 14.2 mW                                     37.2 / 4.57    32.4 / 4.25
a: 2.0 um M8 and M9, M9 every 6.0 um, south M8 pair        21.2 / 2.83    23.4 / 2.57
b: a and M3 straps every 2.7 um                            20.6 / 2.21    15.4 / 1.69
e: b, SRAM straps doubled, 4-row SRAM stacks, cut pitch    15.0 / 2.15    13.9 / 1.67
f: e, 4-row tile stacks, 8-row SRAM stacks                 15.0 / 2.11    12.0 / 1.63
g: f, 4-row M3 to M8 stacks                                13.1 / 1.89    11.0 / 1.43
h: g with M3 straps every 5.4 um per net (committed)       18.7 / 2.37    19.2 / 2.07
=========================================================  =============  =============

Grid g gives 1.87% on VDD and 1.57% on VSS, inside the top's 2.5%. The worst
VDD point is in the west band at (11, 198) um. SRAMs peak at 12.3 mV and tiles
at 11.3 mV. Its M3 straps every 1.35 um stalled the detailed placer (run P4),
so grid h, with run P3's M3 pitch, is the one committed. It gives 2.67% on
VDD and 2.75% on VSS, over the 2.5% share, with the worst points in the west
band beside the output SRAMs.

4 Cost and what was not checked
===============================

Signals use M1 to M7, so the wider M8 and M9 cost no signal tracks. The
doubled M3 straps block about 16 of 150 M3 tracks in every 5.4 um of the bands
and crossings, against 8 before. The four-row stack pads block about 7 M4 and
6 M6 tracks under each M8 strap in the bands, against 4 and 3, and about 6 M6
tracks over the tiles, against 3. Over each SRAM, M5 straps now take about
36% of the tracks.

Global routing, DRC and the antenna check were not run on grid g or h in this
run. Run P5 takes grid h to GDS.
