.. ===========================================================================
.. interface.rst : gunma-vep ports, registers and outcomes
.. ===========================================================================

=============================
gunma-vep interface
=============================

1 Design
========

gunma-vep updates a strip of a 2D P-SV viscoelastic model by one time step
as the strip streams through it. The top ``gunma_vep`` takes the strip and
its configuration packets on a 1,024-bit AXI4-Stream input and returns the
updated strip on a 1,024-bit AXI4-Stream output. Inside it, ``TILE_COUNT``
copies of the tile ``vep_tile`` each own one column of the strip. The tile
is hardened separately, so it is verified at its edge ports as well as
through the top.

Both levels run on the single clock ``clk`` and the synchronous, active-low
reset ``rst_n``. ``TILE_COUNT`` is a parameter of ``gunma_vep`` and is 16 as
built (12 is the only other legal value). Figures below are for 16 tiles
unless a 12-tile value is given.

2 Top ports
===========

The ports of ``gunma_vep`` are listed below (section 5.6 of the block
specification).

=============  ===  =====  ===========================================
Port           Dir  Width  Function
=============  ===  =====  ===========================================
clk            in   1      core clock, 1.0 GHz (100 MHz in scan shift)
rst_n          in   1      synchronous reset, active low
s_axis_tdata   in   1024   input beat, south edge
s_axis_tvalid  in   1      input beat valid
s_axis_tready  out  1      input beat accepted
s_axis_tlast   in   1      last beat of a strip or of a packet
s_axis_tuser   in   1      configuration beat
m_axis_tdata   out  1024   result beat, west edge
m_axis_tvalid  out  1      result beat valid
m_axis_tready  in   1      result beat accepted
m_axis_tlast   out  1      last beat of a strip
scan_en        in   1      scan shift enable, 0 in mode ``func``
scan_in        in   8      scan chain inputs
scan_out       out  8      scan chain outputs
=============  ===  =====  ===========================================

The eight scan chains each run up one tile column and back down, and the top's
own registers join them (section 8 of the block specification). ``scan_en``
also drives the test enable of the clock gates.

3 Stream format
===============

3.1 Data and result beats
-------------------------

A data beat carries cells 2b and 2b+1 of one row, where b is the beat's index
within the row. A row is ``TILE_COUNT``/2 beats (8 as built, 6 at 12 tiles)
sent in order of b, and a strip is a packet of whole rows in row order. Bits
1023:720 of a data beat are ignored.

A result beat has the same framing. It carries the result records of cells
2b and 2b+1, which are bits 263:0 of the cell record holding the updated
values. Bits 1023:528 of a result beat are zero. An output row has
``TILE_COUNT``/2 beats.

The cell record and its place in both beats are given below (bit 0 is the
least significant). Cell 2b occupies the record bit positions in both
beats. Fields and memory variables are two's-complement integers, and
parameters are unsigned (section 2.1 of the block specification).

====  =======  =========  ===========  ===================================
Name  Cell 2b  Cell 2b+1  Cell 2b+1    Meaning
               data beat  result beat
====  =======  =========  ===========  ===================================
vx    23:0     383:360    287:264      x velocity at (i+1/2, k)
vz    47:24    407:384    311:288      z velocity at (i, k+1/2)
txx   71:48    431:408    335:312      normal stress at (i, k)
tzz   95:72    455:432    359:336      normal stress at (i, k)
txz   119:96   479:456    383:360      shear stress at (i+1/2, k+1/2)
rxx0  135:120  495:480    399:384      memory variable of txx, mechanism 0
rxx1  151:136  511:496    415:400      memory variable of txx, mechanism 1
rxx2  167:152  527:512    431:416      memory variable of txx, mechanism 2
rzz0  183:168  543:528    447:432      memory variable of tzz, mechanism 0
rzz1  199:184  559:544    463:448      memory variable of tzz, mechanism 1
rzz2  215:200  575:560    479:464      memory variable of tzz, mechanism 2
rxz0  231:216  591:576    495:480      memory variable of txz, mechanism 0
rxz1  247:232  607:592    511:496      memory variable of txz, mechanism 1
rxz2  263:248  623:608    527:512      memory variable of txz, mechanism 2
bx    279:264  639:624    (none)       buoyancy at the vx point
bz    295:280  655:640    (none)       buoyancy at the vz point
pm    311:296  671:656    (none)       unrelaxed P-wave modulus
sm    327:312  687:672    (none)       unrelaxed shear modulus
tp    343:328  703:688    (none)       P relaxation strength
ts    359:344  719:704    (none)       S relaxation strength
====  =======  =========  ===========  ===================================

