CI flow from a clean build
==========================

``.ci/flow.sh`` ran from an empty build directory on 8 threads: the flow to
the placed block, the flow checks in both modes, the placement timing, the
early sign-off and the floorplan check.

.. list-table::
   :header-rows: 1

   * - step
     - time
   * - synthesis
     - 2:23
   * - floorplan, macros, grid
     - 0:35
   * - placement without pins, pins
     - 1:16
   * - global placement
     - 1:44
   * - repair_design, detailed placement
     - 2:14
   * - flow checks (both SDCs, macros, supplies)
     - about 2:00
   * - timing, early sign-off
     - about 2:00
   * - total to the early sign-off
     - 11:47

The flow checks passed: both SDCs give a clean ``check_setup`` with no
unconstrained endpoint, no constraint names a missing object, the six
macros are fixed, inside the core, on grid and apart, and every supply pin
is on its net. The early sign-off failed only its sdc item, because the
locked limits give no port entry for the clocks, the resets, the scan ports
in functional mode and the functional ports in shift::

    PASS  exceptions   3 of 3 items passed, 87 s
    PASS  constrained  19 of 19 items passed, 87 s
    FAIL  sdc          15 of 21 items passed, 88 s
            fail driver/func: core_clk, core_rst_n, fab_clk and 9 more: driven by sg13g2_buf_2, and no [[timing.port]] gives its driver

With port entries for those ports and modes added to the sign-off
configuration, the same database gave SIGNOFF PARTIAL with all four early
checks passed. The floorplan check then passed on the placed block
(utilization 49.3%, regions 17.7% to 50.8%, 8,702 scan flops and 204 clock
gates as at synthesis).

The floorplan check was also run once on a copy of this database in which
``u_cov_ram_1`` was mirrored (MX). It failed, as it must::

    FAIL  u_cov_ram_1.u_macro orientation MX, R0 faces the pins south
    FAIL  u_cov_ram_1.u_macro south keep-out of 8 um is 0.0% covered
    FAIL  u_cov_ram_1.u_macro west keep-out of 10 um is 5.8% covered
    FAIL  u_cov_ram_1.u_macro north keep-out of 10 um is 0.0% covered
    FAIL  1 standard cells inside keep-outs
    Floorplan check: 5 failed

.. list-table::
   :header-rows: 1

   * - figure
     - run 003
   * - cells at synthesis / without buffers
     - 112,272 / 54,355
   * - placed standard cells
     - 67,280 (6,873 ties, 6,067 buffers)
   * - utilization when placed
     - 49.3%
   * - setup WNS / TNS, slow
     - -7.478 / -3,092.2 ns
   * - hold WNS, slow, ideal clocks
     - -0.691 ns

The worst setup paths are unchanged in kind from run 002: lane stage 2 to
stage 3 (-7.48 ns), ingest from ``channel[1]`` (-7.12 ns), the lane bypass
into stage 1 (-4.76 ns), ``operand_select`` into stage 1 (-4.24 ns) and the
packet clear into the parser (-3.99 ns). Not checked: routing, the tree,
hold repair and IR drop.
