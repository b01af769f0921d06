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

![Routed block, run 019](doc/img/routed.png)

The picture shows the routed block of run 019 (flow variant r022), as the
flow's final report step writes it: the macro column on the east edge, south
to north the two dump RAMs, the three covariance RAMs and the state RAM
(mirrored, its pins facing north), with 120 um gaps (40 um under the state
RAM) and a 30 um capture band under each two-port macro; the logic in the
west strip and in the north band, which spans the core above the column.
`doc/img/placed.png` shows run 010 after global routing, written by
`scripts/layout_picture.tcl`.

## Status

The figures below come from run 019 (`runs/019-shorter-column-routed.rst`),
flow variant r022, built from the RTL of commit 41c26f0 with the flow files
of commit dd2e98d, and from its full sign-off run (`signoff run
signoff/trk.toml -D variant=r022 --record`), unless a row names another
source. The block is one level, so the command's timing is its flat timing.
The design is not signed off: the sign-off's misses are slack, electrical
and clocks, each listed with its figure in `signoff/pending`, beside our
own misses (clock tree, utilization, a cloned clock gate, the placed cell
count). RTL freeze is not declared.

Closed:
- Specification, interface, review table and integration notes (`doc/`).
- Bit-exact reference model, schedule generator (both lane counts) and the
  recorded eight-epoch, 36-satellite workload.
- Full RTL at `LANES` = 2. The bench passes all its runs (14 items of the
  bench check), coverage and both mutant bars pass (four survivors, below).
  All of these run in CI.
- The flow to GDS: scan, clock tree with an own clock buffer per SRAM and
  clock-net repairs after the tree, global route with no overflow, detailed
  route to 0 violations, antenna repair, fill and GDS (runs 011 to 019).
- Floorplan (run 018, routed in run 019): the gaps between macros are 120 um
  (40 um under the state RAM) instead of up to 240 um, and the north band
  spans the core above the column. The global-route detours beside the
  covariance RAMs that cost run 017 2.9 ns on one path are gone; the west
  strip holds 48.1% on the routed block (run 015: 69.1%).
- Sign-off checks that pass on run 019: lock, design, size, placement,
  structure, bench, grid, antenna, crossings, equiv, macros, parasitics,
  corners, constrained, sdc, exceptions, coverage, power, gatesim, ir,
  routing, mutants, lvs (SRAMs as the kit's black boxes), rtl (171 of
  29,983 compare points rest on random cycles), drc (0 violations) and
  goals; levels, faults and record are not applicable. Verdict: SIGNOFF
  OPEN, 26 passed. The figures of the run are
  recorded in `runs/signoff.csv`.
- CI (`.ci/run`, which calls `make test`) passed in 899 s on the previous
  landing (commit 483579a). `make test` on commit e2bdaff took
  13 min 55 s beside two flow runs; at placement it read WNS -1.042 ns, TNS
  -18.08 ns at the slow corner with the fitted estimates.

Open (the next work):
- Setup at the slow corner: -0.398 ns, 133 of 18,437 endpoints, 17.8 ns in
  all; the worst path runs from the register file into lane stage 1
  (`stage1_sum0`). After the tree, lane stages 2 and 3 and a clock gate's
  enable in `u_ingest` were worst (-0.94 to -0.56 ns). Typical and fast
  setup pass.
- Hold: func -0.217 ns fast (11 endpoints) and -0.037 ns typical (2), in
  `u_ingest` (`cordic_z` to `phase_magnitude`); shift mode up to -0.217 ns
  (scan inputs of `u_ingest` flops). Antenna diodes added at global route
  took the flow's fast hold estimate from +0.080 to -0.231 ns; not read
  further.
- Electrical: capacitance up to 369.3 fF on 4 register outputs (limit
  300 fF); slew now passes.
- Clocks: clock-pin slew at the typical corner 591.3 ps on 3 pins (limit
  150 ps), worst `u_ingest.ram_rd_en`. Buffering far clock sinks at the
  tree stage (run 020) ended in global-route congestion and was taken out.
- Clock tree (`scripts/clock_tree.tcl` on the final database): core_clk
  2.090 to 3.113 ns slow, skew 1.022 ns; fast skew 0.703 ns (limits 2.7 and
  0.6 ns: miss).
- Utilization 56.0% on the routed block (target 54%); one clock gate
  cloned by the flow's timing repair (219 against 218 at synthesis).
- The placed cell count, 59,637, against the planned 33,000.
- The scripted ECO (`flow/eco.sh`) repairs well on extracted wires but does
  not reroute: on run 017's block its repair read setup -0.133 ns (from
  -2.652 ns), hold met and 2 slew misses, but the detailed router then
  routed every net again over the existing wires (617,101 to 808,935
  violations in its first passes, with an incremental and with a full
  global route) and was stopped.
