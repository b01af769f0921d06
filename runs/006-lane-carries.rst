Registered lane carries and ingest selects
==========================================

Run 005 showed the lane's stage 2 to stage 3 and ingest's channel counter as
the worst paths, each made of high-fanout nets that the fanout repair turns
into series chains of ``sg13g2_buf_1``. Two RTL changes followed:

* the lane's stage 2 now registers per-block carries over five 15-bit blocks
  and the complement condition, so stage 3 no longer ripples block carries
  into a window-wide select, and the coarse normalize shift runs from the
  largest step down (lane test 200,000 of 200,000, stage spread 0.58 ns);
* ingest writes skipped signals as zeros through cleared magnitudes, so the
  measurement slots lose their data select on the channel counter.

The run used the committed settings (two lanes, outline of run 002).

.. list-table::
   :header-rows: 1

   * - figure
     - run 005
     - run 006
   * - setup WNS / TNS, slow
     - -6.985 / -2,200.0 ns
     - -5.466 / -1,538.2 ns
   * - worst lane stage 2 to 3
     - -6.985 ns
     - off the list of the worst 400 endpoints' leaders
   * - worst ingest path
     - -6.410 ns
     - -2.365 ns
   * - placed instances
     - 51,794
     - 50,295
   * - utilization when placed
     - 44.4%
     - 43.9%

The worst paths are now the bypass from a lane's result register into stage
1 of the other lane (-5.47 ns), the sequencer's ``word_tracked`` into the
covariance write enables (-4.64 ns) and the operand selects into stage 1
(-4.11 ns). The floorplan check failed once on this run, as it should: the
two-lane block fills 43.9% of the three-lane outline, under the 44% floor
for 54% routed. The outline was derived again for two lanes (run 007).
Not run: the tree, routing, hold repair and IR drop.
