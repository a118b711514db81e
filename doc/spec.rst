.. ===========================================================================
.. spec.rst : gunma-vep block specification
.. ===========================================================================

=====================================
gunma-vep viscoelastic propagator
=====================================

1 Design
========

gunma-vep advances one strip of a 2D P-SV viscoelastic model by one time
step while the strip streams through it. A strip is ``TILE_COUNT`` cells wide
(16 as built) and any number of rows long. Each of the ``TILE_COUNT`` tiles
owns one column of the strip. A tile keeps the rows of its column that the
4th-order z differences need, exchanges halo values with the tiles of the two
columns on either side, and updates one cell every 8-cycle slot with four
24x18 multiply-add lanes. The control top receives the strip on a 1,024-bit
AXI4-Stream port, stages rows in 12 SRAMs, delivers every tile its cell record
once per slot, collects the results into 9 SRAMs and returns them on a second
1,024-bit AXI4-Stream port. One row enters and one row leaves every slot, so
the cluster computes ``TILE_COUNT`` cells per 8 cycles at 1.0 GHz.

The design has two sign-off levels. The tile ``vep_tile`` is hardened once
and placed ``TILE_COUNT`` times under the top ``gunma_vep``.

The levels are listed below.

========  ===========  ===============================  ========================
Level     Module       Content                          Cells
========  ===========  ===============================  ========================
Top       gunma_vep    stream ports, FIFOs, sequencing  about 18,000 of its own
Tile      vep_tile     one column of the strip          about 35,000
Cluster   gunma_vep    top and 16 tiles                 about 579,000
========  ===========  ===============================  ========================

The tile count is the parameter ``TILE_COUNT`` of ``gunma_vep``. It takes
whole tile rows of four, so 12 or 16, and is 16 as built (section 12.1). The
sizes are those measured at the first synthesis, which replace the first
estimate of 22,000 cells a tile and 15,000 for the top.

2 Numbers and formats
=====================

2.1 Fields, memory variables and parameters
-------------------------------------------

A cell carries five fields, nine memory variables and six parameters. Fields
are 24-bit two's-complement integers. Memory variables are 16-bit
two's-complement integers. Parameters are 16-bit unsigned integers.

The cell record is laid out as follows (bit 0 is the least significant bit).

=========  ==========  ==========================================================
Bits       Name        Meaning
=========  ==========  ==========================================================
23:0       vx          x velocity at (i+1/2, k)
47:24      vz          z velocity at (i, k+1/2)
71:48      txx         normal stress at (i, k)
95:72      tzz         normal stress at (i, k)
119:96     txz         shear stress at (i+1/2, k+1/2)
135:120    rxx0        memory variable of txx, mechanism 0
151:136    rxx1        memory variable of txx, mechanism 1
167:152    rxx2        memory variable of txx, mechanism 2
183:168    rzz0        memory variable of tzz, mechanism 0
199:184    rzz1        memory variable of tzz, mechanism 1
215:200    rzz2        memory variable of tzz, mechanism 2
231:216    rxz0        memory variable of txz, mechanism 0
247:232    rxz1        memory variable of txz, mechanism 1
263:248    rxz2        memory variable of txz, mechanism 2
279:264    bx          buoyancy at the vx point
295:280    bz          buoyancy at the vz point
311:296    pm          unrelaxed P-wave modulus
327:312    sm          unrelaxed shear modulus
343:328    tp          P relaxation strength
359:344    ts          S relaxation strength
=========  ==========  ==========================================================

The result record of a cell is bits 263:0 of the same layout, with the
updated values.

Index i is the column (the tile index, 0 to ``TILE_COUNT`` - 1) and k is the
row within the strip (0 first). The staggered positions are those of the
table. Every field has its own binary scale, and the nine memory variables
share one scale (section 2.4).

2.2 Narrowing
-------------

Every narrowing in the design is the function ``nrs(x, s, w)``. It divides the
integer x by 2^s, rounds to nearest with ties away from zero, and saturates the
result to the w-bit two's-complement range. For s = 0 it only saturates.

::

    nrs(x, s, w) = sat_w( (x + 2^(s-1) - [x < 0]) >> s )     for s > 0
    nrs(x, 0, w) = sat_w( x )
    sat_w(y)     = min(max(y, -2^(w-1)), 2^(w-1) - 1)

``>>`` is an arithmetic shift (floor division). The bias term gives ties away
from zero: nrs(3, 1, 24) = 2 and nrs(-3, 1, 24) = -2. Nothing in the design
wraps. Sums are held exactly, with one guard bit for each doubling of the
number of terms, before the narrowing that follows them. The rule follows the
multiply-accumulate sizing of *Quantized Gemmini: A Design Space Exploration
of Integer Precision in DNN Acceleration*, section 4.3 (a sum of N products of
two n-bit operands needs 2n + ceil(log2 N) bits); every product here is kept
at its full 42 bits.

2.3 Differences
---------------

The 4th-order staggered difference of four consecutive values f0, f1, f2, f3
along one axis is formed exactly as an integer, scaled by 24:

::

    D(f0, f1, f2, f3) = 27 * (f2 - f1) - (f3 - f0)

The factor 1/(24 dx) is part of the coefficients. With 24-bit inputs D fits
in 30 bits. The forward and backward forms at index j are:

::

    Dp(f, j) = D(f[j-1], f[j],   f[j+1], f[j+2])
    Dm(f, j) = D(f[j-2], f[j-1], f[j],   f[j+1])

A value outside the strip (a column below 0 or above ``TILE_COUNT`` - 1, or a
row of another strip) reads as zero. New velocities of a row outside the strip
also read as zero.

2.4 Scales and derived shifts
-----------------------------

The configuration gives each field f a binary scale E_f, and the memory
variables a scale E_r. These are signed 6-bit integers: the real value of a
field is F * 2^E_f. The configuration also gives three coefficient scales,
q_v, q_s and q_r (unsigned 6-bit), for the velocity, elastic-stress and
strain-term products.

The tile derives the following shift amounts from the scales once per
configuration set. ``clamp(x, lo, hi)`` limits x to the range.

