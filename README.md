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

![Routed block, run 031](doc/img/routed.png)

The picture shows the routed block of run 031 (ECO variant r022zi: four
passes of the scripted ECO on run 019's block, the last with smaller leaf
clock buffers), as the flow's final report step writes it: the macro column
on the east edge, south to north the two dump RAMs, the three covariance
RAMs and the state RAM (mirrored, its pins facing north), with 120 um gaps
(40 um under the state RAM) and a 30 um capture band under each two-port
macro; the logic in the west strip and in the north band, which spans the
core above the column. `doc/img/placed.png` shows run 010 after global
routing, written by `scripts/layout_picture.tcl`.

## Status

The figures below come from run 031 (`runs/031-leaf-buffers.rst`): ECO
variant r022zi, built on the routed block of run 019 (flow variant r022,
the RTL of commit 41c26f0 with the flow files of commit dd2e98d) by the
ECO passes of run 029 (r022za, commit bd2e40e), run 030 (r022ze and its
third pass r022zf, commit f09345f; r022zf's antenna rounds finished in run
031 with commit c02ce9a's scripts) and run 031 (r022zi, commit 1a0e557:
leaf clock buffers sized down, split buffers of SRAM outputs checked after
legalisation), and from its sign-off
run (`signoff run signoff/trk.toml -D variant=r022zi --record -j 8`),
unless a row names another source. The block is one level, so the
command's timing is its flat timing.

The sign-off command reads SIGNOFF PASS trk: 29 passed; frozen, rebuilt,
levels, faults and record had nothing to judge. Our own clock tree check
now passes at both corners (slow 2.066 to 2.665 ns, skew 0.5996 ns against
0.6 ns: 0.4 ps of margin), and utilization passes (54.5%). Two rows of
`signoff/pending` stay open: one cloned clock gate (219 against 218 at
synthesis) and the placed cell count (60,576 against about 33,000). Timing
at placement meets our goal since run 032 (WNS -0.262 ns with the flow of
commit 4ec6fea; that flow has not yet made a signed-off block). RTL freeze is declared on the RTL of commit
41c26f0, unchanged since, with the outline of 1,471.68 x 2,207.52 um,
which the routed block fills to 54.5%.

Closed:
- Specification, interface, review table and integration notes (`doc/`).
- Bit-exact reference model, schedule generator (both lane counts) and the
  recorded eight-epoch, 36-satellite workload.
- Full RTL at `LANES` = 2. The bench passes all its runs (14 items of the
  bench check), coverage and both mutant bars pass (four survivors, below).
  All of these run in CI.
- The flow to GDS: scan, clock tree with an own clock buffer per SRAM and
  clock-net repairs after the tree, global route with no overflow, detailed
  route to 0 violations, antenna repair, fill and GDS (runs 011 to 028).
- The scripted ECO on the routed block (`flow/eco.sh`): unchanged cells
  locked, a buffer behind a slow clock gate and at slow clock pins, the
  tree trimmed of surplus delay buffers, sizing in rounds with the
  extracted parasitics read back, useful skew under an insertion cap, weak
  drivers on long nets sized up or buffered, nets split for capacitance
  (SRAM outputs over 0.05 pF too), hold cells (with a margin,
  `ECO_HOLD_MARGIN`), and every signal net rerouted to 0 violations.
  Touched nets keep their old guides where their pins lie inside them,
  and may get guides over their pin box (`ECO_BOX_SPAN`, none over a
  macro) instead of a new global route (run 029). Tree cells can be moved
  up the tree by name (`ECO_REPARENT`), core_clk registers that arrive
  before a floor get a delay cell (`ECO_SKEW_FLOOR`,
  `flow/early_sinks.tcl`), and `flow/eco.sh SOURCE ECO antenna` gives a
  finished ECO variant more antenna rounds (run 030). Leaf clock buffers
  are sized down to the smallest that keeps the clock-pin slew under
  `ECO_LEAF_SLEW`, and up again where a register would arrive after the
  insertion cap; cells can be moved by name (`ECO_MOVE`), and a split
  buffer that legalisation puts over `ECO_SPLIT_MOVE` from its spot is
  taken out again (run 031).
