# Niihau-TRK

Niihau-TRK is the tracking filter of a triple-band (L1/E1, L2, L5/E5a) GNSS
receiver. Every 1 ms the correlator bank dumps early, prompt and late I/Q for
36 satellites. The block turns each dump into six measurements per satellite,
runs one six-state Kalman filter per satellite on FP32 fused multiply-add
lanes, and returns tagged carrier and code NCO words well inside the 100 us
command window. A processor on the fabric clock configures the block, hands
satellites over and reads per-epoch reports.

The block `trk` is one flat level on IHP SG13G2 with six SRAM macros, built
with OpenROAD-flow-scripts and our own Tcl hooks, for a core clock of
143.22 MHz (6.982 ns) and a fabric clock of 100 MHz. Because the block is one
level, the timing that the sign-off command reports is its flat timing.

![Routed block, run 015](doc/img/routed.png)

The picture shows the routed block of run 015 (flow variant r019), as the
flow's final report step writes it: the macro column on the east edge, south
to north the two dump RAMs, the three covariance RAMs and the state RAM
(mirrored, its pins facing the north band), the logic in the west strip and
the north band, and a 30 um capture band under each two-port macro.
`doc/img/placed.png` shows run 010 after global routing, written by
`scripts/layout_picture.tcl`.

## Status

Latest run: run 017 (`runs/017-product-tree-split.rst`), flow variant r020
from commit 3e4ff71, which moves the lane's last two carry-save levels into
stage 2. It is routed to GDS; only the sign-off's slack, clocks and
electrical checks have run on it (all OPEN): func setup at the slow corner
-2.652 ns, 21 endpoints, 17.09 ns in all (worst path now in the sequencer,
cov_write_0_code to cov_wr_en, not yet diagnosed); hold -0.030 ns at the
fast corner, 1 endpoint; slew 4.922 ns (11 pins), capacitance 364.2 fF
(3 pins); clock-pin slew 245.2 ps (12 pins). Coverage and mutants pass on
commit 3e4ff71; the rtl check, gatesim and the full sign-off have not run
on it. The table
below is still run 015's.

The figures below come from run 015 (`runs/015-state-ram-mirrored.rst`),
flow variant r019, built with the flow of commit 9c628dc from the netlist of
commit e6261e3, and from its full sign-off run (`signoff run
signoff/trk.toml -D variant=r019 --record`), unless a row names another
source. The block is one level, so the command's timing is its flat timing.
The design is not signed off: that run's misses are slack, electrical and
clocks, each listed with its figure in `signoff/pending`. RTL freeze is not
declared.

Closed:
- Specification, interface, review table and integration notes (`doc/`).
- Bit-exact reference model, schedule generator (both lane counts) and the
  recorded eight-epoch, 36-satellite workload.
- Full RTL at `LANES` = 2. The bench passes all ten runs, coverage is 98.8%
  of lines and 95.8% of branches, and both mutant bars pass (27 of 30, 19 of
  20). All of these run in CI.
- The flow to GDS: scan, clock tree with an own clock buffer per SRAM and
  clock-net repairs after the tree, global route with no overflow, detailed
  route to 0 violations, antenna repair, fill and GDS (runs 011, 012, 013
  and 015).
- Wire estimates fitted to extraction (`flow/rc.tcl`, run 014): per-layer
  capacitance from run 013's routed nets, and each corner scaled as sign-off
  scales its extraction (1.12 slow, 0.88 fast). Sign-off setup at the slow
  corner went from -2.344 ns (run 013) to -0.992 ns (run 015), and from 299
  to 65 failing endpoints.
- Sign-off checks that pass on run 015: lock, design, size, structure,
  grid, antenna, equiv, placement, bench, crossings (9 of 9), parasitics,
  corners, coverage, constrained, exceptions, sdc, routing (0 router
  violations), power, macros, ir, gatesim, lvs (SRAMs as the kit's black
  boxes), mutants and rtl (147 of 29,417 compare points rest on random
  cycles), drc (0 violations). Static IR drop 0.130% (1.56 mV) per rail,
  power 43.2 mW on the workload. The run's figures are recorded in
  `runs/signoff.csv`.
