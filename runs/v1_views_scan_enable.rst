.. ===========================================================================
.. v1_views_scan_enable.rst : run V1, views with scan enable arcs
.. ===========================================================================

==================================================================
Run V1: timing views with scan enable arcs, both levels rebuilt
==================================================================

1 Cause
=======

Every timing view was written from the ``func`` constraints, which hold
scan enable low by case analysis (``south_scan_en`` in the tile,
``scan_en`` at the top). OpenSTA's ``write_timing_model`` writes no arc for
a pin that case analysis holds constant, nor through it. The tile's views
therefore gave ``south_scan_en`` a capacitance only and no arc to
``north_scan_en``, and the top's views gave ``scan_en`` none. The top's
sign-off times the 16 tiles through their views in both modes, so in
``scan_shift`` the enable into tile row 0, and up the feed-throughs into
rows 1 to 3, met no setup or hold check. The view check
(``scripts/model_check.py``) applied the same case analysis to the netlist
and could not see the missing arcs.

CI took only the tile through global placement. Keep-outs, SRAM
orientation and stream pin sides exist only at the top, so the floorplan
check of the top ran only in ``make signoff``.

2 Change
========

- ``scripts/views.tcl`` reads the ``func`` file without its case analysis,
  as it already did without its driving cell. One set of views serves both
  modes, and the reader applies each mode's constants at the macro's pins.
- ``flow/sdc/gunma_vep_func.sdc`` holds every tile's ``south_scan_en`` low
  as well as the port. A view has no function, so the constant stopped at
  the row 0 tiles, and the enables of rows 1 to 3, fed through the tiles'
  new arcs, were 12 unconstrained endpoints in ``func`` (found by the top's
  flow checks in CI).
- ``scripts/model_check.tcl`` times the netlist without case analysis, and
  ``scripts/model_check.py`` fails a view that lacks the enable's setup and
  hold (and, for the tile, its arc to ``north_scan_en``).
  ``tests/cases/model_check_held_enable.sh`` writes a slow view the old way
  and requires that failure.
- CI's flow lane takes the top through global placement on the tile views
  that it builds, runs ``flow/common/flow_checks.tcl`` in both modes,
  ``signoff run --early`` on the placed top and ``check_floorplan.py top``,
  and requires the floorplan check to fail on
  ``tests/cases/check_floorplan_bad.tcl``. The placer runs there without
  its timing and routability passes (``GPL_TIMING_DRIVEN=0``,
  ``GPL_ROUTABILITY_DRIVEN=0``): with them, the top's global placement took
  19.5 minutes on 6 threads, without them 1.5 to 2 minutes.
- ``flow_checks.tcl`` applies the database's stored supply rules before it
  counts open supply pins. Global placement buffers the top's ports after
  its own connection step, and the next stage connects them, so the placed
  top showed 1,272 port buffers (2,544 pins) on no supply net. With the VSS
  rule removed from the database, the check fails on 1,272 pins.

3 Tile rebuild
==============

