ECO with useful skew on run 019's block, rerouted (ECO variants r022f, r022g, r022h)
====================================================================================

Three ECO variants on run 019's routed block (flow variant r022, rebuilt in
run 024), with the ECO of commits cbad251 to e8505c2: far-sink buffers for
registers and macros only, sizing and pin swaps, useful skew
(``flow/useful_skew.tcl``, registers on port paths left alone), the
shortest hold cell that covers each miss, nets split for capacitance,
antenna diodes on the global routes before the detailed route. Eight and
seven threads side by side.

- r022f: ``flow/eco.sh r022 r022f``.
- r022g: the same with ``ECO_FAR_SINKS=0`` (no far-sink buffers), from a
  work tree of the same commit with that switch, which commit cd87795 then
  brought to main.
- r022h: r022g's ECO resumed from its routed ``6_0_eco_routed.odb``
  (``flow/eco.sh r022 r022h finish``) once the database was written before
  the extraction (commit e8505c2); see below.

Repair, extracted wires kept (ECO log)
--------------------------------------
============================  ==================  ==================
step                          r022f               r022g
============================  ==================  ==================
routed (run 019)              -0.398 ns, -17.80   -0.398 ns, -17.80
far-sink buffers              29                  none
after sizing, slow setup      -0.289 ns, -4.25    -0.294 ns, -4.91
useful skew                   49 clock pins       48 clock pins
after repair, slow setup      +0.001 ns           +0.003 ns
after repair, hold slow/fast  +0.080 / +0.004 ns  +0.080 / +0.005 ns
hold cells, nets split        25, 4               21, 4
============================  ==================  ==================

Reroute and result (ECO log, extracted after the ECO)
-----------------------------------------------------
- r022f: the incremental global route ended with GRT-0115 (congestion);
  detailed route 0 violations; 19, then 1, then 0 antenna nets. Slow setup
  -2.822 ns, TNS -68.68 ns; hold +0.060 ns slow, -0.020 ns fast; 24 slew and
  8 capacitance misses. Stopped in the report step.
- r022g: no congestion warning, 1,658 nets with new guides; detailed route
  0 violations, wire 4,711,818 um (run 019: 4,707,453 um); 21, then 2,
  then 0 antenna nets. Slow setup -0.620 ns, TNS -15.78 ns; hold +0.061 ns
  slow, +0.018 ns fast; no slew miss, 1 capacitance miss.

The repair closed the paths it saw, but the reroute of every signal net
moved the wires of others: the worst path after the ECO,
``g_lane[1].u_lane.bypass[28]`` to ``g_lane[0].u_lane.stage1_exponent[4]``
(-0.620 ns), starts on a bypass output that now carries 0.263 pF with
1.657 ns of slew at the slow corner. A repair on the old wires does not
carry over to a full reroute without margin; an ECO that keeps the
untouched wires is not available in this flow (run 016).

Sign-off of r022g (``build/signoff/r022g``, ``--record``)
---------------------------------------------------------
- slack: func setup at the slow corner -0.620 ns, 71 of 18,437 endpoints,
  15.77 ns in all. Hold passes in both modes at every corner (run 019:
  -0.217 ns func fast, -0.163 ns shift slow).
- electrical: capacitance 66.03 fF on one pin, ``u_cov_ram_0.u_macro``'s
  ``A_DOUT[4]`` (limit 64 fF, the macro's Liberty); run 019: 369.3 fF on 4
  pins.
- clocks: clock-pin slew at the typical corner 572.4 ps on 4 of 8,910 pins,
  worst ``u_ingest.ram_rd_en`` (run 019: 591.3 ps on 3); no far-sink buffers
  in this variant.
- routing: FAIL, 8,191 Metal2, 958 Metal3 and 131 Metal4 minimum-area faults
  and 11 Metal2 spacing faults: the ECO extracted its parasitics before it
  wrote the database, and the extraction drops the router's patches. Fixed
  in commit e8505c2; r022h is that database written again.

r022h: the ECO's last part again, with the database written first
------------------------------------------------------------------
``flow/eco.sh r022 r022h finish`` on a copy of r022g's
``6_0_eco_routed.odb`` (eight threads): 21, then 1, then 0 antenna nets;
after the ECO, extracted: slow setup -0.622 ns, TNS -16.22 ns, hold
+0.063 ns slow, +0.012 ns fast; no slew miss, 1 capacitance miss.

Sign-off of r022h (``build/signoff/r022h``, ``--record``; the recorded
figures in ``runs/signoff.csv`` are this run's):

- slack: func setup at the slow corner -0.622 ns, 70 of 18,437 endpoints,
  16.22 ns in all, the same worst path; hold passes in both modes at every
  corner.
- electrical: 66.05 fF on ``u_cov_ram_0.u_macro/A_DOUT[4]`` (limit 64 fF).
- clocks: clock-pin slew at the typical corner 560.4 ps on 4 pins, worst
  ``u_ingest.ram_rd_en``.
- routing: passes (r022g: 9,291 router-check faults).
- DRC: 0 violations (862 KLayout rules, density not checked; r022g:
  58,596).
- Verdict: SIGNOFF OPEN, 26 passed; open: slack, clocks, electrical.
  Placed cells 59,768, utilization 56.1%, cell area 1,169,285 um2, wire
  4,713,176 um, power 44.7 mW on the workload (clock tree 19.4 mW), static
  IR drop 0.153% (VDD) and 0.118% (VSS).

Own checks on r022h's final database:

- ``scripts/clock_tree.tcl``: core_clk 2.103 to 3.037 ns at the slow
  corner, skew 0.934 ns; fast 0.932 to 1.583 ns, skew 0.651 ns (miss: 2.7
  and 0.6 ns); fab_clk 1.121 to 1.224 ns slow, 0.479 to 0.535 ns fast.
- ``scripts/check_floorplan.sh ... routed``: utilization 56.1% (miss),
  west strip 48.2%, north band 59.5%; 219 clock gates against 218 (miss).
- ``make handoff VARIANT=r022h``: GDS, LEF abstract, netlist, SPEF (and one
  scaled per corner), both SDC files, Liberty for the slow, typical and fast
  corners, each written in a session of its own, the lane stage figures
  (spread 0.326 ns, ``scripts/stage_balance.tcl`` on the lane alone) and the
  clone record, in ``build/handoff/r022h``.