===========  ===================================================  ===========
Shift        Value                                                Range
===========  ===================================================  ===========
m_x          max(E_txx, E_txz)                                    -
m_z          max(E_txz, E_tzz)                                    -
m_d          max(E_vx, E_vz)                                      -
s_x_txx      clamp(4 + m_x - E_txx, 0, 31)                        5 bits
s_x_txz      clamp(4 + m_x - E_txz, 0, 31)                        5 bits
s_z_txz      clamp(4 + m_z - E_txz, 0, 31)                        5 bits
s_z_tzz      clamp(4 + m_z - E_tzz, 0, 31)                        5 bits
s_vx         clamp(4 + m_d - E_vx, 0, 31)                         5 bits
s_vz         clamp(4 + m_d - E_vz, 0, 31)                         5 bits
k_vx         clamp(q_v + E_vx - m_x, 0, 47)                       6 bits
k_vz         clamp(q_v + E_vz - m_z, 0, 47)                       6 bits
k_xx         clamp(q_s + E_txx - m_d, 0, 47)                      6 bits
k_zz         clamp(q_s + E_tzz - m_d, 0, 47)                      6 bits
k_xz         clamp(q_s + E_txz - m_d, 0, 47)                      6 bits
k_th         clamp(q_r + E_r - m_d, 0, 47)                        6 bits
u_xx         clamp(E_txx - E_r, 0, 31)                            5 bits
u_zz         clamp(E_tzz - E_r, 0, 31)                            5 bits
u_xz         clamp(E_txz - E_r, 0, 31)                            5 bits
===========  ===================================================  ===========

The s shifts bring two difference terms to one exponent before they are added.
The k shifts bring a product to the exponent of its target. The u shifts bring
the memory variables to the exponent of their stress. A clamp is reached only
for scales that no host should choose (a memory-variable scale above its
stress scale, for instance); the result is then still the one given here.

2.5 Update equations
--------------------

One pass computes, for every cell of the strip, the new velocities from the
old stresses, then the new stresses and memory variables from the new
velocities. Below, (i, k) is omitted where it is the cell's own position.

Coefficients (``vep_coefficient``) come from the parameters and the time step
dt (16-bit unsigned) of the configuration:

::

    cvx = nrs(bx * dt, 14, 18)        cvz = nrs(bz * dt, 14, 18)
    cp  = nrs(pm * dt, 14, 18)        cs  = nrs(sm * dt, 14, 18)
    rp  = nrs(pm * tp, 14, 18)        rs  = nrs(sm * ts, 14, 18)

All six are non-negative and at most 2^17 - 1.

Velocity operands and velocities:

::

    ox  = sat24( nrs(Dp_x(txx), s_x_txx, 24) + nrs(Dm_z(txz), s_x_txz, 24) )
    oz  = sat24( nrs(Dm_x(txz), s_z_txz, 24) + nrs(Dp_z(tzz), s_z_tzz, 24) )
    vx' = sat24( vx + nrs(cvx * ox, k_vx, 24) )
    vz' = sat24( vz + nrs(cvz * oz, k_vz, 24) )

Dp_x and Dm_x run over the columns of one row, Dp_z and Dm_z over the rows of
one column. Strain operands from the new velocities:

::

    exx = nrs(Dm_x(vx'), s_vx, 24)
    ezz = nrs(Dm_z(vz'), s_vz, 24)
    div = sat24( exx + ezz )
    exz = sat24( nrs(Dp_z(vx'), s_vx, 24) + nrs(Dp_x(vz'), s_vz, 24) )

Strain terms of the memory variables and elastic increments:

::

    thxx = nrs(rp * div - 2 * rs * ezz, k_th, 24)
    thzz = nrs(rp * div - 2 * rs * exx, k_th, 24)
    thxz = nrs(rs * exz, k_th, 24)
    elxx = nrs(cp * div - 2 * cs * ezz, k_xx, 24)
    elzz = nrs(cp * div - 2 * cs * exx, k_zz, 24)
    elxz = nrs(cs * exz, k_xz, 24)

Memory variables, for c in (xx, zz, xz) and mechanism l in 0, 1, 2, with the
mechanism constants a_l and b_l (18-bit signed) of the configuration:

::

    rc_l' = nrs(a_l * rc_l + b_l * thc, 17, 16)

Stresses:

::

    txx' = sat24( txx + elxx + nrs(rxx0' + rxx1' + rxx2', u_xx, 24) )
    tzz' = sat24( tzz + elzz + nrs(rzz0' + rzz1' + rzz2', u_zz, 24) )
    txz' = sat24( txz + elxz + nrs(rxz0' + rxz1' + rxz2', u_xz, 24) )

Every product above has a 24-bit signed operand and an 18-bit signed
coefficient. ``2 * rs * ezz`` is the product rs * ezz shifted left by one
inside the exact sum. The memory variables are the standard-linear-solid
recursions with dt folded into b_l, so that their sum enters the stress
directly.

The result record carries vx', vz', txx', tzz', txz' and the nine rc_l'.

2.6 Boundary rule
-----------------

The configuration has one boundary bit for each side of the strip: west
(column 0), east (column ``TILE_COUNT`` - 1), first row and last row. Values
outside the strip always read as zero (section 2.3). Where a side's bit is
set, the cells on that edge are held: every value of their result record
equals the input. The velocities of a held cell are held when they are
formed, so that its neighbours use the held values.

2.7 Products per cell
---------------------

The lanes form 28 products per cell: 2 for the velocities, 8 for the strain
terms and elastic increments (rp * div, rs * ezz, rs * exx, rs * exz,
cp * div, cs * ezz, cs * exx, cs * exz) and 18 for the memory variables.
Four lanes over 8 cycles give 32 slots, so 4 are free. The six coefficient
products use the coefficient multiplier, not the lanes. Differences use
shifts and adders, and scales are shifts.

3 Stream interface
==================

Both stream ports are AXI4-Stream with 1,024-bit data. The interface
description of the block gives every port and every outcome. This section
gives the framing.

3.1 Beats and strips
--------------------

