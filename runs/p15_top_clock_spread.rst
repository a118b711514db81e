.. ===========================================================================
.. p15_top_clock_spread.rst : run P15, tree buffers moved apart
.. ===========================================================================

================================================================
Run P15: the tree builder's stacked buffers moved apart
================================================================

1 Cause
=======

Run P12's detailed routing kept its last violations for hours in an 8 x 6 um
window above ``input_fifo[5]`` (``p12_top_rebuild.rst``, section 4). Its
clock tree stage log shows why the tree's buffers met there. The column
slice clocks of ``distribute`` clock 192 registers each in a strip of the
south band (sink region 104 x 6.6 in the tree builder's units). The tree
builder splits a region alternately along x and y, and every split across
the strip has a segment of 1 unit::

    [INFO CTS-0025]     Width:  104.0000.
    [INFO CTS-0026]     Height: 6.6081.
     Level 2
        Direction: Vertical
    [INFO CTS-0034]     Segment length (rounded): 1.

so the two buffers of each such split stand about 1 um apart. All 450 tree
buffers are BUFx24 (1.62 x 0.27 um). On P12's tree after the clock tree
stage, up to 15 of them stood within 4 um of one another at several spots
of the south band (x 210, 272, 374 um).

2 Change
========

``flow/gunma_vep/clock_spread.tcl``, sourced at the start of
``post_cts.tcl``, takes the tree buffers in name order and moves any buffer
that finds another already settled within a 4.32 um square to the nearest
spot within 20 um where the square is fully on rows, holds no other settled
buffer and stays under 60% of cell area. The tile tree, the register
balance and the repairs of ``post_cts.tcl`` follow and time the moved
buffers. A limit of 3 buffers in the square moved only 44 buffers on P12's
tree and left the window as dense; it was not kept.

Detailed routing is also bounded at 24 passes (``DETAILED_ROUTE_END_ITERATION``)
and the ECO's at 16 (``ECO_ROUTE_END_ITERATION``), so that a run that does
not converge still ends inside a session.

3 Clock tree and global route
=============================

P15 starts from P12's placement (same commit of the RTL, tile views of run
T12, 8 threads from detailed routing on; clock tree and global route at 4).

======================================  ============  ============
Figure                                  P12           P15
======================================  ============  ============
Tree buffers moved                      -             172 of 450 (mean 3.9 um, worst 14.0 um)
Tile pins at SS (ps)                    478.9-495.8   478.9-495.8
Register leaves at SS (ps)              720.5-740.7   722.7-741.4
Tree alignment gap (ps)                 -7.5          -5.4
Hold buffers of the tree stage          700           868
Window above input_fifo[5], cell area   78%           64%
BUFx24 in that window                   16            7
Extra global route iterations           29            14
Overflow after global route             0             0
Setup after global route repair         -44.1 ps, 335 endpoints  -21.2 ps, 102 endpoints
======================================  ============  ============

Global routing used 6.51% of the tracks (P12: 6.65%).

4 Detailed routing
==================

Detailed routing converged, on 8 threads, in 1 h 54 min (P12 had 13
violations left after three hours and was stopped):

=========  ==========  =======
Pass       Violations  Minutes
=========  ==========  =======
0          19,005      19.5
1          2,935       24.0
2          1,879       11.9
3          403         7.0
4          93          4.5
5          46          12.9
6          41          8.1
7          41          7.5
8          0           16.4
=========  ==========  =======

At pass 5, 27 of the 46 violations still lay at the north-east corner of
``input_fifo[5]`` (x 213.4 to 214.4 um, y 35.76 to 35.97 um, M3 and M4
against the SRAM's obstruction); the last pass cleared them. The routed
database has 365,334 vias. Before the ECO, the final report reads setup
-40.75 ps at SS (total -73.67 ns), and the ECO's first timing reads hold
-80.3 ps and 199 pins over the slew limit.

5 ECO
=====

The ECO chain (``make top-views``) first stopped in its first placed round.
The round's repairs had reached setup -8.3 ps, hold +10.0 ps and no pin over
the slew or capacitance limit, and 4,049 nets were to be routed again, when
detailed routing stopped at its pin access step::

    [ERROR DRT-1231] Pin configuration/packet\[195\]$_DFF_P_/SE does not have access point

The flop and its scan enable net were not among the changed cells and nets.
``eco_place_route.tcl`` now catches this error, takes the wires off the nets
of that cell (and, if the same pin fails again, of every cell within 2 um),
keeps their guides and routes again. The chain was then run again from the
kept routed database (``6_1_fill_routed.odb``): the round repeated the same
figures, and this time the pin access step passed without the error, so the
retry was not exercised. That run's routing was in its first pass (10,713
violations after pass 0) when the session ended; it has no result here.

6 Sign-off before the ECO
=========================

A full ``signoff run`` (without ``--record``) on P15's routed database
before the ECO, on T12's tile views, 12 cores, ended::

    SIGNOFF FAIL gunma_vep (not signed off): 18 passed; failed: gatesim, equiv,
    rtl, structure, crossings, power, parasitics, electrical, record; open: ir,
    slack, clocks; not applicable: frozen, antenna, rebuilt, faults

- drc passed on the 470 windows that it drew (49 minutes), LVS and routing
  passed: the first routed top since P10 with both.
- gatesim, equiv, rtl, structure, crossings, power and ir did not run: Yosys
  stopped reading the netlist at ``tile_input_77``, a buffer that
  ``pre_resize.tcl`` had created with an output net of the same name. The
  same names gave 406 nets without parasitics. ``pre_resize.tcl``,
  ``select_trees.tcl`` and the ECO now give such nets names of their own; the
  top must be placed again for it. Variant P16 was placed again from P15's
  floorplan with the fix: its placed database has no net named as a cell,
  against 407 on P15's (read by an odb script that compares the names).
- electrical (191 pins over the slew limit at SS), slack (setup -40.75 ps)
  and clocks (clock slew 116.1 ps at TT; port register spread 56.8 ps at FF)
  are the figures before the ECO, which repairs them.
- record: the top's cell area (4,367.1 um2 against 4,645.3 recorded from
  P10) and two figures of the bench not yet in ``runs/signoff.csv``.

The project's pin alignment check (``scripts/pin_alignment.py``) passed on
this database: all 6,612 tile-to-tile nets lie straight on their pins'
track, with the links drawn after global routing (P10: 12 moved).

P16 was carried through the clock tree (the same 172 buffers moved, 868
hold buffers) to global routing, which did not converge: after 30 extra
iterations 22 gcells were left over capacity (``GRT-0116``, 6.74% of the
tracks), on the same two rows as in P12 and P13: y = 34.8 um, the gcell row
on the input SRAMs' top edge (x 207 to 277 um), and y = 53.0 um. A
placement that differs only in net names thus turns P15's clean global
route into overflow: those rows have almost no horizontal capacity left
(M2 and M4 under the SRAMs' obstruction, M6 under the 8-cut pads of the
SRAM grid's stacks on the M8 strap at y = 34.3 to 35.5 um), and the result
depends on small changes of placement.

7 What follows
==============

- Give the gcell row on the input SRAMs' top edge its horizontal capacity
  back at the source, in the grid and floorplan (for example, no SRAM stack
  pads under the M8 strap that lies on the SRAMs' top edge, or the SRAMs
  moved so that the strap falls inside them), and judge it at global route
  on two placements.

- Place the top again with the new net names (P16), carry it through the
  clock tree, global and detailed routing and the ECO chain, then
  ``signoff run --record`` and the project's own checks.