Index i is the strip column (0 to ``TILE_COUNT`` - 1) and k the row within the
strip, counted from 0.

3.2 Configuration beat
----------------------

A beat with ``s_axis_tuser`` high is a configuration beat, and a
configuration packet is one such beat with ``s_axis_tlast`` high. Its
fields are listed below (section 3.2 of the block specification).

========  ======  =======================================================
Bits      Name    Meaning
========  ======  =======================================================
17:0      a0      recursion coefficient, mechanism 0 (signed, unit 2^-17)
35:18     a1      recursion coefficient, mechanism 1
53:36     a2      recursion coefficient, mechanism 2
71:54     b0      strain coefficient, mechanism 0 (signed, unit 2^-17)
89:72     b1      strain coefficient, mechanism 1
107:90    b2      strain coefficient, mechanism 2
123:108   dt      time step (unsigned)
129:124   e_vx    binary scale of vx (signed)
135:130   e_vz    binary scale of vz (signed)
141:136   e_txx   binary scale of txx (signed)
147:142   e_tzz   binary scale of tzz (signed)
153:148   e_txz   binary scale of txz (signed)
159:154   e_r     binary scale of the memory variables (signed)
165:160   q_v     velocity coefficient scale (unsigned)
171:166   q_s     elastic coefficient scale (unsigned)
177:172   q_r     strain-term coefficient scale (unsigned)
178       bnd_w   hold column 0
179       bnd_e   hold column ``TILE_COUNT`` - 1
180       bnd_f   hold the first row
181       bnd_l   hold the last row
197:182   rows    rows of a strip (0 leaves the end to ``s_axis_tlast``)
1023:198  (none)  ignored
========  ======  =======================================================

The real value of a field F with scale E is F * 2^E. A held cell returns its
input record unchanged (section 2.6 of the block specification).

3.3 Strip framing
-----------------

The framing signals are used as follows.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Signal
     - Meaning
   * - ``s_axis_tuser``
     - High on a configuration beat and low on a data beat. It is read with
       each beat.
   * - ``s_axis_tlast``
     - On a data beat it marks the last beat of a strip. On a configuration
       beat it ends the packet and has no effect on the strip in progress.
   * - ``rows``
     - A non-zero value ends the strip after that many rows, unless
       ``s_axis_tlast`` ends it earlier. Zero leaves the end of the strip to
       ``s_axis_tlast``.
   * - ``m_axis_tlast``
     - High on the last beat of the last processed row of a strip, and low on
       all other result beats.

The last processed row of a strip is the row that holds ``s_axis_tlast`` or
row ``rows`` - 1, whichever comes first (section 3.4 of the block
specification). A strip of N processed rows gives N output rows in the same
order, and the first-row and last-row boundary bits refer to the first and
last of them. Strips of any length from one row are valid. Configuration beats
never enter the input FIFO, so a packet may arrive between two data beats of a
strip.

4 Configuration sets
====================

4.1 Sets and their use
----------------------

