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
143.22 MHz (6.982 ns) and a fabric clock of 100 MHz.

![Placed block, run 008](doc/img/placed.png)

The picture is the placed block of run 008 (two lanes): the macro column on
the east edge, south to north the two dump RAMs, the three covariance RAMs and
the state RAM, with the logic in the west strip and the gaps beside the
covariance RAMs. It was written by `scripts/layout_picture.tcl`.

## Status

The figures below come from the RTL of commit 761bb89, placed in run 008
(`runs/008-bypass-copy.rst`), unless a row names another source.

Closed:
- Specification, interface, review table and integration notes (`doc/`).
- Bit-exact reference model, schedule generator (both lane counts) and the
  recorded eight-epoch, 36-satellite workload.
- Full RTL at `LANES` = 2. The bench passes all ten runs under
  `signoff run --only lock,design,bench`, and the mutant bars pass.
- Constraints by mode, the flow through placement with scan flops, the
  eight stitched scan chains, the early sign-off on the placed database and
  the floorplan check, all in CI.

Open (the next work):
- Setup timing at placement misses badly (run 008: WNS -5.61 ns, TNS
  -1,205 ns, against the goal of -0.35 ns at global placement). The worst
  paths are high-fanout control registers in ingest, in the lane's stage 2 to
  3 and in the sequencer's operand selects, which the fanout repair turns into
  chains of small buffers. Runs 005 to 008 took WNS from -6.99 ns.
- The placed cell count is 50,707 against the planned 33,000.
- Nothing after placement has been run: no clock tree, routing, GDS, IR drop,
  DRC or LVS, and no full `signoff run`. The design is not signed off.
- Coverage is not yet in CI (it joins at RTL freeze, which has not been
  declared).

## Targets and results

| target | specification | measured | source |
| --- | --- | --- | --- |
| epoch latency (workload) | at most 14,322 cycles | 12,425 cycles | bench run `test=workload`, `FIGURE epoch_cycles` |
| schedule epoch | at most 12,900 cycles (our limit) | 12,491 cycles (341 per satellite) | `tools/gen_schedule.py --check` |
| lane latency | exactly 4 cycles | 4 cycles, 200,000 vectors bit-exact | `tests/lane/run.sh` |
| covariance read to write-back | at most 7 cycles | 7 cycles | `tools/gen_schedule.py --check` |
| lane stage balance | within 0.7 ns | 0.655 ns spread on the lane alone; in the placed block stage 2 to 3 misses setup by 5.13 ns | `scripts/stage_balance.tcl`, run 008 |
| bit-exact workload | eight epochs, 36 satellites | every command, report and status word matches | bench, ten runs |
| mutants | 85% of 30, 70% of 20 | 27 of 30, 19 of 20 | `signoff run --only mutants` |
| core clock, slow corner | 6.982 ns, setup uncertainty 0.21 ns, 5% derate | WNS -5.61 ns, TNS -1,205 ns at placement; fast corner setup +1.70 ns | run 008 |
| hold | 50 ps uncertainty | -0.68 ns at placement with ideal clocks, before hold repair | run 008 |
| placed cells | about 33,000 | 50,707 (44,318 logic cells at synthesis) | run 008 |
| utilization | 54% on the routed block | 47.3% placed (not routed); regions 15.4% to 51.9%, limit 65% | run 008 |
| outline | 1.5:1 | die 1,471.68 x 2,207.52 um (1.50:1) | runs 007, 008 |
| insertion delay and skew | at most 2.7 ns and 0.6 ns | not run (no clock tree yet) | |
| static IR drop | 3% per rail | not run | |
| scan | eight chains, full scan | eight chains, balanced by flop count, lockup latch between the fab_clk and core_clk parts; shift simulation passes | `scripts/scan_shift/run.sh` on run 005 |
| reset behaviour | no control output unknown after reset | 24 checks pass | `scripts/reset_4state/run.sh` |

Known weaknesses of the filter and of the tests are listed in the
specification (section "Known limitations") and in the run records.

## Using the repository

| command | what it does |
| --- | --- |
| `make test` | the test command that CI runs: schedule and model checks, lane and unit tests, the four-state reset simulation, the bench and the mutants through `signoff run`, the flow through placement with its checks, `signoff run --early` and the floorplan check, and the scan shift simulation |
| `make signoff` | the full sign-off run (`signoff run signoff/trk.toml`) |
| `flow/run.sh place` | the flow through placement into `build/flow` |

Tools needed: the `signoff` command installed on the machine (the project's
sign-off), OpenROAD and OpenROAD-flow-scripts, Yosys with read_slang,
Verilator, Icarus Verilog, Python 3 with pytest, and the IHP SG13G2 PDK under
`$PDK_ROOT`. `build/` holds every build product and starts empty.

Documents: `doc/spec.rst` (specification), `doc/interface.rst` (ports,
packets and registers), `doc/design_review.rst` (review table),
`doc/integration.rst` (integration notes), `runs/` (run table and records).
