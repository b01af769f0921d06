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

![Routed block, run 033](doc/img/routed.png)

The picture shows the routed block of run 033 (ECO variant base_eco, made
by `make signoff` from a clean clone; not signed off), as the flow's final
report step writes it: the macro column on the east edge, south to north
the two dump RAMs, the three covariance RAMs and the state RAM (mirrored,
its pins facing north), with 120 um gaps (40 um under the state RAM) and a
30 um capture band under each two-port macro; the logic in the west strip
and in the north band, which spans the core above the column.
`doc/img/placed.png` shows run 010 after global routing, written by
`scripts/layout_picture.tcl`.

## Status

**The block is not signed off.** The figures below come from run 033
(`runs/033-rtl-mends-make-signoff.rst`): `make signoff JOBS=7 NUM_CORES=8`
on a clean clone of commit 9ea56d5 with an empty HOME, brought to commit
c868825 during its global route (that commit changes only
`flow/eco_passes.sh`, whose passes now leave a stamp of their inputs). It
built flow variant `base` from synthesis to GDS (the RTL of commit
5328539, unchanged since, with the flow of commit 9ea56d5), ran the one
ECO pass of `flow/eco_passes.sh` into `base_eco`, and checked `base_eco`
with the sign-off command and our own scripts, in 281 minutes. A row names
another source where it has one. The block is one level, so the command's
timing is its flat timing.

