Integrated RTL and blocked macro gaps
=====================================

This run places the block with the RTL fixes that followed run 009 and is
the first to reach detailed routing. Three changes went in after run 009.

- Front end: ingest selects its channel through a one-hot copy and a
  present mask that shifts one bit per channel, the NCO sender copies its
  marker fields at the set load, and the FIFO head word is selected by a
  one-hot copy of the read pointer.
- Sequencer: operand, read-port and configuration selects are copied
  (``doc/clones.rst``), the read-port and configuration selects are decoded
  one ROM row early, and the covariance write enables read their own copy of
  the present and tracked bits.
- Floorplan: the gaps between macros are blocked except a 30 um capture band
  under each macro, and the placement density is 0.65.

The last change came from global routing. On the placement of flow variant
r012 (this RTL, open gaps, density 0.55) global routing still had 6,856
overflows after 15 of 30 rounds and was stopped. The congestion reports put
the overflow between x = 750 um and the east core edge, where logic placed
deep inside a gap was wired to cells on both sides of the macro column.
Metal1 to Metal4 cannot cross a macro, so those nets detoured around it::

  violation type: Horizontal congestion
    comment: capacity:20 usage:24 overflow:4
    bbox = (756.0000, 921.6000) - (763.2000, 928.8000)

With the gaps blocked the same step routed with no overflow. This is flow
variant r014, built from commit b595594 with 8 threads.

.. list-table::
   :header-rows: 1

   * - figure
     - run 009
     - run 010
   * - cells at synthesis / without buffers
     - 54,680 / 44,405
     - 55,483 / 45,189
   * - placed instances (macros included)
     - 51,824
     - 52,646
   * - utilization when placed
     - 49.0%
     - 50.4%
   * - setup WNS / TNS at placement, slow
     - -1.183 / -13.53 ns
     - -0.147 / -0.57 ns
   * - hold WNS at placement, slow, ideal clocks
     - -0.691 ns
     - -0.702 ns
   * - setup WNS / TNS after the tree, slow
     - (not run)
     - -0.182 / -0.93 ns
   * - hold WNS after the tree, slow / fast
     - (not run)
     - +0.072 / -0.010 ns
   * - core_clk insertion, slow (min to max) and skew
     - (not run)
     - 1.924 to 2.543 ns, 0.619 ns
   * - core_clk insertion, fast, and skew
     - (not run)
     - 0.941 to 1.422 ns, 0.481 ns
   * - global route overflow
     - (not run)
     - 0
   * - global route wire length
     - (not run)
     - 5,561,755 um

The clock figures come from ``scripts/clock_tree.tcl`` on ``4_cts.odb`` with
placement parasitics, one corner for each session. The slow-corner skew
misses the 0.6 ns limit by 19 ps. The latest sink is the B port clock of
``u_cov_ram_2``, which the SRAM clock hook hangs on the nearest free-running
leaf net with room. That leaf's buffer is 173 um from the macro's clock
pins, because the leaf nets closer to it already have 8 loads. Choosing the
leaf by the distance to its buffer instead of its nearest register (a trial
in flow variant r014c, not kept) picked the same leaf and gave the same
0.619 ns. A leaf buffer of its own for each SRAM, fed from the net of the
nearest leaf buffer, is the next step.

Stage times at 8 threads: synthesis 1 min 41 s, placement about 5 min, clock
tree 4 min 53 s (setup repair 149 s, hold repair 17 s), global route
14 min 14 s (pin access is most of it). Antenna repair at global route
went from 302 violations to 0 in nine rounds.

The floorplan check fails on this placement for one item. Utilization when
placed is 50.4%, above the 50.1% that the check expects from an assumed
growth of 1.10 to 1.20 to the routed block. Setup repair now runs at
placement, so less growth is left for the later stages; the band is to be
derived again from this run's routed utilization. The west strip holds 60.0%
and the north band 47.2% (limit 65%).

The CI run of commit 7d89cea placed the block with the same flow. Its RTL
differs from this run's only in how the sequencer's select copies are
written (generate loops, for Icarus). It reached WNS -0.681 ns and TNS
-6.80 ns at placement, against -0.147 ns and -0.57 ns here. The worst path
there is the lane's stage 2, from ``stage1_shift`` through the sign of the
sum into ``stage2_negate[1]``, which is -0.078 ns in this run. Timing at
placement therefore moves by about 0.5 ns between placements of nearly the
same netlist, and the -0.35 ns goal is met by run 010 but not with margin.

Detailed route
--------------

Detailed routing started at 8 threads after global routing and had not
converged when this pass ended. Pin access took about 10 min and each of the
first three iterations about 25 to 35 min:

.. list-table::
   :header-rows: 1

   * - iteration
     - violations at its end
     - elapsed
   * - 0
     - 36,644 (26,932 counted while routing)
     - 33 min
   * - 1
     - 16,887
     - 34 min
   * - 2
     - 15,850
     - about 27 min

Nearly all of them are Metal2 shorts and spacing::

  Viol/Layer      Metal2   Via2 Metal3 Metal4 Metal5
  Metal Spacing     5525      0    204    237     13
  Short             9047      1    843    823    190

Every pin is reached from Metal2, and global routing left Metal2 at 41% of
its derated capacity with an adjustment of 0.4. Two copies of the run from
its clock-tree database tried larger reserves:

.. list-table::
   :header-rows: 1

   * - Metal2 / Metal3 / Metal4 to Metal5
     - flow variant
     - global route
     - Metal2 demand
     - wire length
   * - 0.4 / 0.3 / 0.1
     - r014 (run 010)
     - no overflow
     - 176,502
     - 5,562 mm
   * - 0.65 / 0.5 / 0.15
     - r014g
     - overflow after 13 rounds, stopped
     -
     -
   * - 0.55 / 0.35 / 0.1
     - r014h
     - no overflow (routing 144 s), antennas 293 to 0
     - 134,356
     - 5,814 mm

``flow/global_route.tcl`` now holds 0.55, 0.35 and 0.1. Detailed routing of
r014h was started at the end of this pass. Its iteration 0 took 21 min
against 33 min and ended with 28,636 violations against 36,644, with Metal2
shorts down from 11,878 to 4,440::

  Viol/Layer      Metal1   Via1 Metal2   Via2 Metal3   Via3 Metal4   Via4 Metal5
  Metal Spacing        0      0   4655      0    709      0   1312      0    339
  Short                0     89   4440     62   2993     23   3145     12    755

Later iterations of r014h are not part of this record.

Not run: fill, GDS, extraction, DRC, LVS, IR drop and the full sign-off run.