- Sign-off of run 031 (r022zi): SIGNOFF PASS trk, 29 classes passed (lock,
  design, bench, placement, size, structure, grid, antenna, macros,
  crossings, coverage, equiv, parasitics, electrical, corners, slack,
  mutants, gatesim, constrained, clocks, exceptions, sdc, power, ir,
  routing, rtl, lvs with the SRAMs as the kit's black boxes, drc with
  density not checked, goals); frozen, rebuilt, levels, faults and record
  had nothing to judge. Power 39.13 mW (clock 13.94 mW), static IR drop
  0.129%. Run 030's r022zda also passed (44.51 mW).
- Clock tree (`scripts/clock_tree.tcl` on r022zi, one corner a session):
  core_clk slow 2.066 to 2.665 ns, skew 0.5996 ns; fast 0.855 to 1.208 ns,
  skew 0.353 ns; fab_clk slow 1.139 to 1.243 ns, fast 0.483 to 0.528 ns
  (pass; `runs/reports/031/clock_tree.txt`). The slow skew has 0.4 ps of
  margin.
- Utilization 54.5% on the routed block, region densities west strip
  46.3% and north band 56.9% (`scripts/check_floorplan.sh` on r022zi;
  `runs/reports/031/floorplan_routed.txt`).
- RTL freeze: the RTL of commit 41c26f0, unchanged since, with the outline
  1,471.68 x 2,207.52 um (run 031).
- Hand-off views of r022zi from `make handoff VARIANT=r022zi` (run 031):
  GDS, LEF, netlist, SPEF, SDC per mode, Liberty for three corners (each
  corner in a session of its own, from an SDC without `set_driving_cell`),
  the lane stage figures and the clone record (`build/handoff/r022zi`, not
  committed).
- CI (`.ci/run`, which calls `make test`) passed in 863 s on the landing of
  commit 57e85e5, again (exit 0, 17 of 17 scan checks, about 34 minutes
  beside a flow run of seven threads) on a clean clone of commit 5063c61
  with an empty HOME on a new machine, and again (exit 0, 17 of 17, 14
  minutes) on a clean clone of commit b198dc9 with an empty HOME (run 029),
  and again (exit 0, 17 of 17, 11 minutes, beside an ECO run of seven
  threads) on a clean clone of commit 9525330 with an empty HOME (run 031),
  and again (every step passed, 17 of 17, 13 minutes, beside a flow run of
  eight threads) on a clean clone of commit 296fc24 with an empty HOME
  (run 032), and on a clean clone of commit 2810843 (exit 0, 17 of 17,
  15 minutes; run 032).
- Timing at placement (run 032, commit 4ec6fea): WNS -0.262 ns, TNS
  -1.55 ns at the slow corner with the fitted estimates, scan flops, clock
  gates, OCV and uncertainty in (`flow/timing.tcl` on `3_place.odb` of a
  full flow run from synthesis, variant r032), against our goal of
  -0.35 ns. The flow had read -1.042 ns there (CI on commit 9525330): the
  resize stage timed the lockup latch's hop without its bound, and three
  repair passes left weak gates on long nets (`flow/place_repair.tcl`).
  The RTL is unchanged; the worst paths left are the lane's stage 1 to 2
  and 2 to 3 paths.

Open (the next work):
- One clock gate cloned by the clock tree builder (219 against 218 at
  synthesis): `clock_tree_synthesis` copies `u_ingest.u_divide_gate`,
  whose 34 registers lie in two groups 1.7 mm apart, before any repair
  runs (its log names `clonenet_1_u_ingest.divide_clk` in runs 019 and
  032). The earlier reading, a copy by the placement repair, was wrong;
  keeping gates out of that repair (commit 0070b97) does not remove it.
  The command lists no switch for it; the copy is in `doc/clones.rst`.
- A block from the current flow: run 032's r032 (placement of commit
  4ec6fea, WNS -0.262 ns) with one ECO pass, r032b, fails sign-off on one
  setup endpoint (-0.155 ns) and two pins 0.5% over Liberty's capacitance,
  and its clock tree misses (slow skew 0.997 ns, insertion 2.781 ns). It
  has the cloned gate too. Further ECO passes are the next work.
