State RAM mirrored
==================

Flow variant r019: the flow of run 014 with the state RAM mirrored (MX), so
that its pins face the north band (commit 9c628dc). Floorplan from the
macro step on, run 014's synthesis and floorplan (run 013's netlist, commit
e6261e3). Six threads to global route, eight for the detailed route, on a
machine shared with the ECO trial of run 016.

Why
---

Run 014's global route stopped at -2.373 ns on the state RAM's write data:
the last gate of the write-data mux stood in the north band and its capture
flop in the band south of the macro, so the net ran around it. With the
pins south, runs 011 to 013 had the read data's capture flops on the far
side from their users (review finding D5).

Changes
-------

- ``flow/macros.tcl``: the state RAM is placed MX; its 8 um keep-out is on
  its north (pin) edge, 10 um on the south, and the gap under it is blocked
  whole. ``scripts/check_floorplan.sh`` checks each macro's planned
  orientation and the keep-out on its pin edge (it fails on run 014's
  placed block, whose state RAM is R0).

Figures to global route
-----------------------

.. list-table::
   :header-rows: 1

   * - stage (slow corner, flow estimates)
     - WNS
     - TNS
   * - placement, after the resize step's repair
     - -2.03 ns
     - -41.36 ns
   * - after the tree (143 chain cells removed, repaired again)
     - -1.004 ns
     - -42.03 ns
   * - global route, before repair
     - -2.254 ns (305 endpoints)
     - -285.4 ns
   * - global route, after the stock repair
     - -1.180 ns (143 endpoints)
     - -163.0 ns
   * - global route, after the flow's hook (30 chain cells removed,
       repaired without buffering)
     - -1.262 ns
     - -65.79 ns

Hold after global route: +0.121 ns slow, +0.024 ns fast (flow estimates).
Placed check (``scripts/check_floorplan.sh``, placed): every check passes;
west strip 60.2%, north band 49.7%, utilization 50.9% when placed. The
clock-net repairs cloned 15 clock buffers and moved 19 leaf buffers.

The worst endpoints at global route are all in lane stage 1
(``stage1_sum`` and ``stage1_carry``): the operand mux behind
``u_sequencer.operand_select`` (``o21ai_1``, ``nand3b_1`` and ``a221oi_1``,
which have no stronger versions in the library, 1.7 ns in all) and a
0.64 ns wire buffer come before the multiplier's carry-save tree, and the
lane's gated stage clocks arrive 0.32 ns before the sequencer's registers.
Paths from the lanes' own registers into stage 1 miss by as much (-0.93 ns
after the tree), so delaying the lanes' clocks would not help.

Clock tree after the tree step (``scripts/clock_tree.tcl`` on
``4_cts.odb``, placement estimates): core_clk 2.008 to 2.699 ns slow, skew
0.691 ns (limit 0.6 ns: miss), fast passes. The latest sinks are
``u_cov_ram_0``'s capture flops (2.67 to 2.70 ns), the earliest the ingest
word gate's subtree (2.01 ns), whose root buffer was cloned.

Detailed route and sign-off
---------------------------

Detailed route, 8 threads on a shared machine: 28,550, 8,011, 6,743, 521,
26 and 0 violations after iterations 0 to 5; one antenna round (22
violations) and its reroute (853, 139, 100 and 0); GDS 2 h after the route
began (1 h 54 min in the route step).

``signoff run signoff/trk.toml -D variant=r019 -j 6 --record`` (full run,
72 min, ``runs/reports/015/signoff_summary.txt``): SIGNOFF OPEN, 26 checks
pass; open: slack, clocks, electrical; drc 0 violations, lvs clean, antenna
0, routing 0 router violations. Figures are in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - item
     - run 013
     - run 015
   * - setup, func, slow
     - -2.344 ns, 299 endpoints, 126.2 ns in all
     - -0.992 ns, 65 endpoints, 30.57 ns in all
   * - setup, func, typical / fast
     - passes / passes
     - +2.064 / +3.276 ns
   * - hold, fast / typical / slow
     - -0.123 / -0.006 / -0.112 ns
     - -0.140 / -0.134 / -0.092 ns
   * - slew, slow corner
     - 5.540 ns, 354 pins over
     - 4.765 ns, 21 pins over
   * - capacitance, slow corner
     - 506.2 fF, 94 pins over
     - 354.9 fF, 2 pins over
   * - clock fanout
     - 16 to 32 at 14 buffers
     - passes
   * - clock-pin slew, typical
     - 269.0 ps, 29 pins
     - 261.6 ps, 13 pins
   * - placed cells, utilization
     - 57,719, 54.8%
     - 59,523, 56.0%
   * - power, static IR drop
     - not run
     - 43.2 mW, 0.130% (1.56 mV)

The worst setup path (``runs/reports/015/setup_func_slow.txt``) starts at a
configuration register copy (``g_config_port[1].g_copy[1].value[16]``),
runs through the operand mux (an ``a221oi_1`` driving 66 fF, 1.16 ns) and a
wire buffer into lane 1's carry-save tree, and ends at ``stage1_sum[25]``.
Hold misses are on the scan-data inputs of ``u_cov_ram_0``'s capture flops
(``u_ingest.word_echo[6]`` to ``u_cov_ram_0.rd_data[14]``/SCD), whose clock
is the latest of the block. Slew misses are on long nets of weak drivers
(``u_regfile.g_port[0].value[21]``/D, 4.765 ns); the clock-pin slew misses
come from registers of small gated subtrees hung straight on an H-tree
buffer (``clkbuf_3_4_0_u_ingest.divide_clk`` at y = 1,032 um clocks flops
from y = 129 to 1,538 um).

Own checks on the final database: the scan shift simulation passes (eight
chains, 1,098 or 1,099 cycles); ``scripts/clock_tree.tcl`` reads core_clk
1.919 to 3.072 ns and skew 1.152 ns at the slow corner (miss), 0.832 to
1.338 ns and 0.507 ns at the fast corner (``runs/reports/015/clock_tree.txt``);
``scripts/check_floorplan.sh`` fails on the west strip (69.1%, limit 65%)
and on utilization (55.9%, target 54%) and passes the rest
(``runs/reports/015/floorplan_routed.txt``).
