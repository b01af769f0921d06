Repair on global-route parasitics
=================================

Flow variant r017: run 012's database after the clock tree (commit e6261e3),
global-routed with the flow of commit fa14a36, which runs design and timing
repair on global-route parasitics (``SKIP_INCREMENTAL_REPAIR = 0``). Global
route with 2 threads, detailed route with 8, on a machine shared with run
012's detailed route and sign-off run.

Why
---

Runs 011 and 012 missed setup by 2.77 and 5.22 ns at sign-off, where the
tree's repair had read -0.24 and -0.10 ns on placement estimates. The worst
nets run between capture bands of the macro column and detour around the
macros (run 011, "Diagnosis"). Global-route parasitics follow the detours.

Figures at global route
-----------------------

.. list-table::
   :header-rows: 1

   * - step
     - figure
   * - global route before repair
     - 0 overflow, 5,724 mm (as run 012)
   * - repair_design on global-route parasitics
     - 52 slew and 32 capacitance violations found; 95 buffers inserted,
       6 cells resized
   * - setup repair, slow corner, global-route parasitics
     - WNS -0.631 ns after 210 passes, -0.315 ns and TNS -2.3 ns at the
       end (41 endpoints); 329 buffers inserted, 383 cells sized up, 333
       pin swaps, area +0.3%
   * - hold repair
     - WNS +0.025 ns, 3 hold buffers
   * - antenna repair at global route
     - 32 violations to 0 in seven rounds
   * - elapsed
     - 62 min for the step (two threads)

The worst remaining endpoint at global route is in lane 1's stage 1
(``stage1_sum[33]``). The clock buffers with fanout above 8 at the roots of
gated subtrees (sign-off ``electrical``, run 012) are not repaired here:
repair_design leaves clock nets alone.

Detailed route and sign-off checks
----------------------------------

Detailed route, 8 threads on a shared machine: 26,422, 7,725, 6,693, 367,
42 and 0 violations after iterations 0 to 5; antenna rounds after the route
until ``check_antennas`` found none; GDS at 23:36, 113 min after the route
began.

``signoff run signoff/trk.toml -D variant=r017 --only
slack,electrical,clocks,antenna,routing,placement`` (the other checks were
not run on this variant):

.. list-table::
   :header-rows: 1

   * - item
     - run 012
     - run 013
   * - setup, func, slow
     - -5.223 ns, 476 endpoints, 323.9 ns in all
     - -2.344 ns, 299 endpoints, 126.2 ns in all
   * - setup, func, typical
     - -0.031 ns
     - passes
   * - hold, fast / slow / typical
     - -0.135 / -0.134 / -0.026 ns
     - -0.123 / -0.112 / -0.006 ns
   * - slew, slow corner
     - 5.004 ns, 534 pins over
     - 5.540 ns, 354 pins over
   * - capacitance, slow corner
     - 630.8 fF, 123 pins over
     - 506.2 fF, 94 pins over
   * - clock fanout
     - 14 buffers over 8 (up to 32)
     - the same 14
   * - clock-pin slew, typical
     - 219 ps, 37 pins
     - 269 ps, 29 pins
   * - antenna, placement, routing
     - pass
     - pass (0 router violations)
   * - placed cells, utilization
     - 57,171, 54.5%
     - 57,719, 54.8%

Repair on global-route parasitics halves the setup miss but does not close
it: global routing read -0.315 ns, extraction -2.344 ns. The worst path is
the same as in run 012 (``fetch_row[3]`` to the schedule ROM's
``operand_0_code[1]``), through two single-drive nor2 gates that each drive
164 to 174 fF; global routing did not show those loads, so repair left
them. Whether the router detoured these nets further than their global
route, or global routing routes them over the macros where the detailed
router cannot, was not examined. The state RAM's read-data flops still
drive up to 506 fF (review finding D5), and the clock-net fanout is
untouched. This run is not recorded in ``runs/signoff.csv``.
