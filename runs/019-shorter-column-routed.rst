Shorter macro column and the lane's sign registered, routed
===========================================================

Flow variant r022, from the RTL of commit 41c26f0 and the flow of commit
dd2e98d (the flow files that ran: the macro column of run 018, the
tree-stage hook without far-sink buffers, the global-route hook without
repair). Seven threads, beside other runs. Routed to GDS, then the full
sign-off: ``signoff run signoff/trk.toml -D variant=r022 --record -j 10``.

Changes against run 017
-----------------------
- Floorplan (run 018): gaps of 120 um under every two-port RAM and 40 um
  under the state RAM; the north band spans the core above the column.
- Lane (``rtl/trk_lane.sv``): stage 2 registers the window sum's sign
  (``stage2_negative``, one copy a block) and, for each block, its carry
  for a non-negative sum beside its plain carry; stage 3 selects between
  them and forms the inversion. At the tree of run 018 the worst path
  (-0.902 ns) ended in that select, 0.88 ns after the sign was known. On
  the lane alone (``scripts/stage_balance.tcl``) stage 2 went from 4.784 to
  4.587 ns and stage 3 from 4.351 to 4.348 ns; spread 0.326 ns.
  ``tests/lane/run.sh`` 200,000 of 200,000; ``make bench`` 14 of 14,
  bench_epoch_cycles 12,425; coverage and mutants pass.
- Global-route hook: no rebuffer-chain removal (run 018). A first attempt
  of this run repaired slew and capacitance once more on the last global
  route; that stopped with RSZ-0074 on a net that antenna repair had given
  a diode, and, with a full global route ahead of it, with the same
  pin-access segmentation fault as run 018 in the incremental global route
  after detailed placement. The hook now only reports.

Flow figures
------------
- After the tree: slow setup -0.943 ns, TNS -25.81 ns, hold +0.138 ns; fast
  hold +0.080 ns. Worst: ``u_ingest.channel_select[20]`` to a clock gate's
  enable (-0.943 ns), then lane stage 2 (-0.662 ns) and stage 3 (-0.563 ns).
- Global route: 5,938,387 um, no overflow. The stock repair on global-route
  parasitics reached -0.731 ns, TNS -14.2 ns, and hold +0.080 ns; antenna
  repair then found 243 violations and added diodes, after which the step
  read -0.937 ns, TNS -102.74 ns, and fast hold -0.231 ns (the same
  estimates; not read further).
- Detailed route: 29,516 violations after the first pass, 0 after the
  twelfth pass.

Sign-off (``build/signoff/r022``)
---------------------------------
All checks pass except three, which are OPEN (``signoff/pending``):

- slack: func setup at the slow corner -0.398 ns, 133 of 18,437
  endpoints, 17.8 ns in all, worst ``u_regfile.g_port[3].value[17]`` to
  ``g_lane[1].u_lane.stage1_sum0[24]`` (run 017: -2.652 ns, 21 endpoints,
  17.09 ns). Hold: func fast -0.217 ns (11 endpoints), func typical
  -0.037 ns (2), worst ``u_ingest.cordic_z[14]`` to
  ``u_ingest.phase_magnitude[14]``; shift slow -0.163 ns (6, from
  ``scan_in[4]`` to ``u_ingest.remainder[8]``'s scan input), shift typical
  -0.102 ns, shift fast -0.217 ns.
- electrical: slew passes (run 017: 4.922 ns on 11 pins). Capacitance
  369.3 fF at the slow corner on 4 pins (limit 300 fF), the outputs of
  ``u_regfile.g_port[2].value[22]`` and ``u_sequencer.holding_addr[7]``
  among them.
- clocks: clock-pin slew at the typical corner 591.3 ps on 3 of 8,910 pins
  (limit 150 ps), worst ``u_ingest.ram_rd_en`` (run 017: 245.2 ps on 12).

Passing on this run: lock, design, size, placement, structure, bench,
grid, antenna, crossings, equiv, macros, parasitics, corners, constrained,
sdc, exceptions, coverage, power, gatesim, ir, routing, mutants, lvs (SRAMs
as the kit's black boxes), rtl (171 of 29,983 compare points rest on
20,000 random cycles), drc (0 violations, 862 KLayout rules, density not
checked), goals; levels, faults and record not applicable. Verdict:
SIGNOFF OPEN, 26 passed. Placed cells 59,637, utilization 56.1%, cell area
1,167,982 um2, power 44.7 mW on the workload (clock tree 19.4 mW), static IR
drop 0.153% (VDD) and 0.128% (VSS). The recorded figures are in
``runs/signoff.csv``.

Own checks on the final database
--------------------------------
- ``scripts/clock_tree.tcl``: core_clk 2.090 to 3.113 ns at the slow
  corner, skew 1.022 ns (miss: 2.7 and 0.6 ns); fast 0.927 to 1.630 ns,
  skew 0.703 ns (miss); fab_clk skew 0.105 ns slow, 0.055 ns fast. Latest
  sink ``u_ingest.phase_magnitude[4]``.
- ``scripts/check_floorplan.sh ... routed``: west strip 48.1% (run 015:
  69.1%), north band 59.5%, gaps and bands 33.4 to 61.4%; utilization 56.0%
  (miss, target 54%); 219 clock gates against 218 at synthesis (miss:
  repair cloned ``u_ingest.u_divide_gate``).
