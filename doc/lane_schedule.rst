.. ===========================================================================
.. lane_schedule.rst : tile lane schedule and cycle table
.. ===========================================================================

=================================
gunma-vep tile lane schedule
=================================

1 Design
========

The tile forms one cell record per 8-cycle slot. A record is loaded into the
working registers and the z-window at the end of tile cycle t-1 (phase 3 of
slot s + 1 for the record read in slot s) and is computed in tile cycles t0
to t19. Its result halves leave the tile in cycles t20 + x to t21 + x. Every
unit repeats the same pattern in every slot, so tile cycle tN of a record
falls in slot phase (N + 4) mod 8, and three records are in flight at once.
Only granted cycles are counted. In a held slot every pipeline register keeps
its value.

The four lanes have fixed roles. Lane A forms the velocity products and the
strain-term products and one memory-variable pair of txx. Lane D forms the
elastic-increment products and mechanism 2 of tzz and txz. Lanes B and C form
mechanisms 0 and 1 of all three stresses. A lane takes its operands in the
issue cycle, holds them in its first register, reduces the partial products
in the second cycle and adds the base in the third, so the result of a
product issued in cycle tN is available in cycle tN+3.

A narrowed value is kept as a saturated quotient and a rounding bit. The
rounding bit is added as a carry by the adder that takes the value, or by an
incrementer in front of a lane.

2 Lane slots
============

The lane slots of one slot are listed below by phase. Each entry gives the
product and the tile cycle of the record it belongs to. A stored product
becomes the base of the lane; "- 2P" and "+ P" mark sums with that base. Lanes
B and C take the result of the cycle before as their base.

=====  ==================  ==================  ==================  ==================
Phase  Lane A              Lane B              Lane C              Lane D
=====  ==================  ==================  ==================  ==================
0      cvx ox (t4)         a0 rzz0 (t12),      a1 rzz1 (t12),      a2 rzz2 (t12),
                           stored              stored              stored
1      cvz oz (t5)         b0 thzz + P (t13)   b1 thzz + P (t13)   b2 thzz + P (t13)
2      rp div (t6),        a0 rxz0 (t14),      a1 rxz1 (t14),      a2 rxz2 (t14),
       stored              stored              stored              stored
3      rs ezz - 2P (t7)    b0 thxz + P (t15)   b1 thxz + P (t15)   b2 thxz + P (t15)
4      rs exx - 2P (t8)    free                free                cp div (t8), stored
5      a2 rxx2 (t9),       free                free                cs ezz - 2P (t9)
       stored
6      rs exz (t10)        a0 rxx0 (t10),      a1 rxx1 (t10),      cs exx - 2P (t10)
                           stored              stored
7      b2 thxx + P (t11)   b0 thxx + P (t11)   b1 thxx + P (t11)   cs exz (t11)
=====  ==================  ==================  ==================  ==================

The lanes form 28 products per cell and leave 4 of the 32 slots free. The
products and the cycles of their results are listed below.

=============================  ======  =====  ======  ==============================
Product                        Lane    Issue  Result  Sum formed
=============================  ======  =====  ======  ==============================
cvx ox                         A       t4     t7      velocity increment of vx
cvz oz                         A       t5     t8      velocity increment of vz
rp div                         A       t6     t9      base of thxx and thzz
rs ezz                         A       t7     t10     rp div - 2 rs ezz (thxx)
rs exx                         A       t8     t11     rp div - 2 rs exx (thzz)
rs exz                         A       t10    t13     rs exz (thxz)
cp div                         D       t8     t11     base of elxx and elzz
cs ezz                         D       t9     t12     cp div - 2 cs ezz (elxx)
cs exx                         D       t10    t13     cp div - 2 cs exx (elzz)
cs exz                         D       t11    t14     cs exz (elxz)
a0 rxx0, b0 thxx               B       t10    t14     a0 rxx0 + b0 thxx
a1 rxx1, b1 thxx               C       t10    t14     a1 rxx1 + b1 thxx
a2 rxx2, b2 thxx               A       t9     t14     a2 rxx2 + b2 thxx
a0 rzz0, b0 thzz               B       t12    t16     a0 rzz0 + b0 thzz
a1 rzz1, b1 thzz               C       t12    t16     a1 rzz1 + b1 thzz
a2 rzz2, b2 thzz               D       t12    t16     a2 rzz2 + b2 thzz
a0 rxz0, b0 thxz               B       t14    t18     a0 rxz0 + b0 thxz
a1 rxz1, b1 thxz               C       t14    t18     a1 rxz1 + b1 thxz
a2 rxz2, b2 thxz               D       t14    t18     a2 rxz2 + b2 thxz
=============================  ======  =====  ======  ==============================

The issue cycle of a memory-variable pair is that of its first product; the
second follows in the next cycle, except for a2 rxx2 and b2 thxx, which lane A
issues in cycles t9 and t11 around rs exz. The sums keep every product at its
full 42 bits in a 44-bit result.

A held cell keeps its memory variables through the same products: the
recursion coefficient is replaced by 2^16 and the strain coefficient by 0, and
the new value is taken from bits 31 to 16 of the sum.

3 Narrowing steps
=================

Every narrowing nrs(x, s, w) of a record, and the tile cycle in which its
logic works, is listed below. The result is registered at the end of that
cycle. Operand sums saturate in the cycle in which a lane takes them.

