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

6 Cause of the ECO's setup figure and of GRT-0703
=================================================

Sign-off's timing (``signoff run --only slack,clocks`` on P17's routed
database before the ECO) reads setup -17.6 ps at SS in ``func``, 74 of
19,350 endpoints, against the ECO's -115.2 ps on the same database:

====================================  ==========  ==========  ==========
Session on P17's routed database      Setup, SS   Hold, SS    Reference
====================================  ==========  ==========  ==========
sign-off                              -17.6 ps    -33.0 ps    780.8 ps
SDC read first (the ECO as it was)    -115.2 ps   -33.0 ps    878.1 ps
SDC read after the parasitics         -18.4 ps    -33.0 ps    780.8 ps
====================================  ==========  ==========  ==========

The port budgets count from a reference register that the SDC picks when
it is read (``at_mean_arrival``), nearest the mean clock arrival. The ECO
stages read the SDC right after the database, before any parasitics, so
the pick was made on cells alone: a register that arrives at 878.1 ps with
the extracted wires, 151 ps after the mean (727.0 ps at SS). The
``align_port_budgets`` step moves budgets only where that makes a check
tighter, so the input budgets stayed 97 ps late (read after the
parasitics, the same step moves them by 0.6 ps). Every ECO stage of the
top and the stage report now read the SDC after the parasitics, as
sign-off does (commit 81f113f). The clock alignment stage then read setup
-20.3 ps where it had read -117.6 ps.

The worst setup path is real: ``m_axis_tready`` into
``stream_out/skid_data[487]``, whose clock arrives 110 ps before the
reference register's, through four gates and a select tree of 405 ps.

With the false setup figure, the ECO's hold repair had placed 36 cells for
1,649 endpoints (it keeps the setup margin). With the reference right, the
first round placed 200 hold cells for 663 endpoints and reached setup
-10.5 ps and hold +10.1 ps on its own estimates before routing.

GRT-0703 came from the setup repair's first move type, buffer removal:
with the incremental global route open, removing a buffer joins the routes
of its two nets at the buffer's pins, and the routes that detailed routing
left there have no segment at those points. With ``-skip_buffer_removal``
the round passed that point on the same database.

7 Sign-off checks before the ECO
================================

``signoff run --only gatesim,equiv,ir,power`` and ``--only slack,clocks``
on P17's routed database before the ECO (``6_final.odb`` of the routing,
T12's tile views), 4 to 6 cores:

==========  ======  ==============================================================
Check       Result  Figure
==========  ======  ==============================================================
equiv       pass    with ``scan_en`` and the row-0 tiles' ``south_scan_in`` held at 0
gatesim     pass    22 of 22 items
power       pass    428.82 mW
ir          pass    VDD 1.84% at ``input_fifo[7].sram/hold13500`` (274.0, 6.8 um), VSS 1.78% at ``clkbuf_leaf_3_clk`` (11.2, 340.7 um), limit 2.5%
slack       open    setup -17.6 ps at SS (74 endpoints); hold -58.7 ps at FF (487), -33.0 ps at SS (91), tile outputs into ``collect``
clocks      open    clock slew 122.6 ps at TT on 46 of 5,136 pins; port registers up to 91.4 ps from the mean at SS (10 of 1,794), worst ``stream_out/output_data[170]``
==========  ======  ==============================================================

The gate-level simulation and equivalence pass confirm the corrected scan
regrouping on a routed database. The two-row SRAM stacks took the drop
from P10's 2.62% and 2.73% to 1.84% and 1.78%. The worst spans, read from
``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv`` as in run P11, binned 6 um
wide across the south band (worst cell of each bin, mV):

=======  ====  ====  ====  ====  ====  ====  ====  ====  ====
Rail, y  x236  x248  x254  x260  x266  x272  x278  x284  x296
=======  ====  ====  ====  ====  ====  ====  ====  ====  ====
VDD 0-20   5.8   5.7   6.9   9.1  11.3  12.9   4.2   1.1   1.7
VDD 20-40  6.1   6.4   5.6   6.6   7.2   7.5   5.8   4.4   1.9
VSS 0-20   5.0   5.7   5.2   8.9   9.9  10.2   6.2   2.0   1.7
VSS 20-40  5.9   7.1   5.4  10.4   8.8   8.6   9.6   6.7   2.5
=======  ====  ====  ====  ====  ====  ====  ====  ====  ====

The channel between ``input_fifo[6]`` and ``[7]`` (x 263 to 276 um) is still
the worst VDD span, at up to 12.9 mV where P11 read 18.4 mV.

The worst clock pins sit on one leaf net of ``stream_out/output_clk``,
driven by a BUFx12f at (13.2, 341.0 um) with seven registers from y 241.4 to
340.5 um along the west edge. The tree builder clustered them, and the
clock tree stage's ``repair_clock_nets -max_wire_length 100`` put that
buffer on it; the 100 um run to ``output_data[169]`` and ``[170]`` makes both
the slew and the late arrival. The ECO's leaf split takes such leaves.

8 ECO, first attempt
====================

With the SDC read after the parasitics, the chain's first round (8 threads)
went through: 16 clock leaves cut, 176 repeaters and 82 resized cells from
``repair_design``, 2 buffers and 91 flavor swaps from the setup repair,
200 hold cells for 663 endpoints, 1,932 nets routed again. Its detailed
routing went 6,369, 646, 474, 24, 8, 4 and then 0 violations. The checks on
the result, before the second round (``signoff run --only
slack,clocks,electrical,routing,equiv,gatesim,parasitics,structure``, 6 cores):