The sign-off command read SIGNOFF FAIL trk: 27 passed; failed slack (hold
-0.235 ns at the fast corner on 28 endpoints and -0.140 ns at the typical
one on 6, in func and shift, at the handover registers) and record
(`runs/signoff.csv` holds the figures of the previous RTL's block). Setup
passes (+0.069 ns at the slow corner). Our clock tree check fails (slow
core_clk 1.787 to 3.020 ns, skew 1.233 ns; fast skew 0.635 ns) and so
does utilization (57.0% against 54%). The scan shift and four-state reset
simulations and the stage balance pass. `make signoff` exits 2. Each miss
stands in `signoff/pending` with its figure; with those rows the command
reads SIGNOFF OPEN trk, 28 passed (lock included), on the same database
(run 033). The cause of the hold and
clock misses is one clock branch, read in the run record: the handover
registers' clock gate stands 440 um from its driver and 330 um from its
own tree's root.

The earlier block, run 031's r022zi, which passed the sign-off command,
is of the RTL before commit 5328539 and is no longer the design's block.
It was made from run 019's routed block (flow variant r022, the RTL of
commit 41c26f0 with the flow files of commit dd2e98d) by four ECO passes
run by hand at four commits of the ECO scripts: r022za at commit bd2e40e
(run 029), r022ze and r022zf at commit f09345f (run 030; r022zf's antenna
rounds finished with commit c02ce9a's scripts in run 031) and r022zi at
commit 1a0e557 (run 031). Those scripts stay in the tree (`flow/eco.sh`
and the Tcl files it sources); each pass's settings are in its run
record.

Closed:
- Specification, interface, review table and integration notes (`doc/`).
- Bit-exact reference model, schedule generator (both lane counts) and the
  recorded eight-epoch, 36-satellite workload.
- Full RTL at `LANES` = 2, with three faults mended in commit 5328539:
  reports and status replies wait for room in the outbound FIFO instead of
  being dropped while `pkt_out_ready` is 1; a release racing the
  end-of-dump marker is in force for a whole epoch or not at all; a
  handover is refused while the channel's last report or command words
  are still to be read. Each has a bench run that fails on the RTL before
  the mend and passes now (`overlap`, `releaserace`, `handoverbusy`; run
  033). The bench passes all its runs (16 items of the bench check), coverage
  (99.2% of lines, 97.3% of branches) and both mutant bars pass (four
  survivors, below). All of these run in CI.
- `make signoff` builds the block from a clean checkout: the flow to GDS,
  the ECO passes of `flow/eco_passes.sh` with their settings, the sign-off
  command and our own checks on the ECO variant (run 033). `make handoff`
  writes the hand-off views of the same variant.
- The flow to GDS: scan, routability-driven placement (commit f8a21f2),
  clock tree with an own clock buffer per SRAM and clock-net repairs after
  the tree, global route with no overflow and no hold repair (commit
  9ea56d5), detailed route to 0 violations, antenna repair, fill and GDS.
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
- On run 033's block, these checks of the sign-off command pass: design,
  size, placement, structure, grid, antenna, crossings, equiv, macros,
  bench, coverage, parasitics, electrical, corners, exceptions, clocks,
  constrained, sdc, routing, power (48.45 mW, clock 22.49 mW), gatesim,
  ir (0.115%), lvs (the SRAMs as the kit's black boxes), mutants, rtl, drc
  (density not checked) and goals.
- CI (`.ci/run`, which calls `make test`) passed on a clean clone of
  commit 9ea56d5 with an empty HOME (exit 0, 17 of 17 scan checks, 17
  minutes, beside the make-signoff run; run 033), as it had on earlier
  commits (runs 029 to 032).
- Timing at placement: WNS -0.059 ns, TNS -0.06 ns at the slow corner
  (`flow/timing.tcl` on `3_place.odb`, CI on commit 9ea56d5 and make
  signoff alike), against our goal of -0.35 ns.
- RTL freeze stands on the RTL of commit 5328539, unchanged since, with
  the outline 1,471.68 x 2,207.52 um kept from run 031.
- The clock gate copy of earlier runs: in run 033 the clock tree builder
  copied no gate (218 gates, 218 at synthesis).

Open (the next work):
- Hold at the fast and typical corners (-0.235 ns, 28 endpoints) and the
  clock tree (slow core_clk 3.020 ns, skew 1.233 ns): the handover
  branch. A second ECO pass by hand (base_eco2: the gate re-parented higher
  up the tree and moved next to its tree's root) came out worse once
  routed (hold -0.341 ns slow, -0.276 ns fast, its own extraction); it is
  not in `flow/eco_passes.sh`. The earliest
  sinks (1.787 ns) also need a skew floor.
- Utilization 57.0% against 54%: pass 1 does not size the leaf clock
  buffers down (`ECO_LEAF_SLEW`, which took run 031's block from 56.2% to
  54.5%).
- `runs/signoff.csv` still holds the previous RTL's block; it is renewed
  with `--record` once a block of this RTL is signed off.
- The placed cell count, 61,031, against the planned 33,000. The RTL has
  8,910 scan flip-flops, and Liberty's fanout limit of 8 brings about
  5,000 fanout buffers; the count stands as a miss.

## Targets and results

Unless a row names another source, the figures are run 033's (`make
signoff`, variant base_eco).

| target | specification | measured | source |
| --- | --- | --- | --- |
| epoch latency (workload) | at most 14,322 cycles | 12,425 cycles | bench run `test=workload`, `FIGURE epoch_cycles` |
| schedule epoch | at most 12,900 cycles (our limit) | 12,491 cycles (341 per satellite) | `tools/gen_schedule.py --check` |
| lane latency | exactly 4 cycles | 4 cycles, 200,000 vectors bit-exact | `tests/lane/run.sh` |
| covariance read to write-back | at most 7 cycles | 7 cycles | `tools/gen_schedule.py --check` |
| lane stage balance | within 0.7 ns | 4.66, 4.59, 4.35, 4.67 ns, spread 0.326 ns, on the lane alone | `scripts/stage_balance.tcl` in make signoff |
| bit-exact workload | eight epochs, 36 satellites | every command, report and status word matches | bench |
| coverage | 90% of lines and branches | 99.2% of lines, 97.3% of branches | sign-off `coverage` |
| mutants | 85% of 30, 70% of 20 | 90% and 95% (four survivors, below) | sign-off `mutants` |
| core clock, slow corner, at placement | WNS no worse than -0.35 ns (our goal) | WNS -0.059 ns, TNS -0.06 ns with the fitted estimates (pass) | `flow/timing.tcl` on `3_place.odb` |
| core clock, slow corner, after the tree | 6.982 ns, setup uncertainty 0.21 ns, 5% derate | WNS -0.112 ns, TNS -0.57 ns (fitted estimates, propagated clocks) | `flow/tree_repair.tcl`, variant base |
| setup, routed, extracted | slack at least 0 in every mode and corner | func +0.069, +2.683, +3.199 ns at slow, typical, fast; shift +3.770, +5.079, +5.798 ns (pass) | sign-off `slack` |
| hold, routed, extracted | slack at least 0 | func +0.090, -0.140, -0.235 ns at slow, typical, fast; shift the same to 0.1 ps (miss: 28 endpoints at fast, TNS -2.504 ns) | sign-off `slack` |
| insertion delay | at most 2.7 ns | core_clk slow 1.787 to 3.020 ns (miss), fast 0.789 to 1.425 ns; fab_clk slow 1.217 to 1.305 ns | `scripts/clock_tree.tcl` |
| skew | at most 0.6 ns | core_clk 1.233 ns slow, 0.635 ns fast (miss); fab_clk 0.089 ns slow | same |
| electrical | Liberty's slew, capacitance, fanout 8 | pass | sign-off `electrical` |
| clock-pin slew | at most 150 ps at the typical corner | 124 ps (pass) | sign-off `clocks` |
| placed cells | about 33,000 | 61,031 (miss) | sign-off `placement` |
| utilization | 54% on the routed block | 57.1% by sign-off, 57.0% by `scripts/check_floorplan.sh` (miss; west strip 56.1%, north band 56.9%, limit 65%) | both |
| routing | no overflow, no router violation | 0 overflow at global route; detailed route 0 violations; sign-off's router check passes | flow logs, sign-off `routing` |
| DRC, LVS, antennas | clean | DRC passes (density not checked), LVS clean (SRAMs as the kit's black boxes), antennas pass | sign-off `drc`, `lvs`, `antenna` |
| outline | 1.5:1 | die 1,471.68 x 2,207.52 um (1.50:1) | runs 007 to 033 |
| static IR drop | 3% per rail | 0.115% (1.38 mV), the worse rail | sign-off `ir` |
| power (workload) | not specified | 48.45 mW (clock 22.49 mW) | sign-off `power` |
| scan | eight chains, full scan | eight chains balanced by flop count, lockup latch between the fab_clk and core_clk parts; shift simulation passes on the routed netlist (17 of 17) | `scripts/scan_shift/run.sh` in make signoff and (placed) in `make test` |
| reset behaviour | no control output unknown after reset | passes (24 of 24) | `scripts/reset_4state/run.sh` |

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
| `make signoff VARIANT=name` | the flow, the ECO passes of `flow/eco_passes.sh` into variant `name_eco`, then `signoff run signoff/trk.toml -D variant=name_eco`, the scan shift and four-state simulations, the clock tree check at both corners, the floorplan check on the routed block and the stage balance, all on `name_eco` |
| `make handoff VARIANT=name` | GDS, netlist, SPEF, SDC, a Liberty view per corner, the LEF abstract, the lane stage figures and the clone record of variant `name_eco`, into `build/handoff` |
| `make eco VARIANT=name` | the flow, then `flow/eco_passes.sh name`: each ECO pass with its settings, the last into `name_eco`; a pass whose inputs (source database, settings, flow scripts and constraints) match its `eco_pass.stamp` is skipped |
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
