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

![Routed block, run 012](doc/img/routed.png)

The picture shows the routed block of run 012 (flow variant r016), as the
flow's final report step writes it: the macro column on the east edge, south
to north the two dump RAMs, the three covariance RAMs and the state RAM, the
logic in the west strip and the north band, and a 30 um capture band under
each macro. `doc/img/placed.png` shows run 010 after global routing, written
by `scripts/layout_picture.tcl`.

## Status

The figures below come from run 012 (`runs/012-state-machines-kept.rst`),
flow variant r016, built from commit e6261e3, and from its full sign-off run
(`signoff run signoff/trk.toml -D variant=r016 --record`), unless a row names
another source. The block is one level, so the command's timing is its flat
timing. The design is not signed off: that run's misses are slack, electrical and
clocks, each listed with its figure in `signoff/pending`. RTL freeze is not declared.

Closed:
- Specification, interface, review table and integration notes (`doc/`).
- Bit-exact reference model, schedule generator (both lane counts) and the
  recorded eight-epoch, 36-satellite workload.
- Full RTL at `LANES` = 2. The bench passes all ten runs, coverage is 98.8%
  of lines and 95.8% of branches, and both mutant bars pass (27 of 30, 19 of
  20). All of these run in CI.
- The flow to GDS: scan, clock tree with an own clock buffer per SRAM,
  global route with no overflow, detailed route to 0 violations, antenna
  repair, fill and GDS (runs 011 and 012).
- Sign-off checks that pass on run 012: lock, design, size, placement,
  structure, antenna, grid, crossings (9 of 9), bench, equiv, macros,
  parasitics, corners, coverage, constrained, exceptions, sdc, routing (0
  router violations), power (42.0 mW on the workload), ir (static drop
  0.101%, 1.21 mV), lvs, drc (0 violations), gatesim (synthesized and final
  netlists), rtl (the final netlist against the RTL; 147 of 29,417 compare
  points rest on random cycles), mutants and goals. The run's figures are
  recorded in `runs/signoff.csv`.
- Hand-off views (`make handoff`): GDS, LEF abstract, Liberty for the slow,
  typical and fast corners (each from its own session), netlist, SPEF and
  SDC were written from run 011's routed block.
- CI (`.ci/run`, which calls `make test`) passes from a clean clone with an
  empty HOME: 28 min 20 s on commit fa14a36, on a machine that was also
  running two detailed routes (the aim is 20 min).

Open (the next work):
- Setup timing of the routed block. Sign-off reads func setup at the slow
  corner of -5.223 ns (476 of 18,193 endpoints, 323.9 ns in all) on run 012
  and -2.773 ns on run 011, where the tree's repair had read -0.104 and
  -0.242 ns on placement estimates. The worst nets run between capture bands
  of the macro column, or from a macro's pins to flops on its far side, and
  detour around the macros, which placement estimates do not see (run 011,
  section "Diagnosis"). Repair on global-route parasitics is now in the flow
  (commit fa14a36); on run 012's tree it left -0.315 ns at global route
  (flow variant r017, run 013), and the routed block of run 013 reads
  -2.344 ns at sign-off (299 endpoints, 126.2 ns in all; typical setup
  passes), with the same worst path through two weak gates that global
  routing did not show loaded (`runs/013-global-route-repair.rst`; only
  slack, electrical, clocks, antenna, routing and placement were run on it). The floorplan fix is still to come: the state
  RAM's pins face south while its capture flops sit north of it.
- Hold misses by up to 0.135 ns at the fast corner (32 endpoints, the
  dump RAMs' write data), 0.134 ns slow and 0.026 ns typical.
- Electrical: slew up to 5.0 ns (limit 2.507), capacitance up to 631 fF
  (limit 300), and fanout 16 to 32 at 14 clock buffers at the roots of gated
  subtrees (limit 8), on run 012.
- Clock skew: 0.552 ns slow and 0.336 ns fast after the tree (limit 0.6).
  On run 012's final database `scripts/clock_tree.tcl` reads 0.657 ns at
  the slow corner, but its insertion figures there (1.041 to 1.698 ns) lie
  about 0.9 ns below the sign-off run's mean clock arrival, so our script's
  reading of a routed database is in doubt. Sign-off's own `clocks` check
  misses on clock-pin slew at the typical corner (219 ps, limit 150).
- Density of the west strip on the routed block: 66.0% (our limit 65%).
- The placed cell count is 56,982 (run 011) against the planned 33,000.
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
| mutants | 85% of 30, 70% of 20 | 27 of 30, 19 of 20 (four survivors, below) | sign-off run of run 012 |
| core clock, slow corner, at placement | WNS no worse than -0.35 ns (our goal) | WNS -0.494 ns, TNS -6.04 ns (run 012, and CI on commit fa14a36); -0.147 ns in run 010, -0.681 ns in run 011 | `flow/timing.tcl` |
| core clock, slow corner, after the tree | 6.982 ns, setup uncertainty 0.21 ns, 5% derate | WNS -0.104 ns, TNS -0.21 ns (placement parasitics, propagated clocks) | run 012, `flow/tree_repair.tcl` |
| setup, routed, extracted | slack at least 0 in every mode and corner | func slow -5.223 ns (miss), func typical -0.031 ns (miss), func fast +3.3 ns; shift passes | sign-off `slack`, run 012 |
| hold, routed, extracted | slack at least 0 | -0.135 ns fast, -0.134 ns slow, -0.026 ns typical (miss) | sign-off `slack`, run 012 |
| insertion delay | at most 2.7 ns | slow 1.940 to 2.491 ns, fast 0.929 to 1.265 ns after the tree | `scripts/clock_tree.tcl`, run 012 |
| skew | at most 0.6 ns | 0.552 ns slow, 0.336 ns fast after the tree; on the final database the script reads 0.657 ns slow (in doubt, see above) | same |
| electrical | Liberty's slew, capacitance, fanout 8 | misses: slew 5.0 ns, 631 fF, clock fanout 32 | sign-off `electrical`, run 012 |
| placed cells | about 33,000 | 57,171 (45,669 logic cells at synthesis) | sign-off `placement` |
| utilization | 54% on the routed block | 54.4% (west strip 66.0%, limit 65%) | `scripts/check_floorplan.sh`, run 012 |
| routing | no overflow, no router violation | 0 overflow, 5,724 mm at global route; 0 router violations | run 012, sign-off `routing` |
| DRC, LVS, antennas | clean | DRC 0 violations, LVS clean (SRAMs as the kit's black boxes), antennas 0 | sign-off `drc`, `lvs`, `antenna` |
| outline | 1.5:1 | die 1,471.68 x 2,207.52 um (1.50:1) | runs 007 to 012 |
| static IR drop | 3% per rail | 0.101% (1.21 mV) on each rail, fed over the TopMetal1 pins | sign-off `ir` |
| power (workload) | not specified | 42.0 mW (clock tree 18.7 mW) | sign-off `power` |
| scan | eight chains, full scan | eight chains balanced by flop count, lockup latch between the fab_clk and core_clk parts; shift simulation passes on run 012's final database | `scripts/scan_shift/run.sh` |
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
| `flow/eco.sh source eco` | the scripted ECO on a finished variant's routed database: sizing and pin swaps on extracted wires, hold repair, reroute of the touched nets (repair tried on run 011; its detailed route has not run to the end) |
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