A data beat carries two adjacent cells of one row: cell 2b at bits 359:0 and
cell 2b+1 at bits 719:360, for beat b of the row. Bits 1023:720 are ignored.
A row is ``TILE_COUNT``/2 beats (8 as built), in order b = 0, 1, ... A strip
is a packet of whole rows in row order; ``s_axis_tlast`` marks its last beat.

The output has the same framing with result records: cell 2b at bits 263:0,
cell 2b+1 at bits 527:264, bits 1023:528 zero. ``m_axis_tlast`` marks the last
beat of the strip's last row. The output of a strip has exactly as many rows
as were processed (section 3.4), in the same order.

3.2 Configuration packets
-------------------------

A beat with ``s_axis_tuser`` high is a configuration beat. A configuration
packet is one such beat with ``s_axis_tlast`` high. Its layout is:

===========  ========  ======================================================
Bits         Name      Meaning
===========  ========  ======================================================
17:0         a0        recursion coefficient, mechanism 0 (signed, 2^-17)
35:18        a1        recursion coefficient, mechanism 1
53:36        a2        recursion coefficient, mechanism 2
71:54        b0        strain coefficient, mechanism 0 (signed, 2^-17)
89:72        b1        strain coefficient, mechanism 1
107:90       b2        strain coefficient, mechanism 2
123:108      dt        time step (unsigned)
129:124      e_vx      scale of vx (signed)
135:130      e_vz      scale of vz
141:136      e_txx     scale of txx
147:142      e_tzz     scale of tzz
153:148      e_txz     scale of txz
159:154      e_r       scale of the memory variables
165:160      q_v       velocity coefficient scale (unsigned)
171:166      q_s       elastic coefficient scale (unsigned)
177:172      q_r       strain-term coefficient scale (unsigned)
178          bnd_w     hold column 0
179          bnd_e     hold the last column
180          bnd_f     hold the first row
181          bnd_l     hold the last row
197:182      rows      rows of a strip; 0 means that only tlast ends a strip
1023:198     -         ignored
===========  ========  ======================================================

A packet takes effect for the next strip whose first beat is accepted after
it. The design holds two configuration sets. A packet is written into the set
that the newest strip does not use, so a packet that no strip has used yet is
replaced by a later one. If rows that use that set are still in the
input FIFO or in the tiles, the packet is kept in ``vep_config`` and
``s_axis_tready`` stays low until the last of those rows has been written to
the output FIFO. Rows of one strip always use one set.

Configuration beats never enter the input FIFO, so one can arrive between the
beats of a strip. It then applies to the strip after the one in progress. A
packet that must wait is accepted and kept in the input register, and
``s_axis_tready`` stays low behind it. A packet also waits while the 12 chain
words of the previous packet and their 4 delivery cycles are still going out,
and no beat of either kind is accepted while the input FIFO is full. After a
configuration beat accepted while the set that a packet would write is in use
or the chain words are still going out, ``s_axis_tready`` is low for at least
one cycle, also when the beat is dropped, because the ready register is loaded
before the beat is decoded. A configuration beat inside a dropped data tail,
and a data beat between the beats of an over-long packet, are decoded
normally.

3.3 Malformed input
-------------------

Every malformed case has one outcome, and none stops the design.

==========================================  ===================================================
Case                                        Outcome
==========================================  ===================================================
Configuration beat with tlast low           The beat and every further configuration beat up
                                            to and including one with tlast high are dropped.
Data before any configuration since reset   The beats up to and including tlast are dropped.
Strip shorter than ``rows``                 The strip ends at tlast and is processed with the
                                            rows received.
Strip longer than ``rows``                  The strip ends after ``rows`` rows. Later beats up
                                            to and including tlast are dropped.
Partial last row (tlast inside a row)       The row is completed with zero cells and processed
                                            as the strip's last row.
==========================================  ===================================================

3.4 Rows processed
------------------

A strip of N rows gives N output rows. Its last row is the row that holds
tlast or row ``rows`` - 1, whichever comes first. The first-row and last-row
boundary bits refer to these rows.

4 Tile
======

4.1 Units
---------

The tile contains these units.

===================  =====================================================
Unit                 Function
===================  =====================================================
vep_tile_slice       Captures the tile's record halves from the input slice
                     and forwards the slice north. Passes the result slice
                     west and inserts the tile's own result halves.
vep_tile_control     Position, slot phase, clock-gate enable, reset
                     alignment, chain registers, configuration sets and
                     derived shifts.
vep_halo             Halo capture registers and select muxes on all edges.
vep_zwindow          Rows of the column that the z differences need, with
                     their strip tags.
vep_diff             Constant-coefficient differences and operand
                     narrowing.
vep_lane (4)         24x18 multiply-add lane, three pipeline stages.
vep_coefficient      Per-cell coefficient products (one 18x18 multiplier).
vep_lane_schedule    Operand selection and accumulator control over the slot.
vep_requant          Rounding, saturation and cast to 24 or 16 bits.
===================  =====================================================

4.2 Position and serpentine order
---------------------------------

The tiles form a grid of ``TILE_COUNT``/4 tile rows (j, south to north) and
four tile columns (x, west to east). The top ties the position of tile row 0
to (0, x); each tile passes its position north with the row incremented. Tile
(j, x) owns strip column

::

    c = 4j + x          for even j
    c = 4j + 3 - x      for odd j

so that adjacent columns sit in adjacent tiles. The edges that face the next
column (c + 1) and the previous column (c - 1) follow from the position:

=========  ==========================  ==========================
Tile row   Next-column edge            Previous-column edge
=========  ==========================  ==========================
even j     east, north at x = 3        west, south at x = 0
odd j      west, north at x = 0        east, south at x = 3
=========  ==========================  ==========================

Every tile-to-tile net joins an output to the partner input on the facing edge
of the neighbour (east to west, north to south).

4.3 Slot and pipeline
---------------------

Every tile runs a free-running slot phase counter (0 to 7). The top's
sequencer, distribution and collection each run their own copies, so that
every phase select is driven from beside its logic. All of them are aligned
by the reset (section 7). A slot is the 8 cycles from phase 0 to phase 7. The
top grants or holds each slot. In a held slot every pipeline register of the
tiles, of the slices and of the top's distribution and collection logic keeps
its value: they sit behind clock gates whose enable is the slot's grant. The
chains, the phase counters and the configuration registers run in every
cycle.

