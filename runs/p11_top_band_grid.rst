.. ===========================================================================
.. p11_top_band_grid.rst : run P11, band grid and placement-stage fixes
.. ===========================================================================

=====================================================================
Run P11: twice the band stacks, and fixes moved into the flow stages
=====================================================================

1 Runs
======

The limits now load each SRAM with the power of the kit's SRAM Liberty
alone, and each level has a goal on its die area. Run P10, the top's last
routed database, was timed and analysed again under them
(``signoff run --only power,ir,slack,clocks,electrical``, 6 cores). Its
drop was then probed with four grids built on P10's placement, and the
chosen grid went into a new top run, P11, from the floorplan on. P11 also
carries the fixes of section 5, each at the flow stage that builds the
structure it changes. The tile was signed off again as run T11, with its
drop fed at P11's stacks.

2 Run P10 under the new limits
==============================

Without the added 2.5 mW per SRAM, the power of the top's workload fell
from 427.0 to 374.4 mW, and the drop from 2.78% and 2.83% to

::

    fail drop/VDD: 2.6226 % (at most 2.5), 18.4 mV at clkbuf_2_2_0_distribute/output_clk (273.888, 13.77)
    fail drop/VSS: 2.7339 % (at most 2.5), 19.1 mV at input_fifo[7].sram/delaybuf_68_core_clk (273.888, 34.02)

The rest of P10 read as on the day it was routed: setup -5.7 ps at SS, hold
met (+8.4 ps), no pin over the slew limit, port registers within 50 ps,
clock slew 78.8 ps at TT on 11 pins. Electrical now passes, and its pending
row was removed.

3 Cause of the drop
===================

The worst spans were read from ``ir/VDD.voltage.csv`` and
``ir/VSS.voltage.csv``, binned 2 um by 5 um across the south band. The drop
below is the worst cell in each bin, in mV, for VDD.

======  ======  ======  ======  ======  ======  ======  ======  ======
y (um)  x 240   x 250   x 264   x 268   x 272   x 274   x 286   x 296
======  ======  ======  ======  ======  ======  ======  ======  ======
5-15    8.9     9.2     12.5    13.4    18.4    18.3    1.8     1.5
25-35   9.4     10.6    12.0    13.3    17.9    17.8    3.9     2.5
======  ======  ======  ======  ======  ======  ======  ======  ======

The channel between ``input_fifo[6]`` (x 254.6 to 263.0 um) and
``input_fifo[7]`` (x 275.9 to 284.3 um) sits at 12 to 18 mV on VDD and up to
19.1 mV on VSS, while the cells just east of ``input_fifo[7]`` see 2 to 4 mV. A VDD bump stands over the channel
(x 275, y 25), so the M8 and M9 mesh there is near the bump's potential, and
the drop is local: from M8 down the M3-to-M8 stacks and along the M3 straps.
The segment currents in ``ir/VDD.current.csv`` show it. The channel, full of
the distribution tree's clock buffers and the SRAMs' clock delay cells,
draws 3.36 mA of VDD through its 15 stacks (up to 0.42 mA each), the same
width east of ``input_fifo[7]`` 0.64 mA (up to 0.15 mA). Every M3 strap of the
channel does reach M8 at both ends of its spans, so the earlier reading
that its rails were fed from one end was wrong: a VDD strap at x 274.9 um
serves the east end. What the channel lacks is stacks for its current.

4 Grid probes
=============

Each probe removed P10's supply wiring, built a grid from a changed
``pdn.tcl`` on the same routed placement, and ran ``signoff run --only
power,ir`` on it (signal wires overlap the new straps, which the analysis
does not see). Probe v0, the committed grid, reproduced P10's figures.

=====  ============================================  ===========  ===========
Probe  Grid                                          VDD drop     VSS drop
=====  ============================================  ===========  ===========
v0     as P10: M8 pairs every 10.584 um, 2.0 um      2.63%        2.73%
v1     v0 with 8 rows of cuts a stack in place of 4  2.40%        2.51%
v2     M8 pairs every 5.292 um, 1.2 um wide          1.94%        1.78%
v3     v2 with 8 rows of cuts a stack                1.79%        1.62%
=====  ============================================  ===========  ===========

Grid v2 was taken. It doubles the stacks on every M3 strap and halves the
M3 between them, for the same pad area on M4 to M7 as v1, and it leaves
0.56% on VDD. Its M8 pitch is a twentieth of the tile rows' pitch, so one
pair in twenty still falls in each channel crossing. In v2 the worst VDD
bin of the channel reads 13.6 mV.

