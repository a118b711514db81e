# gunma-vep

gunma-vep is the viscoelastic wave-propagator cluster of a seismic modeling
accelerator, hardened as an ASAP7 macro at 1.0 GHz. It advances a strip of a
2D P-SV viscoelastic model by one time step as the strip streams through it:
fourth-order staggered differences, three standard-linear-solid mechanisms
per stress component, 24-bit fields and 16-bit memory variables with
round-to-nearest and saturation at every narrowing. Sixteen copies of one
hardened tile (`vep_tile`, one strip column each) sit in a 4x4 serpentine
array under a control top (`gunma_vep`) with 21 row-staging SRAMs and two
1,024-bit AXI4-Stream ports. The cluster computes 16 cells per 8 cycles.

![Placed top](runs/img/gunma_vep_placed.png)

*Placed top with the real tile views (run P2 in `runs/`), 421.6 x 499.0 um.*

## Status

The design is **not signed off**. The RTL of both levels is complete and passes
every run of the testbench bit-exact against the reference model; both levels
have been synthesized and placed once. No level has a clock tree, routing or
GDS yet, so no full `signoff run` has been made.

The targets and the measured results are listed below. Figures come from the
commit that holds this README and name the run behind them (`runs/`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 16 cells per 8 cycles | 16.00 (`FIGURE cells_per_8_cycles`) | bench `test=workload` |
| Bench, 11 runs bit-exact | BENCH PASS | all pass, 2.8 s together | `signoff --only bench`, both levels |
| Mutants | 85% of 30, 70% of 20 in control | top 29/30 and 20/20, tile 29/30 and 19/20 | M1 |
| Tile size | planned 22,000 cells | 35,023 at synthesis | T2 |
| Top size | planned 15,000 cells of its own | 18,795 at synthesis | P2 |
| Tile utilization | 57% | 56.9% placed | T3 |
| Placed WNS at SS, tile | within 5% of 1 ns | -4.0 ps (-38.3 ps after a quick clock tree) | T3 |
| Placed WNS at SS, top | within 5% of 1 ns | -114.7 ps (missed; slot-phase fan-out in the top's RTL) | P2 |
| SLVT share | at most 28% per level | 0.0% tile, 0.0% top (placed) | T3, P2 |
| Clock, hold, IR drop, DRC, LVS | specification targets | not run | - |

`TILE_COUNT` is 16. The plan's rule (the count nearer 370,000 cells in all)
gives 12 for a tile of 35,023 cells; 16 is kept because the locked goal is 16
cells per 8 cycles. This is open (`runs/t1_t2_tile_first_synthesis_and_placement.rst`).

Open items: the top's placed timing (the slot-phase fan-out in `vep_collect`
and `vep_distribute`), the outline (421.6 x 499.0 um, larger than the first
estimate), the clock tree,
timing repair, routing and GDS at both levels, full `signoff` runs, flat
timing and link skew, the scan shift simulation and the four-state reset
simulation (`signoff/pending`).

Known weaknesses:

- The result slice's valid bit is driven by every tile and read by nothing in
  the top, so a mutant there cannot be caught at the ports (`runs/m1_mutants.rst`).
- The 12-tile build elaborates and passed the top's unit benches with a tile
  stub only; no bench case is 12 cells wide.
- Back-to-back strips start without a drain only while the input FIFO holds
  9 rows of the next strip; it holds at most 10 waiting rows, so the margin
  is one row (specification, section 5.3).

## Test command

```
.ci/run
```

It installs what it uses, then runs `make ci` (`scripts/ci.sh`): the model's
self-checks and a check that the generated cases are current; `signoff run
--only lock,design,bench,mutants` at both levels; the tile flow through global
placement with its constraint, macro and supply checks; `signoff run --early`
on both levels; and the project's floorplan and scan check, which must also
fail on the unstitched floorplan. A run of `.ci/run` with an empty HOME on
commit cc669f2 passed every lane in about 17 minutes.

## Tools

| Tool | Used for |
|---|---|
| `signoff` 1.6d | the project's sign-off: bench, mutants, timing, layout and deck checks |
| OpenROAD-flow-scripts (asap7 platform), OpenROAD, Yosys with `read_slang` | synthesis, floorplan, placement |
| Verilator 5 | testbench and unit benches |
| Python 3 with NumPy | reference model and case generator |
| KLayout | layout pictures |

## Repository

| Folder | Content |
|---|---|
| `doc/` | block specification, interface description, plan review table |
| `rtl/` | SystemVerilog of both levels, SRAM and clock-gate wrappers, the SRAM's 1R1W simulation model |
| `tb/`, `tests/` | top-level testbench, unit benches, generated test cases |
| `model/` | bit-exact reference model and case generator |
| `flow/` | constraints by mode, ORFS settings and hooks of both levels |
| `signoff/` | sign-off configurations, the locked limits, the pending list |
| `scripts/` | CI and the project's own checks |
| `runs/` | run table and run records |
