.. ===========================================================================
.. design_review.rst : review findings of the gunma-vep plan
.. ===========================================================================

=============================
gunma-vep design review
=============================

1 Review of the plan
====================

The gunma-vep plan was reviewed against the requirements before design work,
by working concrete cases through it. The findings fall into three classes:
ordinary operation (O), limits, errors and mode changes (L), and budgets (B).
A second review of the plan gave the cases R1 to R4. Every fix is now part of
the block specification, and the section numbers below refer to it. The last
column names the bench run, script or sign-off run that covers each case and
its result. Bench runs are named by the plusargs of the top-level testbench
(tb/tb_gunma_vep.sv). The findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 7 9 32 28 24

   * - Id
     - Severity
     - Failing case
     - Fix, or the reason for none
     - Covered by
   * - O1
     - high
     - Once the run-time time step scales the buoyancies and unrelaxed
       moduli, a cell needs 34 lane products, two more than four lanes give
       in 8 cycles. The slot would grow to 9 cycles, which is 14.2 cells per
       8 cycles.
     - A separate 18x18 coefficient multiplier forms the per-cell
       coefficients outside the critical chain, so the lanes take 28
       products in 32 slots (sections 2.5 and 2.7).
     - Lane schedule table, *gunma-vep tile lane schedule*, section 2 (28
       products in 32 slots). ``test=random,seed=1`` and
       ``test=random,seed=2``, bit-exact with a time step that is not a
       power of two (both pass).
   * - O2, L1
     - high
     - Taking the forward value from the physically opposite edge fails at
       the tiles beside a row end. Tile 4 receives zero for column 2, because
       its south forward input comes from a tied capture in tile 3, and tile
       5 misses column 3 in the same way. The x differences of 12 of the 16
       columns are then wrong in every row.
     - Each tile keeps one capture register for the previous column and one
       for the next, loaded through the mux that its position selects. Each
       drives the forward output of the edges that can face the other side,
       and the path stays flop, mux, flop (section 4.6).
     - ``test=rowend``, one non-zero column at a row end (columns 2 to 5).
       ``test=random,seed=1`` and ``test=random,seed=2``, distinct values in
       each column checked bit-exact (passes).
   * - O3
     - high
     - All parameters were read with the row whose stresses are formed, but
       the velocities of the same slot belong to the row two ahead. They
       would use buoyancies two rows old.
     - The buoyancies of the two cells of a beat share one parameter SRAM
       word, which is read at its own lag of two rows behind the lead row
       (sections 4.4 and 5.2).
     - ``test=random,seed=1`` and ``test=random,seed=2``, random buoyancy in
       each cell and row (passes).
   * - O4
     - medium
     - With the read order 0, 1, 3, 2 and so on, tile row 0 holds record n
       complete in cycles 3 to 9 and tile row 3 only in cycles 13 to 19. No
       slot boundary is common to all tiles, so the links would pair
       different model rows.
     - Far tile rows are read first with the column pairs alternating (7, 6,
       4, 5, 3, 2, 0, 1), and all tiles move their records into the working
       registers at one slot boundary (sections 4.3 and 5.4).
     - Cycle table, section 4.7. ``test=random,seed=1`` and
       ``test=random,seed=2``, distinct data in each row (passes).
   * - O5
     - medium
     - Flushing D rows at each strip boundary gives 13.5 cells per 8 cycles
       for strips of 16 rows and 14.6 for strips of 32 rows.
     - Z-window rows carry strip tags and read zero across a boundary, the
       next strip enters while the previous one finishes, and drain rows are
       granted only when no row waits (sections 4.5 and 5.3).
     - ``test=workload``, 16 cells per 8 cycles over back-to-back strips
       from the first to the last output beat (passes).
   * - L2
     - high
     - With ``m_axis_tready`` low the slot is held and the clock gates are
       closed. A synchronous reset then cannot clear the gated slice valid
       bits, and records of the old strip come out after the reset.
     - Every clock gate is forced open while its reset is asserted
       (section 7).
     - ``test=reset``, reset during a held slot followed by a new strip
       (passes).
   * - L3
     - high
     - The first strip after reset, or after a reset at row 20, reads
       z-window rows that no strip has written, so its results depend on the
       power-up state.
     - Row valid bits and strip tags are control state and are cleared by
       reset, and a row without its valid bit reads zero (section 4.5).
     - ``test=reset``, reset inside a strip followed by a new strip
       (passes). ``signoff run signoff/vep_tile.toml``, check ``gatesim``
       from random starts and from all ones (run T12, passes); the same
       check at the top runs in its full sign-off, which has not yet been
       run on run P12.
   * - L4
     - medium
     - With a packet between back-to-back strips, the last rows of strip A
       are still in requantization when the rows of strip B start, so one of
       the two strips is computed with the wrong configuration.
     - The top and each tile hold two configuration sets, and every row
       carries the index of its set (sections 3.2 and 6).
     - ``test=sets``, back-to-back strips that differ in scales, time step
       and boundary bits, checked bit-exact (passes).
   * - L5
     - medium
     - Requiring a beat count that is a multiple of 8 rejects valid strips at
       12 tiles, where a row is 6 beats.
     - ``TILE_COUNT`` takes whole tile rows (12 or 16), a row is
       ``TILE_COUNT``/2 beats, and a strip is checked in whole rows and
       against its geometry (sections 3.1 and 3.3).
     - ``test=malformed``, a partial row and a row count that disagrees with
       the geometry (passes). ``scripts/bench12.sh``, the same runs on a
       12-tile build with 6-beat rows, ``malformed_c12`` among them (all
       pass).
   * - B1
     - high
     - Hold on a link at FF needs about 78 ps, the sum of 50 ps of skew,
       18 ps of derate on the two split clock paths of 175 ps and 10 ps of
       uncertainty. The plan left 50 ps.
     - The link inputs of the tile carry 85 ps of hold margin at FF, set as
       its minimum input delay. The derivation goes into the timing section
       of the block specification, which follows the first placement.
     - ``scripts/flat_timing.py`` and ``scripts/link_skew.py``, every link
       at FF (run P10: every link holds by 116.6 ps or more).
       ``signoff run signoff/vep_tile.toml``, check ``slack`` (run T12,
       passes).
   * - B2
     - low
     - The cell figure in the limits is twice the estimate of each level, and
       the size check allows 1.5 times that figure. A level three times its
       planned size would pass.
     - No change. The figure is a ceiling of twice the estimate because
       synthesis settings alone move the count by half. The planned size is
       held by the first-synthesis count and the ``TILE_COUNT`` rule, and the
       area by the outline at 57% utilization.
     - First-synthesis cell counts recorded in runs/ (runs T1, T2 and P1:
       35,023 cells a tile, 18,832 of the top's own). ``scripts/check_floorplan.py``
       for the utilization of the placed tile (56.9% in run T2).
   * - B3
     - medium
     - SRAM power alone puts 1.7 to 1.9 W/mm2 into the bands. With a single
       source point per bump the drop of the top scales to about 3.1%, over
       a share of 2.2%.
     - The 3% limit is split into 0.5% for the tile and 2.5% for the top,
       and each bump is modelled as source points over its pad on M9.
     - ``signoff run signoff/vep_tile.toml``, check ``ir`` (run T12, 0.34%,
       passes). ``signoff run signoff/gunma_vep.toml``, check ``ir`` with the
       bump sources in the configuration of the top (run P10: 2.62% and
       2.73%, open in ``signoff/pending``).
   * - B4
     - medium
     - A tile of 24,000 cells would make the rule of the nearest 370,000
       cells pick 15 tiles. That gives 15 cells per 8 cycles against a goal
       of 16, and a row of 7.5 beats.
     - ``TILE_COUNT`` is 12 or 16 only, and 16 unless a tile exceeds about
       25,400 cells. The throughput goal follows ``TILE_COUNT``.
     - First-synthesis cell counts and the ``TILE_COUNT`` choice recorded in
       runs/ (run T2). The tile's 35,023 cells exceed the threshold, so the
       rule gives 12. ``TILE_COUNT`` stays 16 for the locked throughput
       goal, and the choice is open.
   * - B5
     - medium
     - Delaying the tile-facing registers of the top, 25 to 34% of its flops,
       by the insertion delay of the tile (about 200 ps) moves the mean
       arrival by 49 to 68 ps. That exceeds the 50 ps allowed for port
       registers.
     - The clock tree of the top reaches the tile clock pins earlier by the
       insertion delay of the tile, so every register of the cluster sees
       one arrival.
     - ``signoff run signoff/gunma_vep.toml``, check ``clocks`` (port
       registers within 50 ps on run P10). ``scripts/flat_timing.py``, skew
       through the hierarchy (run P10: 98.8 ps, passes).
   * - R1
     - high
     - Strip A runs on set 0 and an 8-row strip B on set 1. With
       ``m_axis_tready`` low while the last rows of A are in the tiles, B
       fits into the input FIFO, and the packet of a strip C, which does not
       pass through the FIFO, overwrites set 0. The last rows of A are then
       computed with the constants of C.
     - A packet for a set in use is kept in ``vep_config``, and
       ``s_axis_tready`` stays low until that set is free (section 3.2).
     - ``test=sets`` (passes).
   * - R2
     - high
     - The source stops after the first row of strip B until it sees the
       ``m_axis_tlast`` of strip A. Holding the slot freezes the last rows of
       A, so A never finishes, and a drain row granted instead would fall
       inside B.
     - Behind an unfinished strip, the next strip starts only with min(p,
       rows) of its rows in the FIFO, and the unfinished strip is drained
       otherwise. The first start waits for min(10, rows) rows, and no
       drain row is granted inside a strip (section 5.3, rules 3 to 5).
     - ``test=pause`` and ``test=workload`` (passes).
   * - R3
     - high
     - The drop analysis of the top loaded its mesh only with 2.5 mW per
       SRAM and gave the 16 tiles no load, although they hold most of the
       cells. The mesh of the top would be signed off almost unloaded.
     - The drop analysis of the top loads each tile with the power of that
       tile in its own sustained run, which is the default of ``signoff``
       for a hardened block. The analysis of the tile places its sources
       where the via stacks of the top land.
     - Run T12, ``signoff run signoff/vep_tile.toml`` (SIGNOFF PASS): the
       tile fed only at the 380 VDD and 378 VSS stacks of run P11's grid,
       at 17.71 mW over the bench's sustained window, drops 0.34% against
       0.5%. The top's check ``ir`` loads every tile with that power and
       each SRAM with its Liberty power: 1.84% (VDD) and 1.77% (VSS)
       against 2.5% on run P19 (pass).
   * - R4
     - high
     - The reset reaches the tiles several cycles after the top. After a
       short reset the top could therefore leave reset before the tiles had
       been reset, and collect their stale results.
     - The control of the top stays in reset while any of the last five
       registered samples of ``rst_n`` is low, so it leaves reset in the
       same cycle as the tiles (section 7).
     - ``test=reset``, one-cycle reset pulse with results in flight
       (passes).
