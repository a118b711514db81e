.. ===========================================================================
.. p19_top_clock_trim.rst : run P19, ECO clock trim on P17's routing
.. ===========================================================================

==================================================
Run P19: the ECO with clock leaves trimmed on P17
==================================================

1 Cause
=======

P17's ECO (``p17_top_sram_stacks.rst``, sections 8 and 9) met setup and
brought the clock slew from 200.2 ps to 71.9 ps at TT by splitting long
clock leaves by position, but left 103 of 1,794 port registers more than
50 ps after the mean arrival at SS (10 before the ECO). The ``stream_out``
leaves stand along the west edge. The clock tree stage delays early leaves
with BUFx2 balance buffers toward the mean on placement estimates; after
routing, the longest of them already lay 25 to 90 ps after the mean, and
the split's driver copies, each an extra load on a BUFx2, added 10 to
30 ps.

2 Change
========

P19 runs the same chain from P17's routed database (same placement,
routing and clock alignment), commit fcb5c3b, 8 threads. Its first round
(``flow/gunma_vep/eco_place_route.tcl``) adds two steps to the clock
edits:

- Trim: each leaf with ``stream_in`` or ``stream_out`` registers
  (``ECO_TRIM_REGISTERS``) whose latest register lies more than 25 ps after
  the mean at SS (``ECO_TRIM_LATE``) loses the balance buffer in front of its
  driver, unless its earliest register would then lie more than 40 ps
  before the mean (``ECO_TRIM_EARLY``). Other leaves keep their balance: a
  ``collect`` leaf made earlier loses hold on the tile outputs. On P17's
  clock-aligned database, 7 leaves lost a buffer of 21.9 to 26.4 ps, among
  them the leaf of ``output_data[170]`` (54.4 to 91.3 ps after the mean).
- A BUFx2 balance buffer that a split loads with driver copies becomes a
  BUFx4f (``ECO_BALANCE_BUFFER``).

3 First round
=============

The trim took 7 leaves (``FLW-1018``), the split made 31 driver copies on 16
leaves, ``repair_design`` added 176 repeaters, the setup repair 3 buffers
and 75 flavor swaps, and the hold repair 127 cells for 659 endpoints; 1,960
nets were routed again, to no violation in 8 passes (6,580, 668, 482, 19,
5, 5, 3, 0). On its estimates the round ended at setup -11.2 ps and hold
+10.0 ps.

The checks on its result (``signoff run --only slack,clocks,electrical``,
3 cores), against P17's first round with the split alone:

==============================================  ====================  ====================
Figure                                          P17, first round      P19, first round
==============================================  ====================  ====================
Setup at SS                                     +3.6 ps               +7.9 ps
Hold at FF                                      -12.9 ps (28)         -51.0 ps (69)
Hold at SS                                      -6.0 ps (8)           -31.5 ps (4)
Port registers over 50 ps from the mean, SS     103, worst 96.3 ps    2, worst 56.2 ps
Port registers over 50 ps from the mean, FF     13                    2, worst 53.1 ps
Clock slew at TT                                71.9 ps (2 pins)      84.8 ps (5 pins)
Pins over the slew limit, SS                    5, worst 348.5 ps     1, 339.5 ps
==============================================  ====================  ====================

The trim brought the port registers back within 50 ps but for the two of
``output_data[169]`` and ``[170]``, at the south end of a leaf (``net11023``)
of seven registers from y 241 to 341 um whose driver, a repeater that the
clock tree stage's ``repair_clock_nets`` put at the north end, stands at
y 341 um. The split gave the five southern registers a copy of that driver,
but only 20 um towards them (``ECO_CLOCK_REACH``), so the copy still runs
80 um to ``output_data[170]``: 84.8 ps of slew at TT and 56.2 ps after the
mean at SS. The hold misses of the round lie on scan hops in ``collect``
(``odd_late[87]`` into ``even_late[44]``, -51.0 ps at FF), which the trim
does not touch; the second round repairs hold on the extracted wires.
The pin over the slew limit, ``distribute/_4189_/Y`` (net ``slices[725]``,
24.9 fF and 2.35 kohm), reads 339.5 ps in every ECO result since P17's
first round.