The design holds two configuration sets. Each set holds the fields of one
configuration beat. The top keeps ``rows`` and the four boundary bits, and
every tile keeps the chain words of section 4.2 and derives the shifts of
section 4.3 from them. The rules that govern the two sets are listed below
(sections 3.2 and 6 of the block specification).

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Rule
     - Behaviour
   * - Set written
     - A packet is written into the set that the newest strip does not use.
       The newest strip is the one whose first beat was accepted last.
   * - Taking effect
     - A packet takes effect for the next strip whose first beat is accepted
       after it. All rows of one strip use one set, and each row carries the
       index of its set through the pipeline.
   * - Unused packet
     - A packet that no strip has used yet is replaced by a later packet,
       because both are written into the same set.
   * - Set in use
     - A set is in use from the acceptance of the first beat of a strip that
       uses it until that strip's last result row has been written to the
       output FIFO.
   * - Hold
     - A packet whose set is in use is kept in ``vep_config``, and
       ``s_axis_tready`` stays low until the last row that uses that set has
       been written to the output FIFO. The packet is then written into the
       set.
   * - Delivery
     - The top sends the 12 chain words of a written set on each tile column
       and grants no slot for a strip of that set until four cycles after the
       last word.
   * - Reset
     - Both sets become invalid. Data beats that arrive before any packet
       are dropped (section 6).

4.2 Chain words
---------------

The tile receives a set as 12 words of 18 bits on the configuration chain.
Words 0 to 10 are bits 18a+17 to 18a of the configuration beat for word a, and
word 11 holds the last column index (section 4.8 of the block specification).
Their content is given below.

====  =========  ==============================================================
Word  Beat bits  Content (bits of the word)
====  =========  ==============================================================
0     17:0       a0 (17:0)
1     35:18      a1 (17:0)
2     53:36      a2 (17:0)
3     71:54      b0 (17:0)
4     89:72      b1 (17:0)
5     107:90     b2 (17:0)
6     125:108    dt (15:0), e_vx[1:0] (17:16)
7     143:126    e_vx[5:2] (3:0), e_vz (9:4), e_txx (15:10), e_tzz[1:0] (17:16)
8     161:144    e_tzz[5:2] (3:0), e_txz (9:4), e_r (15:10), q_v[1:0] (17:16)
9     179:162    q_v[5:2] (3:0), q_s (9:4), q_r (15:10), bnd_w (16), bnd_e (17)
10    197:180    bnd_f (0), bnd_l (1), rows (17:2)
11    (none)     ``TILE_COUNT`` - 1 (3:0)
====  =========  ==============================================================

4.3 Derived shifts
------------------

Each tile derives the shift amounts below from the scales of a set, once per
set (section 2.4 of the block specification). ``clamp(x, lo, hi)`` limits x to
the range lo to hi.

=======  ===============================  ======
Shift    Value                            Width
=======  ===============================  ======
m_x      max(e_txx, e_txz)                (none)
m_z      max(e_txz, e_tzz)                (none)
m_d      max(e_vx, e_vz)                  (none)
s_x_txx  clamp(4 + m_x - e_txx, 0, 31)    5 bits
s_x_txz  clamp(4 + m_x - e_txz, 0, 31)    5 bits
s_z_txz  clamp(4 + m_z - e_txz, 0, 31)    5 bits
s_z_tzz  clamp(4 + m_z - e_tzz, 0, 31)    5 bits
s_vx     clamp(4 + m_d - e_vx, 0, 31)     5 bits
s_vz     clamp(4 + m_d - e_vz, 0, 31)     5 bits
k_vx     clamp(q_v + e_vx - m_x, 0, 47)   6 bits
k_vz     clamp(q_v + e_vz - m_z, 0, 47)   6 bits
k_xx     clamp(q_s + e_txx - m_d, 0, 47)  6 bits
k_zz     clamp(q_s + e_tzz - m_d, 0, 47)  6 bits
k_xz     clamp(q_s + e_txz - m_d, 0, 47)  6 bits
k_th     clamp(q_r + e_r - m_d, 0, 47)    6 bits
u_xx     clamp(e_txx - e_r, 0, 31)        5 bits
u_zz     clamp(e_tzz - e_r, 0, 31)        5 bits
u_xz     clamp(e_txz - e_r, 0, 31)        5 bits
=======  ===============================  ======

