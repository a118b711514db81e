.. ===========================================================================
.. t6_tile_input_margin.rst : run T6, tile with input hold margin
.. ===========================================================================

======================================
Run T6: tile with an input hold margin
======================================

1 Cause
=======

Run T4's sign-off failed hold on 11 halo inputs at FF (-12.0 ps) and on the
scan enable in scan_shift (-141.4 ps), and found no buffer at
``south_scan_en``. Run T5 repaired hold 30 ps past zero everywhere and grew
by 3,700 cells to 60.6% after the tree, over the 57% outline.

2 Fix
=====

Run T6 (commit 8d15034, RTL b113f9e) repaired hold 10 ps past zero and, in
one more round, 35 ps on paths from the inputs (``INPUT_HOLD_MARGIN`` of 25
ps on top). The scan enable got a port buffer before placement, its tree was
repaired with the enable free, and delay cells went in at the tree's root
until its hold reached 10 ps.

::

    [INFO FLW-0950] post_cts: scan enable hold slack -130.6 ps behind 0 delay cells
    [INFO FLW-0950] post_cts: scan enable hold slack 13.8 ps behind 1 delay cells

3 Results
=========

The figures of runs T4 and T6 are compared below. Flow figures are from the
final report with the routed SPEF, sign-off figures from ``signoff run``.

=================================  ==================  ==================
Figure                             T4                  T6
=================================  ==================  ==================
Cells (no taps or fill)            38,071              38,006
Utilization                        57.0%               56.8%
SLVT share                         0.8%                0.7%
Setup WNS at SS, flow              +3.0 ps             -9.4 ps
Hold WNS at FF, flow               -17.3 ps            +0.2 ps
Setup at SS, sign-off              passed              -9.8 ps, 11 endpoints
Hold at FF, sign-off               -12.0 ps            +0.6 ps
Scan-shift hold, sign-off          -141.4 ps           passed
Route violations                   0                   0
=================================  ==================  ==================

The sign-off run passed 24 checks, DRC, LVS, equivalence, clocks, IR drop,
gate-level simulation, coverage and mutants among them, and failed these:

::

    FAIL  electrical   slew/func/SS: 36 pins over; worst control/north_config[4]$_DFF_P_/SE 0.6387 ns (at most 0.32)
                       capacitance/scan_shift/SS: 1 pins over; worst scan_enable_delay_07382/Y 34.49 fF (at most 23.04)
    OPEN  slack        setup/func/SS: -0.009795 ns, south_own_in[20] to halo/previous_n_q[20]$_DFF_P_/D; 11 of 9132 endpoints miss
    FAIL  record       nothing fails under the pending row vep_tile:record: remove the row

The project's checks on T6 pass: utilization 56.8%, pins, 4 scan chains of
4,547 flops, routing layers, SLVT 0.7%, the scan shift simulation (4 chains of
1,136 to 1,137 flops) and the four-state reset simulation.

4 Diagnosis
===========

The setup misses are the hold repair's price. The worst path carries three
HB4 delay cells (332 ps at SS) from ``south_own_in[20]``, and its capture
register, behind the pipeline clock gate, arrives 54 ps before the register
that the input delay counts from. The halo inputs have 350 ps of input delay,
so the window between hold at FF and setup at SS is narrow, and an early
capture register spends it on the setup side. The worst hold at sign-off is
also a halo input (``west_fwd_in[17]``, +0.6 ps), so the 35 ps repaired in
the flow left less than 1 ps after routing.

The slew misses come from the scan enable's delay cell: an HB4 at the root of
the enable's tree drove its first level directly.

5 What follows
==============

Run T8 balances the tile's register tree leaf by leaf, so that the port
registers sit at the mean, lowers the input margin to 20 ps, puts the
scan-enable delay cells between the port and its buffer, and closes what
setup is left by threshold-voltage swaps on the routed database (tile-eco).
A trial of that ECO on a copy of T6 swapped 70 cells and gave +1.5 ps of
setup with hold unchanged. Run T7, with the same changes but no balance, was
stopped in detailed routing.
