.. ===========================================================================
.. p7_top_clock_root.rst : run P7, top with the tile tree rooted at (1, 1)
.. ===========================================================================

==============================================================
Run P7: top with the tile tree rooted near the clock port
==============================================================

1 Run
=====

Run P7 took the top from synthesis on run T10's tile (commit 19335c6 and
the changes of this record). As in run P6, synthesis, floorplan and
placement read the tile's views from its placement (``make tile-views``), and
the routed tile's Liberty files and GDS were put in that views folder with
its old dates before the clock tree stage, so that make did not run the
placement again. The abstract LEF of the placed and the routed tile are
identical (diff).

Run P6 missed setup by 128.5 ps and hold by 26.0 ps at global route, and by
187.1 ps and 103.6 ps in the final report. Its diagnosis was the latency of
the two clock trees: about 640 ps to the tile pins and 940 ps to the top's
registers, with 5% derate on each and nothing shared but the clock port. P7
changes three things.

- The tile tree's root moves from the middle crossing (2, 2) to crossing
  (1, 1), the one nearest the clock port in the south-west corner, and the
  quadrant buffers move to the four middle crossings. The longest path from
  the port falls from 903 um to 690 um.
- The top's registers lead the tile registers by 40 ps
  (``CLOCK_ALIGN_OFFSET``), which moves setup to the paths into the tiles
  and hold to the paths out of them.
- A new ECO stage (``flow/gunma_vep/eco_clock_align.tcl``) swaps flavors on
  the cells that all tiles or all top registers share, on the extracted
  SPEF, keeping the swaps that raise the worse of the worst setup and hold
  slack. The flavor swaps of ``flow/common/eco_vt_swap.tcl`` follow, as in
  the tile. The top's hold repair now keeps 10 ps of margin.

2 Trial of the two trees
========================

Both trees were built on P7's placed top, with the placed tile's views and
the routed tile's insertion delay typed into their Liberty files. The placed
tile's clock pin carries every register's clock pin as its load, so the
latencies are higher than with the routed tile's views. The trim rounds
read as follows.

::

    root (2, 2)  [INFO FLW-0935] post_cts: trim round 0, tile pins from 726.2 to 857.3 ps
                 [INFO FLW-0935] post_cts: trim round 3, tile pins from 853.1 to 865.6 ps
    root (1, 1)  [INFO FLW-0935] post_cts: trim round 0, tile pins from 508.4 to 688.9 ps
                 [INFO FLW-0935] post_cts: trim round 5, tile pins from 690.7 to 707.9 ps

The root at (1, 1) gave tile pins at 697 ps against 855 ps after the trim,
and was taken.

3 Clock tree and global route
=============================

With the routed tile's views the tile pins came out at 476.0 to 493.1 ps
at SS, against 637.5 to 650.1 ps in run P6, and the register tree needed
one delay cell (21 ps) to lead the tiles by the offset:

::

    [INFO FLW-0936] post_cts: align round 0, tile pins 485.5 ps, registers 718.5 ps, insertion 292.3 ps, offset 40.0 ps, gap -19.4 ps
    [INFO FLW-0936] post_cts: align round 1, tile pins 482.7 ps, registers 739.4 ps, insertion 292.3 ps, offset 40.0 ps, gap +4.4 ps

The figures below are from the flow's stage reports, setup at SS and hold
at FF.

=============================  ======================  ======================
Figure                         P6                      P7
=============================  ======================  ======================
Tile pins at SS                637.5 to 650.1 ps       476.0 to 493.1 ps
Register mean at SS            940.1 ps                739.4 ps
Clock tree, setup              -38.8 ps (TNS -4.1 ns)  -33.7 ps (one endpoint)
Clock tree, hold               -1.1 ps                 +6.1 ps
Global route, setup            -128.5 ps (-5.06 ns)    -13.7 ps (one endpoint)
Global route, hold             -26.0 ps                -48.1 ps (-5.26 ns)
Global route, overflow         0                       0
Cells (no taps or fill)                                32,623
SLVT share                                             1.7%
=============================  ======================  ======================