All pipeline timing below counts granted cycles only. Slot s is the s-th
granted slot and cycle 8s + p is its phase p.

In granted slot s the top reads the record of lead row L(s) and delivers it
to the tiles (section 5.4). Every tile loads the record into its working
registers at the end of phase 3 of slot s + 1. Tile cycle t0 of that record
is phase 4 of slot s + 1, and the record's computation runs for 24 tile
cycles. A new record is loaded every 8 cycles, so three records are in flight
in each tile.

4.4 Rows of a record
--------------------

The record of lead row L holds rows of three different lags. The z-window
depth D is 4:

==================  ============  =========================================
Group               Row           Use
==================  ============  =========================================
Fields              L             enter the z-window
Buoyancies          V = L - 2     velocities formed in this record
Memory variables,   S = L - 4     stresses and memory variables formed in
moduli, relaxation                this record
==================  ============  =========================================

Each record forms vx' and vz' of row V and the stresses and memory variables
of row S. Row S needs vx' of rows S-1 to S+2, and S+2 = V, so the chain
velocity, strain, memory variable, stress runs inside one record.

4.5 Z-window
------------

The z-window holds, for the tile's column, the old fields of rows L to L-4,
the new velocities of rows L-2 to L-6 and the attributes of rows L to L-6.
It shifts by one row when a record is loaded. A row's attributes are its
valid bit, 3-bit strip tag, configuration set, first-row and last-row flags,
all from the control chain (section 4.8). A difference that reaches a row
whose valid bit is clear or whose tag differs from that of the row being
formed reads zero there. Valid bits are cleared by reset, so the first strip
after reset needs no flush.

The strip tag counts strips modulo 8. A difference spans at most 5 rows, so
two different strips within its reach never share a tag.

4.6 Halo exchange
-----------------

Each tile sends the four values that its neighbours' x differences need, in
the first four tile cycles of a record, on its own links:

=========  =============  =====================
Cycle      Value          Row
=========  =============  =====================
t0         txx            V (old)
t0 + 1     txz            V (old)
t0 + 2     vx'            S (formed two records earlier)
t0 + 3     vz'            S
=========  =============  =====================

Every link is 24 bits, launched from a flop and captured in a flop in the next
cycle, with at most a select mux between. The tile keeps one capture register
for the previous column and one for the next column, each loaded through the
mux from the edge that the position names. The previous-column register
drives the forward output of every edge that can face the next column, and
the next-column register those that can face the previous one, so a value
reaches the tile two columns away one cycle after its neighbour. Values for
columns c-2, c-1, c+1 and c+2 are held for the record. Each edge has its own
output registers, so the forward register of an edge that can face either
side is loaded through the mux that the position sets. A tile at an end of the
strip receives zero for its missing neighbours, because the top ties the
unused edge inputs of the array to zero.

4.7 Cycle table
---------------

The chain of one record, in tile cycles, is given below. The lane schedule
(section 4.9) places every product.