- Hand-off views (`make handoff VARIANT=r019`): GDS, LEF abstract, Liberty
  for the slow, typical and fast corners (each from its own session, on the
  flow's extraction scaled per corner as sign-off scales it), netlist, SPEF
  and SDC, the lane stage figures and the clone record, written from run
  015's routed block. The views' timing has not been compared with
  sign-off's: the slow view's worst-path report (a recovery path) shows a
  launch clock network delay of 1.771 ns, where sign-off's mean core_clk
  arrival is 2.228 ns; not examined.
- CI (`.ci/run`, which calls `make test`) passes from a clean clone with an
  empty HOME: 31 min 17 s on commit 7cb02e8 on an otherwise idle machine
  (29 min 17 s on commit 3dd0b04 beside run 015's detailed route); the aim
  of 20 min is missed (in that run the flow to placement took 9 min 52 s,
  the mutants 4 min 7 s and the scan shift simulation 2 min 57 s). At placement it reads WNS -1.166 ns, TNS -42.93 ns at
  the slow corner with the fitted estimates. Later commits change
  documents and run records only.

Open (the next work):
- Setup at the slow corner: -0.992 ns, 65 of 18,192 endpoints, 30.57 ns in
  all, nearly all in lane stage 1 (`stage1_sum`, `stage1_carry`). The
  operand mux behind `u_sequencer.operand_select` (`o21ai_1`, `nand3b_1`,
  `a221oi_1`, which have no stronger versions in the library, about 1.7 ns)
  and a wire buffer come ahead of the multiplier's carry-save tree, and
  paths from the lanes' own registers into stage 1 miss by as much. The
  flow's repair stalls there from placement on (-1.0 ns after the tree,
  -1.18 ns at global route). Closing it needs an RTL change to stage 1:
  registering the selected operands, or moving part of the carry-save tree
  into stage 2 (on the lane alone, stages 2 and 3 are 0.14 and 0.41 ns
  shorter than stage 1). Typical and fast setup pass.
- Hold: -0.140 ns fast, -0.134 ns typical, -0.092 ns slow, on the scan-data
  inputs of `u_cov_ram_0`'s capture flops (1 to 6 endpoints), whose clock
  arrives about 0.5 ns after the flops that drive them.
- Electrical: slew up to 4.765 ns (limit 2.507 ns, 21 pins at the slow
  corner) and capacitance up to 354.9 fF (limit 300 fF, 2 lane result
  flops). Clock fanout now passes.
- Clocks: clock-pin slew at the typical corner up to 261.6 ps (limit
  150 ps, 13 of 8,790 pins): registers of small gated subtrees that the tree
  builder hung straight on an H-tree buffer up to 1,400 um away.
- Clock tree (`scripts/clock_tree.tcl` on the final database, extracted
  wires read back as SPEF): core_clk 1.919 to 3.072 ns slow, skew 1.152 ns
  (limits 2.7 and 0.6 ns: miss); fast 0.832 to 1.338 ns, skew 0.507 ns. The
  latest sinks are `u_cov_ram_0`'s capture flops.
- Density of the west strip on the routed block: 69.1% (our limit 65%);
  utilization 55.9% (target 54%).
- The placed cell count, 59,523 (45,669 logic cells at synthesis), against
  the planned 33,000.
- The scripted ECO (`flow/eco.sh`, `runs/016-eco-trials.rst`) has not yet
  produced a rerouted block. On run 015's block its repair on the extracted
  wires read -0.729 ns setup, hold met and 4 slew misses before the reroute
  (dry run); the reroute stopped in the detailed router's input on existing
  wires of macro-pin and port nets (DRT-1010). The script now reroutes both
  kinds; that version has not been run.
- RTL freeze is not declared: it waits for a routed block that passes.

## Targets and results

| target | specification | measured | source |
| --- | --- | --- | --- |
| epoch latency (workload) | at most 14,322 cycles | 12,425 cycles | bench run `test=workload`, `FIGURE epoch_cycles` |
| schedule epoch | at most 12,900 cycles (our limit) | 12,491 cycles (341 per satellite) | `tools/gen_schedule.py --check` |
| lane latency | exactly 4 cycles | 4 cycles, 200,000 vectors bit-exact | `tests/lane/run.sh` |
| covariance read to write-back | at most 7 cycles | 7 cycles | `tools/gen_schedule.py --check` |
| lane stage balance | within 0.7 ns | 4.79, 4.65, 4.38, 4.95 ns, spread 0.564 ns, on the lane alone | `scripts/stage_balance.tcl` |
| bit-exact workload | eight epochs, 36 satellites | every command, report and status word matches | bench, ten runs |
| coverage | 90% of lines and branches | 98.8% of lines, 95.8% of branches | `signoff run --only coverage` |
| mutants | 85% of 30, 70% of 20 | 27 of 30, 19 of 20 (four survivors, below) | sign-off run of run 015 |
| core clock, slow corner, at placement | WNS no worse than -0.35 ns (our goal) | WNS -1.166 ns, TNS -42.93 ns with the fitted estimates (CI on commit 3dd0b04); -0.494 ns with the platform's estimates (run 012) | `flow/timing.tcl` |
| core clock, slow corner, after the tree | 6.982 ns, setup uncertainty 0.21 ns, 5% derate | WNS -1.004 ns, TNS -42.03 ns (fitted estimates, propagated clocks) | run 015, `flow/tree_repair.tcl` |
| setup, routed, extracted | slack at least 0 in every mode and corner | func slow -0.992 ns, 65 endpoints (miss); func typical +2.064 ns, func fast +3.276 ns; shift passes | sign-off `slack`, run 015 |
| hold, routed, extracted | slack at least 0 | -0.140 ns fast, -0.134 ns typical, -0.092 ns slow (miss, 1 to 6 endpoints) | sign-off `slack`, run 015 |
| insertion delay | at most 2.7 ns | slow 1.919 to 3.072 ns (miss), fast 0.832 to 1.338 ns, on the final database; sign-off's mean core_clk arrival 2.228 ns slow | `scripts/clock_tree.tcl`, run 015 |
| skew | at most 0.6 ns | 1.152 ns slow (miss), 0.507 ns fast; sign-off's figure 1.098 ns | same |
| electrical | Liberty's slew, capacitance, fanout 8 | misses: slew 4.765 ns (21 pins), 354.9 fF (2 pins); clock fanout passes | sign-off `electrical`, run 015 |
| clock-pin slew | at most 150 ps at the typical corner | 261.6 ps, 13 of 8,790 pins (miss) | sign-off `clocks`, run 015 |
| placed cells | about 33,000 | 59,523 (45,669 logic cells at synthesis) | sign-off `placement`, run 015 |
| utilization | 54% on the routed block | 56.0% by sign-off, 55.9% (west strip 69.1%, limit 65%) by `scripts/check_floorplan.sh` | run 015 |
| routing | no overflow, no router violation | 0 overflow at global route; 0 router violations (28,550, 8,011, 6,743, 521, 26, 0 in the first route) | run 015, sign-off `routing` |
| DRC, LVS, antennas | clean | DRC 0 violations, LVS clean (SRAMs as the kit's black boxes), antennas 0 | sign-off `drc`, `lvs`, `antenna`, run 015 |
| outline | 1.5:1 | die 1,471.68 x 2,207.52 um (1.50:1) | runs 007 to 015 |
| static IR drop | 3% per rail | 0.130% (1.56 mV) on each rail, fed over the TopMetal1 pins | sign-off `ir`, run 015 |
| power (workload) | not specified | 43.2 mW (clock tree 19.0 mW) | sign-off `power`, run 015 |
| scan | eight chains, full scan | eight chains balanced by flop count, lockup latch between the fab_clk and core_clk parts; shift simulation passes on run 015's final database | `scripts/scan_shift/run.sh` |
| reset behaviour | no control output unknown after reset | 24 checks pass | `scripts/reset_4state/run.sh` |

Known weaknesses of the filter and of the tests are listed in the
specification (section "Known limitations"), in the run records and in
`doc/clones.rst`. Four mutants survive: three registers that are never reset
but only load zeros during reset (`u_nco.read_stage`,
`u_packet.epoch_step_late`, `u_packet.boundary_late`) and one bit of a 32-bit
counter's saturation, which no short bench reaches.

## Using the repository

| command | what it does |
| --- | --- |
| `make test` | the test command that CI runs: schedule and model checks, lane and unit tests, the four-state reset simulation, the bench, coverage and mutants through `signoff run`, the flow through placement with its checks, `signoff run --early` and the floorplan check, and the scan shift simulation |
| `make flow VARIANT=name` | the flow to GDS into `build/flow`, in flow variant `name` (default `base`) |
| `make signoff VARIANT=name` | the flow, then `signoff run signoff/trk.toml -D variant=name`, the scan shift and four-state simulations, the clock tree check at both corners, the floorplan check on the routed block and the stage balance |
| `make handoff VARIANT=name` | GDS, netlist, SPEF, SDC, a Liberty view per corner, the LEF abstract, the lane stage figures and the clone record, into `build/handoff` |
| `make eco VARIANT=name` | `flow/eco.sh name name_eco` |
| `flow/eco.sh source eco` | the scripted ECO on a finished variant's routed database, on its extracted wires: buffers for clock sinks far from their tree buffer, sizing and pin swaps for setup, stronger drivers or buffers for slew and capacitance, delay cells for hold, then the reroute of the touched nets (`ECO_DRY=1` stops before the reroute) |
| `flow/run.sh place` | the flow through placement into `build/flow` |

Tools needed: the `signoff` command installed on the machine (the project's
sign-off), OpenROAD and OpenROAD-flow-scripts, Yosys with read_slang,
Verilator, Icarus Verilog, KLayout, Python 3 with pytest, xvfb-run for the
layout picture, and the IHP SG13G2 PDK under `$PDK_ROOT`. `build/` holds
every build product and starts empty.

Documents: `doc/spec.rst` (specification), `doc/interface.rst` (ports,
packets and registers), `doc/design_review.rst` (review table),
`doc/integration.rst` (integration notes), `doc/clones.rst` (register
copies), `runs/` (run table and records).