The one setup miss at both stages lies inside the top, from
``stream_out/skid_valid`` through a hold delay cell and a fan-out tree into
the enable of ``stream_out/output_gate``. The hold misses at global route
are inside the top as well: SRAM write data in the output FIFO and scan
inputs of ``distribute/first_data``. The flow's own repair at global route
ended them at +1.3 ps (8.7 ps short of its 10 ps margin), and the stage
report, which routes the design again from scratch, reads them at -48.1 ps.
Detailed routing was started on this database.

4 Routing and ECO
=================

Detailed routing ended with no violations. On the extracted SPEF the trees
had moved apart again: the tile pins came out at 411.0 ps, 72 ps earlier
than at the clock tree stage, spread over 51.4 ps, and the top's registers
now trailed the tile registers by 43 ps instead of leading by 40 ps. The
register tree moved by 7 ps only, so the error lies in the placement
estimate of the tile tree's long nets, which the tree stage times with the
wire resistance and capacitance of M5.

The alignment ECO gained a first stage for the spread (commit of this
record): the cells that serve one tile alone take a slower flavor on the
earliest tile or a faster one on the latest. It then aligned the trees as
planned:

::

    [INFO FLW-0978] eco_clock_align: tile pins spread over 51.4 ps
    [INFO FLW-0979] eco_clock_align: spread round 4, tile_clock_delay_4_tile_clock_leaf_0_111167 to BUFx2_ASAP7_75t_SL, tile pins spread over 37.5 ps
    [INFO FLW-0973] eco_clock_align: before, tile pins 411.2 ps (spread 37.5), registers 746.4 ps, insertion 292.3 ps, gap +42.9 ps, setup -57.0 ps, hold -44.8 ps
    [INFO FLW-0974] eco_clock_align: round 3, tile_clock_driver to BUFx16f_ASAP7_75t_R, gap -3.7 ps, setup -19.9 ps, hold -27.8 ps
    [INFO FLW-0975] eco_clock_align: after, 5 swaps, tile pins 457.5 ps (spread 37.5), registers 740.3 ps, gap -9.5 ps, setup -18.9 ps, hold -25.8 ps

Before the alignment the worst setup and hold were -66.0 ps and -44.8 ps.
The spread stopped at 37.5 ps, because no single swap on the earliest or
latest tile lowered it further without costing more than 1 ps of the worse
slack. The 20 ps that the plan gives the tile pins is therefore missed.

The flavor swaps then closed part of the rest:

::

    [INFO FLW-0960] eco: before, setup -18.9 ps, hold -25.8 ps
    [INFO FLW-0961] eco: round 0, 94 failing endpoints, 139 cells swapped, setup -13.1 ps, hold -25.8 ps
    [INFO FLW-0965] eco: slew round 0, 144 pins over the limit, 38 drivers swapped, setup -13.1 ps, hold -25.8 ps
    [INFO FLW-0963] eco: hold round 0, 500 failing endpoints, 256 cells slowed, setup -13.1 ps, hold -25.8 ps
    [INFO FLW-0962] eco: after, 509 cells swapped, setup -13.1 ps, hold -25.8 ps, 51 pins over the slew limit

5 Results
=========

The flow's final report on the routed SPEF, with setup at SS and hold at
FF, compares with run P6 as follows.

=============================  ======================  ======================
Figure                         P6                      P7
=============================  ======================  ======================
Setup WNS (TNS)                -187.1 ps (-7.14 ns)    -13.1 ps (-0.11 ns)
Hold WNS (TNS)                 -103.6 ps (-32.8 ns)    -25.8 ps (-2.09 ns)
Tile pins at SS                                        457.5 ps, spread 37.5 ps
Register mean at SS                                    740.3 ps
Router violations              0                       0
SLVT share                                             2.3%
=============================  ======================  ======================

The worst setup path runs from ``m_axis_tready`` through the enable of the
528 output registers of ``stream_out``, inside the top. The worst hold paths
run from the result slices of tile rows 0 and 2 into
``collect/captured``, as in P6. No flavor swap moves them further: their
data paths hold no cell that the top owns but the capture register, so they
need hold delay cells on the top's side, which is an ECO with placement and
incremental routing that the project does not have yet.

