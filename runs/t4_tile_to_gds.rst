.. ===========================================================================
.. t4_tile_to_gds.rst : tile run T4
.. ===========================================================================

=============================
T4: the tile to GDS and views
=============================

1 Run
=====

T4 took the finished tile RTL through every stage of ``flow/vep_tile`` to
GDS, wrote its views one corner a session from the routed database and its
SPEF, and ran ``signoff run signoff/vep_tile.toml`` in full.

The first pass on the outline of run T3 (93.312 x 97.2 um) reached global
route without overflow and with WNS -0.3 ps, but the clock tree and hold
repair had raised the utilization from 56.9% at placement to 62.7%. The
specification sizes the core for 57% with scan, the tree and every repair in
(section 9.1), so ``flow/vep_tile/outline.py`` derived the outline again
from that global route:

::

    cells 5408.3 um2, taps 36.0 um2 in 8663.1 um2 of core
    core for 57%: 9557.9 um2
    export DIE_AREA  = 0 0 100.656 99.360

The tile was then run again from the floorplan on that outline. The figures
are listed below, timed at SS for setup and FF for hold, with SPEF at each
corner once routed.

=====================  =========  ===========  =============  ===========
Figure                 Placed     Clock tree   Global route   Final
=====================  =========  ===========  =============  ===========
Cells (no taps, fill)  34,450     37,794       -              38,071
Utilization            56.9%      56.8%        -              57.0%
Setup WNS (ps)         -7.5       -17.1        0.0            +3.0
Hold WNS (ps)          -96.2      +4.3         -              -17.3
SLVT share             0.0%       0.6%         -              0.8%
Overflow               -          -            0              -
=====================  =========  ===========  =============  ===========

The placed figures are from the first outline, whose placement differs from
the second only in scale. Detailed routing took 8 iterations from 14,251
violations to none. The clock's mean insertion is 337 ps at SS and 199 ps at
FF, and the port registers lie from -15.9 to +24.8 ps of the mean at SS.

2 Sign-off
==========

``signoff run`` passed 24 checks, DRC, LVS, the grid, IR drop, clocks,
gate-level simulation, coverage and mutants among them, and failed three:

::

    FAIL  electrical   fail port_buffers: 1 ports meet logic with no buffer or pad between: south_scan_en
    FAIL  slack        fail hold/func/FF: -0.012031 ns (at least 0), south_own_in[4] to
                       halo/west_forward_n_q[4]$_DFF_P_/D; 11 of 9132 endpoints miss
                       fail hold/scan_shift/SS: -0.14139 ns (at least 0), south_scan_en to
                       control/north_config[0]$_DFF_P_/SE; 69 of 13737 endpoints miss
    ERROR record       runs/signoff.csv has no row for vep_tile

3 Diagnosis and fix
===================

Scan enable is held low by case analysis in the functional SDC, so the
flow's port buffering skipped it and the port still drives the first level
of its tree. The same port must reach every scan flop later than its clock
by the 85 ps link margin, and the tree's shortest branches miss that by up
to 141 ps. Hold repair at the tree stage had tried to pad each of the
several thousand pins and gave up. The functional hold misses are on the
halo inputs: the tree stage repaired them 10 ps past zero with placement
parasitics, and the routed SPEF took 22 ps of that away.

A repair on the routed database was tried first. In a session of its own it
put a buffer at the scan-enable port, three HB4 delay cells at the root of
the enable's tree (its hold slack went from -95.3 to +28.3 ps with the
extracted SPEF), 18 delay cells on the halo inputs, and rerouted the 148
nets whose pins were added or moved. Its detailed route failed twice: first
it broke connectivity on 356 nets and crashed (signal 11), then it counted
762,987 violations at 60% of its first pass. The stage was dropped.

The same fixes went into the flow instead: the scan-enable buffer of the
top's flow serves both levels (``flow/common/pre_resize.tcl``), the clock
tree stage puts the delay cells at the root of the enable's tree until its
hold has the margin (``flow/common/post_cts.tcl``), and the tile repairs
hold 30 ps past zero. Run T5 carries them.

Not judged in this run: the tile in flat timing of the cluster, where its
link inputs meet the neighbouring tiles.