The build machine was replaced, and ``make tile-handoff`` rebuilt the tile
from synthesis on 8 threads in 76 minutes (detailed route 47 minutes). It
repeated run T12: 38,377 cells and 5,429.9 um2, and its ``signoff run``
(beside the top's flow, 6 cores, 30 minutes) ends SIGNOFF PASS with 28
checks passed, setup +3.3 ps and hold +5.4 ps. The project's floorplan,
scan shift and reset checks pass on it, and the broken scan and reset
inputs fail as they must.

The views now carry the enable's arcs. The values below are read from each
view at zero input slew, the through arc at 1.44 fF.

======================================  =================  ================  =============
Arc of the tile's view (ps)             SS                 TT                FF
======================================  =================  ================  =============
``south_scan_en`` setup, rise / fall    1,143.0 / 1,249.6  906.6 / 1,018.8   792.1 / 908.9
``south_scan_en`` hold, rise / fall     16.3 / -39.8       27.9 / -0.1       33.4 / 18.1
``south_scan_en`` to ``north_scan_en``  806.8 / 909.6      642.6 / 717.6     558.5 / 618.6
======================================  =================  ================  =============

The enable reaches 1,136 scan flops and the tile's clock gates through its
own buffer tree, and the feed-through to the next tile row is a branch of
that tree, so it takes most of a cycle at 1 GHz. The enable is static in
``func`` and shifts at 100 MHz, where four rows take about 3.6 ns of the
10 ns cycle.

The view check on the rebuilt tile fails, as on T12, and its worst arc is
now the feed-through's minimum: the view has one table for both sides, so
it reads the minimum 76.7 ps long at SS (60.7 ps at 20 ps of input slew).
The maximum is 25.4 ps short. The setup and hold of the enable agree
within 5.3 ps. The same check on a slow view written the old way fails as
it must, naming the three missing arcs.

4 CI
====

``.ci/run`` with an empty HOME on a clean clone of commit f360b4a passed
every lane in 18 minutes 21 seconds, beside the top's flow on 8 threads.
The top's part of the flow lane took about 5 minutes: synthesis 0.5,
floorplan 1.4, global placement 2.7 (the part that skips the I/O 1.0,
the rest 1.5), and both modes' checks, ``--early`` and the floorplan
checks the rest. ``check_floorplan.py top`` passes on the placed top and
reports 8 failures on the broken one: a channel of 9.072 um, 163 supply
shapes on M4 or M5 outside the crossings, 322 links not straight, a cell
in the keep-out, an output SRAM facing the die edge, one open scan input,
chain 3 not reaching a tile, and 4,494 of 5,136 top flops on the chains.

5 Top rebuild
=============

``make -j2 tile-signoff top-views`` then rebuilt the top from synthesis on
the new tile views, 8 threads: routed at 1 h 52 min (global placement
16.7 minutes, clock tree 8.7, global route 6.9, detailed route 69.8), the
ECO chain in 1 h 35 min and the views in 2 minutes, 3 h 35 min in all. The
new views and the tile pins' case analysis changed no step of the flow,
which repeated runs P17 and P19 line for line. The figures below are read
from the stage logs.

==============================================  ============================  ==========================
Figure                                          P17 and P19                   Rebuild
==============================================  ============================  ==========================
Tree buffers moved apart                        143 of 430                    143 of 430
Scan hops between leaves after regroup          463                           463
Setup after global route repair                 +2.7 ps                       +2.7 ps
Detailed route violations by pass               16,354, 2,609, 1,876,         the same
                                                166, 28, 8, 3, 2, 2, 0
Clock alignment, before                         tile pins 404.4 ps, spread    the same
                                                39.2 ps, registers 739.6 ps
ECO first round, after hold repair              setup -11.2, hold +10.0 ps    the same, 1,960 nets
ECO second round                                299 nets routed again         the same, setup +10.8 ps
Flavor swaps                                    41 cells, setup +12.0 ps,     the same
                                                hold +8.1 ps
==============================================  ============================  ==========================

The rebuilt database is therefore P19's, and the run name P19 is kept for
it. Its clock arrivals at SS, read with the extracted SPEF: tile clock pins
429.9 to 469.3 ps, top register clock pins 697.2 to 827.8 ps (mean
725.6 ps), SRAM clock pins 679.3 to 757.6 ps. The layout is P19's.

.. image:: img/gunma_vep_p19.png
   :width: 450

6 Sign-off of the top
=====================

``signoff run --record`` on the rebuilt top with the new tile views (10
cores, 41 minutes, drc 40 of them) ends SIGNOFF OPEN with 28 checks passed
and ``clocks`` open, as P19 did::

    SIGNOFF OPEN gunma_vep (not signed off): 28 passed; open: clocks; not applicable: frozen, antenna, rebuilt, faults, record

Every figure in ``runs/signoff.csv`` is P19's but two. Timed endpoints rose
from 44,924 to 44,940, the 16 tile ``south_scan_en`` pins that
``scan_shift`` now times, and exceptions from 1 to 2, the case analysis on
those pins in ``func``. The enable's paths into the tiles in
``scan_shift``, from the sign-off's ``sta.tsv``:

=========  ==============================================  ============================================
Corner     Setup slack                                     Hold slack
=========  ==============================================  ============================================
SS         +1,317.8 ps (``tile_row[3].tile_column[3]``)    +771.3 ps (``tile_row[0].tile_column[1]``)
TT         +2,621.6 ps                                     +606.4 ps
FF         +3,289.5 ps                                     +520.0 ps (``tile_row[0].tile_column[0]``)
=========  ==============================================  ============================================

The enable now gives the worst setup of ``scan_shift`` at SS. The clocks
check fails on the same leaf as before (``net11023``): 54.3 ps from the
mean at SS on ``stream_out/output_data[170]`` and 84.8 ps of clock slew at
TT on 5 pins.

7 Own checks of the top
=======================

On the rebuilt database, beside the sign-off: the floorplan check and pin
alignment (6,612 of 6,612 links) pass, and the broken pin alignment input
fails. The keep-out check of the abstract passes. Flat timing fails as on
P19, with the same figures: setup -16.2 ps at SS in ``func`` on 175 port
paths, hold +0.6 ps at FF, hierarchy skew 123.9 ps at SS
(``collect/odd_late[81]`` to the clock pin of ``output_fifo[7].sram``),
every link within 48.7 ps at SS and 25.6 ps at FF and holding by at least
119.4 ps. The flat session reads the ``func`` SDC, whose new case analysis
on the tiles' ``south_scan_en`` falls on hierarchical pins there, without a
warning. The late tile input makes both flat checks fail as they must. The
top's view check, on a slow view written with ``scan_en`` held, fails as
it must and names the missing setup and hold arcs and the netlist's setup
path into ``tile_row[3].tile_column[3].tile/south_scan_en``.

The scan shift simulation of the top (8 chains through the tiles) and its
four-state reset simulation pass. The top's view check on the new views
fails as on P19, with the same figures: setup and hold within 6.2 ps,
clock-to-output -24.2 and +38.8 ps at SS, and a minimum clock tree path
288.8 ps under the netlist's. The arcs of ``scan_en`` agree within 5.3 ps
(setup 5,053.8 and 5,635.8 ps into ``tile_row[3].tile_column[3]``, hold
440.5 and 389.8 ps, at SS).

8 Not run
=========

``make signoff`` was not run as one command. Its targets ran in its order
(``make tile-handoff``, then ``make -j2 tile-signoff top-views``), and the
steps of ``scripts/signoff.sh`` ran by hand, the top's sign-off on 10
cores beside the own checks. The tile's view check was run on the new views
only; the top's flat timing and view check ran on the rebuilt database,
not on the lost P19 one, which they match stage by stage.