m_x, m_z and m_d are intermediate values. A clamp is reached only for scales
that a host would not choose, and the result is then still the clamped value.

5 Operation
===========

5.1 Flow control and throughput
-------------------------------

The design works in 8-cycle slots. In steady operation one row enters the
array from the input FIFO and one result row leaves it in every granted slot,
so with both stream ports ready the cluster computes ``TILE_COUNT`` cells per
8 cycles. At 16 tiles a row is 8 beats, and both ports then transfer a beat
in every cycle. Each FIFO holds 16 rows.

The figure holds for strips without packets between them. A packet takes one
input cycle and waits while its set is in use (section 4.1), so strips that
each carry a packet lose slots unless the strip two back has been written to
the output FIFO when the packet arrives. At 16 tiles the input has no spare
cycle, so even then about one slot is lost per eight packets.

``vep_sequencer`` decides each slot during the slot before it (section 5.3 of
the block specification). A slot is granted when its lead row is available,
the output FIFO has room for all strip rows in flight including this one, and
the lead row's set has been delivered to the tiles. A held slot freezes the
pipeline of the tiles and of the top's distribution and collection. The
chains, the phase counters and the configuration registers run in every cycle.

A strip starts when no unfinished strip is in the pipeline and min(10, R)
complete rows of it are in the input FIFO, where R is the number of rows of
the strip. Behind an unfinished strip that needs p more slots, it starts when
min(p, R) of its rows are there. R counts all rows of the strip once its last
row is in the FIFO. When all rows of a strip have entered and no new strip
may start, the sequencer grants drain rows, which carry no strip row. Inside
a strip no drain row is granted, and a missing row holds the slot.

A row's result reaches the output FIFO 9 granted slots after the row entered
the array (P = 9 in section 5.3 of the block specification). Note that inside
a strip a slot is granted only with a further row of that strip. A source must
therefore send the rest of a strip without waiting for its output, and must
send min(10, R) rows before it can expect the first result of a strip that
follows no unfinished strip. With the strip's set delivered and nothing ahead
of the strip in the array or the output FIFO, its first result beat is valid
87 to 94 cycles after the cycle in which the last beat of its min(10, R)-th
row is accepted, depending on the slot phase. The first grant waits longer
while the set is still being delivered (rule 3 in section 5.3 of the block
specification).

5.2 Requests on one resource
----------------------------

The outcome where two requests meet on one FIFO, set or SRAM is given below.
The last column names the section of the block specification that fixes it.

