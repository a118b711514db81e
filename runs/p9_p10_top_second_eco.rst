.. ===========================================================================
.. p9_p10_top_second_eco.rst : runs P9 and P10, second placed ECO round
.. ===========================================================================

==============================================================
Runs P9 and P10: a second placed ECO round on the routed top
==============================================================

1 Runs
======

Both runs start from run P8's final database and SPEF and run the placed
ECO stage (``flow/gunma_vep/eco_place_route.tcl``) a second time, then the
extraction, the flavor swaps and the final report and GDS. P9 also changed
how clock leaves are cut, and was set aside. P10 makes no clock edits. A
clean ``make`` now runs the stage twice after the clock alignment: the first
round with clock edits as in P8, the second as in P10.

Before the runs, drc ran on P8's GDS (``signoff run --only drc``, 7 cores,
77 minutes). The deck ran on 470 of the die's 2,346 windows and found no
violation. Its 168,852 markers lie in 18 rules that stock blocks break too,
which sign-off does not judge::

    FAIL  drc          3 of 4 items passed, 4624 s
            fail pending/*: nothing fails under the pending row gunma_vep:drc: remove the row
            note: the deck ran on 470 of the die's 2346 windows; --seed draws others
            note: 168852 markers lie in 18 rules that stock blocks break too, and are not judged

The check fails only because the pending row for drc was still listed.

2 Causes read from run P8
=========================

=============================  ==============================================
Miss (P8)                      Cause
=============================  ==============================================
Hold -4.2 ps at FF             The SDC's port budgets name one reference
(``m_axis_tready``)            register for both corners, picked when the
                               SDC is read, before any parasitics. The ECO
                               session reads it 15.1 ps after sign-off's at
                               FF, where sign-off picks the register nearest
                               that corner's own mean. The ECO read the path
                               at +12.4 ps.
Setup -19.9 ps at SS           The same offset (3.6 ps at SS), and the
                               stage's setup repair timed the nets it changed
                               on placement estimates.
12 pins over the slew limit    Configuration nets buffered by P8's round on
                               estimates; the routed nets of 90 to 184 um
                               read up to 625.6 ps at all corners.
=============================  ==============================================

3 Changes to the stage
======================

- ``flow/common/port_budgets.tcl``, sourced after the SPEF, finds the
  register that sign-off would pick at SS and at FF and moves every port
  delay with a reference register by the difference, where that tightens
  the check. On P8's database it moved 2,076 port delays and the session
  then read the ``m_axis_tready`` hold at -2.7 ps (sign-off: -4.2 ps) and
  setup at -14.8 ps. The flavor swaps source it too.
- ``repair_design`` aims 20% under the slew limit, and a net with fewer than
  four loads that still has a pin over the limit gets a repeater halfway to
  that pin.
- The parasitics are set up again after the edits: ``repair_design`` stopped
  with EST-0104 (inconsistent parasitics state) without it, in rounds with
  and without edits.
- ``ECO_CLOCK_EDITS`` = 0 turns the clock edits off for the last round.

4 Run P9: clock leaves with a copy of the driver
================================================

P9 cut clock leaves with a copy of the leaf's driver fed from the driver's
own input net, at the far half's centre, and moved P8's 14 buffers after a
leaf driver to that net as well, to take back the extra buffer delay that
flat timing read as 100.2 ps of skew through the hierarchy. It cut 5 more
leaves, inserted 150 buffers in 140 nets, and routed 663 nets with no
violation in 44 minutes on 8 threads.

The copies' nets first carried their cell's name, and the SPEF reader took
``NAME:N`` as a pin of the cell, so the nets lost their nodes (STA-1652).
The nets were renamed with an ``_out`` suffix on the routed database and it
was extracted again; the stage now names them so.

``signoff run`` in full on P9 (11 cores) read setup -5.8 ps at SS, 3 pins
over the slew limit and 11 clock pins at up to 68.2 ps at TT, each better
than P8, but:

::

    fail hold/func/SS: -0.028369 ns (at least 0), stream_out/skid_data[422]$_DFFE_PP_/QN to stream_out/skid_data[418]$_DFFE_PP_/SI; 4 of 19350 endpoints miss
    fail port_skew/func/SS/core_clk: 0.10211 ns (at most 0.05), stream_in/beat_data[551]$_DFF_P_/CLK at 0.8429, mean 0.7408; 55 of 1792 port registers over

Flat timing read the skew through the hierarchy at 123.2 ps. Each moved
buffer and copy stood at its far half's centre, so the driver's input net,
often behind a BUFx2 of the register balance, now ran 50 um or more to
reach it, and the round had timed that new pin without wire. P9 was set
aside and the copies taken out of the stage.

5 Run P10: no clock edits
=========================

P10 runs the committed stage on P8's database with ``ECO_CLOCK_EDITS`` =
0 (6 threads, beside P9's sign-off run)::

    [INFO FLW-0993] port_budgets: reference offsets 3.6 ps at slow and -15.1 ps at fast; 2076 port delays moved
    [INFO FLW-0980] eco_place_route: before, setup -14.8 ps, hold -2.7 ps, 12 pins over the slew limit, 0 over the capacitance limit
    [INFO FLW-0981] eco_place_route: 0 clock leaves split
    [INFO FLW-0980] eco_place_route: after repair_design, setup -14.8 ps, hold -15.7 ps, 3 pins over the slew limit, 0 over the capacitance limit
    [INFO FLW-0986] eco_place_route: 0 long nets split, 3 repeaters for pins on nets of few loads
    [INFO FLW-0980] eco_place_route: after hold repair, setup -6.9 ps, hold 10.0 ps, 0 pins over the slew limit, 0 over the capacitance limit
    [INFO FLW-0983] eco_place_route: 575 nets routed again

The router ended with 0 violations, and the extraction, swaps and final
stage completed. A full ``signoff run`` was not run on P10: its database was
ready too late in the session. ``signoff run --only slack,electrical,clocks``
(no sign-off) on P10 read:

::

    fail setup/func/SS: -0.005733 ns (at least 0), m_axis_tready to stream_out/output_data[15]$_DFFE_PN_/D; 10 of 19350 endpoints miss
    figures: period_ns=1 setup_slack_ns=-0.005733 hold_slack_ns=0.008449
    electrical: no pin over the slew or capacitance limit
    fail slew/func/TT: 78.779 ps (at most 60), distribute/second_buoyancy_address[6]$_DFF_P_/CLK; 11 of 5136 pins over
    port skew: pass at SS, TT and FF

Hold now holds at every mode and corner (+8.4 ps), no pin is over the slew
limit, and the port registers are back within 50 ps; setup misses by 5.7 ps
at ``m_axis_tready`` and the clock slew is P8's. P10's
database is kept in the build folder as the variant ``p10``; the folder
``base``, which sign-off and the hand-off read, still holds P9.

6 What follows
==============

- ``signoff run`` in full on P10, and then the own checks and hand-off
  views from it; if it holds, P10 replaces P9 as the top's result.
- The drop in the south band needs M3 straps east of 269.5 um in the
  channel between ``input_fifo[6]`` and ``[7]`` (or wider band straps),
  which needs a new routing.
- The flat-timing and link-skew checks ran on P9 (setup -55.7 ps, hold
  -28.4 ps, hierarchy skew 123.2 ps); the scan and reset simulations and
  the broken-input runs were stopped when P9 was set aside.
