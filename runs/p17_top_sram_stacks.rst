.. ===========================================================================
.. p17_top_sram_stacks.rst : run P17, SRAM stacks of two rows of cuts
.. ===========================================================================

==============================================================
Run P17: SRAM stacks of two rows of cuts, and run P18
==============================================================

1 Cause
=======

Runs P12, P13 and P16 overflowed at global route on the gcell row at
y = 34.8 um, which lies inside the input SRAMs just below their top edge
(35.76 um), and P15 needed 14 extra iterations there. Over an SRAM, M2 and
M4 are closed by its obstruction, and M8 carries the mesh straps, so M6 is
the only horizontal layer left. The SRAM grid joins its M5 straps (one per
net every 1.08 um) to each M8 strap with a stack of eight rows of cuts,
whose pads on M6 stand 0.614 um tall. Under each M8 strap, a pad every
1.08 um closes M6 across the whole SRAM width, and the strap at
y = 34.3 to 35.5 um covers that row.

2 Change
========

``SRAM_STACK_ROWS`` (``flow/gunma_vep/config.mk``) sets the rows of cuts
of the SRAM grid's M5-to-M8 stacks, now 2. An SRAM draws about 7.8 mA at
1 GHz over 48 stacks a net, about 0.16 mA each, so four cuts a layer keep
the stack's drop well under 1 mV. The drop is judged in the sign-off's IR
analysis once the top is routed.

The window below (x 203 to 228 um, y 28 to 40 um, from
``flow/gunma_vep/grid_image.py`` on the clock tree databases) shows the
north end of ``input_fifo[5]`` (orange) with the stacks in black, on P15
with eight rows and on P17 with two.

.. image:: img/gunma_vep_p15_sram_stacks.png
   :width: 450

.. image:: img/gunma_vep_p17_sram_stacks.png
   :width: 450

3 Global route
==============

P17 runs the committed flow from the floorplan, with the corrected scan
regrouping (``p15_top_clock_spread.rst``, section 9). Its placement differs
from P15's, since the grid changed. Run P18 carried P15's placement through
the corrected clock tree stage with the old stacks. Both used 8 threads.

======================================  ============  ============  ============
Figure                                  P15           P18           P17
======================================  ============  ============  ============
SRAM stack rows of cuts                 8             8             2
Tree buffers moved apart                172 of 450                  143 of 430
Scan hops between leaves after regroup  451                         463
Hold buffers of the tree stage          868                         998
Extra global route iterations           14            29            10
Overflow after global route             0             0             0
Track usage                             6.51%         6.65%         6.42%
Setup before global route repair        -82.2 ps, 564 endpoints      -49.6 ps, 145 endpoints
Setup after global route repair         -21.2 ps      (stopped)     +2.7 ps
======================================  ============  ============  ============

P18 needed 29 of the 30 extra iterations on P15's placement, so P15's clean
global route had been near the edge. P18 was stopped after global routing
and P17 taken on.

Equivalence (``signoff run --only equiv``, with the held tile scan inputs)
passed on P17's clock tree database, nets named as cells renamed as in the
ECO. The same check failed on P15's clock tree database and passed on its
placed one.

4 Detailed routing
==================

P17's detailed routing converged to no violation on 8 threads in 1 h 11 min
(P15: 1 h 54 min):

=========  ==========
Pass       Violations
=========  ==========
0          16,354
1          2,609
2          1,876
3          166
4          28
5          8
6          3
7          2
8          2
9          0
=========  ==========

P17 then became the top's ``base`` variant (P15's folders were kept as
variant ``p15``), and its ECO chain (``make top-views``) was started.

5 ECO
=====

On the extracted routing, P17 reads setup -117.6 ps at SS against P15's
-40.7 ps, although its global route had ended at +2.7 ps::

    [INFO FLW-0973] eco_clock_align: before, tile pins 404.4 ps (spread 39.2), registers 739.6 ps, insertion 292.3 ps, gap +42.9 ps, setup -117.6 ps, hold -63.6 ps
    [INFO FLW-0993] port_budgets: reference offsets -91.3 ps at slow and -77.7 ps at fast; 2073 port delays moved
    [INFO FLW-0980] eco_place_route: after the long nets, setup -92.8 ps, hold -58.7 ps, 0 pins over the slew limit, 0 over the capacitance limit

The first placed round then stopped at the first move of its setup repair
(559 endpoints, worst ``stream_out/skid_data[487]``), as P15's second round
had::

    [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

P17 has no router violation, so the error does not come from a broken
route. A second try took the wires off every net of a cell that the round
had added, resized or moved before each timing repair; it stopped at the
same point, so that change was not kept. Which net the global router
cannot reach is not yet known (the message names none). P15's first round,
with the same stage, passed this point. P17 has therefore no database
after the ECO, and no sign-off run. Its static drop is not yet known.