.. list-table::
   :header-rows: 1
   :widths: 26 62 12

   * - Case
     - Outcome
     - Specification
   * - Input FIFO full
     - No beat of either kind is accepted (``s_axis_tready`` low) while no
       row slot is free. A row slot is freed when the last of its lagged
       group reads has been made. No beat is lost.
     - 5.2
   * - Input FIFO empty inside a strip
     - The slot is held and the rows in flight stay frozen until the next row
       of the strip is complete in the FIFO.
     - 5.3
   * - Input FIFO empty after a strip's last row
     - Drain rows are granted until the strip is out of the array, unless a
       new strip may start first.
     - 5.3
   * - Output FIFO full (``m_axis_tready`` low)
     - Slots are held while the output FIFO lacks room for the strip rows in
       flight. The input FIFO then fills and ``s_axis_tready`` goes low. No
       row is lost, and the output resumes in order.
     - 5.3
   * - Output FIFO empty
     - ``m_axis_tvalid`` is low. Only complete rows are sent.
     - 5.5
   * - SRAM read and write of one address in one cycle
     - Does not occur. In the input FIFO a row slot being written is not
       one being read. In the output FIFO only complete rows are read, so the
       row being written is not.
     - 5.2, 5.5
   * - Configuration packet inside a strip
     - The packet bypasses the input FIFO and is written into the set that
       the strip in progress does not use, once that set is free. It applies
       to the strip after the one in progress, which itself is unaffected.
     - 3.2
   * - Configuration packet while both sets are in use
     - The packet is kept in ``vep_config`` and ``s_axis_tready`` stays low,
       which also holds any data beats behind it. The wait ends when the last
       row of the older strip has been written to the output FIFO. This needs
       no further input, because the rows that push the older strip out are
       already in the input FIFO or drain rows are granted.
     - 3.2, 5.3
   * - Configuration beat while the set that it would write is in use or
       the chain is busy
     - ``s_axis_tready`` is low for at least one cycle after the beat is
       accepted, also when the beat is dropped as part of a long packet,
       because the ready register is loaded before the beat is decoded. The
       chain is busy while the 12 words of the previous packet and their
       four delivery cycles go out.
     - 3.2
   * - Two packets with no strip between them
     - The second replaces the first.
     - 3.2
   * - Back-to-back strips
     - The first beat of strip B may follow the ``s_axis_tlast`` of strip A
       in the next cycle. With both ports ready, every slot across the
       boundary is granted to a strip row once 9 complete rows, or all rows
       of B, wait in the input FIFO after A's last row has entered the array.
       After a strip of R < 9 rows that starts with no unfinished strip
       ahead, up to 9 - R drain slots can pass at the following boundaries,
       because the backlog grows by at least one row per drain slot. At 12
       tiles, where a row arrives every 6 cycles, simulation over every start
       phase gave at most 5. Strip tags in the z-window keep the two strips
       apart, each row uses the set of its strip, and the output gives A then
       B, each ending with ``m_axis_tlast``.
     - 4.5, 5.3
   * - Source pauses after the first rows of B until A's ``m_axis_tlast``
     - B cannot start with fewer than min(p, R) rows, so A is drained with
       drain rows and its last row leaves with ``m_axis_tlast``. B starts
       once min(10, R) of its rows are in the input FIFO. No drain row is
       granted inside B.
     - 5.3
   * - Transfer in the first cycle after reset
     - See section 7.3.
     - 7

6 Malformed input
=================

Every malformed case has one outcome, and none stops the design. The cases are
listed below (section 3.3 of the block specification). A configuration packet
is one beat, so it cannot be short.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Long configuration packet (a configuration beat with
       ``s_axis_tlast`` low)
     - The beat and all further configuration beats up to and including one
       with ``s_axis_tlast`` high are dropped. Neither set changes.
   * - Data beats before any configuration since reset
     - The beats up to and including ``s_axis_tlast`` are dropped. There is
       no output.
   * - Strip shorter than ``rows``
     - The strip ends at ``s_axis_tlast`` and is processed with the rows
       received. ``m_axis_tlast`` marks the last beat of its last row.
   * - Strip longer than ``rows``
     - The strip ends after ``rows`` rows. Later beats up to and including
       ``s_axis_tlast`` are dropped. ``m_axis_tlast`` marks the last beat of
       row ``rows`` - 1.
   * - Partial last row (``s_axis_tlast`` inside a row)
     - The row is completed with zero cells and processed as the strip's last
       row. Its output row has the full ``TILE_COUNT``/2 beats.
   * - Data beat between the beats of a long configuration packet
     - Decoded normally. The drop of configuration beats goes on up to and
       including the next configuration beat with ``s_axis_tlast`` high.
   * - Configuration beat inside a dropped data tail
     - Decoded normally. The data beats are still dropped up to and including
       ``s_axis_tlast``.

7 Reset
=======

7.1 Reset timing
----------------

``rst_n`` is registered in the top. The top's control stays in reset while any
of the last five registered samples is low, and every tile acts on the
registered reset four cycles after the top's register (section 7 of the block
specification). The top's control is therefore in reset in cycle t when
``rst_n`` was low in any of the cycles t-5 to t-1, and every tile is in reset
in cycle t when ``rst_n`` was low in cycle t-5. Both leave reset in the same
cycle, for a reset of any length. In the first cycle out of reset every phase
counter of the top and the tiles is at phase 0, and the first packet after
reset is written into set 0.