The picture (``flow/gunma_vep/clock_image.py`` on the first round's
database, x 0 to 30 um, y 170 to 350 um) shows the west edge: registers in
blue, clock drivers in black, the ECO's driver copies in red, the wires
that the copies drive in orange and the nets that feed them in green.

.. image:: img/gunma_vep_p19_clock_leaves.png
   :height: 450

4 Second round, flavor swaps and the final database
===================================================

The second round (no clock edits) began at setup +7.3 ps and hold
-51.0 ps, placed 135 hold cells for 131 endpoints and routed 299 nets again,
to no violation in 5 passes (1,514, 252, 209, 0, 0). The flavor swaps then
changed 41 cells (setup +0.7 to +12.0 ps and hold +7.2 to +8.1 ps on the
flow's own timing). The chain ran on 8 threads from 01:35 to 03:26 UTC
(1 h 51 min with its three final-report stages), beside other runs.

The checks on the final database (``--only slack,clocks,electrical``,
4 cores):

==============================================  ==============================================
Figure                                          P19 final
==============================================  ==============================================
Setup at SS, func                               +12.0 ps (``m_axis_tready`` into ``stream_out/output_data[464]``)
Hold at FF, func and scan_shift                 +8.1 ps
Hold at SS and TT                               +15.7 ps, +13.3 ps
Pins over the slew limit                        none (worst 315.9 ps at FF against 320 ps)
Port registers over 50 ps from the mean         2 of 1,794: 54.3 ps at SS, 53.0 ps at TT, 51.6 ps at FF
Clock slew at TT                                84.8 ps on 5 of 5,136 pins (``output_data[170]``)
==============================================  ==============================================

Setup, hold and the slew limits are met at every mode and corner; the
pending rows for slack and electrical were removed. Only the clocks of the
one leaf ``net11023`` (section 3) stay open.

5 Cell growth
=============

``scripts/cell_classes.py`` on P19's final database: each standard cell is
counted at the first stage database that holds its name, and classed by its
name and cell.

==============  ===============================  ======
Stage           Class                            Cells
==============  ===============================  ======
synthesis       synthesized cells                17,284
floorplan       tie cells                         3,252
placement       slew and length repeaters         2,218
placement       port buffers                      1,268
placement       tile input and pair buffers         191
placement       select tree buffers                 187
clock tree      hold buffers                      4,662
clock tree      clock tree                          704
clock tree      register clock balance              684
clock tree      slew and length repeaters           284
clock tree      tile clock tree                      73
clock tree      setup buffers and clones             48
clock tree      scan enable delay cells               4
global route    slew and length repeaters            16
ECO             hold buffers                        789
ECO             slew and length repeaters           191
ECO             clock tree                           31
ECO             setup buffers and clones              3
others                                                 3
all             standard cells                   31,893
==============  ===============================  ======

Hold cells are the largest added class (5,451, 17% of the cells), most of
them placed by the clock tree stage's repair before routing. Their causes,
read on P15 and P17 (tile outputs into ``collect``, ``m_axis_tready`` into
``stream_out``, scan hops between leaves), are not yet fixed in the tree.

6 Own checks
============

The project's own checks of ``scripts/signoff.sh``, each run alone on P19's
final database with T12's tile:

=================================  ======  ===================================================
Check                              Result  Figure
=================================  ======  ===================================================
floorplan                          pass
pin alignment                      pass    6,612 of 6,612 links straight; its broken input fails
scan shift (8 chains)              pass    9,734 to 9,738 cycles a chain
four-state reset                   pass
flat timing                        fail    setup -16.2 ps at SS on 175 port paths; hold +0.6 ps at FF
link skew                          fail    hierarchy 123.9 ps at SS against 100 ps; links 48.7 ps at SS, 25.6 ps at FF, hold at least 119.4 ps
keep-out in the abstract           pass    the broken abstract fails
=================================  ======  ===================================================

Flat timing's setup misses are the paths from ``m_axis_tready`` and
``s_axis_tvalid`` that sign-off reads at +12.0 ps. Flat timing reads the
same SDC on the flat netlist, where ``at_mean_arrival`` takes in the tiles'
flops as well, and picks a reference register 28 ps later (808.2 ps against
780 ps at SS), so every input budget lands 28 ps later. Which mean the
specification's port budgets count from, the top's registers or every
register of the cluster, decides which reading stands; sign-off's is the
top's. The hierarchy skew pairs a ``collect`` register with an output SRAM's
clock pin; its cause is not yet read.

Timing views of the top (``make top-views`` on P19, one corner a session)
against the routed netlist and its SPEF (``scripts/model_check.py``, 7 ps
on every arc, 12,336 arcs a corner):

=========  ===========  ===========  ===============  ===============  ==================
View       Setup        Hold         Clock-out max    Clock-out min    Clock tree min
=========  ===========  ===========  ===============  ===============  ==================
slow (SS)  within 6.0   within 6.0   -24.2 ps         +38.8 ps         -288.8 ps
typ (TT)   within 6.2   within 6.2                                     -215.5 ps
fast (FF)  within 5.7   within 5.7                                     -176.6 ps
=========  ===========  ===========  ===============  ===============  ==================

The model check fails on every view. Setup and hold agree within 6.2 ps.
The clock-to-output arcs miss as the tile's do (one table per arc, written
for the maximum, and no wire delay to the pin): the maximum up to 24.2 ps
short, the minimum up to 38.8 ps long at SS. The minimum clock tree path of
the view (415.7 ps at SS for a falling edge) is 288.8 ps shorter than the
netlist's latency to the top's registers (704.5 ps); the view's figure
stands near the tile clock pins' arrival, which the check does not count as
registers. The clock tree figures of the views are therefore not to be
used as the registers' insertion delay; the integration notes give that
delay from the tree.