========  =========================================================
Cycle     Step
========  =========================================================
t0        working registers loaded, own links send txx(V)
t0-t4     halo values of row V and row S arrive
t2-t8     coefficient products
t4-t10    velocity operands, velocity products, vx'(V), vz'(V)
t5-t12    strain operands (exz waits for vx'(V))
t8-t16    strain terms and elastic increments
t12-t19   memory-variable products and narrowing
t16-t20   stress sums and narrowing
t20-t24   result halves on the result slice
========  =========================================================

The result of the record loaded at the end of phase 3 of slot s + 1 is
placed on the result slice in slot s + 4: tile x loads half h (0: bits
131:0, 1: bits 263:132) of its result record into its west_result register at
the end of phase x + h, which is tile cycle t20 + x + h, so the register holds
it during the next cycle. The last half leaves at tile cycle t24, which is the 24-cycle bound that the z-window depth sets: by then
the old stresses of row S have left the z-window's last stage.

4.8 Chains and slices
---------------------

The control chain word (8 bits) for slot n is loaded by the top at the end of
phase 2 of slot n - 1 and held for 8 cycles:

=====  ===========  ============================================
Bit    Name         Meaning
=====  ===========  ============================================
0      go           the next slot is granted
1      row_valid    the next slot's lead row is a strip row
2      row_set      its configuration set
5:3    row_tag      its strip tag
6      row_first    it is the strip's first row
7      row_last     it is the strip's last row
=====  ===========  ============================================

Each tile registers the chain word, drives the register north, and delays it
by 3 - j further cycles, so every tile sees the top's word four cycles after
the top's register. The tile samples the delayed word in phase 7 of slot
n - 1 and applies go to slot n. The row attributes describe the lead row of the
record read in slot n.

The configuration chain word (24 bits) is {valid, set, addr[3:0],
data[17:0]}. Words 0 to 10 are bits 18a+17 to 18a of the configuration beat
(a is the address). Word 11 holds the last column index (``TILE_COUNT`` - 1)
in bits 3:0, and its bits 17:4 are zero. The top sends the words in ascending
order on consecutive cycles, and a tile ignores addresses 12 to 15. Each tile registers the word, drives it north and writes
data into word addr of set ``set`` when valid. The top sends the 12 words of a
set on every column and grants no slot for a strip of that set until four
cycles after the last word.

The input slice of tile column x (184 bits) is {valid, half, row[1:0],
data[179:0]}. Its valid bit is high for every half of every granted slot,
drain slots included, because a drain record still carries the lagged groups
of strip rows. A group whose row is a drain row, and a beat beyond the last
beat of a partial row, are sent as zeros. Drain rows carry set 0 and tag 0,
and the first strip after reset has tag 0. A tile captures the half that names its row into a staging
register, registers the slice and drives it north. Every half of the record
read in slot s is present on its tile's south_slice in one cycle from phase 5
of slot s to phase 2 of slot s + 1, and is captured at the end of that cycle.
The halves of the next record arrive after the working load.

The result slice of tile row j (133 bits) is {valid, data[131:0]}. It enters
tile (j, 3) from the east (tied to zero by the top) and leaves tile (j, 0) to
the west. Each tile registers it and loads its own half instead in its
insertion cycles, so west_result of tile (j, 0) holds cell x half h during
phase 2x + h + 1 of slot s + 4 (phase 0 of slot s + 5 for x = 3, h = 1). The
top's capture register loads it at the end of that cycle. The valid bit
belongs to the row whose result the slice carries, the lead row of the
granted slot eight granted slots before the one in which the top captures
it. It is set for the halves of a strip row and clear for a drain row.

4.9 Lane schedule
-----------------

The lane schedule is given in *gunma-vep tile lane schedule*: the lane slots
of every phase, each product with its lane and cycles, every narrowing with
its cycle, and the record's cycle table from t-1 to t24. It places the 28
products of section 2.7 on the four lanes and leaves 4 slots free.

4.10 Tile ports
---------------

The tile's ports are listed below. Bit fields of the buses are given in
section 4.8. Every output on one edge lies on the track of its partner input on
the opposite edge.

======================================  ======  =====  ================================
Port                                    Dir     Width  Function
======================================  ======  =====  ================================
clk                                     in      1      core clock (south edge)
south_rst_n, north_rst_n                in/out  1      reset chain
south_scan_en, north_scan_en            in/out  1      scan enable chain
south_position, north_position          in/out  4      {row[1:0], x[1:0]}; row + 1 north
south_control, north_control            in/out  8      control chain
south_config, north_config              in/out  24     {valid, set, addr[3:0], data[17:0]}
south_slice, north_slice                in/out  184    {valid, half, row[1:0], data[179:0]}
east_result, west_result                in/out  133    {valid, data[131:0]}
EDGE_own_in, EDGE_own_out               in/out  24     own halo link, EDGE in north,
                                                       south, east, west
EDGE_fwd_in, EDGE_fwd_out               in/out  24     forward halo link, every edge
south_scan_in, north_scan_out           in/out  2      north-running scan chains
north_scan_in, south_scan_out           in/out  2      south-running scan chains
======================================  ======  =====  ================================

The scan outputs are driven low in the RTL, and the flow stitches the chains.
``scan_en`` passes through the tile without a register. The position passes
through one register in each tile, loaded straight from the south input, so
tile row j holds its position j + 1 cycles after the clock starts, before any
reset can reach it. Every edge drives its own output with the own value and
its forward output by the rule of section 4.6, whatever the column x, so an
edge that faces neither neighbour column drives both, and the tile across it
ignores them.

5 Top
=====

5.1 Units
---------

The top contains these units.

================  ==========================================================
Unit              Function
================  ==========================================================
vep_stream_in     Input registers, beat decode, configuration and data split,
                  row framing, writes to the input SRAMs as a FIFO of 16 rows.
vep_config        Configuration decoder, two sets, set allocation and the
                  configuration chain.
vep_sequencer     Slot phase, grant or hold of every slot, strip start and
                  end, drain rows, row history, reset stretch.
vep_distribute    Reads the input SRAMs and drives the four column slices.
vep_collect       Receives the row result slices and writes the output SRAMs
                  as a FIFO of 16 rows.
vep_stream_out    Reads the output SRAMs into output registers and drives
                  ``m_axis_*``.
vep_sram_128x64   Wrapper around fakeregfile_128x64.
vep_clock_gate    Wrapper around ICGx1_ASAP7_75t_R.
================  ==========================================================

5.2 Input FIFO
--------------

The input FIFO holds 16 rows. A row takes 8 addresses (``TILE_COUNT``/2 of
them used), and every SRAM word holds two cells of one record group:

=========  ======  ==========================================================
Group      SRAMs   Word content (beat b)
=========  ======  ==========================================================
Fields     4       fields of cells 2b and 2b+1 (240 of 256 bits)
Memory     5       memory variables of cells 2b and 2b+1 (288 of 320 bits)
Buoyancy   1       bx, bz of cell 2b, then of cell 2b+1
Moduli 0   1       pm, sm, tp, ts of cell 2b
Moduli 1   1       pm, sm, tp, ts of cell 2b+1
=========  ======  ==========================================================

Input macros 0 to 3 hold the fields, macros 4 to 8 the memory variables
(record bits 263:120 of both cells), macro 9 the buoyancies and macros 10 and
11 the moduli of the even and the odd cell. A partial last row is not padded
in the SRAMs: the row keeps the index of its last beat, and later beats read
as zero.

Every SRAM has its own read address, so each group is read at the lag of
section 4.4: fields of row L, buoyancies of row L-2, the rest of row L-4. A
row is kept until its last group has been read. A row slot being written is
never one being read, so a read and a write of one address in one cycle do
not occur.

5.3 Grant rule
--------------

``vep_sequencer`` decides each slot during the slot before it. A slot is
granted when all of the following hold:

1. its lead row is available: the next row of the strip in progress is
   complete in the FIFO, or a drain row is due (rule a), or a new strip may
   start (rule b);
2. the output FIFO has room for every strip row in flight, this one included;
3. the configuration set of the lead row has been delivered to the tiles.

A held slot freezes the pipeline (section 4.3). The rules for strip
boundaries are:

a. When every row of a strip has entered and no new strip may start, the
   sequencer grants drain rows (lead rows with ``row_valid`` low) until the
   strip is out of the array, which is 9 granted slots after its last row
   entered (P = 9).
b. A new strip may start when the pipeline holds no unfinished strip and the
   FIFO holds min(10, its rows) complete rows, or when an unfinished strip
   needs p more slots and the FIFO holds min(p, its rows) complete rows of
   the new strip. Its rows are then known to push the earlier strip out.
   "Its rows" counts all rows of the strip when its last row is in the FIFO.
c. Inside a strip no drain row is ever granted. A missing row inside a strip
   holds the slot.

With both stream ports ready, every slot across a strip boundary is granted
to a strip row once 9 complete rows, or all rows of the new strip, wait in the
FIFO after the earlier strip's last row has entered. Rule b can start a strip
of R < 9 rows that has no unfinished strip ahead with only R rows waiting, so
up to 9 - R drain slots can pass at the boundaries that follow. The backlog
grows by at least one row per drain slot until it reaches 9. The next strip
cannot start with fewer than min(p, R) rows, because a source may pause
inside it until the earlier strip's ``m_axis_tlast``, and rule c would then
hold the slot with the earlier strip still in the array. The FIFO holds at
most 10 complete waiting rows while five earlier rows wait for their lagged
reads, so P must stay below 10.

5.4 Distribution
----------------

In granted slot s, ``vep_distribute`` reads word w_k of the lead row's groups
in phase k, in the order w = 7, 6, 4, 5, 3, 2, 0, 1 (far tile rows first, the
two column pairs alternating). At 12 tiles the order is 4, 5, 3, 2, 0, 1 in
phases 0 to 5. Word w holds the cells of tile row floor(w/2); beat 2j serves
tile columns 0 and 1 of an even row j, and columns 3 and 2 of an odd row
(section 4.2). Each column slice so carries one half record per cycle, and
tile row j receives its halves j cycles after the top's slice register.

5.5 Collection and output
-------------------------

``vep_collect`` captures the row result slices at the phases of section 4.8,
pairs the cells of each beat and writes the 9 output SRAMs. Each beat takes
one word per macro at row address 8r + b:

=========  ======  ============================================================
Group      SRAMs   Word content (beat b)
=========  ======  ============================================================
Fields     4       fields of cell 2b at bits 119:0, of cell 2b+1 at 239:120
Memory     5       memory variables of cell 2b at bits 143:0, of 2b+1 at 287:144
=========  ======  ============================================================

Unused bits are written as zero and never read. The four tile rows deliver
the same half of four different beats in one cycle, so a staging buffer
serializes the writes, one per macro per cycle and eight per slot. The last
word of a row is written in phase 4 of the granted slot after its result
slot, so that slot must be granted for the row to count as written. A row
result is written only for a lead row whose ``row_valid`` was set, and the
top records whether it is its strip's last row.

``vep_stream_out`` reads complete rows in beat order and drives ``m_axis_*``,
with ``m_axis_tlast`` on the last beat of a strip's last row. A beat waits in
the SRAMs' read data, in a skid register or in the output register. A read is
issued only while these three places hold at most two beats, so the read
enable comes from registers and ``m_axis_tready`` reaches only the skid and
output registers at the port. While ``m_axis_tready`` is high and complete
rows are waiting, one beat leaves in every cycle.

5.6 Top ports
-------------

The top's ports are listed below.

==================  =====  =====  ==============================================
Port                Dir    Width  Function
==================  =====  =====  ==============================================
clk                 in     1      core clock
rst_n               in     1      synchronous reset, active low
s_axis_tdata        in     1024   input stream data (south edge)
s_axis_tvalid       in     1      input beat valid
s_axis_tready       out    1      input beat accepted
s_axis_tlast        in     1      last beat of a strip or of a packet
s_axis_tuser        in     1      configuration beat
m_axis_tdata        out    1024   output stream data (west edge)
m_axis_tvalid       out    1      output beat valid
m_axis_tready       in     1      output beat accepted
m_axis_tlast        out    1      last beat of a strip
scan_en             in     1      scan shift enable
scan_in             in     8      scan chain inputs
scan_out            out    8      scan chain outputs
==================  =====  =====  ==============================================

6 Configuration sets
====================

Each set holds the fields of the configuration beat. The top keeps ``rows``
and the boundary bits; the tiles keep words 0 to 11 (section 4.8) and derive
the shifts of section 2.4. A set is in use from the acceptance of the first
beat of a strip that uses it until that strip's last result row has been
written to the output FIFO. The top counts the strips that use each set, up
at a strip's first accepted beat and down when its last row is written to
the output FIFO. A packet for a set in use waits (section 3.2).

7 Reset
=======

``rst_n`` is synchronous and active low. The top registers it. Its control
state stays in reset while any of the last five registered samples is low,
and leaves reset in the same cycle as the tiles. The tiles receive the
registered reset on the chain and delay it by 3 - j cycles, so every tile
leaves reset in the same cycle, four cycles after the top's register.
``s_axis_tready`` and ``m_axis_tvalid`` are low while the top is in reset.
``m_axis_tvalid`` and ``m_axis_tlast`` are already low in the first cycle of
the top's reset, and ``m_axis_tlast`` is low whenever ``m_axis_tvalid`` is
low.

In cycle t the top is in reset when ``rst_n`` was low in any of cycles t-5
to t-1, and a tile when it was low in cycle t-5. In the first cycle out of
reset every phase counter is at phase 0. The first packet after reset is
written into set 0. The control chain word resets to zero and the
configuration chain's valid bit resets low.

Only control state is reset: valid bits, phase counters, strip tags, FIFO
pointers, the grant chain, configuration valid flags and the malformed-packet
state. Both configuration sets become invalid. A strip in flight is lost and
produces no further output. Every clock gate is open while its reset is
asserted, so a held slot cannot keep stale control state through a reset.
Datapath registers are not reset and never reach an output before they are
written.

A reset of any length, one cycle included, has this effect. No port accepts a
transfer while the logic behind it is in reset, and a transfer offered in the
first cycle after reset is accepted if the logic can take it.

8 Clocks and test
=================

The only clock is ``clk``, named ``core_clk`` in every SDC: 1.0 GHz in mode
``func`` and 100 MHz in mode ``scan_shift``. Both clocks of every SRAM
(``wclk``, ``rclk``) are tied to it.

Scan is full scan with muxed-D scan flops (``SDFHx1``). The tile has four
chains, two running north and two running south, declared in its RTL as ports.
At the top each tile column carries two chains that run up through its tiles
and back down, and the top's own registers join them between ``scan_in`` and
the tile row 0 entry, for 8 chains (``scan_in[7:0]``, ``scan_out[7:0]``).
Chain c runs through the top's flops of strip c and enters tile (0, c / 2) at
``south_scan_in[c % 2]``, and the tile chain's exit drives ``scan_out[c]`` as
in the RTL. The port so reaches a top flop rather than a tile input, whose
hold delay cells leave no room for the port's 400 ps budget. The top's flops
are split west to east into eight strips of equal count. ``SDFHx1`` has only an inverted
output, so a chain inverts at every flop. ``scan_en`` is 0 by case analysis in
``func`` and free in ``scan_shift``. Clock gates take ``scan_en`` on their test
enable.

9 Floorplan
===========

9.1 Tile
--------

The tile is a square block with pins on all four edges. The input slice runs
north through the middle of the tile and the result slice runs west through
the middle, so the four lanes sit in the four quadrants with their operand
registers. Halo ports sit near the ends of each edge, and the chains and the
clock pin sit on the south edge near its west end. Every output lies on the
track of its partner input on the opposite edge, north and south pins on M5
and east and west pins on M4, so neighbouring tiles meet on straight wires.

The tile routes on M1 to M5. Its power grid is M1 and M2 rails with M4 and M5
straps, and its supply pins are the M5 straps.

Utilization is the standard-cell area, taps and buffers included and fill and
decap excluded, over the core area. The core is sized so that the placed
utilization is 57%:

::

    core area = cell area after scan, clock tree and repair / 0.57

The die is the core plus a margin of 1.08 um on every side. Die and core
corners lie on a grid of 0.432 um in x and 2.16 um in y, so rows, sites and
the M4 and M5 tracks of every placed tile coincide with the top's.

The current RTL gives the following outline, from the cell area at global
route (run T4):

::

    cell area, no taps             5,408 um2
    tap density                    36 um2 in 8,663 um2 of core = 0.42%
    core area                      5,408 / (0.57 - 0.0042) = 9,558 um2
    core                           98.496 x 97.2 um
    die                            100.656 x 99.36 um

9.2 Top
-------

The 16 tiles form a 4x4 array in serpentine order (section 4.2) with channels
of at most 8 um. Tile origins lie on the 0.432 um by 2.16 um grid. The nine
output SRAMs stand in a column along the west edge with their pins facing
east, toward the collection logic. The twelve input SRAMs stand along the
south edge with their pins facing the distribution logic. Control sits in the
south-west corner. The input stream enters on the south edge and the output
stream leaves on the west edge.

The chip places its thermal sensor and process monitor at the cluster's
north-east corner. A keep-out of 40 x 40 um there holds no cells and no
routing on M1 to M7. It lies outside every tile, so the die carries a strip
north of the array.

The die follows from the tile, the channels, the SRAM bands and the
keep-out:

::

    width  = west band + 4 tile widths + 3 channels + margins
    height = south band + 4 tile heights + 3 channels + north strip + margins

With the tile of section 9.1 this is

::

    width  = 0.864 + 21.6 + 4 x 100.656 + 3 x 6.912 + 4.32 + 0.864 = 451.008 um
    height = 1.08 + 44.28 + 4 x 99.36 + 3 x 6.48 + 45.36           = 507.6 um

The east strip of 4.32 um holds the tie cells of the array's east edge, and
the north strip of 45.36 um keeps the keep-out 5.36 um clear of the top tile
row. The die is about 24% wider and 19% taller than the first estimate of
365 x 425 um, because the tile has 35,021 cells against the 22,000 planned.

The outline is fixed at RTL freeze and never grows. Tile-to-tile nets are
routed as one straight wire on the edge pins' layer (M4 east-west, M5
north-south) across the channel. The top routes signals on M1 to M7, and its
power mesh is M8 and M9, joined to the bands' rails and to the tiles' M5
straps by via stacks.

