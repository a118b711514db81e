.. ===========================================================================
.. integration.rst : gunma-vep integration notes
.. ===========================================================================

=============================
gunma-vep integration notes
=============================

1 Macro
=======

The cluster is delivered as one hard macro, ``gunma_vep``, of 451.008 x
507.6 um. It contains 16 placements of the tile master ``vep_tile`` and 21
``fakeregfile_128x64`` SRAMs, and runs on one clock at 1.0 GHz. The macro uses
M1 to M7 for signals and M8 and M9 for its power mesh. Its supply pins are the
M9 straps. The tile master signs off as a level of its own and is delivered
with the same set of views.

2 Hand-off files
================

``make handoff`` writes the views of each level into
``build/handoff/vep_tile`` and ``build/handoff/gunma_vep``, the tile's first,
since the top is built on them. Each folder holds a ``MANIFEST`` with the
size and SHA-256 checksum of every file, the commit and the run it came
from. The files are listed below.

=========================  ===============================================  =============================================
File                       Contents                                         Modes and corners
=========================  ===============================================  =============================================
``6_final.gds``            layout, the tile's layout merged at the top      all
``NAME.lef``               abstract with pins and obstructions              all
``NAME_slow.lib``          timing model                                     ``func`` and ``scan_shift``, SS (0.63 V, 100 C)
``NAME_typ.lib``           timing model                                     ``func`` and ``scan_shift``, TT
``NAME_fast.lib``          timing model                                     ``func`` and ``scan_shift``, FF
``6_final.v``              netlist of the routed database                   all
``6_final.spef``           parasitics of the routed database                all (one extraction for every corner)
``6_final.sdc``            constraints of the flow's final stage            ``func``, flow only
``NAME_views_CORNER.sdc``  constraints that each timing model was written   the model's corner
                           from
``6_final.odb``            OpenROAD database                                all
=========================  ===============================================  =============================================

The constraints of each mode are ``flow/sdc/NAME_func.sdc`` and
``flow/sdc/NAME_scan_shift.sdc``. They are the files that sign-off timed,
and a chip team reads them for the clock, the case analysis of each mode and
the port budgets. ``NAME_views_CORNER.sdc`` is the ``func`` file without its
driving cell and without its case analysis, from which each timing model was
written. It serves to reproduce a model. ``6_final.sdc`` is the flow's own
copy after routing and is not a sign-off file.

The top's GDS holds the tile's via cells under names that begin with
``vep_tile_``. Both levels' routers name their generated vias alike (such as
``VIA_VIA45_1_2_58_58``) with different shapes, and a merge that keeps one
cell of each name would change the tile. A chip that merges this GDS with
other layouts must keep cell names apart in the same way.

3 Timing models
===============

Each timing model is written in a session with only its own corner loaded and
from constraints without a driving cell on the clock port, because a session
with several corners gives the fast model the slow clock-to-output delays.
Scan enable is left free when a model is written, because OpenSTA writes no
arc for a pin that case analysis holds constant. Every model therefore
serves both modes. It carries the setup and hold of ``scan_en`` (tile:
``south_scan_en``) and the tile's arc from ``south_scan_en`` to
``north_scan_en``, and a chip applies the case analysis of its mode at the
macro's pins. The models carry no derate and no uncertainty. Timing at the
SRAM pins rests on the kit's typical-only SRAM view with a 10% derate, so
every figure that includes an SRAM path is an estimate.

``scripts/model_check.py`` compares each model with timing of the routed
netlist and its SPEF at the model's corner, at input slews of 0 and 20 ps and
three output loads, and allows 7 ps on every arc. The tile's models of run
T12 miss that tolerance at every corner, as listed below.

=========  ============  =================  ================  =================  =================
Model      Setup, hold   Clock-to-output    Clock-to-output   Scan enable        Clock insertion
                         maximum            minimum           feed-through,
                                                              max / min
