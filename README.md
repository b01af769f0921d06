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

![Routed block, run 026](doc/img/routed.png)

The picture shows the routed block of run 026 (ECO variant r022p, the third
ECO pass on run 019's block), as the flow's final report step writes it:
the macro column on the east edge, south to north the two dump RAMs, the
three covariance RAMs and the state RAM (mirrored, its pins facing north),
with 120 um gaps (40 um under the state RAM) and a 30 um capture band under
each two-port macro; the logic in the west strip and in the north band,
which spans the core above the column. `doc/img/placed.png` shows run 010
after global routing, written by `scripts/layout_picture.tcl`.

## Status

The figures below come from run 026 (`runs/026-eco-passes.rst`): ECO
variant r022p, three passes of the scripted ECO (`flow/eco.sh`, commits
cd87795 to ebae9e8) on the routed block of run 019 (flow variant r022, the
RTL of commit 41c26f0 with the flow files of commit dd2e98d), and its
sign-off run (`signoff run signoff/trk.toml -D variant=r022p --record`),
unless a row names another source. Where that sign-off run had not finished
when this README was written, the row names run 025 (r022h) instead. The
block is one level, so the command's timing is its flat timing. The design
is not signed off: the sign-off's one open class is slack (setup at the
slow corner, -0.100 ns on 7 endpoints), beside our own misses (clock tree
at the slow corner, utilization, a cloned clock gate, the placed cell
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
  route to 0 violations, antenna repair, fill and GDS (runs 011 to 024).
- The scripted ECO on the routed block (`flow/eco.sh`): unchanged cells
  locked, sizing in rounds with the extracted parasitics read back (the
  repair's own estimates had made it read 0.3 to 0.6 ns better than the
  rerouted block), useful skew under an insertion cap, hold cells, a buffer
  at slow clock pins and behind a slow clock gate, nets split for
  capacitance, the tree trimmed of surplus delay buffers, and every signal
  net rerouted to 0 violations.
- Hold, electrical (slew, capacitance, fanout) and clocks (clock-pin slew,
  port skew): pass in sign-off of run 026 (r022p).
- Clock tree at the fast corner: 0.840 to 1.284 ns, skew 0.444 ns (passes).
- Sign-off of run 026 (r022p) finished: SIGNOFF FAIL, 26 passed; open:
  slack; failed: clocks and electrical, only because that run still read
  their pending rows, which commit 1de8bc3 removed while it ran (every item
  of both passed). rtl, lvs (SRAMs as the kit's black boxes) and drc (0
  violations, density not checked) pass; 59,901 placed cells, utilization
  56.2%, static IR drop 0.153%, power 44.5 mW. Checks that passed:
  lock, design, placement, size, bench, structure, grid, antenna,
  crossings, equiv, macros, parasitics, electrical and clocks (their items
  all pass; each class reads FAIL only until its pending row is removed,
  which this commit does), corners, coverage, constrained, sdc, gatesim,
  exceptions, mutants, power, ir, routing, rtl, lvs, drc and goals; the
  figures are recorded in `runs/signoff.csv`. `scripts/check_floorplan.sh`
  on r022p: utilization 56.1% and 219 clock gates against 218 (both miss),
  region densities pass.
- CI (`.ci/run`, which calls `make test`) passed in 863 s on the landing of
  commit 57e85e5, and again (exit 0, 17 of 17 scan checks, about 34
  minutes beside a flow run of seven threads) on a clean clone of commit
  5063c61 with an empty HOME on a new machine. `make flow-ci scan-shift` on the flow of commit 959da6d
  (unchanged through placement since) passed (17 of 17 scan checks); at
  placement `make test` on commit e2bdaff read WNS -1.042 ns, TNS -18.08 ns
  at the slow corner with the fitted estimates.

Open (the next work):
- The databases of run 026 (r022p) and run 027 were lost with the machine.
  Run 028 (`runs/028-one-pass-eco.rst`) built flow variant r022 again
  (the same routed block: -0.398 ns, TNS -17.80 ns by the ECO's
  extraction) and ran one ECO pass with every step of runs 025 to 027
  (ECO variant r022u); its figures replace run 026's below once its
  sign-off has run.
- Setup at the slow corner: -0.100 ns, 7 of 18,437 endpoints, 0.244 ns in
  all, worst `u_sequencer.fetch_row[2]` to
  `u_sequencer.u_rom.g_lanes2.operand_1_code[1]` (run 025: -0.622 ns, 70
  endpoints). The ECO's repair read +0.102 ns on the extracted wires it
  started from; the reroute still costs about 0.2 ns, since the nets of
  new cells have no wires until it runs. Typical and fast setup pass.
- Clock tree at the slow corner (`scripts/clock_tree.tcl` on r022p): 2.027
  to 2.869 ns, skew 0.841 ns (limits 2.7 and 0.6 ns: miss; run 025: 2.103
  to 3.037 ns, 0.934 ns). 80% of the sinks lie within 0.333 ns (2.204 to
  2.537 ns); the tails are single subtrees (run 026's record).
- Utilization 56.1% on the routed block of run 025 (target 54%); one clock
  gate cloned by run 019's placement repair (the flow since commit 0070b97
  keeps clock gates from it; not yet in a signed-off block).
- The placed cell count, about 59,800, against the planned 33,000.
- Hand-off views: `make handoff VARIANT=r022h` wrote GDS, LEF, netlist,
  SPEF, SDC, Liberty for three corners, the lane stage figures and the
  clone record from run 025's block (`build/handoff/r022h`, not committed);
  they were not written again for r022p.
- RTL freeze is not declared: it waits for a routed block that passes, and
  the outline that it fixes would lock in the utilization miss.

## Targets and results

| target | specification | measured | source |
| --- | --- | --- | --- |
| epoch latency (workload) | at most 14,322 cycles | 12,425 cycles | bench run `test=workload`, `FIGURE epoch_cycles` |
| schedule epoch | at most 12,900 cycles (our limit) | 12,491 cycles (341 per satellite) | `tools/gen_schedule.py --check` |
| lane latency | exactly 4 cycles | 4 cycles, 200,000 vectors bit-exact | `tests/lane/run.sh` |
| covariance read to write-back | at most 7 cycles | 7 cycles | `tools/gen_schedule.py --check` |
| lane stage balance | within 0.7 ns | 4.66, 4.59, 4.35, 4.67 ns, spread 0.326 ns, on the lane alone | `scripts/stage_balance.tcl`, commit 41c26f0 |
| bit-exact workload | eight epochs, 36 satellites | every command, report and status word matches | bench |
| coverage | 90% of lines and branches | 98.8% of lines, 95.8% of branches | sign-off `coverage`, run 025 |
| mutants | 85% of 30, 70% of 20 | 90% and 95% (four survivors, below) | sign-off `mutants`, run 025 |
| core clock, slow corner, at placement | WNS no worse than -0.35 ns (our goal) | WNS -1.042 ns, TNS -18.08 ns with the fitted estimates (miss) | `make test`, commit e2bdaff |
| core clock, slow corner, after the tree | 6.982 ns, setup uncertainty 0.21 ns, 5% derate | WNS -0.943 ns, TNS -25.81 ns (fitted estimates, propagated clocks) | run 019, `flow/tree_repair.tcl` |
| setup, routed, extracted | slack at least 0 in every mode and corner | func slow -0.100 ns, 7 endpoints, 0.244 ns (miss; run 025 -0.622 ns); typical +2.604 ns, fast +3.226 ns; shift +3.605 ns slow | sign-off `slack`, run 026 (r022p) |
| hold, routed, extracted | slack at least 0 | func +0.069, +0.056, +0.009 ns at slow, typical, fast; shift +0.069, +0.055, +0.009 ns (pass; run 019: -0.217 ns) | sign-off `slack`, run 026 (r022p) |
| insertion delay | at most 2.7 ns | slow 2.027 to 2.869 ns (miss), fast 0.840 to 1.284 ns | `scripts/clock_tree.tcl`, run 026 (r022p) |
| skew | at most 0.6 ns | 0.841 ns slow (miss), 0.444 ns fast | same |
| electrical | Liberty's slew, capacitance, fanout 8 | pass (run 025: 66.05 fF on one SRAM output, limit 64 fF) | sign-off `electrical`, run 026 (r022p) |
| clock-pin slew | at most 150 ps at the typical corner | pass (run 025: 560.4 ps on 4 pins) | sign-off `clocks`, run 026 (r022p) |
| placed cells | about 33,000 | 59,768 (run 019: 59,637; 45,875 logic cells at synthesis by sign-off) | sign-off `placement`, run 025 (r022h) |
| utilization | 54% on the routed block | 56.1% by sign-off and by `scripts/check_floorplan.sh` (west strip 48.2%, north band 59.5%, limit 65%) (miss) | run 025 |
| routing | no overflow, no router violation | 0 overflow at global route; sign-off's router check passes | run 025 (r022h), sign-off `routing` |
| DRC, LVS, antennas | clean | DRC 0 violations (862 KLayout rules; density not checked), LVS clean (SRAMs as the kit's black boxes), antennas pass | sign-off `drc`, `lvs`, `antenna`, run 025 (r022h) |
| outline | 1.5:1 | die 1,471.68 x 2,207.52 um (1.50:1) | runs 007 to 019 |
| static IR drop | 3% per rail | VDD 0.153% (1.84 mV), VSS 0.118% (1.41 mV) | sign-off `ir`, run 025 (r022h) |
| power (workload) | not specified | 44.7 mW (clock tree 19.4 mW) | sign-off `power`, run 025 |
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
| `flow/eco.sh source eco [finish]` | the scripted ECO on a finished variant's routed database, on its extracted wires: buffers for registers far from their clock buffer, sizing and pin swaps for setup, useful skew (`flow/useful_skew.tcl`), weak drivers on long nets near the critical paths sized up or buffered (`flow/weak_drivers.tcl`), stronger drivers for slew, split nets for capacitance (and SRAM output nets over `ECO_MACRO_CAP`), delay cells for hold; then new global routes for the touched nets, antenna diodes, every signal net routed again inside its guides, antenna rounds, fill and the flow's report and GDS steps (`ECO_DRY=1` stops before the reroute; `finish` resumes from the ECO's routed database) |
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
