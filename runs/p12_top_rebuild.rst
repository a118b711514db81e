.. ===========================================================================
.. p12_top_rebuild.rst : runs T12 and P12, both levels rebuilt
.. ===========================================================================

=================================================================
Runs T12 and P12: both levels rebuilt, links and chains reworked
=================================================================

1 Runs
======

The build machine was replaced, and ``build/`` started empty. Run P11 was
lost in its ECO chain. Both levels were rebuilt from the committed files at
8 threads: the tile as run T12 (``make tile-handoff``), then the top as run
P12 (``make top-views``) on T12's views, with the changes of section 3.

2 Run T12: the tile rebuilt
===========================

T12 runs the flow of run T10 unchanged, from synthesis on the new machine.
It repeated T10 line for line where both were read: the ECO's swaps, and
sign-off's figures, which equal those of run T11 (the T10 database).

::

    [INFO FLW-0960] eco: before, setup -1.3 ps, hold -3.5 ps
    [INFO FLW-0962] eco: after, 159 cells swapped, setup 10.0 ps, hold 5.4 ps, 0 pins over the slew limit
    SIGNOFF PASS vep_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

``signoff run --record`` took 18 minutes on 6 cores and wrote the same 16
figures as T11 (power 17.711 mW, setup +3.3 ps, hold +5.4 ps), so
``runs/signoff.csv`` did not change. The hand-off took 72 minutes from an
empty folder, 44 of them in detailed routing:

=====================  =======
Tile stage             Minutes
=====================  =======
Synthesis              1.6
Floorplan              1.3
Placement              4.9
Clock tree             3.3
Global route           5.8
Detailed route         43.8
ECO, report and GDS    7
Views and copies       3
=====================  =======

3 Changes in run P12
====================

3.1 Tile links
--------------

In P11 the 6,612 tile links were drawn as fixed wires before global
routing, and detailed routing then took 4 hours 24 minutes on 8 threads.
P12 leaves the links to global routing and draws each one, just before
detailed routing, as an ordinary routed wire on its pins' track
(``flow/gunma_vep/pre_detail_route.tcl``). The router keeps a routed net as
it is unless a violation makes it rip the net up, so the links stay straight
where nothing conflicts with them.

A cure at the cause was tried first. The 12 bent links of runs P7 to P10 lie
on gcell edges, with gcells 570 nm apart from the die's corner and the M4
and M5 tracks every 48 nm from 12 nm, and an origin 3 nm off the corner
would have kept every edge off every link track. ``global_route
-grid_origin`` did not move the gcell grid that detailed routing reads: on
T12's placed tile the database's grid lines stayed at 0, 570, 1140 nm with
origins of (3, 3) and (1000, 1000), and the stage log reads ``Grid origin:
(0, 0)``. The hook was not kept.

A cut-down top from P12's floorplan, with the tiles, the SRAMs and the
links only, was routed globally and in detail twice on 2 threads: once with
the links drawn by the hook and once without. Both passed pin alignment
(6,612 links straight), and the hook's copy routed with no violation in 4
minutes. Unlike the cut-down top of run P11's record, the copy without the
hook did not bend any link, so the test shows that the router keeps the
drawn wires, and not that the hook cures the bends.

3.2 Scan chains by clock leaf
-----------------------------

The chains are stitched by position at global placement, before the clock
tree. After the tree, ``flow/gunma_vep/scan_order.tcl`` regroups each chain
so that the flops of one leaf follow each other, the leaves in the mean
order of their flops in the stitched chain. Each flop keeps its chain and
place as properties from the stitch. A chain keeps its entry, its flops and
its path into the tile, which is traced back from the tile's scan input
because placement had replaced the stitch's exit buffer (the first tree
stage of P12 stopped there at ``FLW-0952``). On P12's tree:

::

    [INFO FLW-0953] scan_order: 459 chain leaves, scan hops between leaves 3091 before and 451 after

The floorplan check walked all 8 chains of 642 flops each through their
tiles on a placed copy after the regrouping.

3.3 Restartable ECO
-------------------

The ECO stages rewrite ``6_1_fill.odb``, so a chain cut off by the end of a
session could not be run again. ``top.mk`` and ``tile.mk`` now keep the
routed database at the chain's start (``6_1_fill_routed.odb``) and put it
back when an interrupted chain runs again.

4 Run P12 to detailed routing
=============================

Synthesis, floorplan and placement repeated P11: the scan stitch put 642
top flops on each chain, and the select trees rebuilt 6 nets with 220
buffers. The clock tree stage trimmed the tile pins to 478.9 to 495.8 ps at
SS, balanced 267 register leaves to 720.5 to 740.7 ps, and aligned the two
trees within 10 ps (gap -7.5 ps against the tile's insertion delay of
292.3 ps and the 40 ps lead). Its hold repair then inserted 700 buffers.

