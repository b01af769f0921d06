Separate bypass register
========================

Run 007's worst path was the bypass from one lane's result register into the
other lane's stage 1 (-7.07 ns): the result register drove the register-file
write port, the RAM write multiplexers, the NCO value register and the
operand multiplexers of every lane. Each lane now has a second result
register that feeds only the operand multiplexers, with its own clock gate so
that synthesis keeps it apart. Stage 4's range checks compare against limits
registered in stage 3, which brought the lane's stage spread back to 0.655 ns
(``scripts/stage_balance.tcl``, limit 0.7 ns). The lane test (200,000
vectors), the front-end, sequencer and packet unit tests and all ten bench
runs passed on this RTL.

This run is ``.ci/flow.sh`` from a clean clone (6 min 22 s to the placed
block). The flow checks, the early sign-off and the floorplan check passed.

.. list-table::
   :header-rows: 1

   * - figure
     - run 007
     - run 008
   * - cells at synthesis / without buffers
     - 54,254 / 43,954
     - 54,704 / 44,318
   * - placed instances (macros included)
     - 50,336
     - 50,707
   * - cell area when placed
     - 883,941 um2
     - 893,327 um2
   * - utilization when placed
     - 47.0%
     - 47.3%
   * - setup WNS / TNS, slow
     - -7.073 / -1,801.9 ns
     - -5.606 / -1,205.3 ns
   * - hold WNS, slow, ideal clocks
     - -0.672 ns
     - -0.682 ns

Region densities run from 15.4% (gap under the low dump RAM) to 51.9% (gap
under covariance RAM 0); the west strip holds 36.4% and the north band 33.6%.

The worst paths are now ingest's channel counter into its band counter and
read clock gate (-5.61 ns), the lane's stage 2 complement into the stage 3
coarse shift (-5.13 ns) and the sequencer's operand selects into stage 1
(-4.43 ns). All three are fanout of a few control registers, and the next
step is to clone them in the RTL (the operand selects live in the sequencer)
before any timing repair at placement. Not run: the tree, routing, hold
repair and IR drop.