==========  ======  ==============================================================
Check       Result  Figure
==========  ======  ==============================================================
routing     pass    no rule violation, no open
equiv       pass
gatesim     pass    22 of 22 items
structure   pass
parasitics  pass
slack       open    setup +11.6 ps at SS; hold -1.1 ps at SS (5 endpoints), -28.7 ps at TT, -42.4 ps at FF (25), all ``m_axis_tready`` into ``stream_out/skid_data``
electrical  fail    one pin over the slew limit, ``distribute/_4189_/Y``, 339.5 ps at SS against 320 ps
clocks      open    clock slew 200.2 ps at TT on ``stream_out/skid_data[377]`` (18 pins over 60 ps); port registers up to 104.5 ps from the mean at SS (38 of 1,794)
==========  ======  ==============================================================

The second round began on this database (setup +11.6 ps, hold -42.9 ps on
83 endpoints, 17 hold cells) and was stopped in its routing, because the
clock misses came from the first round's leaf cuts. The leaf of
``skid_data[377]`` had 24 registers from y 181 to 278 um, its BUFx24 at
y 226.5 um in the middle. The cut at the median of the registers gave the
north half a buffer and left the south cluster (five registers at y 181 to
187 um, 40 um away) on the driver; routed again, that branch read 66.6 ps of
wire delay and 200 ps of slew at TT. The port register ``output_data[232]``
sat in the far half of another cut leaf, whose new buffer hung after the
old driver, so the half arrived a buffer later (104.5 ps after the mean).

The cut is now made by position against the driver
(``split_clock_leaf`` in ``flow/gunma_vep/eco_place_route.tcl``): the sinks
more than ``ECO_CLOCK_REACH`` (20 um) from the driver on each side along the
leaf get a copy of the driver, fed from the driver's own input net and
placed up to 20 um towards them. On the clock-aligned database the same 16
leaves gave 31 copies. A copy fed from a net that the SPEF holds has no
parasitics at its input until the next extraction, so the round times its
sinks roughly; the second round repairs on the extracted wires. The chain
was started again from the routed database with that change.

9 ECO, second attempt
=====================

The chain, started again from the routed database with the split by
position (commit 77af658), cut the same 16 leaves into 31 driver copies.
Its first round placed hold cells to +3.9 ps on its estimates and routed to
no violation (7,160, 609, then 0). The checks on its result (``--only
slack,clocks,electrical``, 4 cores):

==========  ======  ==============================================================
Check       Result  Figure
==========  ======  ==============================================================
slack       open    setup met (+3.6 ps at SS); hold -6.0 ps at SS (8 endpoints), -12.9 ps at FF (28), ``stream_out`` skid to output registers and tile outputs into ``collect``
electrical  fail    5 pins over the slew limit at SS, worst ``collect/field_upper_1[38]`` SI, 348.5 ps against 320 ps
clocks      open    clock slew 71.9 ps at TT on 2 pins (``stream_out/output_data[170]``); 103 of 1,794 port registers more than 50 ps from the mean at SS, worst 96.3 ps
==========  ======  ==============================================================

The split by position took the clock slew from 200.2 ps to 71.9 ps, but the
port registers moved later. All 103 are ``stream_out`` registers on leaves
that the round split or that share their balance buffers: each copy hangs
on the driver's input net, which a BUFx2 balance buffer drives, and the
added pin and wire made those leaves 10 to 30 ps later. The mean arrival of
``stream_out``'s 1,095 registers rose from 731.6 ps to 738.4 ps, and their
latest from 818.4 ps (before the ECO) to 824.5 ps.

The second round began on this result (setup +3.3 ps, hold -13.1 ps) and
routed to no violation in 35 minutes, but stopped after routing, before it
wrote its database: its script had been edited while it ran, and
OpenROAD reads a script as it runs, so it met the changed text. That
round's result is lost; the first round's database is kept for the checks
below (``signoff run`` in full on it, section 10).

Run P19 (``p19_top_clock_trim.rst``) takes P17's routed database through
the chain with the balance buffers trimmed and strengthened.

10 Full sign-off run after the ECO's first round
================================================

``signoff run signoff/gunma_vep.toml`` on the second attempt's first-round
database (T12's tile views, 6 cores, beside run P19's flow; 1 h 13 min, of
which drc 68 min on 470 of the 2,346 windows):

==================================  ======  =====================================================
Check                               Result  Figure
==================================  ======  =====================================================
lock, design, size, structure       pass
bench, coverage, mutants            pass    16 cells per 8 cycles
gatesim, equiv, rtl, crossings      pass
placement, macros, grid             pass
routing                             pass    0 opens, shorts or rule violations in 42,701 nets
drc                                 pass    258 rules, no judged marker
lvs                                 pass
parasitics, corners                 pass
ir                                  pass    VDD 1.84%, VSS 1.80% against 2.5%
power                               pass    429.5 mW at TT on ``test=workload``
sdc, constrained, exceptions        pass
levels, goals                       pass
slack                               open    setup +3.6 ps at SS; hold -12.9 ps at FF (28 endpoints), -6.0 ps at SS (8)
clocks                              open    103 of 1,794 port registers more than 50 ps from the mean at SS (worst 96.3 ps); clock slew 71.9 ps at TT on 2 pins
electrical                          fail    5 pins over the slew limit at SS (worst 348.5 ps against 320 ps), 1 at FF
record                              fail    not a ``--record`` run: cell area 4,486 um2 and wire length 598,570 um differ from P10's record
==================================  ======  =====================================================

Verdict: SIGNOFF FAIL, 26 checks passed. The checks that the top had not
passed together since P9 (gate-level simulation, equivalence, the RTL
match, IR drop) all pass here; what remains is hold, the port registers'
clock and the slew of a few pins, which the ECO's second round and run
P19 address.
