Two lanes, and the fanout repair
================================

``LANES`` was set to 2 after runs 001 to 004, which placed 62,097 to
67,372 cells with three lanes against the planned 33,000 (one lane is about
7,000 cells). This run placed the two-lane RTL on the outline of run 002,
with one change outside the committed settings: ``MATCH_CELL_FOOTPRINT=0``
on the make command line, to see whether the platform's footprint matching
was what kept the fanout repair to chains of ``sg13g2_buf_1``.

.. list-table::
   :header-rows: 1

   * - figure
     - run 004 (three lanes)
     - run 005 (two lanes)
   * - cells at synthesis / without buffers
     - 112,272 / 54,355
     - 93,724 / 45,301
   * - flops / clock gates
     - 8,702 / 204
     - 8,115 / 197
   * - placed instances (macros included)
     - 62,097
     - 51,794
   * - cell area when placed
     - 1,027,923 um2
     - 901,594 um2
   * - utilization when placed
     - 48.2%
     - 44.4%
   * - setup WNS / TNS, slow
     - -7.510 / -3,090.0 ns
     - -6.985 / -2,200.0 ns
   * - hold WNS, slow, ideal clocks
     - -0.698 ns
     - -0.680 ns

The floorplan check passed (regions 13.4% to 41.7%, west strip 33.7%, north
band 33.6%; 8,115 scan flops and 197 clock gates as at synthesis), and the
scan shift simulation passed on this database (17 of 17 checks).

Footprint matching was not the cause. The worst path, lane stage 2 to
stage 3, still crosses four nets of fanout 50 to 70, each repaired as a
series chain of three or four ``sg13g2_buf_1`` at 0.25 to 0.47 ns a level::

    0.403  stage2_block_generate[0]/Q
    0.345  fanout8582/X (sg13g2_buf_1)
    0.365  fanout8581/X (sg13g2_buf_1)
    0.352  fanout8580/X (sg13g2_buf_1)
    ...
   13.258  stage3_sticky/D        slack -6.985

Ingest shows the same from its channel counter into the measurement slots
(slack -6.41 ns). So the fix is in the RTL: registered per-block carries in
the lane's stage 2 and fewer, registered selects in ingest, which the next
run measures. Not run: the tree, routing, hold repair and IR drop.
