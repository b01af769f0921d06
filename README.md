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

![Routed block, run 029](doc/img/routed.png)

The picture shows the routed block of run 029 (ECO variant r022za, one
pass of the scripted ECO on run 019's block), as the flow's final report step
writes it: the macro column on the east edge, south to north the two dump
RAMs, the three covariance RAMs and the state RAM (mirrored, its pins
facing north), with 120 um gaps (40 um under the state RAM) and a 30 um
capture band under each two-port macro; the logic in the west strip and in
the north band, which spans the core above the column. `doc/img/placed.png`
shows run 010 after global routing, written by `scripts/layout_picture.tcl`.

## Status

The figures below come from run 029 (`runs/029-eco-guides.rst`): ECO
variant r022za, one pass of the scripted ECO of commit bd2e40e with every
step (`flow/eco.sh`, settings in the record) on the routed block of run 019
(flow variant r022, the RTL of commit 41c26f0 with the flow files of commit
dd2e98d, built again on a new machine), and its sign-off run
(`signoff run signoff/trk.toml -D variant=r022za --record -j 14`), unless a
row names another source. The block is one level, so the command's timing
is its flat timing. The design is not signed off: the sign-off reads
SIGNOFF OPEN, 27 passed; the open classes are slack (setup at the slow
corner -0.304 ns on 43 endpoints, hold at the fast corner -0.066 ns on 4)
and electrical (capacitance on one pin), beside our own misses (clock tree
at the slow corner, utilization, a cloned clock gate, the placed cell
count). RTL freeze is not declared.

The best block so far was run 026's (r022p: setup -0.100 ns on 7
endpoints, hold, electrical and clocks passing in sign-off), built by four
passes of the ECO as it stood at each pass; its database was lost with its
machine, and that chain takes about seven hours to build again here. The
single pass of run 028 repaired to +0.116 ns on the extracted wires, but
its reroute gave 108 of the nets it touched more than 20 fF of new wire
(net `_004936_`: six loads within 70 x 110 um, 0.049 to 0.214 pF), and
setup fell to -0.794 ns.

Run 029 (`runs/029-eco-guides.rst`) rebuilt run 019's block on the next
machine and ran the same ECO with changes to its reroute. Keeping the
flow's guides for touched nets whose pins still lie inside them (r022w: -0.817 ns) did no better than run 028's settings
(r022x: -0.710 ns), since the nets that grew were those with a pin
outside their old guides (resized cells legalised up to 185 um away), and
those still took new global routes. Guides over a net's pin box instead
(r022y, r022z) left the detailed router at 491 violations after ten
passes, 463 of them Metal4 shorts (where they lay was not read; the
SRAMs block Metal1 to Metal4). With no box over a macro (r022za), the detailed route reached 0
violations after 29 passes and read -0.304 ns at the slow corner in the
ECO's own extraction (hold -0.066 ns fast), the best of run 029; its
sign-off read the same (below). The nets left to a new global route still
grow (the tree trim's clock nets: `delaynet_60_core_clk` 170 to 331 fF).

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
  macro) instead of a new global route (run 029).
- Sign-off of run 029 (r022za): lock, design, bench, placement, size,
  structure, grid, antenna, macros, crossings, coverage, equiv, parasitics,
  corners, mutants, gatesim, constrained, clocks, exceptions, sdc, power,
  ir, routing, rtl, lvs (SRAMs as the kit's black boxes) and drc (density
  not checked) pass; slack and electrical are open on their pending rows;
  frozen, rebuilt, levels, faults and record had nothing to judge. Power
  44.62 mW, static IR drop 0.152% (VDD) and 0.127% (VSS).
- Clock tree at the fast corner: 0.826 to 1.414 ns, skew 0.588 ns (passes;
  `scripts/clock_tree.tcl` on r022za).
- Hand-off views of r022za from `make handoff VARIANT=r022za`: GDS, LEF,
  netlist, SPEF, SDC per mode, Liberty for three corners (each corner in a
  session of its own), the lane stage figures and the clone record
  (`build/handoff/r022za`, not committed).
