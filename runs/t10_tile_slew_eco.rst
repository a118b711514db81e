.. ===========================================================================
.. t10_tile_slew_eco.rst : run T10, tile signed off after the slew ECO
.. ===========================================================================

==========================================
Run T10: tile signed off after the slew ECO
==========================================

1 Run
=====

Run T10 took the tile from synthesis on a new build machine, on the flow of
commit 400c673 with the ECO of commit 19335c6, at 8 threads. Up to the ECO
it repeated run T9: the ECO's first line and its setup round read the same
as in T9.

Run T9 left one open item at sign-off, the slew limit on two pins of one
halo input:

::

    run T9: slew 354.2 ps at SS on input63/A and 343.6 ps on hold7532/Y against 320 ps

The driver is ``hold7532``, an LVT HB4xp67 delay cell that hold repair put
between ``east_own_in[22]`` and its input buffer ``input63``. The three
flavors of a cell share footprint and pins, so a faster driver needs no
routing. The ECO gained a stage between its setup and hold stages: the
driver of every pin over the slew limit takes the next faster flavor, kept
only where the count of pins over the limit drops. The hold stage after it
never slows such a driver again and takes back any swap that adds a pin
over the limit. The ECO also runs only once for each routing now, since it
changes the database it reads.

2 ECO
=====

::

    [INFO FLW-0960] eco: before, setup -1.3 ps, hold -3.5 ps
    [INFO FLW-0961] eco: round 0, 11 failing endpoints, 129 cells swapped, setup 10.0 ps, hold -2.6 ps
    [INFO FLW-0965] eco: slew round 0, 2 pins over the limit, 1 drivers swapped, setup 10.0 ps, hold -2.6 ps
    [INFO FLW-0963] eco: hold round 0, 21 failing endpoints, 19 cells slowed, setup 10.0 ps, hold 0.3 ps
    [INFO FLW-0963] eco: hold round 2, 6 failing endpoints, 2 cells slowed, setup 10.0 ps, hold 5.2 ps
    [INFO FLW-0962] eco: after, 159 cells swapped, setup 10.0 ps, hold 5.4 ps, 0 pins over the slew limit

3 Sign-off
==========

The first ``signoff run`` on T10 found electrical clean and failed only
because the pending list still held the slew row:

::

    fail pending/*: nothing fails under the pending row vep_tile:electrical: remove the row

The flow's final report on the routed SPEF reads setup +10.0 ps at SS and
hold +5.4 ps at FF, with an SLVT share of 1.0%. With the row removed, the
second sign-off run reads:

::

    SIGNOFF PASS vep_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

The figures of runs T9 and T10 are listed below, from ``signoff run``.

=================================  ==================  ==================
Figure                             T9                  T10
=================================  ==================  ==================
Verdict                            SIGNOFF OPEN        SIGNOFF PASS
Setup, worst mode and corner       +3.3 ps             +3.3 ps
Hold, worst mode and corner        +5.4 ps (FF)        +5.4 ps (FF)
Pins over the slew limit           2                   0
Power on the workload              14.27 mW            14.27 mW
Static drop                        0.26%               0.26%
Clock skew                         29.3 ps             29.3 ps
Cells, utilization                 38,377, 57.1%       38,377, 57.1%
Line and branch coverage           100%, 100%          100%, 100%
Mutants caught                     96.7%, 95.0%        96.7%, 95.0%
DRC, LVS                           pass                pass
=================================  ==================  ==================

The project's own checks were run on T10's final database: the floorplan
check, the scan shift simulation through the four chains and the four-state
reset simulation pass, and the scan and reset checks fail on their broken
copies as they must.