The pictures below show the south band between x 236 and 300 um, with the
two SRAMs, the cells, the M3 straps (VDD red, VSS blue), the M8 straps
(outlined) and the cuts from M3 up (black), on P10 and on P11's placement.
They were drawn by ``flow/gunma_vep/grid_image.py``.

.. image:: img/gunma_vep_p10_band_grid.png
   :width: 450

.. image:: img/gunma_vep_p11_band_grid.png
   :width: 450

5 Changes in run P11
====================

- ``flow/gunma_vep/pdn.tcl``: grid v2.
- ``flow/gunma_vep/scan_stitch.tcl``: each chain enters through the top's
  flops of its strip and ends in its tile chain. Sign-off's full slack list
  of P10 held ``scan_in[7]`` into tile (0, 3) ``south_scan_in[1]`` at
  -2.1 ps: the port drives the tile pin through one buffer, and the tile's
  view puts 141 ps of setup behind its input hold cells.
- ``flow/gunma_vep/pre_resize.tcl``: every net that the top drives into
  several tiles gets a buffer beside each tile pin and one between each
  pair of neighbouring pins before ``repair_design``. In P8 to P10 these
  configuration and control nets became 2-load chains of 90 to 153 um whose
  far pins broke the slew limit until the ECO added a buffer at each pin.
  On P11's placement the hook built 125 pin buffers and 62 pair buffers on
  52 nets.
- ``flow/gunma_vep/pre_global_route.tcl``: every tile-to-tile link is
  drawn as a fixed straight wire on its pins' track before global routing.
  In every routed run, the 12 links that failed pin alignment are exactly
  those whose track lies on a global-route gcell edge (0.570 um pitch from
  the origin) at a gcell index of 5 modulo 7. The detailed router moved them
  off the track in its rip-up passes. A cut-down top with only the tiles and
  links reproduced the 12 detours and passed with the links drawn first.
- ``flow/gunma_vep/eco_place_route.tcl``: a net whose buffers reach 256 or
  more loads over 150 um or more, and that carries a path short of the setup
  target, is rebuilt as a tree by position (section 6).

The first clock tree stage of P11 ran with leaves of at most 30 um and 20
sinks, to shorten the leaf wires behind the 11 slow clock pins. The
register balance then did not converge: the leaves spread from 579 to 768
ps before it and from 749 to 908 ps after six rounds, against 709 to 733 ps
in P10. The setting was taken out and the stage run again; the slow clock
pins remain (section 9). With the default clustering the balance ended
with the leaves within 20 ps (659 to 679 ps at SS, against 709 to 733 ps in
P10).

The global route stage then repaired hold on global-route parasitics, which
read the register leaves behind the balance cells far apart at FF:

::

    [INFO RSZ-0046] Found 2147 endpoints with hold violations.
      410 |       5 |     771 |            0 |    +0.1% | -77.293 | -27197.824 | distribute/column[1].slice_data[43]$_DFF_P_/SI

The same path met hold on placement estimates after the tree (slack
+0.2 ps at FF), and P8's stage had found 796 endpoints at -44 ps. After 50
minutes the worst endpoint had not moved and about 27 ns of the negative
sum remained, so the stage was stopped. Run again with no repair at all
(``SKIP_INCREMENTAL_REPAIR`` = 1), the stage's antenna step stopped with
``ANT-0008`` (no routing found), and with that step skipped (the kit has no
antenna rules) detailed routing found no routes; the cause, read later, was
the links' missing guides (section 6). The stage now repairs slew and setup
and leaves hold to the placed ECO, which times the extracted wires
(``HOLD_SLACK_MARGIN`` = -1000 on the global route target of
``flow/gunma_vep/top.mk``).
Global routing itself ended with no overflow
in either run, at 5.7% of the tracks:

::

    M4             1796925        137425            7.65%             0 /  0 /  0
    M5             1838631        138455            7.53%             0 /  0 /  0
    Total         16032707        913289            5.70%             0 /  0 /  0

6 The select tree of ``m_axis_tready``
======================================

The output select fans out to 528 multiplexers along 390 um of the west
edge. In P10 its buffers ran from the port 40 um north, then 130 um back
south, four deep (BUFx16f, BUFx6f with 12 loads, BUFx4f with 16 loads,
BUFx6f with 39 loads), 269 ps from the select gate to the last buffer. The
ECO step, tried on P10's database without routing, replaced its 36 buffers
with 29 (a BUFx16f beside the gate, 6 BUFx12f, 22 BUFx6f over 24 loads
each), 94 ps from the gate. The session's worst setup paths then no longer
included the output select:

::

    [INFO FLW-0988] eco_place_route: net11870 rebuilt, 36 buffers replaced for 526 loads
    [INFO FLW-0980] eco_place_route: after the select trees, setup 2.9 ps, hold -60.3 ps, ...

The hold figure is that of the new nets on placement estimates, before the
stage's hold repair.

P11's own placement strung the same select through five buffers of BUFx2
to BUFx5, with hold buffers of the clock tree stage inside, and global
route read it at -272.0 ps (section 10). The rebuild was therefore moved
into ``flow/gunma_vep/select_trees.tcl``, which the placement hook
(``pre_resize.tcl``) runs on every wide net and the ECO on those short of
its setup target. On P11's global placement it rebuilt six nets with 220
buffers in all: three in ``stream_out`` of 530 to 1,057 loads (the output
and skid selects among them), the reset ``control_reset_n`` (258 loads) and
two nets of 519 and 1,061 loads that placement had named ``net6015`` and
``net5583``. P11 was run again from placement with it. Its global route
then started setup repair at -95.2 ps on 628 endpoints, against -272.0 ps
on 1,070 before, and ended at -91.9 ps on 585, the worst on the skid
selects (``stream_out/skid_data[444]``), with no overflow.

Detailed routing then stopped at once: ``Global routing failed`` (no
routes). The 6,612 links drawn as fixed wires get no guides from global
routing, and the stage's check then reads the database as unrouted; the
same cause had shown as ``ANT-0008`` in the run without repair. A hook
before detailed routing (``flow/gunma_vep/pre_detail_route.tcl``) now gives
each such net a guide over its two pins, after which the check passes
(``grt::have_routes`` 0, then 1, on P11's database), and detailed routing
was started again from P11's global route. A first version also regrouped the select gate's
direct loads and left the gate driving 45 of them (-82.2 ps); the loads
that the gate reaches without a buffer now stay on it.

P11's placement is shown below (``flow/gunma_vep/layout_image.py``).

.. image:: img/gunma_vep_p11_placed.png
   :width: 450

7 Run T11: the tile fed at the top's stacks
===========================================

``flow/vep_tile/power_sources.py`` reads the top's grid, finds every stack
from a tile's M5 straps to M8, maps it into the tile's coordinates and keeps
the points that all 16 placements share. It fails on a point that lies on
no M5 wire of its net, on a placement without stacks, on a missing net and
on a top given as the tile; each case was run once. On P11's grid each tile
has 380 VDD and 378 VSS points (180 of each on P10's). The bench now prints
the sustained window of the workload, from the first output beat (180.5 ns)
to the last input beat accepted (1040.5 ns); every tile computes a cell in
every slot from 161.5 to 1137.5 ns.

``signoff run signoff/vep_tile.toml --record`` (6 cores) ended SIGNOFF PASS
with 27 checks, on run T10's database and GDS:

::

    PASS  ir           2 of 2 items passed, 1915 s
            note: static, with ideal supplies: VSS at the 378 points of power.sources; VDD at the 380 points of power.sources
    figures: ... power_mw=17.711 ... setup_slack_ns=0.003277 hold_slack_ns=0.005418

The drop is 0.34% (2.37 mV) against 0.5%, at 17.71 mW over the window
(14.27 mW over the whole bench). On P10's grid, with 180 points, a probe
of the same window read VSS at 0.65%, at the tile's north edge, 8.8 um from
the nearest stack row.

8 Cell growth of the routed top
===============================

The top synthesizes to 18,121 cells. Run P10's routed database holds 33,716
standard cells besides taps and fill, counted by the names that each stage
gives its cells. The classes are listed below.

=========================================  ======  ==========================
Class                                      Cells   Made by
=========================================  ======  ==========================
Synthesized cells                          17,876  synthesis, scan swap
Tie cells at SRAM and tile inputs          2,660   repair_tie_fanout
Hold buffers and delay cells               7,623   hold repair, CTS and ECO
Placement repair buffers                   2,187   repair_design in placement
Port buffers                               1,268   buffer_ports
Clock tree (tree builder)                  711     clock_tree_synthesis
Register tree delay and balance cells      678     post_cts.tcl
Repeaters of repair_design after the tree  430     CTS and ECO stages
Tile clock tree                            73      post_cts.tcl
Setup repair buffers and copies            57      repair_timing
ECO tile input buffers                     131     eco_place_route.tcl
ECO clock leaf copies and slew repeaters   19      eco_place_route.tcl
Scan enable delay cells                    3       post_cts.tcl
=========================================  ======  ==========================

The hold cells were traced from each chain of them back to its launching
register and forward to its load. Of 6,025 chains, 3,169 start at a top
register, 1,448 at an input port and 379 at a tile's ``west_result``
outputs. Their loads are top registers' D pins (2,821 cells), top
registers' SI pins (1,632 cells) and SRAM pins (683 cells). The largest
groups are scan hops inside one register bank, such as
``distribute/column.slice_data`` to itself (210 chains) and
``stream_out/skid_data`` to itself (153). The chains are stitched by
position, so consecutive flops hang on different clock leaves, and a hop of
one clock-to-output and a short wire needs the leaves' skew and the derate
on their unshared branches as hold delay. The structural fix is to order
each chain by clock leaf once the tree is built, which is not yet in the
flow. Hold cells on paths from the tiles into the top are few (379 chains),
so the long unshared clock paths between the two trees cost setup margin
rather than hold cells.

9 The project's own checks on run P10
=====================================

The flat timing check now applies the func mode's case analysis to the scan
inputs. The kit's scan flop checks SI with two arcs conditioned on SE and a
third with no condition, so a constant 0 on SE leaves the third one in
place: all 72,752 tile flops and 5,136 top flops read SE at 0 in the flat
session, and their SI was still checked. The check now turns that arc off
on the tile flops whose SE is at 0, and keeps it on the top's flops, whose
SI sign-off times in func. Sign-off also times the scan inputs at each
tile's view, where ``scan_in[7]`` into tile (0, 3) missed by 2.1 ps on P10
(section 5). The broken input of the check (one tile clocked late through a
chain of buffers) still fails it, at -680.2 ps. The sessions on P10 with
run T10's tile read as follows (slack in ps).

==========  ======  =========  =========  =======  ========  =============
Mode        Corner  Setup WNS  Setup TNS  Failing  Hold WNS  SI checks off
==========  ======  =========  =========  =======  ========  =============
func        SS      -30.3      -1,842.5   278      16.2      72,752
func        FF      161.3      0          0        0.9       72,752
scan_shift  SS      1,198.9    0          0        16.2      0
scan_shift  FF      3,175.7    0          0        0.9       0
==========  ======  =========  =========  =======  ========  =============

Before the change, func at SS read -52.5 ps on 284 endpoints; exactly the
six SI endpoints went away. The flat check reads ``m_axis_tready`` 24.6 ps
worse than sign-off because the SDC counts the input budget from the mean
clock arrival of the registers it sees, and in the flat session that mean
takes in the tile flops (816.6 ps against 792.0 ps). Data path, capture
clock, derates and parasitics agree within 0.1 ps. The other worst path,
from the top into a tile's slice input at -30.3 ps, reads +85.1 ps in
sign-off, which times it with the tile's view; it was not traced further.

The link check on the same sessions passes: skew through the hierarchy
98.8 ps at SS, at most 50.6 ps on a link at SS and 24.7 ps at FF, and every
one of the 6,600 links holds at FF by at least 116.6 ps. The scan shift
simulation of P10 passes through all 8 chains (9,734 to 9,738 flops each),
and the four-state reset simulation of its netlist passes.

10 Not yet measured, and what is left
=====================================

P11's routing, ECO rounds and sign-off were still running when this record
was written, so no routed or signed-off figure of P11 is given here.

At global route, P11's setup repair started from -272.0 ps at SS on
``stream_out/output_data[25]`` with 1,070 endpoints short, against -20.4 ps
and 139 endpoints in P8's stage; the select trees of ``m_axis_tready`` are
the worst paths. The chain that placement built there is described in
section 6, and the run was taken back to placement with the trees built by
position. Its figures after that are not yet measured.

The clock slew at TT stays to be solved. In P10 the worst pin (82.4 ps at
SS) hangs on a leaf whose buffer stands 52 um from it across
``input_fifo[6]``, on 147 um of wire. On P11's tree the west band's
register leaves run 100 um and more along the SRAM column (up to 83 ps at
SS on placement estimates, 173 clock pins over 50 ps). A cut of each leaf
into groups of at most 40 um, each group with a copy of the leaf buffer fed
from the leaf's parent net, was tried on P11's built tree: it took the pins
over 50 ps from 173 to 32, but left 71.4 ps where the copies load the
parent net along the whole column, and smaller copies (BUFx6f) made it
worse. The parent level of those trees has to be built for the column as
well; this is not yet in the flow.