- CI (`.ci/run`, which calls `make test`) passed in 863 s on the landing of
  commit 57e85e5, again (exit 0, 17 of 17 scan checks, about 34 minutes
  beside a flow run of seven threads) on a clean clone of commit 5063c61
  with an empty HOME on a new machine, and again (exit 0, 17 of 17, 14
  minutes) on a clean clone of commit b198dc9 with an empty HOME (run 029). At placement `make test`
  read WNS -1.042 ns, TNS -18.08 ns at the slow corner with the fitted
  estimates.

Open (the next work):
- Setup at the slow corner: -0.304 ns, 43 of 18,438 endpoints, 4.943 ns in
  all, worst `u_dump_ram_hi.u_macro/A_DOUT[8]` to `u_dump_ram_hi.rd_data[8]`
  (run 026: -0.100 ns). Typical and fast setup pass.
- Hold at the fast corner: -0.066 ns on 4 endpoints, worst
  `u_sequencer.u_datapath.u_regfile.g_port[2].value[21]` to
  `u_sequencer.write_present[1]` (scan data pin; its capture clock runs
  behind a repeater of the ECO's tree trim on a net of 0.365 pF), both
  modes.
- Electrical: capacitance 335.8 fF against 300 fF on
  `g_lane[0].u_lane.result[8]` (slow corner).
- Clock tree at the slow corner (`scripts/clock_tree.tcl` on r022za): 1.895
  to 3.066 ns, skew 1.171 ns (limits 2.7 and 0.6 ns: miss; r022p: 2.027 to
  2.869 ns, 0.841 ns); 80% of the sinks lie within 2.140 to 2.527 ns.
- Utilization 56.2% on the routed block (target 54%); one clock gate cloned
  by run 019's placement repair (the flow since commit 0070b97 keeps clock
  gates from it; not yet in a routed block).
- The placed cell count, 59,975, against the planned 33,000.
- Timing at placement: WNS -1.042 ns against our goal of -0.35 ns.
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
| setup, routed, extracted | slack at least 0 in every mode and corner | func slow -0.304 ns, 43 endpoints, 4.943 ns (miss; run 026 (r022p) -0.100 ns); typical +2.585 ns, fast +3.252 ns; shift +3.627 ns slow | sign-off `slack`, run 029 (r022za) |
| hold, routed, extracted | slack at least 0 | func +0.085, +0.067, -0.066 ns at slow, typical, fast; shift +0.085, +0.044, -0.066 ns (fast miss, 4 endpoints; run 026: +0.009 ns) | sign-off `slack`, run 029 (r022za) |
| insertion delay | at most 2.7 ns | slow 1.895 to 3.066 ns (miss), fast 0.826 to 1.414 ns | `scripts/clock_tree.tcl`, run 029 (r022za) |
| skew | at most 0.6 ns | 1.171 ns slow (miss), 0.588 ns fast | same |
| electrical | Liberty's slew, capacitance, fanout 8 | slew passes; capacitance 335.8 fF against 300 fF on one pin (miss; run 026: pass) | sign-off `electrical`, run 029 (r022za) |
| clock-pin slew | at most 150 ps at the typical corner | pass | sign-off `clocks`, run 029 (r022za) |
| placed cells | about 33,000 | 59,975 (run 019: 59,637) | sign-off `placement`, run 029 (r022za) |
| utilization | 54% on the routed block | 56.3% by sign-off, 56.2% by `scripts/check_floorplan.sh` (west strip 48.3%, north band 59.7%, limit 65%) (miss) | run 029 (r022za) |
| routing | no overflow, no router violation | 0 overflow at global route; detailed route 0 violations; sign-off's router check passes | run 029 (r022za), sign-off `routing` |
| DRC, LVS, antennas | clean | DRC passes (density not checked), LVS clean (SRAMs as the kit's black boxes), antennas pass | sign-off `drc`, `lvs`, `antenna`, run 029 (r022za) |
| outline | 1.5:1 | die 1,471.68 x 2,207.52 um (1.50:1) | runs 007 to 019 |
| static IR drop | 3% per rail | VDD 0.152% (1.83 mV), VSS 0.127% (1.52 mV) | sign-off `ir`, run 029 (r022za) |
| power (workload) | not specified | 44.62 mW | sign-off `power`, run 029 (r022za) |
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
