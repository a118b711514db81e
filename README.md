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

![Top after routing](runs/img/gunma_vep_p19.png)

*The routed top (run P19 in `runs/`), 451.0 x 507.6 um: 16 tiles
(blue), 21 SRAMs (orange), the north-east keep-out (green) and the top's
cells and fill (grey) in the bands and channel crossings.*

## Status

The design is **not signed off**: the tile passes, and the top ends
SIGNOFF OPEN on one open check (run P19). The RTL and testbench are frozen
at commit b113f9e, with the outline of specification section 9.3: tile die
100.656 x 99.36 um, top die 451.008 x 507.6 um.

The build machine was replaced, and both levels were rebuilt from the
committed files from an empty `build/` (`runs/v1_views_scan_enable.rst`).
The tile repeated run T12, and its full `signoff run` ends SIGNOFF PASS
with 28 checks passed: setup +3.3 ps and hold +5.4 ps at every mode and
corner, and DRC, LVS, equivalence, clocks, slew, IR drop (0.34% against
0.5%, fed where the top's via stacks land, over the sustained part of the
workload), gate-level simulation, coverage and mutants among them. The
project's own checks on the tile (floorplan, scan shift, reset) pass.

The top, rebuilt from synthesis on the tile's new views, repeated runs P17
and P19 stage by stage, so its database is run P19's
(`runs/p19_top_clock_trim.rst`): P17's flow with SRAM grid stacks of two
rows of cuts, routed clean, then the ECO chain with the stream leaves'
balance buffers trimmed. **Its full `signoff run --record` ends SIGNOFF
OPEN with 28 checks passed**: setup (+12.0 ps at SS), hold (+8.1 ps at FF)
and the slew limits are met in both modes at every corner, scan enable into
every tile row included (setup +1,317.8 ps at SS and hold +520.0 ps at FF
in `scan_shift`), and drc, LVS, routing, IR drop (1.84% and 1.77%), power,
gate-level simulation, equivalence and the RTL match pass. Only `clocks`
stays open, on one clock leaf: two port registers lie 54.3 ps from the mean
against 50 ps, and five clock pins see 84.8 ps of slew at TT against 60 ps.
The project's own checks on P19 pass but for flat timing (setup -16.2 ps on
port paths, whose budgets it counts from a later mean, and 123.9 ps of skew
through the hierarchy) and the timing views' agreement with the netlist.

Every timing view carries the arcs of scan enable: its setup and hold at
each level, and the tile's feed-through from `south_scan_en` to
`north_scan_en`. The views are written from the `func` constraints without
their case analysis and serve both modes, so the top's `scan_shift`
sign-off times the enable into every tile row. The view check fails a view
without those arcs, as it does on a view written the old way at either
level. `signoff/pending` lists every open item with its figure. `.ci/run`
with an empty HOME passed every lane on a clean clone of commit 12329b0
(see Test command).