The states for a one-cycle pulse of ``rst_n`` in cycle 0 are given below.

======  =====  ===============  =========  ============================
Cycle   rst_n  Top control      Tiles      s_axis_tready, m_axis_tvalid
======  =====  ===============  =========  ============================
0       low    running          running    as before the reset
1 to 4  high   in reset         running    low
5       high   in reset         in reset   low
6       high   first cycle out  first out  per section 7.3
======  =====  ===============  =========  ============================

A reset that holds ``rst_n`` low for N cycles from cycle 0 ends in the same
way, with the first cycle out at N + 5.

7.2 Outputs in and after reset
------------------------------

The top's outputs behave as follows. Only control state is reset. Datapath
registers are not reset and never reach an output before they are written
(section 7 of the block specification).

.. list-table::
   :header-rows: 1
   :widths: 20 35 45

   * - Output
     - In reset
     - After reset
   * - ``s_axis_tready``
     - Low.
     - High from the first cycle out of reset, because the input FIFO is
       empty and no packet is waiting. It then follows section 5.
   * - ``m_axis_tvalid``
     - Low.
     - Low until the first result row is complete in the output FIFO.
   * - ``m_axis_tdata``
     - Not reset. It has no meaning while ``m_axis_tvalid`` is low.
     - Bits 1023:528 are zero in each result beat.
   * - ``m_axis_tlast``
     - Low.
     - Valid with each result beat, and low whenever ``m_axis_tvalid`` is
       low.
   * - ``scan_out``
     - Low in the RTL, because the tiles drive their scan outputs low. Scan
       chain outputs in the netlist.
     - As in reset, with no function in mode ``func``.

7.3 Reset cases
---------------

The outcome of reset in each state of the design is given below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Reset during a strip
     - The strip in flight is lost and produces no further output. The output
       can stop inside a row, and that strip gets no ``m_axis_tlast``. Rows in
       the input FIFO are lost, both sets become invalid, and a packet kept
       waiting in ``vep_config`` is lost with them.
   * - Beats of the interrupted strip sent after reset
     - They are data beats before any configuration, so they are dropped up
       to and including ``s_axis_tlast``.
   * - Reset during a held slot
     - Every clock gate is open while its reset is asserted, so the reset
       reaches the frozen control state. The outcome is that of a reset
       during a strip, and no stale row reaches the output afterwards.
   * - Reset during a long configuration packet
     - The malformed-packet state is cleared. The next configuration beat is
       decoded as a new packet.
   * - One-cycle reset pulse with results in flight
     - The same effect as a longer reset. The top and the tiles leave reset
       in the same cycle, so the top collects no stale result from a tile.
   * - Transfer in the first cycle in which ``rst_n`` is low
     - The top is not yet in reset in that cycle (section 7.1), so a
       handshake on either port can complete. An accepted input beat is then
       lost with the strip.
   * - Transfer in the first cycle after reset
     - An input beat is accepted. A configuration packet is written into a
       set, and a data beat is dropped up to ``s_axis_tlast`` because no
       configuration has been accepted yet. ``m_axis_tvalid`` is low, so
       ``m_axis_tready`` has no effect.

8 Tile
======

8.1 Tile ports
--------------

The ports of ``vep_tile`` are listed below (section 4.10 of the block
specification). Each output on one edge lies on the track of its partner
input on the opposite edge. ``EDGE`` stands for each of north, south, east and
west.

