Fanout trees and repair at placement
====================================

Run 008's worst paths were not long logic. Each one crossed two to four
control nets whose loads repair_design had spread over series chains of
sg13g2_buf_1 cells, to meet the Liberty fanout limit of 8. The lane's stage 3
path from run 008, for example, passed 18 such buffers at 0.3 to 0.5 ns each.
repair_timing could not undo the chains: on run 008's placement it stalled at
-4.16 ns after 70 iterations, with 7 cells resized and no buffer removed.

Two changes went in together (flow variant r010, 4 threads):

- ``flow/fanout_trees.tcl`` runs before repair_design. Every signal net with
  more than 8 loads gets a balanced tree: the loads are split by location into
  groups of at most 8, each group is driven by a buffer at its centre, and the
  buffers are grouped again until the driver has at most 8 loads. Clock nets,
  tie cells and nets to output ports are left alone. 935 nets got 5,242
  buffers in 3 s.
- ``flow/place_repair.tcl`` runs three passes of setup repair after
  repair_design, ahead of detailed placement. The resize step took 1 min 44 s.

The RTL also changed: the lane now decides its carry selects, inversion and
sign in stage 2 (one inversion register for each of the five blocks), so that
stage 3 starts at the magnitude.

.. list-table::
   :header-rows: 1

   * - figure
     - run 008
     - run 009
   * - cells at synthesis / without buffers
     - 54,704 / 44,318
     - 54,680 / 44,405
   * - placed instances (macros included)
     - 50,707
     - 51,824
   * - utilization when placed
     - 47.3%
     - 49.0%
   * - setup WNS / TNS, slow
     - -5.606 / -1,205.3 ns
     - -1.183 / -13.53 ns
   * - setup WNS, fast
     - +1.704 ns
     - +3.008 ns
   * - hold WNS, slow, ideal clocks
     - -0.682 ns
     - -0.691 ns

The same trees and repair on run 008's own placement (old lane) gave
-2.57 / -33.4 ns, which leaves about 1.4 ns to the lane change.

What is left at the slow corner::

  -1.183  u_sequencer.u_rom.g_lanes2.config_0_code[14] -> g_config_port[0].value[18]   (12 endpoints)
  -0.411  g_lane[0].u_lane.stage2_take_one[1] -> stage3_sticky                         (5)
  -0.363  g_lane[1].u_lane.stage2_take_one[4] -> stage3_sticky                         (12)
  -0.284  u_sequencer.operand_select[68] -> g_lane[1].u_lane.stage1_sum[22]            (11)
  -0.035  u_sequencer.u_rom.g_lanes2.port_1_code[5] -> u_regfile.g_port[1].value[20]   (1)

The floorplan check passed (region densities 32.4% to 45.9%, west strip
38.3%). Not run: the clock tree, routing and hold repair.