The targets and the measured results are listed below. Figures name the run
behind them (`runs/`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 16 cells per 8 cycles | 16.00 (`FIGURE cells_per_8_cycles`) | bench `test=workload` |
| Bench, 11 runs bit-exact | BENCH PASS | all pass, about 3 s together | `signoff --only bench`, both levels |
| 12-tile build, 11 runs bit-exact | BENCH PASS (`TILE_COUNT` takes 12 or 16) | all pass, 29 s with the build | `scripts/bench12.sh` |
| Coverage | 90% of lines and branches | 100% and 100% at both levels | `signoff --only coverage` |
| Mutants | 26 of 30, 14 of 20 in control | top 29/30 and 20/20, tile 29/30 and 19/20 | M1, `signoff --only mutants` |
| Tile size | about 35,000 cells, the size measured at the first synthesis and taken as the plan | 35,021 at synthesis, 38,377 routed | T10, T12 |
| Top size | about 18,000 cells of its own (cluster about 579,000) | 18,121 at synthesis (19,888 by sign-off's count), 31,893 routed | P3, P19 |
| Tile utilization | 57% | 57.1% routed | T10 |
| Outline | fixed at RTL freeze | tile 100.656 x 99.36 um, top 451.008 x 507.6 um | T4, P3 |
| Placed WNS at SS | within 5% of 1 ns | tile -7.5 ps, top +227.8 ps | T4, P3 |
| Routed setup WNS at SS, tile | 0 | +3.3 ps | T12 sign-off |
| Hold at FF and in scan shift, tile | 0 | +5.4 ps, every mode and corner | T12 sign-off |
| Tile pins at the top | within 40 ps (restated from the plan's 20 ps) | 37.5 ps apart at SS after routing (457.5 ps mean) | P8, P10 |
| Tile port registers | within 25 ps of the tile's mean (restated from the plan's 15 ps) | -15.9 to +24.8 ps at SS | T4 |
| SLVT share | at most 28% per level | tile 1.0%, top 2.3% | T10, P8 |
| IR drop, tile | 0.5% | 0.34%, fed at the top's 758 stacks over the sustained window (17.71 mW) | T12 sign-off |
| DRC, LVS, tile | clean | pass | T12 sign-off |
| Timing views against the routed netlist | within 7 ps on every arc (own tolerance) | tile: scan enable feed-through 76.7 ps long at its minimum, clock-to-output up to 47.9 ps short and 28.5 ps long at SS, setup and hold within 7.5 ps; top: setup and hold within 6.2 ps (scan enable within 5.3 ps), clock-to-output -24.2 and +38.8 ps, minimum clock tree path 288.8 ps short | T12, P19, `scripts/model_check.py` |
| Views carry scan enable | setup and hold of the enable, tile feed-through | present at every corner of both levels; a view written with the enable held fails the check | T12, P19, `tests/cases/model_check_held_enable.sh` |
| Scan shift and reset simulation | pass | pass: tile 4 chains of 1,136 to 1,137 flops, top 8 chains of 9,734 to 9,738 | T12, P19 |
| Routed setup and hold, top | 0 | setup +12.0 ps at SS, hold +8.1 ps at FF, met in both modes at every corner (scan enable into the tiles in `scan_shift`: +1,317.8 ps at SS, +520.0 ps hold at FF); flat timing of the cluster setup -16.2 ps on port paths (budgets counted from a mean that takes in the tile flops, 28 ps later), hold +0.6 ps | P19 sign-off, P19 flat timing |
| Skew through the hierarchy | 100 ps | 123.9 ps at SS, from a `collect` register to the clock pin of `output_fifo[7].sram` | P19 flat timing |
| Skew on tile-to-tile links | 100 ps | 48.7 ps at SS, 25.6 ps at FF; every link holds by at least 119.4 ps at FF | P19 flat timing |
| Pin alignment | every link straight on one track | 6,612 of 6,612 | P19 |
| IR drop, top | 2.5% | VDD 1.84%, VSS 1.77% (worst in the south band between `input_fifo[6]` and `[7]`) | P19 sign-off |
| Port registers, top | within 50 ps of the mean | 2 of 1,794 over, 54.3 ps at SS (P17 without the trim: 103 over) | P19 sign-off, P17 sign-off |
| Clock slew, top | 60 ps at TT | 84.8 ps on 5 of 5,136 register clock pins, one leaf | P19 sign-off |
| Slew and capacitance, top | Liberty and SDC limits | no pin over (worst 315.9 ps at FF against 320 ps) | P19 sign-off |
| DRC, LVS, top | clean | pass (drc on 470 of 2,346 windows) | P19 sign-off |

`TILE_COUNT` is 16. The plan's rule (the count nearer 370,000 cells in all)
gives 12 for a tile of 35,021 cells. 16 is kept because the specification's
throughput of 16 cells per 8 cycles needs 16 tiles. The block takes the sizes
measured at the first synthesis as its plan, a tile of about 35,000 cells and
a cluster of about 579,000, and nothing is added or removed to move the count
toward the first estimate. The die is about 24% wider and 19% taller than
that estimate gave (specification, sections 9 and 12.1).

Known weaknesses, each kept for the reason it gives unless it names a fix or
a test:

- The result slice's valid bit is driven by every tile and read by nothing in
  the top, so a mutant there cannot be caught at the ports (`runs/m1_mutants.rst`).
  It is kept, because the collection logic takes its rows from the slot
  count. `scripts/slice_valid_check.sh` binds a check of the bit into the
  top's bench (`tb/slice_valid_check.sv`): the design passes all 11 runs, and
  a tile with the bit inverted, stuck high or low, or with its `row_valid`
  stuck at 1 (sign-off's surviving mutant) fails all 11. Sign-off's own bench
  may not reach inside the design, so its mutant score still counts that
  mutant as a survivor.
- Back-to-back strips start without a drain only while the input FIFO holds
  9 rows of the next strip; it holds at most 10 waiting rows, so the margin
  is one row (specification, section 5.3). After a first strip of R < 9
  rows from an empty pipeline, up to 9 - R drain slots pass at the
  boundaries that follow, and up to 5 were seen at 12 tiles (interface
  description, section 5.2). `test=workload` streams four strips of 32 rows
  back to back at 16.00 cells per 8 cycles.
- The top's clock tree reaches the tile pins at about 460 ps and the top's
  registers at about 740 ps at SS, with only the port's repeaters shared, so
  paths between the top and a tile carry on-chip variation on that much
  unshared clock path (`runs/p7_top_clock_root.rst`).
- The clock tree stage times the tile tree's long nets with M5's wire
  resistance and capacitance, and routing made the tree 72 ps faster and
  spread the tile pins from 17 to 51 ps (run P7). The ECO recovers part of
  it on the routed database.
- The top's placed ECO times the nets it changes on placement estimates;
  its second round makes no clock edits for that reason (run P9).
  On run P8 it read every pin under the slew limit, and the routed
  configuration nets left 12 pins over it, up to 625.6 ps.
- The flow's own final report on the top times the SDC that routing wrote,
  whose port budgets name the register that lay at the mean clock arrival
  then; after the ECO it reads -27.8 ps where the swaps and sign-off, on the
  project's SDC, read -11.2 ps and -19.9 ps (run P8).
- The kit's scan flop keeps an SI check with no condition on SE, so case
  analysis does not remove it. Flat timing turns it off on the tile flops
  whose SE is held at 0 in func, and keeps it on the top's flops, as
  sign-off does; sign-off also times the scan inputs at each tile's view,
  where `scan_in[7]` missed by 2.1 ps on run P10. Flat timing counts the
  input budgets from a mean arrival that takes in the tile flops, 24.6 ps
  later than sign-off's on P10, so its port paths read that much worse.
- Of run P10's 33,716 routed cells, 7,623 were hold cells, mostly on scan
  hops between flops of one bank that the position-ordered chains hung on
  different clock leaves (`runs/p11_top_band_grid.rst`, section 8). Fixed in
  the flow from run P12 on: the chains are regrouped by clock leaf after the
  tree, which left 451 hops between leaves of 3,091, and the tree stage then
  added 700 hold buffers.
- The tile's timing views carry no wire delay between an output's driver and
  its pin, and one clock-to-output table for both the maximum and the
  minimum, so they read up to 47.9 ps fast and 28.5 ps slow at SS against
  the routed netlist (run T12, `scripts/model_check.py`). The top's sign-off
  times the tiles through these views. Flat timing, which reads both
  netlists with their SPEF, covers the paths between tiles and between the
  top and a tile, and the integration notes give the margins to add.
- The tree builder strings the west band's register leaves along 100 um and
  more of the SRAM column, and their far flops see up to 83 ps of clock
  slew at SS on placement estimates. Leaves of at most 30 um made the
  register balance diverge (run P11, first clock tree stage).
- The plan split the 100 ps of link skew as 20 ps between tile pins and 15 ps
  for each tile's port flops; neither tree met it (37.5 ps and -15.9 to
  +24.8 ps), and the specification now states 40 and 25 ps (90 ps on a link
  at SS) with the link hold that this leaves at FF (section 10).
- `signoff` counts no point of a constant function, and the clamp in
  `vep_tile_control.sv` (`clamp_shift`) is one, though it runs on the
  configuration at run time. Its three arms are reached by the committed
  cases, as the model shows, but the coverage figure leaves them out.
- The top's routing leaves hold misses for the ECO: run P17 had 487
  endpoints under hold at FF after routing (worst -58.7 ps, tile outputs
  into `collect`), and the ECO's first round placed 200 hold cells (run
  P19: 127; P15's first round: 1,888). The misses themselves are not yet fixed at their
  cause: the `collect` leaves arrive about 50 ps after the tile pins plus
  the tile's insertion delay at FF.
- The ECO cuts a long clock leaf by giving each far side a copy of the
  driver placed at most 20 um towards it. Where the driver stands at one
  end of a 100 um leaf (`net11023`, a repeater of the clock tree stage's
  `repair_clock_nets`), the copy still runs 80 um to the last registers:
  84.8 ps of clock slew at TT and 56.2 ps after the mean at SS on
  `stream_out/output_data[170]` (run P19).
- The sign-off's equivalence check holds the row-0 tiles' `south_scan_in`
  pins, which the stitch drives from the top's last flop of each chain
  where the RTL drives them from the `scan_in` ports. The tiles read them
  only in scan shift, which the project's scan shift simulation covers.
- The four-state reset check runs on netlists only: Icarus 13 cannot
  elaborate `vep_tile_control.sv` (a genvar in a clock-gate port expression).

## Test command

```
.ci/run
```

It installs what it uses, then runs `make ci` (`scripts/ci.sh`): the model's
self-checks and a check that the generated cases are current; `signoff run
--only lock,design,bench,coverage,mutants` at both levels; the tile flow
through global placement with its constraint, macro and supply checks in
both modes, and timing views of the placed tile; the top through global
placement on those views (without the placer's timing and routability
passes, which take about 20 minutes there), with the same checks in both
modes; `signoff run --early` on both placed levels; the project's floorplan
and scan check on both levels, which must also fail on the unstitched tile
floorplan and on the top with planted faults
(`tests/cases/check_floorplan_bad.tcl`); the scan shift and four-state
reset simulations of the stitched tile, each of which must also fail on a
broken copy; the 12-tile bench (`scripts/bench12.sh`), which must also fail
on a flipped expected bit; and the result-slice valid check
(`scripts/slice_valid_check.sh`), which must also fail on broken tiles. A
run of `.ci/run` with an empty HOME on a clean clone of commit 12329b0
passed every lane in 15 minutes, beside other checks on 4 cores; on commit
f360b4a, beside a flow run on 8 threads, it took 18 minutes.

`make signoff` rebuilds both levels to GDS and their hand-off views (`make
handoff`, in `build/handoff/`), then runs `signoff run` at both levels and the
project's own checks (`scripts/signoff.sh`): floorplan, utilization, keep-out,
layers and SLVT share, pin alignment, flat timing of the cluster with link and
hierarchy skew, scan shift and reset simulations and the timing view check,
each with a broken input that must fail. Its parts were run in that order from an empty `build/` on
a new machine (run V1), the flows on 8 threads: the tile's hand-off 76
minutes; the top's flow, ECO chain and views 3 hours 35 minutes (routed
after 1 h 52 min, ECO chain 1 h 35 min), beside the tile's sign-off (30
minutes on 6 cores); then the top's full sign-off, 41 minutes on 10 cores
(drc 40), beside the project's own checks. That is about 5 h 40 min in
all. `make signoff` as one command, which runs the own checks after the
top's sign-off, has not been run.

## Tools

| Tool | Used for |
|---|---|
| `signoff` 1.6d | the project's sign-off: bench, mutants, timing, layout and deck checks |
| OpenROAD-flow-scripts (asap7 platform), OpenROAD, OpenSTA, Yosys with `read_slang` | synthesis to GDS, views, flat timing |
| Verilator 5 | testbench, unit benches, scan shift simulation |
| Icarus Verilog 13 | four-state reset simulation |
| Python 3 with NumPy | reference model and case generator |
| KLayout | layout pictures |

## Repository

| Folder | Content |
|---|---|
| `doc/` | block specification, interface description, plan review table |
| `rtl/` | SystemVerilog of both levels, SRAM and clock-gate wrappers, the SRAM's 1R1W simulation model |
| `tb/`, `tests/` | top-level testbench, scan shift and reset benches, unit benches, generated test cases and the broken inputs of the own checks |
| `model/` | bit-exact reference model and case generator |
| `flow/` | constraints by mode, ORFS settings and hooks of both levels |
| `signoff/` | sign-off configurations, the locked limits, the pending list |
| `scripts/` | CI and the project's own checks |
| `runs/` | run table and run records |