7 Sign-off
==========

``signoff run signoff/gunma_vep.toml --record`` on P19's final database,
T12's tile views, 9 cores beside the own checks, 54 minutes (drc 50 minutes
on 470 of the 2,346 windows):

**SIGNOFF OPEN gunma_vep: 28 checks passed; open: clocks.**

==================================  ======  =====================================================
Check                               Result  Figure
==================================  ======  =====================================================
lock, design, size, structure       pass
bench, coverage, mutants            pass    16 cells per 8 cycles
gatesim, equiv, rtl, crossings      pass
placement, macros, grid             pass
routing                             pass    0 opens, shorts or rule violations in 42,846 nets
drc                                 pass    258 rules, no judged marker
lvs                                 pass
parasitics, corners                 pass
slack                               pass    setup +12.0 ps at SS, hold +8.1 ps at FF, both modes
electrical                          pass    worst slew 315.9 ps at FF against 320 ps
ir                                  pass    VDD 1.84%, VSS 1.77% against 2.5%
power                               pass    429.5 mW at TT on ``test=workload``
sdc, constrained, exceptions        pass
levels, goals                       pass
clocks                              open    2 of 1,794 port registers 54.3 ps from the mean at SS (51.6 ps at FF), clock slew 84.8 ps at TT on 5 pins, all on leaf ``net11023``
record                              n/a     figures written to ``runs/signoff.csv``
==================================  ======  =====================================================

The run's figures: cell area 4,503.3 um2 of standard cells, wire length
600,470 um, 19,888 synthesized cells.

8 What follows
==============

- ``net11023``: give the far registers a copy of the driver at their own
  centre where the feeding buffer is strong enough (after the trim, the
  copy's input is no longer a BUFx2), or keep the clock tree stage's
  ``repair_clock_nets`` from standing a leaf's repeater at one end of it.
- The hold cells (5,451) at their causes in the clock tree stage.
- The ECO chain takes 1 h 51 min with three final-report stages; two of
  them only feed the next round's parasitics.