9.3 Outline at RTL freeze
-------------------------

The RTL and testbench are frozen at commit b113f9e. The outline that 57%
tile utilization gives for that RTL (sections 9.1 and 9.2) is fixed as
follows, and every later RTL change needs a reason from a report, a review
or a failing test.

The frozen outline is listed below.

::

    tile core          98.496 x 97.2 um    (1.08, 1.08) to (99.576, 98.28)
    tile die           100.656 x 99.36 um
    top core           449.28 x 505.44 um  (0.864, 1.08) to (450.144, 506.52)
    top die            451.008 x 507.6 um
    keep-out           (411.008, 467.6) to (451.008, 507.6)

10 Clock tree
=============

The skew limit of 100 ps through the hierarchy is spent as follows. The top
delivers the clock to all 16 tile clock pins within 40 ps of each other, and
each tile holds its port flops within 25 ps of its own mean arrival, so the
flops on the two sides of any link see at most

::

    40 + 25 + 25 = 90 ps

of skew. The split follows the built trees: the routed top tree spreads the
tile pins by 37.5 ps at SS (runs P8 and P10), and the tile's port flops lie
from -15.9 to +24.8 ps of its mean (run T4). The plan's split of 20, 15 and
15 ps was not met by either tree. The links measure at most 50.6 ps of skew
at SS and 24.7 ps at FF in flat timing of run P10, and every link holds at
FF by at least 116.6 ps with the margin of section 11.2. The top's tree reaches the tile clock pins earlier than its own
registers by the tile's insertion delay, so every register of the cluster
sees one arrival and the top's port registers stay near the mean.

