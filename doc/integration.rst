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
``build/handoff/vep_tile`` and ``build/handoff/gunma_vep``. The files are
listed below.

=========================  ==========================================================
File                       Contents
=========================  ==========================================================
``6_final.gds``            layout, the tile's layout merged at the top
``NAME.lef``               abstract with pins and obstructions
``NAME_slow.lib``          timing model at SS (0.63 V, 100 C)
``NAME_typ.lib``           timing model at TT
``NAME_fast.lib``          timing model at FF
``6_final.v``              netlist of the routed database
``6_final.spef``           parasitics of the routed database
``6_final.sdc``            constraints of the flow's final stage
``NAME_views_CORNER.sdc``  constraints that each timing model was written from
``6_final.odb``            OpenROAD database
=========================  ==========================================================

The top's GDS holds the tile's via cells under names that begin with
``vep_tile_``. Both levels' routers name their generated vias alike (such as
``VIA_VIA45_1_2_58_58``) with different shapes, and a merge that keeps one
cell of each name would change the tile. A chip that merges this GDS with
other layouts must keep cell names apart in the same way.

Each timing model is written in a session with only its own corner loaded and
from constraints without a driving cell on the clock port, because a session
with several corners gives the fast model the slow clock-to-output delays.
Timing at the SRAM pins rests on the kit's typical-only SRAM view with a 10%
derate, so every figure that includes an SRAM path is an estimate.

3 Ports and placement
=====================

The input stream (``s_axis_*``) lies on the south edge on M5, and the output
stream (``m_axis_*``) on the west edge on M6. ``clk``, ``rst_n`` and
``scan_en`` lie on the south edge west of the tile array, and each pair of
scan ports below the tile column of its chains. The port budgets assume the
stream's source abutting the south edge and its consumer beyond the west edge:

=================  ==========================  =====================
Ports              Constraint                  Value
=================  ==========================  =====================
``s_axis_*``       input delay, max            400 ps
``m_axis_*``       output delay, max           450 ps
every stream port  reference                   mean clock arrival
=================  ==========================  =====================

The chip's thermal sensor and process monitor go in the keep-out at the
macro's north-east corner, (411.008, 467.6) to (451.008, 507.6) um from its
origin. The macro has no cells and no wires below M8 there.

4 Clock
=======

``clk`` is the only clock. The macro's registers see it about 1 ns after the
port at SS, because the top's tree delays its register branches to match the
tiles' own insertion delay. The timing model gives the clock-to-output and
setup values against the port. Scan shift runs on the same port at 100 MHz.

5 Power
=======

The macro is fed from the chip's bumps through its M9 straps, which run
north-south, 2.0 um wide, with a strap of each net every 6.0 um. The static drop analysis
assumes each rail's bumps 50 um apart in both directions, VDD bumps at
(25 + 50i, 25 + 50j) um and VSS bumps at (50i, 50j) um from the macro's
origin, with 16 um pads. A bump array on another grid must be analysed again.
Each SRAM is analysed at the power of the kit's SRAM Liberty, about 5.5 mW at
1 GHz, which is above the 2.5 mW that the specification assumes, and each
tile at the power of its own sign-off run. The drop budget of 3% per rail is split 0.5% inside the tile and 2.5%
from the bumps to every pin of the top.

6 Test
======

Scan is full scan with muxed-D flops (``SDFHx1``) in 8 chains from
``scan_in[c]`` to ``scan_out[c]``, shifted with ``scan_en`` high. Each chain
runs through the top's own flops of one strip, then up through the four tiles
of column c / 2 and back. ``SDFHx1`` has only an inverted output, so each
chain inverts at every flop. The chain lengths are recorded with each run
in ``runs/``. Clock gates open while ``scan_en`` is high.

7 Reset
=======

``rst_n`` is synchronous and active low and must be held low for at least one
clock cycle with the clock running. ``s_axis_tready`` and ``m_axis_tvalid``
stay low until every tile is out of reset, five cycles after ``rst_n`` rises.
Section 7 of the specification gives the full behaviour.
