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

7 Net names and the flow repeated
=================================

P16 showed that placement depends on net names: the same flow with the
buffers' output nets named apart placed differently and overflowed at
global route. The names are therefore kept as they were in the placement
and tree stages (``pre_resize.tcl``, ``select_trees.tcl``), and a first ECO
stage (``flow/gunma_vep/net_names.tcl``) renames every net that carries a
cell's name on the routed database, then extracts the parasitics again
under the new names into ``6_final.spef``::

    [INFO FLW-1016] net_names: 406 nets named as a cell renamed

The stage first wrote the database after the extraction. The extraction
reorders the wires of the database it runs on (39,702 of 41,786 nets then
differ from the routed database in their wire encoding), and the ECO's
detailed routing on it counted 1,037,618 violations at 60% of its first
pass, against 10,533 at the end of that pass on the routed database. The
run was stopped, and the stage now writes the renamed database before it
extracts.

With the names restored, the committed flow was run from synthesis in a
variant of its own (8 threads). Its placed database equals P12's placement,
which P15 started from, cell for cell (36,947 instances at the same place,
orientation and master, the same net names), and its global-routed database
``5_1_grt.odb`` has the same checksum as P15's. Its detailed routing went
through the same passes (19,005, 2,935, 1,879, 403, 93, 46, 41, 41, 0
violations) and its routed database ``5_route.odb`` has the same checksum
as P15's too. A rebuild with ``make`` on 8 threads therefore repeats P15 up
to the routed database.

8 ECO chain on P15
==================

The chain (``make top-views``, 8 threads) ran on P15's routed database
with the renamed nets. The clock alignment repeated the figures of the
first try, and the first placed round again reached setup -10.8 ps and
hold +10.0 ps on placement estimates, with 254 hold buffers, 19 clock
leaves split and 4,144 nets to route again::

    [INFO FLW-0973] eco_clock_align: before, tile pins 412.5 ps (spread 39.6), registers 760.8 ps, insertion 292.3 ps, gap +56.0 ps, setup -40.7 ps, hold -80.3 ps
    [INFO FLW-0980] eco_place_route: after setup repair, setup -10.8 ps, hold -65.4 ps, 0 pins over the slew limit, 0 over the capacitance limit
    [INFO FLW-0980] eco_place_route: after hold repair, setup -10.8 ps, hold 10.0 ps, 0 pins over the slew limit, 0 over the capacitance limit

Detailed routing stopped in its third pass on the same scan enable pin as
the first try, and the retry of ``eco_place_route.tcl`` took it up, so the
retry is now exercised::

    [ERROR DRT-1231] Pin configuration/packet\[195\]$_DFF_P_/SE does not have access point
    [INFO FLW-1013] eco_place_route: attempt 1 stopped at configuration/packet\[195\]$_DFF_P_/SE without an access point, wires of 5 nets of 1 cells taken off

The second attempt passed the pin but did not converge. It held 675
violations from its sixth pass to its sixteenth, the bound:

=======  ==========
Pass     Violations
=======  ==========
0        11,228
1        1,614
2        1,309
3        712
4        677
5 - 15   675
=======  ==========

Of the 675, 393 are metal spacing, 114 shorts and 107 end-of-line
keep-out, 455 of them on M1 and M2, and 269 involve a supply rail. They
gather between the north end of ``input_fifo[5]`` and tile (0, 1), x 200
to 240 um and y 24 to 44 um (up to 32 in a 4 um square), the region whose
gcell row on the SRAMs' top edge overflowed in P12, P13 and P16. The round
had added 130 cells there (85 of them hold buffers on paths inside
``distribute``, such as ``first_flags`` into ``first_data_flags``), on top
of a window whose signal routing was already the densest of the top.

9 Sign-off after the ECO's first round
======================================

