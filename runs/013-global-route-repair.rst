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

Detailed route: 26,422 violations after iteration 0 (30 min on 8 shared
threads). The rest of the route, the extracted timing and the sign-off run
of this variant were not finished when this record was written.