A trial on a copy of the database let the alignment move whole levels of
the trees as well (the four quadrant buffers, the sixteen leaves, the first
buffers of the register tree). It kept one move and raised hold from -25.8
to -24.0 ps, with setup at -13.8 ps, and was not taken into the flow.

6 Sign-off
==========

``signoff run`` on P7 ran every check but drc, which at the top checks 469
windows of 10 um and would take about 14 hours at run P3's rate:

::

    SIGNOFF FAIL gunma_vep (not signed off): 21 passed; failed: equiv, grid; open: ir, lvs, slack, clocks, electrical, record; not applicable: frozen, antenna, rebuilt, faults; not run: drc

Equivalence and the grid pass, and failed only because their pending rows
from run P3 were still listed. The open items are listed below.

=============  ==============================================================
Check          P7 figure
=============  ==============================================================
slack          setup -19.0 ps at SS (m_axis_tready into stream_out, 34
               endpoints), hold -25.8 ps at FF and -8.0 ps at TT (tile
               result slices into collect, 199 endpoints at FF)
clocks         clock slew 93.0 ps at TT against 60 ps on 53 of 5,136 clock
               pins of stream_out; the port registers pass
ir             VDD 2.74%, VSS 2.82% against 2.5%, in the south band
electrical     31 pins over the slew limit at SS (collect/capture_gate SE at
               496.4 ps), one pin 0.7 fF over its capacitance limit
lvs            vep_tile is not drawn as in its library (see below)
record         no row in runs/signoff.csv before this run
=============  ==============================================================

An XOR of every cell under vep_tile in the top's GDS against the tile's
own GDS (KLayout) finds one difference, in the via cell
``VIA_VIA45_1_2_58_58``. Both levels' GDS define a cell of that name, the
top's with two M4 and two M5 shapes and the tile's with one of each, and the
merge of the final stage keeps the top's. The tile's vias of that kind so
change in the top's GDS. The via cells of one level need names of their
own.

The power on the workload is 426.5 mW, the cluster's 16 tiles at 14.27 mW
each included.

A second run with ``--record`` wrote the top's first rows to
``runs/signoff.csv`` and gave the same figures. The rows for equivalence,
the grid and the record have since been removed from ``signoff/pending``.

The project's own checks on P7 read as follows.

=======================  ====================================================
Check                    P7 result
=======================  ====================================================
Floorplan, layers, SLVT  pass, SLVT 2.3% of 32,586 cells
Pin alignment            fail, the same 12 of 6,612 nets as in run P3
Flat timing              fail: setup -121.9 ps at SS in func (415 endpoints),
                         hold -34.7 ps at FF in both modes (340 endpoints)
Link and hierarchy skew  pass: hierarchy 71.3 ps at SS and 54.7 ps at FF,
                         links at most 50.6 ps, every link's hold at least
                         +116.6 ps at FF
Scan shift               pass, 8 chains of 9,734 to 9,738 flops
Four-state reset         pass
Broken inputs            pin alignment, flat timing, link skew fail as they
                         must
=======================  ====================================================

The worst flat setup path is not seen by the top's block-level timing. One
INVx4 in ``configuration`` drives the configuration inputs of all four tiles
of row 0 over 87 fF, and flat timing puts about 485 ps on the net to tile
(0, 3), more than the tile's Liberty view gives for the same pin. The net
needs buffering in the top, and the top's repair needs a wire-length limit
that catches it.

8 What follows
==============

- Hold delay cells on the tile result paths into ``collect``, placed and
  routed by an ECO stage.
- The tile tree's long nets timed at the clock tree stage with the wire
  resistance and capacitance that their routed layers give, so that the
  trim and the alignment hold after routing.
- Buffering of the configuration nets that fan out over a tile row.
- Via cell names of their own in the tile's or the top's GDS, so that the
  merge leaves the tile as drawn.
- The clock slew of stream_out's registers, the slew on the collection
  clock gate's scan enable, and the grid in the south band.