==========================  ===================================  ==============  =====
Value                       Narrowing                            Unit            Cycle
==========================  ===================================  ==============  =====
cvx, cvz, rp, rs, cp, cs    nrs(p, 14, 18)                       coefficient     t1 to t6
Dp_x(txx)                   nrs(D, s_x_txx, 24)                  halo diff       t3
Dm_z(txz)                   nrs(D, s_x_txz, 24)                  window diff     t3
Dm_x(txz)                   nrs(D, s_z_txz, 24)                  halo diff       t4
Dp_z(tzz)                   nrs(D, s_z_tzz, 24)                  window diff     t4
ox                          sat24                                operand sum     t4
oz                          sat24                                operand sum     t5
exx                         nrs(Dm_x(vx'), s_vx, 24)             halo diff       t5
ezz                         nrs(Dm_z(vz'), s_vz, 24)             window diff     t5
div                         sat24                                operand sum     t6, t8
Dp_x(vz')                   nrs(D, s_vz, 24)                     halo diff       t6
vx increment                nrs(cvx ox, k_vx, 24)                lane A narrow   t7
vz increment                nrs(cvz oz, k_vz, 24)                lane A narrow   t8
vx'                         sat24, held rule                     velocity        t8
vz'                         sat24, held rule                     velocity        t9
Dp_z(vx')                   nrs(D, s_vx, 24)                     window diff     t9
exz                         sat24                                operand sum     t10, t11
thxx                        nrs(., k_th, 24)                     lane A narrow   t10
thzz                        nrs(., k_th, 24)                     lane A narrow   t11
elxx                        nrs(., k_xx, 24)                     lane D narrow   t12
thxz                        nrs(., k_th, 24)                     lane A narrow   t13
elzz                        nrs(., k_zz, 24)                     lane D narrow   t13
elxz                        nrs(., k_xz, 24)                     lane D narrow   t14
rxx0', rxx1', rxx2'         nrs(., 17, 16)                       stress          t14
txx'                        nrs(sum, u_xx, 24), sat24            stress          t15
rzz0', rzz1', rzz2'         nrs(., 17, 16)                       stress          t16
tzz'                        nrs(sum, u_zz, 24), sat24            stress          t17
rxz0', rxz1', rxz2'         nrs(., 17, 16)                       stress          t18
txz'                        nrs(sum, u_xz, 24), sat24            stress          t19
==========================  ===================================  ==============  =====

A derived shift is taken from the configuration set of the row it serves,
row V for the velocity steps and row S for the others.

4 Cycle table
=============

The steps of one record are listed below by tile cycle. Row V is L - 2 and
row S is L - 4 for the lead row L of the record.

=====  =====  =========================================================================
Cycle  Phase  Steps
=====  =====  =========================================================================
t-1    3      Record loaded: fields into z-window row 0, parameters and memory
              variables into working registers; txx(V) into the own link register
t0     4      Own link sends txx(V); cvx product
t1     5      Own link sends txz(V); Dp_x(txx) begins with columns c - 1 and c + 1;
              Dm_z(txz) begins; cvz product
t2     6      Own link sends vx'(S); Dp_x(txx) completed with column c + 2; rp
t3     7      Own link sends vz'(S); Dp_x(txx) and Dm_z(txz) narrowed; rs
t4     0      ox formed, cvx ox issued; Dm_x(txz), Dp_z(tzz) narrowed; cp
t5     1      oz formed, cvz oz issued; exx and ezz narrowed; cs
t6     2      div formed, rp div issued; Dp_x(vz') narrowed
t7     3      rs ezz issued; vx increment narrowed; memory variables of row S move
              to the carry register at the end of the cycle
t8     4      vx'(V) formed into z-window row 3, with Dp_z(vx') of row S; rs exx and
              cp div issued; vz increment narrowed
t9     5      vz'(V) formed; Dp_z(vx') narrowed; a2 rxx2 and cs ezz issued
t10    6      exz formed; rs exz, cs exx and the first rxx products issued; thxx
              narrowed
t11    7      thxx products issued; cs exz issued; thzz narrowed
t12    0      rzz products issued; elxx narrowed
t13    1      thzz products issued; txx + elxx formed; thxz and elzz narrowed
t14    2      rxz products issued; rxx' and their sum formed; tzz + elzz formed;
              elxz narrowed
t15    3      thxz products issued; txx' formed; txz + elxz formed
t16    4      rzz' and their sum formed
t17    5      tzz' formed
t18    6      rxz' and their sum formed
t19    7      txz' formed; rxx' copied into the hold register
t20    0      Tile 0 loads result half 0 into west_result
t21    1      Tile 0 loads half 1, tile 1 half 0
t22    2      Tile 1 loads half 1, tile 2 half 0
t23    3      Tile 2 loads half 1, tile 3 half 0
t24    4      Tile 3 loads half 1
=====  =====  =========================================================================

Tile x loads result half h into its west_result register at the end of tile
cycle t20 + x + h, which is phase x + h of slot s + 4. The half is on the west
port of tile (j, 0) in phase 2x + h + 1 of that slot, and the top's capture
register holds it from phase 2x + h + 2 (phase 0 or 1 of slot s + 5 for
x = 3).

5 Result registers
==================

The result of a record must stay in place from t20 to t24 while the next
record forms its own. The registers that hold it are listed below with the
cycle in which they are loaded.

=============================  ===========  ==========================================
Registers                      Loaded       Source
=============================  ===========  ==========================================
txx'                           end of t15   stress sum
tzz'                           end of t17   stress sum
txz'                           end of t19   stress sum
rzz0' to rzz2'                 end of t16   memory-variable rounding
rxz0' to rxz2'                 end of t18   memory-variable rounding
rxx0' to rxx2' (hold)          end of t19   copy of the rounding registers of t14
vx'(S), vz'(S)                 -            z-window row 6, from t16 to t23
=============================  ===========  ==========================================

The rxx values are formed at t14 and would be replaced before t24, so they
are copied into the hold register with the last stress.