The top's registers, clock gates and SRAMs are clocked by the tree builder.
The SRAMs stay on its tree, where they arrive with the registers beside them.
The tree builder leaves the branches behind clock gates up to 190 ps later
than the free ones, so every leaf net whose registers arrive more than 10 ps
before the latest leaf less 10 ps gets delay cells ahead of its driver. The
registers then lie within the 50 ps that the port budgets allow around the
mean. The tiles have a tree of their own, built after the register tree:

=====================  ==========================================================
Level                  Placement and load
=====================  ==========================================================
Driver                 Beside the clock port, on the port's net
Root                   Crossing (1, 1), the crossing nearest the clock port
Quadrant (4)           The four middle crossings (1, 1), (1, 2), (2, 1), (2, 2)
Leaf (16)              Crossing at the tile's south-west corner, 10 um from its pin
=====================  ==========================================================

Crossing (r, c) is the crossing at the south-west corner of tile (r, c). The
clock port sits in the south-west corner, so the longest path runs from the
port to the root, on to the quadrant buffer at (2, 2) and to the leaf of tile
(3, 3): 264 + 213 + 213 = 690 um. A root in the middle crossing with each
quadrant buffer in its own quadrant's middle gives 903 um. A trial of both
trees on the placed top of run P7, with the placed tile's views, measured the
tile pins at 697 ps and 855 ps at SS after the trim.
Repeaters break the long branches. The difference is then trimmed by delay
cells ahead of the early leaves until the 16 tile pins lie within 18 ps of
each other at SS.