- The placed cell count, 60,576, against the planned 33,000. The frozen
  RTL has 8,909 scan flip-flops, and Liberty's fanout limit of 8 brings
  about 5,000 fanout buffers; the count stands as a miss at freeze.
- The slow corner's clock skew passes by 0.4 ps; r022zj (floor 2.10 ns,
  cap 2.62 ns: skew 0.579 ns, setup +0.072 ns on its own extraction) was
  built for more margin and kept one antenna net after six rounds.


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
| core clock, slow corner, at placement | WNS no worse than -0.35 ns (our goal) | WNS -0.262 ns, TNS -1.55 ns with the fitted estimates (pass; -1.042 ns before run 032) | `flow/timing.tcl` on run 032's `3_place.odb`, commit 4ec6fea |
| core clock, slow corner, after the tree | 6.982 ns, setup uncertainty 0.21 ns, 5% derate | WNS -0.943 ns, TNS -25.81 ns (fitted estimates, propagated clocks) | run 019, `flow/tree_repair.tcl` |
| setup, routed, extracted | slack at least 0 in every mode and corner | func +0.035, +2.611, +3.232 ns at slow, typical, fast; shift +3.479, +4.924, +5.702 ns; TNS 0 (pass) | sign-off `slack`, run 031 (r022zi) |
| hold, routed, extracted | slack at least 0 | func +0.111, +0.082, +0.030 ns at slow, typical, fast; shift the same (pass) | sign-off `slack`, run 031 (r022zi) |
| insertion delay | at most 2.7 ns | core_clk slow 2.066 to 2.665 ns, fast 0.855 to 1.208 ns; fab_clk slow 1.139 to 1.243 ns (pass) | `scripts/clock_tree.tcl`, run 031 (r022zi) |
| skew | at most 0.6 ns | core_clk 0.5996 ns slow (pass by 0.4 ps), 0.353 ns fast | same |
| electrical | Liberty's slew, capacitance, fanout 8 | pass | sign-off `electrical`, run 031 (r022zi) |
| clock-pin slew | at most 150 ps at the typical corner | 86 ps (pass) | sign-off `clocks`, run 031 (r022zi) |
| placed cells | about 33,000 | 60,576 (run 019: 59,637) (miss) | sign-off `placement`, run 031 (r022zi) |
| utilization | 54% on the routed block | 54.6% by sign-off, 54.5% by `scripts/check_floorplan.sh` (west strip 46.3%, north band 56.9%, limit 65%) (pass) | run 031 (r022zi) |
| routing | no overflow, no router violation | 0 overflow at global route; detailed route 0 violations; sign-off's router check passes | run 031 (r022zi), sign-off `routing` |
| DRC, LVS, antennas | clean | DRC passes (density not checked), LVS clean (SRAMs as the kit's black boxes), antennas pass | sign-off `drc`, `lvs`, `antenna`, run 031 (r022zi) |
| outline | 1.5:1 | die 1,471.68 x 2,207.52 um (1.50:1), kept at RTL freeze | runs 007 to 019, run 031 |
| static IR drop | 3% per rail | 0.129% (1.54 mV), the worse rail | sign-off `ir`, run 031 (r022zi) |
| power (workload) | not specified | 39.13 mW (clock 13.94 mW) | sign-off `power`, run 031 (r022zi) |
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
| `flow/eco.sh source eco [finish]` | the scripted ECO on a finished variant's routed database, on its extracted wires: buffers for registers far from their clock buffer, sizing and pin swaps for setup, useful skew (`flow/useful_skew.tcl`), weak drivers on long nets near the critical paths sized up or buffered (`flow/weak_drivers.tcl`), stronger drivers for slew, split nets for capacitance (and SRAM output nets over `ECO_MACRO_CAP`), delay cells for hold; then new global routes for the touched nets, antenna diodes, every signal net routed again inside its guides, antenna rounds, fill and the flow's report and GDS steps (`ECO_DRY=1` stops before the reroute; `finish` resumes from the ECO's routed database; `antenna` runs more antenna rounds on a copy of a finished ECO variant) |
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
