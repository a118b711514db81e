.. ===========================================================================
.. p8_top_placed_eco.rst : run P8, placed ECO on the routed top
.. ===========================================================================

=============================================
Run P8: placed ECO on the routed top of P7
=============================================

1 Run
=====

Run P8 starts from run P7's final database, after its clock alignment and
flavor swaps, and adds the stage ``flow/gunma_vep/eco_place_route.tcl``.
Every edit is made on P7's extracted SPEF, the new and resized cells alone
are legalized, and only their nets are routed again (incremental global
route, then the detailed router). The database is then extracted, the
flavor swaps of ``flow/common/eco_vt_swap.tcl`` run again, and the final
report and GDS are written. ``make`` runs the same stages on a fresh routed
database in the order alignment, placed ECO, extraction, swaps, final, so a
rebuild does not take P7's first swaps.

P7 left these misses, each with a cause read from its reports:

=============================  ==============================================
Miss (P7)                      Cause
=============================  ==============================================
Hold -25.8 ps at FF            Tile result slices into ``collect/captured``;
                               no flavor swap gave more delay.
Setup -13.1 ps (flow)          ``m_axis_tready`` to 1,024 output registers
                               through a BUFx5 with 38 loads (297 ps slew).
Clock slew 93 ps at TT         Leaves of 18 to 33 registers over 85 to 150
                               um along the west and south edges.
51 pins over the slew limit    Scan enable nets of up to 68 pins over 190 um
                               behind one BUFx24 (502 ps), and the
                               configuration words.
Flat timing -121.9 ps          One INVx3 or INVx4 drives each configuration
                               bit to the four south-row tiles over 87 fF.
LVS                            Both GDS define ``VIA_VIA45_1_2_58_58`` with
                               different shapes, and the merge keeps the
                               top's.
=============================  ==============================================

2 The stage
===========

The stage makes these edits, in order.

- Clock leaves with a sink over 55 ps at SS (14 in P7) are cut at the median
  of their sinks along their long side, and the far half gets a copy of the
  leaf's driver at its centre.
- Each tile pin on a net that one top cell drives into several tiles gets a
  BUFx4f just outside the tile (131 pins on 35 nets).
- ``repair_design``. Nets that still have a pin over the slew limit are then
  split as the clock leaves are, with a BUFx12f.
- ``repair_timing`` for setup to 10 ps and for hold to 10 ps, with the HB
  delay cells allowed, as in the clock tree stage.

The tile's GDS is read by the merge with its via cells renamed
(``flow/gunma_vep/tile_gds.py``), which changes no shape.

3 Passes
========

Three passes were run. Only the last is committed.

============  ==========================================  ========================================
Pass          Change                                      Outcome
============  ==========================================  ========================================
1             Hold repair with buffers only               1,072 BUFx2 for 545 endpoints; stopped
                                                          in detailed routing
2             HB delay cells allowed                      599 HB4xp67 delay cells; routed with 0
                                                          violations in 53 minutes; extracted
                                                          setup -179.5 ps
3             Placement estimates under the SPEF, long    see section 4
              nets split
============  ==========================================  ========================================

Pass 2 read only the SPEF, so every net that the stage created carried no
wire until extraction. After extraction the configuration buffers at the far
ends of the 300 um nets saw up to 1,057 ps of input slew, and the flavor
swaps could not recover it::

    eco_tile_input_919059/A               320.00 1057.04 -737.04 (VIOLATED)
    [INFO FLW-0960] eco: before, setup -179.5 ps, hold -12.2 ps
    [INFO FLW-0962] eco: after, 119 cells swapped, setup -148.9 ps, hold -8.4 ps, 92 pins over the slew limit

Pass 3 estimates every net from placement first and reads the SPEF over it,
so untouched nets keep their extracted parasitics and changed nets are
estimated again. ``repair_design`` then saw the 103 pins over the limit and
inserted 72 buffers on 41 nets. ``signoff --only lvs`` on pass 2's GDS passed
every item, so the renamed via cells cure the LVS miss.

4 Results
=========