Global routing needed 29 extra iterations to clear overflow that sat on one
gcell row of the south band (y = 34.8 um, x = 184 to 277 um), where several
gcells have no horizontal capacity left beside the band's via stacks. It
ended with none, at 6.65% of the tracks (5.70% in P11, whose links were
drawn before global routing and not counted). Setup repair then took the
worst endpoint from -73.2 ps (a configuration pin of tile (0, 3)) to
-44.1 ps on 335 endpoints, against -91.9 ps on 585 in P11:

::

    [INFO RSZ-0094] Found 647 endpoints with setup violations.
        final |      10 |     131 |       11 |      4 |     2 |    +0.0% |  -44.052 |  -390974.5 |    -5437.9 |    335 | stream_out/skid_data\[516\]$_DFFE_PP_/D
    [INFO FLW-0944] pre_detail_route: 6612 tile links drawn as routed wires, 0 given guides

Detailed routing on 8 threads went as follows:

=========================  ==========  =======
Iteration                  Violations  Minutes
=========================  ==========  =======
0                          18,964      20.4
1                          2,879       30.9
2                          1,784       14.3
3                          348         8.2
4                          102         5.5
5                          67          5.8
=========================  ==========  =======

The passes after the fifth took 15 to 25 minutes each and left 55, 52, 52
and then 13 violations (the tenth pass, three hours in). The stage was still
running when the session ended.

From the fifth iteration on, the violations lie in a window of about 8 x 7 um
of the south band (x = 206 to 214 um, y = 35 to 42 um), next to the gcell
row that global routing found full, and each later pass reworks that window
on few threads.

The window sits just above the pin edge of ``input_fifo[5]`` (x = 205.3 to
213.7 um, top edge at 35.76 um). On P12's global route database its cells
fill 78% of it, against the placement density of 60%: 49 scan flops, 33
small buffers, 16 BUFx24 clock buffers and the SRAMs' clock delay chain
(``delaybuf_81_core_clk`` to ``delaybuf_83_core_clk``). The BUFx24 cells are
leaf buffers of several gated clocks (``distribute/column[0].slice_clk``,
``distribute/column[1].slice_clk``, ``distribute/output_clk`` and the
register leaves), which the tree builder placed at the same spot, each with
its own double-spaced leaf net.

P12's global route database is shown below, whole and in a window of 30 x
22 um around the spot (``flow/gunma_vep/layout_image.py`` and
``grid_image.py``: tiles blue, SRAMs orange, cells grey, M3 straps red and
blue). ``input_fifo[5]`` is the orange block, and the dense cells sit
between its top edge and tile (0, 1).

.. image:: img/gunma_vep_p12_grt.png
   :width: 450

.. image:: img/gunma_vep_p12_band_window.png
   :width: 450

A first cure was tried at global route, as variant P13 from P12's
placement: the tree built from BUFx12f alone (``CTS_BUF_LIST``) in place of
the BUFx24 that the tree builder picks. It was set aside:

====================================  ============  ============
Figure                                P12 (BUFx24)  P13 (BUFx12f)
====================================  ============  ============
Register leaves at SS                 720.5-740.7   657.8-678.9
Hold buffers of the tree stage        700           1,155
Cell density of the 8 x 6 um window   78%           71%
Overflow after global routing         0             5 (on M6)
====================================  ============  ============

Global routing of P13 ended with ``GRT-0116`` (congestion left over 30 extra
iterations, at x = 211 um, y = 53 um), and the window still held 13 of the
tree's buffers.

A second trial, P14, kept the BUFx24 tree and gave each of its buffers 6
sites of placement padding on each side (``CLOCK_BUFFER_PADDING`` in
``flow/gunma_vep/pre_cts.tcl``). The leaves balanced as in P12 (720.9 to
739.1 ps), the tree stage inserted 850 hold buffers, and the window still
held 17 BUFx24 at 77% cell density. Global routing cleared its overflow in
its extra iterations, at 6.58% of the tracks, and its setup repair ended at
-20.9 ps on 86 endpoints. The padding moves the
buffers' neighbours, not the buffers, so it does not cure the cluster.

5 What follows
==============

- Spread the clock buffers of the south band at their source: the gated
  clocks of ``distribute`` each build their own leaves over the same
  registers, so their leaf buffers meet above the SRAMs. Candidates are a
  placement of those leaf buffers by the project's own tree script, as for
  the tile tree, or one clock gate for the column slices. Judge it at global
  route by the cell density of the window and the overflow on the row at
  y = 34.8 um. Judge it at global route by the overflow
  on the row at y = 34.8 um and by the cell density of that window.
- Finish P12: detailed routing, the ECO chain, then ``signoff run --record``
  and the project's own checks, pin alignment first.