==============  ===  =====  ===============================
Port            Dir  Width  Function
==============  ===  =====  ===============================
clk             in   1      core clock, south edge
south_rst_n     in   1      reset chain
north_rst_n     out  1      reset chain
south_scan_en   in   1      scan enable chain
north_scan_en   out  1      scan enable chain
south_position  in   4      {row[1:0], x[1:0]}
north_position  out  4      {row[1:0] + 1, x[1:0]}
south_control   in   8      control chain
north_control   out  8      control chain
south_config    in   24     configuration chain
north_config    out  24     configuration chain
south_slice     in   184    input slice
north_slice     out  184    input slice
east_result     in   133    result slice
west_result     out  133    result slice
EDGE_own_in     in   24     own halo link, one per edge
EDGE_own_out    out  24     own halo link, one per edge
EDGE_fwd_in     in   24     forward halo link, one per edge
EDGE_fwd_out    out  24     forward halo link, one per edge
south_scan_in   in   2      north-running scan chains
north_scan_out  out  2      north-running scan chains
north_scan_in   in   2      south-running scan chains
south_scan_out  out  2      south-running scan chains
==============  ===  =====  ===============================

The scan outputs are driven low in the RTL, and the flow stitches the chains.
``north_scan_en`` follows ``south_scan_en`` without a register, and
``north_position`` follows ``south_position`` through one register.

8.2 Position and edges
----------------------

The tiles form ``TILE_COUNT``/4 tile rows j, counted from the south, and four
tile columns x, counted from the west. Tile (j, x) owns strip column c = 4j +
x in an even tile row and c = 4j + 3 - x in an odd one. The edges that face
the next column (c + 1) and the previous column (c - 1) follow from the
position as listed below (section 4.2 of the block specification).

========  ====================  ====================
Tile row  Next-column edge      Previous-column edge
========  ====================  ====================
even j    east, north at x = 3  west, south at x = 0
odd j     west, north at x = 0  east, south at x = 3
========  ====================  ====================

8.3 Chain and slice words
-------------------------

The bit fields of the chain and slice buses are listed below (section 4.8 of
the block specification).

=============  =======  =========  =======================================
Bus            Bits     Name       Meaning
=============  =======  =========  =======================================
control        0        go         the next slot is granted
control        1        row_valid  the next slot's lead row is a strip row
control        2        row_set    configuration set of that row
control        5:3      row_tag    strip tag of that row (strips modulo 8)
control        6        row_first  that row is its strip's first row
control        7        row_last   that row is its strip's last row
configuration  23       valid      the word is to be written
configuration  22       set        set written
configuration  21:18    addr       word index 0 to 11 (12 to 15 ignored)
configuration  17:0     data       word content (section 4.2)
input slice    183      valid      high for every half of every granted
                                   slot, drain slots included
input slice    182      half       0 for record bits 179:0, 1 for 359:180
input slice    181:180  row        destination tile row
input slice    179:0    data       half record
result slice   132      valid      set for a strip row, clear for a drain
                                   row
result slice   131:0    data       half h of a result record
=============  =======  =========  =======================================

Half 0 of a result record is bits 131:0 and half 1 is bits 263:132.

8.4 Chain timing
----------------

The chains run in every cycle, held slots included. Each tile registers the
word of each chain and drives the register north, so each north output is
its south input one cycle later. The timing at tile row j is given below for
slot n, with the phase counted 0 to 7 from the slot's start.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Chain
     - At ``south_*`` of tile row j
     - Use in the tile
   * - reset
     - The top's registered reset, j cycles later.
     - The tile acts on its input 4 - j cycles later, which is four cycles
       after the top's register in every tile row.
   * - control
     - The word for slot n, from phase 3 + j of slot n - 1 for 8 cycles.
     - The tile delays the word by 3 - j cycles after its register and
       samples it in phase 7 of slot n - 1. ``go`` applies to slot n, and
       the row fields describe the lead row of the record read in slot n.
   * - configuration
     - Words with ``valid`` high, for any set that is not in use. The 12
       words of a set arrive in ascending order of ``addr`` on consecutive
       cycles, and bits 17:4 of word 11 are zero.
     - Word ``addr`` of set ``set`` is written. The last word of a set
       reaches the tile at least four cycles before the first control word
       that grants a slot of that set.

8.5 Slice timing
----------------