The second placed round stopped at its start: its timing read setup
-72.4 ps and hold -65.4 ps on the first round's extracted wires, and
``repair_timing`` then failed on a pin that the routing no longer reached::

    [INFO FLW-0980] eco_place_route: before, setup -72.4 ps, hold -65.4 ps, 35 pins over the slew limit, 0 over the capacitance limit
    [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

The chain therefore left the first round's database in ``6_final``.
``signoff run`` on it, all checks but drc and the RTL checks (bench,
coverage, mutants; 7 cores), ended::

    SIGNOFF FAIL gunma_vep (not signed off): 15 passed; failed: gatesim, equiv,
    rtl, routing, power, electrical, goals; open: ir, slack, clocks

With the renamed nets, the netlist checks ran on the top for the first time
since P9. LVS, parasitics, structure, crossings, constraints and the grid
passed. Gate-level simulation failed on every case: tile (0, 2) read zeros
and tile (0, 1) wrong values. Equivalence named the cause, three
``stream_out`` registers and the tile input ``south_slice[182]`` of tile
(0, 2), beside the eight scan inputs of the row-0 tiles::

    fail registers: 3 of 5136 registers' next states differ from the synthesised netlist: stream_out.output_data[484], stream_out.output_data[505], stream_out.skid_data[505]

The same check on the placed database and on the clock tree stage's
database (nets renamed as in the ECO) put the fault in the clock tree
stage. A comparison of every cell input, traced back through buffers,
between the two databases found 15 differences: the eight tile scan inputs,
four commutative pin swaps of the timing repair, and three functional
inputs (``distribute/_3653_/A``, ``stream_out/_4912_/A``,
``stream_out/_6115_/A2``). ``scan_order.tcl`` moves each chain's path into
its tile to the new last flop. On those chains a repair buffer of the
placement stage lay on the path and also fed functional logic, and the
script moved that buffer's input, so the logic followed the scan chain to
another flop. The script now moves only the part of the path whose nets
feed nothing else. Power and IR drop could not run, because their workload
fails on this netlist.

The eight tile scan inputs differ by design: since P11 each chain enters its
tile from the top's last flop, where the RTL ties row 0's ``south_scan_in``
to the ``scan_in`` ports. The tile reads them only while ``scan_en`` is 1,
so the sign-off configuration now holds them in the comparison (``[[inserted]]
hold``). The held comparison still fails on the clock tree stage's database
(the three registers and ``south_slice[182]``) and passes on the placed one.

Other figures of this run, which the second round would have changed:

=====================================  ==============================================
Check                                  Result
=====================================  ==============================================
Setup at SS                            -72.4 ps, 7 endpoints (into ``output_fifo[1]``)
Hold at FF                             -64.7 ps, 64 endpoints (``stream_out/skid_data``)
Clock slew at TT                       294.2 ps on 29 of 5,136 pins
Port registers at FF                   79.4 ps from the mean, 103 of 1,794 over
Slew at SS                             35 pins over (``collect``)
Routing rules (sign-off's own reading) 6 markers on three ``collect`` nets
LVS                                    pass
=====================================  ==============================================

The project's pin alignment check passed on this database: 6,612 of 6,612
tile-to-tile nets straight on their pins' track.

Cell growth of the top by stage and class, from ``scripts/cell_classes.py``
on this database (taps, fill and decap cells, the 21 SRAMs and the 16 tiles
apart):

==============  ==========================  ======
Stage           Class                       Cells
==============  ==========================  ======
synthesis       synthesized cells           17,284
floorplan       tie cells                   3,252
placement       slew and length repeaters   2,236
placement       port buffers                1,268
placement       select tree buffers         219
placement       tile input and pair buffers 187
placement       other                       1
clock tree      hold buffers                4,162
clock tree      register clock balance      1,035
clock tree      clock tree                  706
clock tree      slew and length repeaters   281
clock tree      tile clock tree             73
clock tree      setup buffers and clones    47
clock tree      scan enable delay cells     2
global route    repeaters, setup buffers    57
ECO             hold buffers                1,888
ECO             slew and length repeaters   191
ECO             clock leaf copies           19
ECO             setup buffers and clones    7
ECO             other                       2
all             standard cells              32,917
==============  ==========================  ======

Hold buffers are the largest class the flow adds: 4,162 from the clock
tree stage and 1,888 from the ECO's first round, which found 1,600
endpoints under hold at FF after routing (worst -80.3 ps before the round).
The sign-off's timing of P15's routed database before the ECO (``timing/func/FF/sta.tsv``)
lists 1,498 endpoints under hold at FF, grouped below by start and end:

==================================  =========
Start to end                        Endpoints
==================================  =========
tile outputs to ``collect`` flops   450
``m_axis_tready`` to ``stream_out`` 323
``stream_out`` to ``stream_out``    149
``stream_in`` to input SRAM data    140
``stream_in`` to ``configuration``  122
``collect`` to output SRAM data     112
``distribute`` to ``distribute``    90
other                               112
==================================  =========

Their structural cause on P15 is open. The worst paths run between leaves
of different gated clocks in ``distribute`` (``first_flags`` on a
``clk_regs`` leaf into ``first_data_flags`` on a leaf of ``output_clk``,
whose 18 sinks span 31 um around the north end of ``input_fifo[5]``), and
into the input SRAMs' read addresses.

10 What follows
===============

- Route a top with the corrected ``scan_order.tcl``: run P17
  (``p17_top_sram_stacks.rst``), whose clock tree database passes
  equivalence with the held scan inputs, is in detailed routing.
- The ECO's hold repair put 1,888 cells into the densest routing of the
  top, and its routing stayed at 675 violations there. Find why 1,600
  endpoints miss hold at FF after routing (worst -80.3 ps) while the clock
  tree stage met it on placement estimates, and fix it at its cause (the
  tile outputs into ``collect`` and ``m_axis_tready`` into ``stream_out``
  first, then the gated ``distribute`` leaves around the input SRAMs'
  north ends) before the ECO has to.
- The ECO now keeps a site free on each side of its new cells while it
  legalizes them (``ECO_NEW_CELL_PADDING``). A trial of the first round
  with it on P15's routed database (variant P15b, 7 threads) ended its
  first routing pass at 10,288 violations, against 10,533 without it, and
  was stopped in its second pass to give the cores to P17's routing, so
  its effect on the violations that stayed is not measured.
- The gcell row on the input SRAMs' top edge keeps almost no horizontal
  capacity: P17 gives the SRAM grid's stacks two rows of cuts.
- The ECO's second round stopped with GRT-0703 on the first round's
  routing; it must be run again once the first round routes clean.