- The global-route hook cannot repair after the stock step: an incremental
  global route after detailed placement stopped with a segmentation fault
  in the router's pin access in runs 018 and 019.
- Hand-off views (`make handoff VARIANT=...`) were last written from run
  015's block (flow variant r019), not from run 019's.
- RTL freeze is not declared: it waits for a routed block that passes.

## Targets and results

| target | specification | measured | source |
| --- | --- | --- | --- |
| epoch latency (workload) | at most 14,322 cycles | 12,425 cycles | bench run `test=workload`, `FIGURE epoch_cycles` |
| schedule epoch | at most 12,900 cycles (our limit) | 12,491 cycles (341 per satellite) | `tools/gen_schedule.py --check` |
| lane latency | exactly 4 cycles | 4 cycles, 200,000 vectors bit-exact | `tests/lane/run.sh` |
| covariance read to write-back | at most 7 cycles | 7 cycles | `tools/gen_schedule.py --check` |
| lane stage balance | within 0.7 ns | 4.66, 4.59, 4.35, 4.67 ns, spread 0.326 ns, on the lane alone | `scripts/stage_balance.tcl`, commit 41c26f0 |
| bit-exact workload | eight epochs, 36 satellites | every command, report and status word matches | bench |
| coverage | 90% of lines and branches | passes | `signoff run --only coverage`, run 019 |
| mutants | 85% of 30, 70% of 20 | passes (four survivors, below) | sign-off run of run 019 |
| core clock, slow corner, at placement | WNS no worse than -0.35 ns (our goal) | WNS -1.042 ns, TNS -18.08 ns with the fitted estimates (miss) | `make test`, commit e2bdaff |
| core clock, slow corner, after the tree | 6.982 ns, setup uncertainty 0.21 ns, 5% derate | WNS -0.943 ns, TNS -25.81 ns (fitted estimates, propagated clocks) | run 019, `flow/tree_repair.tcl` |
| setup, routed, extracted | slack at least 0 in every mode and corner | func slow -0.398 ns, 133 endpoints (miss); typical and fast, and shift, pass | sign-off `slack`, run 019 |
| hold, routed, extracted | slack at least 0 | func -0.217 ns fast, -0.037 ns typical; shift -0.163 ns slow, -0.102 ns typical, -0.217 ns fast (miss) | sign-off `slack`, run 019 |
| insertion delay | at most 2.7 ns | slow 2.090 to 3.113 ns (miss), fast 0.927 to 1.630 ns | `scripts/clock_tree.tcl`, run 019 |
| skew | at most 0.6 ns | 1.022 ns slow, 0.703 ns fast (miss) | same |
| electrical | Liberty's slew, capacitance, fanout 8 | slew passes; capacitance 369.3 fF on 4 pins (miss); clock fanout passes | sign-off `electrical`, run 019 |
| clock-pin slew | at most 150 ps at the typical corner | 591.3 ps, 3 of 8,910 pins (miss) | sign-off `clocks`, run 019 |
| placed cells | about 33,000 | 59,637 (run 015: 59,523; 45,669 logic cells at synthesis) | sign-off `placement`, run 019 |
| utilization | 54% on the routed block | 56.1% by sign-off, 56.0% (west strip 48.1%, north band 59.5%, limit 65%) by `scripts/check_floorplan.sh` (miss) | run 019 |
| routing | no overflow, no router violation | 0 overflow at global route; 0 router violations | run 019, sign-off `routing` |
| DRC, LVS, antennas | clean | DRC 0 violations (862 KLayout rules; density not checked), LVS clean (SRAMs as the kit's black boxes), antennas pass | sign-off `drc`, `lvs`, `antenna`, run 019 |
| outline | 1.5:1 | die 1,471.68 x 2,207.52 um (1.50:1) | runs 007 to 019 |
| static IR drop | 3% per rail | 0.153% (1.84 mV) VDD, 0.128% VSS | sign-off `ir`, run 019 |
| power (workload) | not specified | 44.7 mW (clock tree 19.4 mW) | sign-off `power`, run 019 |
| scan | eight chains, full scan | eight chains balanced by flop count, lockup latch between the fab_clk and core_clk parts; shift simulation passes on the placed database | `scripts/scan_shift/run.sh` in `make test` |
| reset behaviour | no control output unknown after reset | passes | `scripts/reset_4state/run.sh` in `make test` |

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
| `flow/eco.sh source eco [finish]` | the scripted ECO on a finished variant's routed database, on its extracted wires: buffers for registers far from their clock buffer, sizing and pin swaps for setup, useful skew (`flow/useful_skew.tcl`), stronger drivers for slew, split nets for capacitance, delay cells for hold; then new global routes for the touched nets, antenna diodes, every signal net routed again inside its guides, antenna rounds, fill and the flow's report and GDS steps (`ECO_DRY=1` stops before the reroute; `finish` resumes from the ECO's routed database) |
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
