Placement on the re-derived outline
===================================

The outline was re-derived from run 001 so that the routed block holds 54%:
cells with scan at floorplan 1.017 mm2, plus 20% for the tree, hold buffers
and repair, plus 0.575 mm2 of macros, over a core of 3.32 mm2. The die is
1,521.12 x 2,283.12 um (1.50:1) and the core 1,480.80 x 2,245.32 um. The
macro gaps grew to 120, 120, 240, 250, 250 and 240 um from south to north,
which leaves a north band of 221 um. Routability-driven placement and the
stock metrics reports were turned off, and the run took 10.3 minutes
instead of 18.5. The scan chains were stitched in this run.

The placed block passes every floorplan check::

    cells 1063563 um2, macros 574514 um2, core 3324870 um2
    pass  utilization 49.3% when placed, 44.0% to 50.1% expected for 54% routed
    pass  west strip             density  40.1% (618228 of 1542120 um2 free), limit 65%
    pass  8683 scan flops, 8683 flops at synthesis
    pass  200 clock gates, 200 at synthesis

.. list-table:: Region densities when placed
   :header-rows: 1

   * - region
     - density
   * - gap under u_dump_ram_lo
     - 16.5%
   * - gap under u_dump_ram_hi
     - 37.6%
   * - gap under u_cov_ram_0
     - 50.9%
   * - gap under u_cov_ram_1
     - 50.9%
   * - gap under u_cov_ram_2
     - 42.0%
   * - gap under u_state_ram
     - 37.1%
   * - west strip
     - 40.1%
   * - north band
     - 34.7%

Setup at the slow corner misses by 7.17 ns (TNS -3,274 ns). The worst
paths, by unit:

.. list-table::
   :header-rows: 1

   * - slack
     - unit
     - worst path
   * - -7.17 ns
     - ``u_ingest``
     - ``channel[1]`` to ``g_slot[*].code[8]``
   * - -6.93 ns
     - ``u_sequencer.u_datapath.g_lane[*].u_lane``
     - ``stage2_block_generate[0]``, ``stage2_sticky`` to ``stage3_coarse``, ``stage3_sticky``
   * - -5.72 ns
     - lane bypass
     - ``g_lane[2].u_lane.result[12]`` to ``g_lane[0].u_lane.stage1_carry[30]``
   * - -3.97 ns
     - ``u_sequencer``
     - ``phase[1]`` to ``fetch_row[7]``
   * - -3.54 ns
     - ``u_sequencer`` to ``u_state_port``
     - ``state_req`` to ``ram_wr_data[34]``
   * - -3.20 ns
     - ``u_packet``
     - ``u_clear.request`` to ``u_parser.action_valid``
   * - -2.97 ns
     - ``u_nco``
     - ``head[0]`` to ``cmd_data[46]``
   * - -0.41 ns
     - reset
     - ``u_core_reset.stage_2`` to ``u_sequencer.fetch_cov_base[2]/RESET_B``

About half of each of these paths is chains of ``sg13g2_buf_1`` from the
fanout repair. As an experiment outside the flow, ``repair_timing -setup``
(three passes, 206 s) on the placed block resized 855 cells and reached
-4.61 ns (TNS -1,717 ns); the lane paths from stage 2 to stage 3 then still
take 10.6 to 10.9 ns, so they need another split in the RTL.

.. list-table::
   :header-rows: 1

   * - figure
     - run 001
     - run 002
   * - core
     - 1,286.88 x 1,954.26 um
     - 1,480.80 x 2,245.32 um
   * - logic cells at synthesis (no buffers)
     - 54,732
     - 54,396
   * - placed standard cells
     - not kept
     - 67,372 (6,853 ties, 6,135 buffers)
   * - utilization when placed
     - 65.1%
     - 49.3%
   * - setup WNS / TNS, slow
     - -8.971 / -3,655.9 ns
     - -7.168 / -3,273.6 ns
   * - hold WNS, slow, ideal clocks
     - -0.663 ns
     - -0.690 ns
   * - flow time to placement
     - 18.5 min
     - 10.3 min

The placed cell count is twice the planned 33,000: 54,396 logic cells, 6,853
tie cells (one for each flop without a reset and each constant input) and
6,135 buffers. Utilization 49.3% when placed projects to 54% to 59% routed,
so the outline is at the upper end and is derived again at RTL freeze. Not
checked: global and detailed routing, the tree, hold repair and IR drop.