Pipeline timing counts granted cycles only, because the slice and pipeline
registers sit behind clock gates enabled by the slot's grant (section 4.3 of
the block specification). Slot s is the s-th granted slot. The record read in
slot s passes the events below (sections 4.3, 4.7, 4.8 and 5.4 of the block
specification).

.. list-table::
   :header-rows: 1
   :widths: 48 14 38

   * - Event
     - Slot
     - Phase
   * - The top reads word w of each group, in the order w = 7, 6, 4, 5, 3,
       2, 0, 1 (4, 5, 3, 2, 0, 1 at 12 tiles). Word w serves tile row
       floor(w/2).
     - s
     - k for the k-th word, from 0
   * - Halves of the record reach tile row j, j cycles after the top's slice
       register. The tile captures the halves whose ``row`` field names its
       row at the end of the cycle in which they are on ``south_slice``, and
       forwards the slice north one cycle later.
     - s to s + 1
     - 5 of slot s to 2 of slot s + 1
   * - The record moves into the working registers.
     - s + 1
     - end of 3
   * - Tile cycle t0 of the record.
     - s + 1
     - 4
   * - Own halo links send txx, txz, vx' and vz' (section 8.6).
     - s + 1
     - 4 to 7
   * - Tile column x loads half h of its own result into ``west_result``
       at the end of this phase, so the half is on the wire in the following
       cycle. In other cycles it loads ``east_result``.
     - s + 4
     - x + h
   * - ``west_result`` of tile (j, 0) holds cell x, half h of tile row j.
       The top's capture register loads it at the end of that cycle
       (phase 0 of slot s + 5 for x = 3, h = 1).
     - s + 4
     - 2x + h + 1

The last result half leaves at tile cycle t24, which is the 24-cycle bound
that the z-window depth sets. The record's lead row L holds the fields of row
L, the buoyancies of row L - 2 and the other parameters and memory variables
of row L - 4 (section 4.4 of the block specification).

8.6 Halo links
--------------

A halo link is 24 bits, launched from a flop and captured in a flop in the
next cycle, with at most a select mux between. Each tile sends the values
below on its own links to both neighbours (section 4.6 of the block
specification).

======  =====  =================================
Cycle   Value  Row
======  =====  =================================
t0      txx    L - 2, old value
t0 + 1  txz    L - 2, old value
t0 + 2  vx'    L - 4, formed two records earlier
t0 + 3  vz'    L - 4
======  =====  =================================

The tile loads one capture register for the previous column and one for the
next column, each through the mux from the edge that its position names. The
previous-column register drives the forward output of every edge that can
face the next column, and the next-column register those that can face the
previous one. A value so reaches the tile two columns away one cycle after
its neighbour. Values of columns c - 2, c - 1, c + 1 and c + 2 are held for
the record.

Every edge drives the own value on its own output, and the forward outputs
follow the rule above whatever the column x. An edge that faces neither
neighbour column therefore drives both, and the tile across it ignores them.

8.7 Array boundary and reset
----------------------------

The top drives the array boundary as follows (sections 4.2, 4.6 and 4.8 of the
block specification).

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Tile input
     - Driven with
   * - ``south_position`` of tile row 0
     - (0, x)
   * - Halo inputs on the outer edges of the array
     - zero, so that the tiles at the ends of the strip read zero for their
       missing neighbours
   * - ``east_result`` of tile (j, 3)
     - zero
   * - ``south_control``, ``south_config``, ``south_slice`` and
       ``south_rst_n`` of tile row 0
     - the top's chain and slice registers of that tile column
   * - Scan chains
     - two per tile column, up through its tiles and back down

In reset the tile clears the valid bits of ``north_slice`` and
``west_result``, its grant chain and its strip tags (section 7 of the block
specification). Its halo outputs and the data bits of its slices are datapath
values, so they are not reset and carry no meaning until written. The control
word resets to zero and the configuration word's ``valid`` bit resets low, in
the top's chain registers and in ``north_control`` and ``north_config``.
