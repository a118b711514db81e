.. ===========================================================================
.. p3_top_to_route.rst : top run P3
.. ===========================================================================

==================================
P3: the top through routing to GDS
==================================

1 Run
=====

P3 ran the top from synthesis on commit c9035be (local phase counters and the
registered output read) on the outline that the 57% tile gives, 451.008 x
507.6 um (section 9.2 of *gunma-vep viscoelastic propagator*). The tile was
taken by its views: from the tile's clock tree (run T4) up to the top's clock
tree, and from the routed tile's hand-off for global routing on. The top's
clock tree is the one of run C6.

The figures are listed below, at SS for setup and FF for hold.

========================  ==========  ============  ==============
Figure                    Placed      Clock tree    Global route
========================  ==========  ============  ==============
Cells (no taps or fill)   22,534      29,545        -
Setup WNS / TNS           +227.8 ps   -56.7 ps      -73.8 ps
                          0           -0.105 ns     -0.126 ns
Hold WNS                  -29.2 ps    -58.9 ps      -14.1 ps
Overflow                  -           -             0
========================  ==========  ============  ==============

The tile pins arrive within 12.5 ps of each other (645.2 to 657.7 ps at SS),
and lead the mean of the top's registers (948.9 ps) by the tile's insertion
delay of 299.6 ps within 0.7 ps.

2 Diagnosis
===========

Global routing first ended with five gcells one track over capacity, below
the south pins of the first tile row and over the tiles on M6 and M7, with
7.8% of all tracks used. The platform's derating of 25% on every layer was
lowered to 10% for the top (``flow/gunma_vep/pre_global_route.tcl``), and the
next global route had no overflow.

The worst setup path after the tree runs from ``m_axis_tready`` into the
enable of the skid register's clock gate:

::

    Startpoint: m_axis_tready (input port clocked by core_clk)
    Endpoint: stream_out/skid_gate/gate
              (rising clock gating-check end-point clocked by core_clk)
                                    -73.78   slack (VIOLATED)

A clock gate sees its clock earlier than the registers behind it by their
subtree, about 180 ps here, and the port's budget of 450 ps counts from the
registers' mean. Commit b113f9e moves the selects that ``m_axis_tready``
decides to the registers' D inputs and opens both output gates on register
state alone. P3's database is from the RTL before that change.

At global route 63 pins miss the slew limit, most of them scan-enable pins
in ``stream_in`` and ``configuration`` (472 ps against 320 ps), because the
flow repaired that tree while case analysis held the enable low. The top's
ECO stage repairs slew with the enable free.
