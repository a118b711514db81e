.. ===========================================================================
.. t9_tile_eco.rst : runs T8 and T9, tile with register balance and ECO
.. ===========================================================================

==============================================
Runs T8 and T9: tile with register balance and ECO
==============================================

1 Runs
======

Run T8 took the tile on commit 6035505 (RTL b113f9e) with the fixes that
run T6 called for: the register tree balanced leaf by leaf, the input hold
margin at 20 ps, the scan-enable delay cells between the port and its
buffer, and threshold-voltage swaps on the routed database. Its ECO swapped
18 cells, and the flow's report then read setup +0.1 ps and hold -3.5 ps.
``signoff run`` on T8 wrote setup -6.6 ps and hold -2.7 ps to
``runs/signoff.csv`` before the build machine was lost, and its report and
databases went with it.

Run T9 took the same commit's flow again from synthesis on a new machine.
Up to the ECO it repeated run T8 (same settings, 8 threads). The ECO script
then gained a setup target of 10 ps and a hold stage (commit ed8cdd8). The
ECO stage was run twice from the same routed database, and both runs logged
the same swaps and figures.

2 ECO
=====

The ECO first swaps LVT cells on paths under the 10 ps setup target to
SLVT, keeping only swaps after which the block's worst hold stays above the
floor of 15 ps or its earlier value. It then swaps cells on paths under 8 ps
of hold to the next slower flavor (SLVT to LVT, LVT to RVT), where the cell
has at least 40 ps of setup.

::

    [INFO FLW-0960] eco: before, setup -1.3 ps, hold -3.5 ps
    [INFO FLW-0961] eco: round 0, 11 failing endpoints, 129 cells swapped, setup 10.0 ps, hold -2.6 ps
    [INFO FLW-0963] eco: hold round 0, 21 failing endpoints, 19 cells slowed, setup 10.0 ps, hold 0.3 ps
    [INFO FLW-0963] eco: hold round 2, 6 failing endpoints, 2 cells slowed, setup 10.0 ps, hold 5.2 ps
    [INFO FLW-0962] eco: after, 158 cells swapped, setup 10.0 ps, hold 5.4 ps

A trial of the ECO on a copy of the global-routed database, timed by the
placement estimate, lost 40 ps of hold in the setup stage, on a halo input
whose capture register sits behind the pipeline clock gate. Neither a check
of the swapped cell's own output slack nor the check of the block's worst
hold removed that loss in the trial, and its cause was not found. On the
routed database the setup stage raised hold from -3.5 to -2.6 ps, and the
hold stage then took it to +5.4 ps.

3 Results
=========

The figures of runs T6, T8 and T9 are listed below. Flow figures are from
the final report with the routed SPEF, sign-off figures from ``signoff
run``.

=================================  ============  ============  ============
Figure                             T6            T8            T9
=================================  ============  ============  ============
Register leaves at SS              -             -             371.8 to
                                                               396.6 ps
Tile insertion (slow view)         -             -             268.2 to
                                                               316.5 ps
Global route setup / hold          +0.3 / +10.0  -             -2.6 / +8.8
Route violations                   0             0             0
Utilization                        56.8%         -             57.1%
SLVT share                         0.7%          -             1.0%
Setup WNS at SS, flow              -9.4 ps       +0.1 ps       +0.8 ps
Hold WNS at FF, flow               +0.2 ps       -3.5 ps       +5.0 ps
Setup at SS, sign-off              -9.8 ps       -6.6 ps       +3.3 ps
Hold at FF, sign-off               +0.6 ps       -2.7 ps       +5.4 ps
Power at TT, sign-off              14.18 mW      14.26 mW      14.27 mW
=================================  ============  ============  ============

``signoff run`` on T9 passed 24 checks, slack at every mode and corner,
DRC, LVS, equivalence, clocks (skew 29.3 ps, port registers within 15.2
ps of the mean), IR drop (0.26%), gate-level simulation, coverage and
mutants among them. It failed these:

::

    OPEN  electrical   slew/func/SS: 2 pins over; worst input63/A 0.3542 ns (at most 0.32),
                       hold7532/Y 0.3436 ns (at most 0.32)
    FAIL  slack        fail pending/*: nothing fails under the pending row vep_tile:slack: remove the row

The pending row for slack is removed, and a second ``signoff run`` on the
same database ends SIGNOFF OPEN with 25 checks passed and only electrical
open. ``hold7532`` is an HB4 delay cell
that hold repair put between ``east_own_in[22]`` and its input buffer
``input63``, and it drives that buffer's input alone. The scan-enable slew
misses of run T6 are gone.

The project's checks on T9 pass: utilization 57.1%, pins on their edges
with 551 partners on one track, 4 scan chains of 4,547 flops, routing
layers to M5, SLVT 1.0% of 38,377 cells, the scan shift simulation (4 chains
of 1,136 to 1,137 flops) and the four-state reset simulation.

4 What follows
==============

The two slew misses need the delay cell to drive less wire: a buffer after
the delay cell, or the delay cell placed beside the input buffer. Neither
is a footprint swap, so it needs an ECO with incremental routing, which the
project does not yet have.

.. image:: img/vep_tile_t9.png
   :width: 400