=========  ============  =================  ================  =================  =================
slow (SS)  within 7.5    -47.9 ps           +28.5 ps          -25.4 / +76.7 ps   equal
typ (TT)   within 7.4    -44.4 ps           -27.9 ps          -20.6 / +62.1 ps   equal
fast (FF)  within 6.7    -44.2 ps           -31.7 ps          -17.6 / +52.5 ps   equal
=========  ============  =================  ================  =================  =================

A negative figure means the model is faster than the netlist. The maximum
clock-to-output is short on outputs whose driver stands far from the pin
(``south_fwd_out``, up to 10 fF of wire), because the model does not carry
that wire's delay. The minimum differs by up to 31.7 ps either way because
the model has one table per arc, written for the maximum, while the kit's
pins have a range of input capacitance. The feed-through of scan enable has
one table as well, so its minimum reads up to 76.7 ps long, which matters
only to hold in ``scan_shift``. A chip that times a tile output against its
own logic should therefore add about 50 ps to the maximum and take 35 ps off
the minimum, or time the netlist with its SPEF. Inside the cluster, the tile outputs drive
neighbour tiles and the top, and the project's flat timing, which reads the
netlists and SPEF of both levels, covers those paths.

4 Ports and placement
=====================

The input stream (``s_axis_*``) lies on the south edge on M5, and the output
stream (``m_axis_*``) on the west edge on M6. ``clk``, ``rst_n`` and
``scan_en`` lie on the south edge west of the tile array, and each pair of
scan ports below the tile column of its chains. The port budgets assume the
stream's source abutting the south edge and its consumer beyond the west edge.
They are listed below.

=================  ==========================  =====================
Ports              Constraint                  Value
=================  ==========================  =====================
``s_axis_*``       input delay, max            400 ps
``m_axis_*``       output delay, max           450 ps
every stream port  reference                   mean clock arrival
=================  ==========================  =====================

The budgets count from the mean clock arrival at the top's registers, not
from the clock port, because the top's registers see the clock about
730 ps after the port at SS (section 6). A source may present ``s_axis_*``
at the pins up to 400 ps after that arrival, and the macro drives
``m_axis_*`` at the pins by 550 ps after it, which leaves the consumer
450 ps.

The chip's thermal sensor and process monitor go in the keep-out at the
macro's north-east corner, (411.008, 467.6) to (451.008, 507.6) um from its
origin. The macro has no cells and no wires below M8 there. In the abstract
LEF the obstructions on M1 to M7, on their vias and on the implant layers
leave the keep-out open, while those on M8 and M9 cover the whole macro.

5 Stream behaviour
==================

Both streams are AXI4-Stream with 1,024-bit data. A data beat carries two
cells, a row is 8 beats and a strip is a packet of rows
(*gunma-vep viscoelastic propagator*, section 3). With both sides ready the
cluster takes and gives one beat per cycle on average, 16 cells every 8
cycles.

A configuration packet is one beat with ``s_axis_tuser`` and
``s_axis_tlast`` high. It applies to the next strip whose first beat is
accepted after it. The design holds two configuration sets, and a packet for
a set still in use is accepted and kept, with ``s_axis_tready`` low behind
it, until the rows that use that set have left the tiles (sections 3.2
and 6).

``m_axis_tready`` may stay low for any time. The output FIFO then fills, the
tiles hold, the input FIFO fills, and ``s_axis_tready`` falls. No beat is
lost or repeated, and a beat on ``m_axis_tdata`` holds while
``m_axis_tvalid`` is high. ``m_axis_tready`` reaches only the output and skid
registers at the port.

6 Clock
=======

``clk`` is the only clock, ``core_clk`` in both modes: 1.0 GHz in ``func``
and 100 MHz in ``scan_shift``. The top's tree delays its register branches
to match the tiles' own insertion delay, so every register of the cluster
sees about one arrival. The figures below are from the routed database that
is handed off (run P19), with its extracted parasitics at SS.

============================================  ==============  =====================
Figure                                        SS              Source
============================================  ==============  =====================
Clock port to the tile clock pins             429.9-469.3 ps  P19, extracted SPEF
Clock port to the top's register clock pins   697.2-827.8 ps  P19, extracted SPEF
                                              (mean 725.6)
