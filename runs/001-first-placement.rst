First placement on the planned outline
======================================

The first run took the full RTL (LANES 3) through synthesis, floorplan and
placement on the planned die of 1,327.20 x 1,992.06 um, to measure the area
that the outline has to hold.

Synthesis gave 112,992 cells, of which 58,260 are ABC buffers that the
floorplan removes, so 54,732 logic cells with 8,672 flops and 194 clock
gates. The floorplan removed the buffers, tied the reset pins of the 5,587
flops without a reset (one tie cell each) and swapped all 8,672 flops for
scan flops::

    [INFO RSZ-0042] Inserted 5587 tie sg13g2_tiehi instances.
    [INFO RSZ-0026] Removed 58269 buffers.
    Scan replacement: 8672 flops
    Design area 1591416 um^2 63% utilization.

Placement then filled 65% of the core before any tree, hold or timing
repair, against 54% planned for the routed block. The placer's congestion
estimate overflowed 20% of its tiles::

    cells 1063839 um2, macros 574514 um2, core 2514898 um2
    FAIL  utilization 65.1% when placed, 43.0% to 49.0% expected for 54% routed
    [INFO GPL-0042] Number of overflowed tiles: 10351 (20.38%)

The cells with scan at floorplan take 1.017 mm2, against 0.65 mm2 in the
plan. With 20% for the tree, hold buffers and repair and 0.575 mm2 of
macros, 54% needs a core of 3.32 mm2. The outline is re-derived to
1,521.12 x 2,283.12 um (core 1,480.80 x 2,245.32 um), and the macro gaps
widen with it (run 002).

The slow corner missed setup by 8.97 ns, in the lane stage 2 to stage 3
paths (``u_sequencer.u_datapath.g_lane[*].u_lane``, from
``stage2_sticky`` and ``stage2_block_generate`` to ``stage3_coarse`` and
``stage3_sticky``) and in ingest (``u_ingest.channel`` to
``u_ingest.g_slot[*].code``). About half of each path is chains of
``sg13g2_buf_1`` that repair_design builds for the fanout limit of 8.

.. list-table::
   :header-rows: 1

   * - figure
     - planned
     - run 001
   * - logic cells at synthesis
     - about 33,000 placed
     - 54,732
   * - cell area with scan
     - 0.65 mm2
     - 1.017 mm2
   * - utilization when placed
     - 45% to 47%
     - 65.1%
   * - setup WNS, slow, placed
     - -0.35 ns
     - -8.971 ns
   * - setup TNS, slow, placed
     -
     - -3,655.9 ns

The run took 18.5 minutes on 8 threads, 5.4 of them in routability-driven
global placement and about 6 in the stock metrics reports. Both are off
from run 002 on. Not checked: the placed cell count (the database was
replaced by run 002), routing, the tree and hold.