Last, the tile tree and the register tree are aligned: delay is added ahead
of whichever tree is early until the mean tile pin leads the mean of the
top's registers by the tile's insertion delay less 40 ps, within 10 ps. The
insertion delay is the mean of the earliest and latest internal clock paths
of the tile's slow view. The 40 ps lead of the top's registers gives setup to
the paths into the tiles and hold to the paths out of them, which run P6
missed by 128 ps and 26 ps at global route. The skew through the hierarchy
then stays within

::

    40 + 20 (top registers around their mean) + 15 (tile port flops) = 75 ps

Routing moves the trees against each other (by up to 80 ps in run P6), so
after routing the cells that all tiles or all top registers share are
swapped between flavors on the extracted parasitics, keeping each swap that
raises the worse of the worst setup and hold slack, while the lead stays
within 60 ps, which keeps the skew through the hierarchy within 95 ps.

Placed repairs follow on the same parasitics. Only new and resized cells are
legalized, and only their nets are routed again.

- Leaves of the register tree along the west and south edges stretch over up
  to 150 um, and their far registers saw a clock slew of 98 ps at SS and 93
  ps at TT, against 60 ps. A leaf with a sink over 55 ps at SS is cut at the
  median of its sinks along its long side, and the half away from the driver
  gets a copy of the driver at its centre.
- The configuration and control words leave one cell in the south band for
  the four south-row tiles. Each tile pin on such a net gets a buffer of its
  own just outside the tile, so that no tile pin sees a slew beyond those its
  timing view was written for.
- Slew is repaired 20% under the limit, and a net that still has a pin over
  the slew limit is split as the leaves are (the scan enable nets, 60 to 68
  pins over up to 190 um). A net with too few loads to split gets a repeater
  halfway between its driver and each such pin.
- Setup and hold are repaired, hold to 10 ps past zero at FF with the HB
  delay cells.

Nets that the edits change are timed on placement estimates and all others
on the extracted SPEF. Both corners are timed in one session, so the port
budgets are first moved to the reference registers that sign-off picks one
corner at a time (``flow/common/port_budgets.tcl``). The stage runs twice,
each round extracted again: the second makes no clock edits and repairs on
the routed wires of the nets that the first timed on estimates. Flavor swaps
then take up what remains.

11 Timing budgets
=================

11.1 Corners and margins
------------------------

Both levels are timed at SS (0.63 V, 100 C) and FF with 5% derates on cells
and nets, early and late, 10% on the SRAM (its view is typical only), and an
uncertainty of 30 ps for setup and 10 ps for hold. The stream budgets are
400 ps at ``s_axis_*`` and 450 ps at ``m_axis_*``, counted from the mean clock
arrival.

11.2 Link hold margin
---------------------

A tile-to-tile link is flop to flop across a channel, with at most a select
mux between, so its data path is short and its hold check depends on the skew
between two tile clock subtrees. The split clock paths of two tiles are about
175 ps each at FF, and 5% derate on both gives

::

    0.05 x 175 ps x 2 = 17.5 ps, rounded to 18 ps

The hold margin that every tile's link inputs carry at FF is then

::

    50 ps skew + 18 ps derate + 10 ps uncertainty + 7 ps flat timing = 85 ps

It is set as the tile's minimum input delay of -85 ps, so the links do not
depend on the top tree being better than planned. The 50 ps is the link skew
at FF. Clock paths at FF are a little over half as long as at SS, so the
90 ps that section 10 allows at SS comes to about 50 ps there, and the
links measure 24.7 ps at FF in flat timing of run P10.

11.3 Tile port budgets
----------------------

Every tile output drives a neighbour's input across at most 8 um. The
sending tile keeps 350 ps of the cycle and the receiving tile 650 ps, so a
tile's outputs carry an output delay of 650 ps and its inputs an input delay
of 350 ps.

12 Power and sizes
==================

12.1 Cell counts and tile count
-------------------------------

The rule for the tile count takes whichever of 12 and 16 brings the cluster
nearer 370,000 cells, which is 16 only while a tile has fewer than about
25,400 cells. The tile synthesizes to 35,021 cells and the top's own logic to
18,121, so the rule gives 12 tiles (about 438,000 cells against 579,000 for
16). ``TILE_COUNT`` is kept at 16, because the throughput target of 16 cells
per 8 cycles needs 16 tiles, and 12 tiles give 12. The block therefore takes
the measured sizes as its plan: a tile of about 35,000 cells and a cluster of
about 579,000. Nothing is added or removed to move the count toward the first
estimate. The counts are recorded in the run table of the block.

12.2 Static drop
----------------

The static drop limit of 3% per rail is shared between the levels, because
their drops add: 0.5% inside the tile and 2.5% at the top, from the bump sites
to every pin. The chip's bumps over the cluster feed the M9 straps, each
rail's bumps 50 um apart, and each bump is modelled as source points over its
pad. The macro expects its VDD bumps at (25 + 50i, 25 + 50j) um and its VSS
bumps at (50i, 50j) um from its origin. VSS pads on the south and west edges
feed the macro through the part of the pad that lies over it.

The budget assumes 2.5 mW per SRAM macro (*Quantized Gemmini: A Design Space
Exploration of Integer Precision in DNN Acceleration*, section 5.5). The
analysis loads each SRAM with the power of the kit's SRAM Liberty instead,
which is above that figure: 1.345 pJ on each edge of both clock pins and
0.129 mW of leakage, about 5.5 mW at 1 GHz. No further macro power is added.
Each tile is loaded with the power of its own sign-off run. The tile's own
analysis takes that power over the sustained part of its workload and feeds
the tile only where the top's via stacks land on its straps. Figures that rest
on the SRAM's typical-only view are estimates.

12.3 SLVT share
---------------

LVT is the primary flavour. SLVT cells are left to timing repair and are at
most 28% of the cells at each level.