Pass 3 changed the top as listed below, and routed the 1,502 nets of its
new, resized and moved cells in 53 minutes with no violation (5,839, 400,
266, 11, 6, 6 and 0 at the router's iterations). The whole stage took 70
minutes on 8 threads.

::

    [INFO FLW-0981] eco_place_route: 14 clock leaves split
    [INFO FLW-0982] eco_place_route: 131 tile pins given their own buffer
    [INFO FLW-0980] eco_place_route: after repair_design, setup -1.4 ps, hold -35.0 ps, 6 pins over the slew limit, 0 over the capacitance limit
    [INFO FLW-0986] eco_place_route: 2 long nets split
    [INFO RSZ-0032] Inserted 281 hold buffers.
    [INFO FLW-0980] eco_place_route: after hold repair, setup -4.7 ps, hold 10.0 ps, 0 pins over the slew limit, 0 over the capacitance limit

After extraction the swaps read setup -21.4 ps and hold -0.3 ps, and left
setup at -11.2 ps after 39 swaps. The flow's final report reads -27.8 ps on
the same path, because it times the SDC that routing wrote, whose
``-reference_pin`` for the port budgets names the register that lay at the
mean clock arrival when routing wrote it. Sign-off reads the project's SDC, which
finds that register again.

``signoff run`` ran every check but drc (``--only``, 8 cores, 23 minutes)
and passed 24 of them. The figures before and after are listed below.

==============================  ==========================  ==========================
Figure                          P7                          P8
==============================  ==========================  ==========================
Setup at SS                     -19.0 ps, 34 endpoints      -19.9 ps, 18 endpoints
Hold at FF                      -25.8 ps, 199 endpoints     -4.2 ps, 4 endpoints
Hold at TT                      -8.0 ps                     met
Clock slew at TT                93.0 ps, 53 pins            79.6 ps, 11 pins
Pins over the slew limit (SS)   31                          12
Capacitance violations          1                           0
LVS                             tile not drawn as in its    pass
                                library
Static drop VDD, VSS            2.74%, 2.82%                2.75%, 2.83%
Checks passed                   21                          24
Top cell area                   4,495 um2                   4,600 um2
Signal wire length              560,920 um                  566,087 um
Power (workload, TT)            426.5 mW                    426.8 mW
==============================  ==========================  ==========================

::

    SIGNOFF PARTIAL gunma_vep (not signed off): 24 passed; open: ir, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record; not run: drc

The misses that remain have these causes.

- Setup and hold both miss at ``m_axis_tready``, which enables both register
  banks of ``stream_out``. The stage's setup repair timed the nets it
  changed on placement estimates, and sign-off reads the path 8 ps worse
  than the swaps did.
- The worst slew (``eco_tile_input_12719177/A``, 625.6 ps) is the input of a
  tile-pin buffer at the far end of a configuration net. The placement
  estimate read it under the limit, and the routed net is longer.
- 11 register clock pins still see up to 79.6 ps at TT
  (``distribute/second_buoyancy_address[6]`` worst).
- The static drop did not move: the stage does not touch the grid, and the
  drop lies in the south band at x = 274 um on both rails.

5 The project's own checks
==========================

The own checks ran on P8's final database with run T10's tile. Their
results are listed below.

=======================  ======================================================
Check                    Result
=======================  ======================================================
Floorplan                pass (top cells 8.1% of the core outside macros, SLVT
                         2.3% of 33,412 cells)
Pin alignment            fail, 12 of 6,612 nets take a via to M4, as in P7
Flat timing              fail, setup -55.1 ps at SS (P7: -121.9 ps), hold
                         -16.4 ps at FF (P7: -34.7 ps)
Link and hierarchy skew  fail, hierarchy 100.2 ps at SS against 100 ps (P7:
                         71.3 ps); every link holds at FF by 116.6 ps or more
Scan shift simulation    pass, 8 chains of 9,734 to 9,738 flops
Reset simulation         pass
=======================  ======================================================

::

    mode        corner   setup WNS    setup TNS  failing   hold WNS     hold TNS  failing  minutes
    func        SS           -55.1      -2067.0      186       14.2          0.0        0     20.0
    func        FF           157.3          0.0        0      -16.4       -239.8       61     19.6
    FAIL func SS: hierarchy skew -100.2 ps from collect/even_late[20]$_DFF_P_ to output_fifo[0].sram/macro, limit 100

The configuration nets that one cell drove into four tiles now meet in flat
timing. The worst flat setup path runs from ``scan_in[7]`` through four HB4
hold cells inside tile (0, 3) to the first flop of its chain, a path that
sign-off does not search in func mode, and the next from ``m_axis_tready``
(-42.6 ps). The worst flat hold path is ``m_axis_tready`` into
``stream_out/skid_data``, as in sign-off.

The top's hand-off views were written from P8's final database and SPEF
with the views step of ``make top-handoff``, one corner a session, into
``build/handoff/gunma_vep``. The clock-to-output delay of ``m_axis_tlast``
at the smallest load reads 828.3 ps at SS, 626.8 ps at TT and 512.9 ps at
FF.

6 Not run
=========

drc was not run. On P7's GDS the check cut its 469 windows in about 7
minutes and then took about 5.5 core-minutes per window, so a run takes
about 3.1 hours on 14 cores, and it did not fit in this session after the
ECO. The broken-input runs of flat timing and link skew were not repeated
on P8; each was seen to fail on run P7.

7 What follows
==============

- A second placed round on P8's extracted SPEF for the 12 slew pins and the
  11 clock pins, or a wire-length bound for the configuration nets in the
  stage.
- The drop in the south band needs a grid change and a new routing.
- The top's drc, run first on the final GDS.