Clock port to the SRAM clock pins             679.3-757.6 ps  P19, extracted SPEF
Tile's own insertion delay (slow view)        292 ps          T12
Skew through the hierarchy, flat timing       123.9 ps        P19 flat timing
Skew on any tile-to-tile link, flat timing    48.7 ps         P19 flat timing
============================================  ==============  =====================

The constraints carry 30 ps of setup and 10 ps of hold uncertainty for the
macro's own trees. A chip adds the jitter of its clock source and the skew of
its own tree up to ``clk``. The timing models give clock-to-output and setup
values against the clock port.

7 Power
=======

The macro is fed from the chip's bumps through its M9 straps, which run
north-south, 2.0 um wide, with a strap of each net every 6.0 um. The static
drop analysis assumes each rail's bumps 50 um apart in both directions, VDD
bumps at (25 + 50i, 25 + 50j) um and VSS bumps at (50i, 50j) um from the
macro's origin, with 16 um pads. A bump array on another grid must be
analysed again. Each SRAM is analysed at the power of the kit's SRAM Liberty,
about 5.5 mW at 1 GHz, which is above the 2.5 mW that the specification
assumes, and each tile at the power of its own sign-off run (17.71 mW, run
T12). The drop budget of 3% per rail is split 0.5% inside the tile and 2.5%
from the bumps to every pin of the top. The tile reads 0.34% (run T12); the
top reads 1.84% on VDD and 1.77% on VSS (run P19), worst in the south band
between ``input_fifo[6]`` and ``[7]``.

8 Reset
=======

``rst_n`` is synchronous and active low and must be held low for at least one
clock cycle with the clock running. The macro registers it and stays in reset
while any of its last five samples is low. ``s_axis_tready`` and
``m_axis_tvalid`` are low during that time, and every tile leaves reset in
the same cycle as the top. A beat offered in the fifth cycle after the first
cycle with ``rst_n`` high is the first that can be accepted. Only control
state is reset, a strip in flight is lost, and both configuration sets
become invalid, so the first packet after reset must precede the first
strip (specification, section 7).

9 Test
======

Scan is full scan with muxed-D flops (``SDFHx1``) in 8 chains from
``scan_in[c]`` to ``scan_out[c]``, shifted at 100 MHz with ``scan_en`` high.
Chain c runs through 642 of the top's own flops, then into tile (0, c / 2)
at ``south_scan_in[c % 2]``, up through the four tiles of that column and
back, and leaves on ``scan_out[c]``. ``SDFHx1`` has only an inverted
output, so each chain inverts at every flop. Clock gates open while
``scan_en`` is high. The chains contain every flop of the tiles and of the
top; the SRAMs are not on them.

``scan_en`` reaches tile rows 1 to 3 through the tiles below them, 0.81 to
0.91 ns a row at SS. The slow model therefore asks for 5.05 to 5.64 ns of
setup and 0.44 ns of hold at the pin, against the clock port. The enable
must be static in ``func`` and may change only between shift cycles of
100 MHz.

10 Known limitations
====================

The macro is not signed off: the top's sign-off (run P19) ends SIGNOFF OPEN
on its clock check. The open items at delivery are listed below,
each with its best figure and the run that gave it, and ``signoff/pending``
gives their causes.

=============================  ======================================  ==========
Item                           Best figure                             Run
=============================  ======================================  ==========
Port registers, top            2 of 1,794 more than 50 ps from the     P19
                               mean (54.3 ps at SS)
Clock slew at TT, top          84.8 ps on 5 register clock pins of     P19
                               one leaf, against 60 ps
Skew through the hierarchy     over the 100 ps limit (section 6)       P19
Timing views against netlist   the tile's feed-through of scan enable  T12, P19
                               76.7 ps long at its minimum, and
                               clock-to-output up to 47.9 ps short
                               at SS (section 3); the top's minimum
                               clock tree path 288.8 ps short
=============================  ======================================  ==========

Figures that rest on the SRAM's typical-only view are estimates. The tile's
own items are all met (run T12).
