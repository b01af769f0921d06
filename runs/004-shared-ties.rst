Shared tie cells
================

Runs 002 and 003 placed 6,873 tie cells, one for every flop without a reset
(its RESET_B is tied high) and every constant macro or cell input, which made
a tenth of the placed cells. ``flow/ties.tcl`` now runs after global
placement: the constant inputs in each 30 um bin share one tie cell, eight
at most as the Liberty fanout limit allows, and each tie cell moves to the
middle of its loads before detailed placement::

    sg13g2_tiehi: 5618 before sharing, 1527 after
    sg13g2_tielo: 1255 before sharing, 163 after

The first CI run with sharing failed, because the FIFO-word exceptions took
every cell whose name began with the word register's, and each tie cell is
named after its flop. The floorplan's SDC then named removed tie cells::

    [WARNING STA-0349] instance 'u_packet.u_out_write.g_entry[0].entry_word[0]$_DFF_P__3935' not found.

The exceptions now start at the words' CLK pins, and CI passed from a clean
build in 12.5 minutes, including the early sign-off (SIGNOFF PARTIAL, every
early check passed) and the floorplan check.

.. list-table::
   :header-rows: 1

   * - figure
     - run 003
     - run 004
   * - placed standard cells
     - 67,280
     - 62,097
   * - tie cells
     - 6,873
     - 1,690
   * - cell area when placed
     - 1,065,539 um2
     - 1,027,923 um2
   * - utilization when placed
     - 49.3%
     - 48.2%
   * - setup WNS / TNS, slow
     - -7.478 / -3,092.2 ns
     - -7.510 / -3,090.0 ns
   * - hold WNS, slow, ideal clocks
     - -0.691 ns
     - -0.698 ns

Region densities when placed run from 14.8% (gap under the low dump RAM) to
49.3% (gap under covariance RAM 0), with 39.3% in the west strip and 33.0% in
the north band. Timing is unchanged in kind: lane stage 2 to stage 3
(-7.51 ns), ingest from ``channel[1]`` (-7.16 ns) and the lane bypass into
stage 1 (-4.75 ns) lead. Not checked: routing, the tree, hold repair and IR
drop.
