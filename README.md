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

![Block after the clock tree and global route, run 010](doc/img/placed.png)

The picture shows run 010 after global routing (placed cells, wires hidden):
the macro column on the east edge, south to north the two dump RAMs, the three
covariance RAMs and the state RAM, the logic in the west strip and the north
band, and a 30 um capture band under each macro. The rest of each gap between
macros is blocked. It was written by `scripts/layout_picture.tcl`.

## Status

The figures below come from run 010 (`runs/010-gap-blockage.rst`), flow
variant r014, built from commit b595594, unless a row names another source.
The RTL has changed once since then, in commit d1b143d: the sequencer's
select copies are written in generate loops so that Icarus compiles them,
with the same registers and behaviour (sequencer unit test, bench,
four-state simulation and mutants pass on it). The design is not signed off:
no full `signoff run` exists yet, and the checks that could run so far miss
on the items listed in `signoff/pending`.

Closed:
- Specification, interface, review table and integration notes (`doc/`).
- Bit-exact reference model, schedule generator (both lane counts) and the
  recorded eight-epoch, 36-satellite workload.
- Full RTL at `LANES` = 2. The bench passes all ten runs, coverage is 98.8%
  of lines and 95.8% of branches, and both mutant bars pass (27 of 30, 19 of
  20). All of these run in CI.
- Flow through the clock tree and global route: SRAM clocks on the register
  tree, no global-route overflow, antenna repair at global route.
- CI (`.ci/run`, which calls `make test`) passes from a clean clone with an
  empty HOME: 30 min 21 s on commit cbc5987, on a machine that was also
  running a detailed route (the aim is 20 min).
- Sign-off checks that pass before routing: lock, design, size, structure
  and crossings (9 of 9) on run 010's globally routed database, and
  placement, macros, grid and equiv (the placed netlist against the
  synthesized one) on an earlier placement of nearly the same RTL (flow
  variant r011).

Open (the next work):
- Setup timing at placement varies by about 0.5 ns between placements of
  nearly the same netlist. Run 010 reached WNS -0.147 ns and TNS -0.57 ns at
  the slow corner with scan flops, clock gates, 5% derate and uncertainty
  (goal: no worse than -0.35 ns). The CI placement of commit 7d89cea, whose
  RTL differs only in how the sequencer's select copies are written, gave
  -0.681 ns and -6.80 ns. Its worst path is the lane's stage 2, from the
  alignment shift through the sign of the sum into the inversion copies
  (-0.681 ns), so the goal is not met with margin.
- Detailed routing of run 010 did not converge in this pass: 36,644
  violations after iteration 0, 16,887 after iteration 1 and 15,850 after
  iteration 2 (25 to 35 min each at 8 threads), nearly all Metal2 shorts and
  spacing. The global route now leaves Metal2 a reserve of 0.55 (was 0.4),
  which routed run 010's database globally with no overflow and a quarter
  less Metal2 demand (flow variant r014h). Its detailed route ended
  iteration 0 with 28,636 violations (36,644 in run 010) and had not
  finished when this pass ended. No GDS,
  so no DRC, LVS, IR drop, power, extracted timing or full `signoff run`
  exists yet, and the hand-off views have not been written from a finished
  block.
- Clock skew at the slow corner is 0.619 ns after the tree (limit 0.6 ns).
  The latest sink is a covariance RAM clock pin whose leaf buffer is 173 um
  away, because the nearer leaf nets already drive 8 loads.
- The sign-off `rtl` check does not prove the netlist against the RTL.
  Yosys recodes 32 state machines and merges equal registers after naming
  the flops, so the check pairs them by the wrong names. All ten bench runs
  pass on the synthesized netlist of run 010 in our own Verilator run from
  all-zero flops. The sign-off `gatesim` check has run only on run 009's
  synthesized netlist (10 of 10 runs). The fix is in synthesis (`-nofsm` and
  flops named after their output nets) and needs a new run.
- The placed cell count is 52,646 against the planned 33,000.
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
| mutants | 85% of 30, 70% of 20 | 27 of 30, 19 of 20 | `signoff run --only mutants` (commit d1b143d) |
| core clock, slow corner, at placement | WNS no worse than -0.35 ns (our goal) | WNS -0.147 ns, TNS -0.57 ns (run 010); -0.681 ns, -6.80 ns in the CI placement of commit 7d89cea | `flow/timing.tcl` |
| core clock, slow corner, after global route | 6.982 ns, setup uncertainty 0.21 ns, 5% derate | WNS -0.183 ns, TNS -0.98 ns (placement parasitics, propagated clocks) | run 010 |
| hold, after global route | 50 ps uncertainty | slow +0.064 ns, fast -0.011 ns (TNS -0.10 ns) | run 010 |
| insertion delay | at most 2.7 ns | slow 1.924 to 2.543 ns, fast 0.941 to 1.422 ns | `scripts/clock_tree.tcl`, run 010 after the tree |
| skew | at most 0.6 ns | slow 0.619 ns (miss), fast 0.481 ns | same |
| placed cells | about 33,000 | 52,646 (45,189 logic cells at synthesis) | run 010 |
| utilization | 54% on the routed block | 50.4% placed, 54.5% after global route | run 010, `scripts/check_floorplan.sh` |
| global route | no overflow | 0 overflow, 5,562 mm of wire | run 010 |
| outline | 1.5:1 | die 1,471.68 x 2,207.52 um (1.50:1) | runs 007 to 010 |
| static IR drop | 3% per rail | not run | |
| scan | eight chains, full scan | eight chains balanced by flop count, lockup latch between the fab_clk and core_clk parts; shift simulation passes | `scripts/scan_shift/run.sh` |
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
| `flow/eco.sh source eco` | the scripted ECO on a finished variant's routed database (written, not yet run) |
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
