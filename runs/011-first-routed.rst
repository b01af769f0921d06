First routed block
==================

Flow variant r015, built from commit f947887 with 14 threads from the
clock tree on (synthesis and placement with 6). It is the first run whose
detailed route converged, and the first to reach GDS.

What changed since run 010
--------------------------

- Global route: layer adjustments of 0.55 on Metal2, 0.35 on Metal3 and 0.1
  on Metal4 and Metal5 (commit e13329c), in place of 0.4, 0.3 and 0.1.
- Clock tree: every SRAM gets a clock buffer of its own (commit f947887).
  In run 010 each SRAM's clock pins joined a leaf net that still had room
  under the fanout limit of 8; near the covariance RAMs every such net was
  full, and u_cov_ram_2 ended on a leaf whose nearest register was 173 um
  away, which set the skew at 0.619 ns. Now ``flow/tree_repair.tcl`` puts a
  buffer of the leaf buffers' own type beside the nearest pin of a
  free-running net that feeds leaf buffers (the buffer becomes their
  sibling), and the buffer drives only the SRAM's clock pins.

  A first version placed the new buffer at the SRAM's pins. On run 010's
  placement (test variant t1) that hung up to 158 um of wire on the feeding
  net, which slowed the sibling leaves: the latest register then sat at
  2.720 ns (limit 2.7) and skew read 0.796 ns. Placing the buffer beside the
  feeding net's nearest pin keeps that net short; the buffer drives the
  distance to the SRAM alone.

The RTL is that of commit d1b143d (the sequencer's select copies written in
generate loops). Its placement is the one that CI also reaches: the same
netlist structure gives the same placement.

Figures
-------

.. list-table::
   :header-rows: 1

   * - step
     - figure
   * - synthesis
     - 55,670 cells (with ABC's buffers, which the floorplan removes)
   * - placement, slow, ideal clocks (``flow/timing.tcl``)
     - setup WNS -0.681 ns, TNS -6.80 ns; worst path lane 0 stage 2,
       ``stage1_shift[0]`` through the sign of the sum into
       ``stage2_negate[1]``
   * - after the tree and its repair (``flow/tree_repair.tcl``)
     - slow setup WNS -0.242 ns, TNS -0.31 ns, hold +0.036 ns; fast setup
       +3.271 ns, hold +0.031 ns
   * - core_clk insertion and skew (``scripts/clock_tree.tcl``)
     - slow 1.972 to 2.539 ns, skew 0.567 ns; fast 0.958 to 1.257 ns,
       skew 0.299 ns (limits 2.7 and 0.6 ns): passes
   * - SRAM clock buffers
     - feeding-net pin 21 to 276 um from the SRAM's clock pins
   * - global route
     - 0 overflow, Metal2 at 45.8% of its reduced capacity, 5,622 mm;
       20 antenna violations repaired to 0 in five rounds
   * - detailed route, 14 threads
     - iterations 0 to 5: 28,924, 7,615, 7,406, 485, 27, 0 violations
       (14.4, 12.9, 12.3, 8.1 and 1.4 min); 49 min in all, 4,400 mm of
       wire, 453,780 vias

Run 010's detailed route (global-route adjustments 0.4, 0.3 and 0.1, 8
threads) had 36,644, 16,887 and 15,850 violations after iterations 0 to 2,
at 31 to 34 min each, and 1,667 after iteration 3; it was stopped in
iteration 4, which is why run 010 was recorded as not converging. With the
larger Metal2 reserve every iteration carries fewer violations and the
route ends in 49 min.

After the route the flow's antenna check found 60 violations; the flow
inserted diodes and routed again (2,248, then 164 violations, then 0), and
a second check found 3.

Sign-off (``signoff run signoff/trk.toml -D variant=r015 -j 6``)
------------------------------------------------------------------

The first full run of the command on a routed block. Checks that pass:
lock, design, size, placement, structure, antenna, grid, crossings (9 of 9),
bench, equiv, parasitics, corners, coverage, constrained, exceptions, sdc,
routing (the router's checker and the wire trace find nothing), macros,
power, ir, lvs, drc (0 violations; the check took 61 min of the run's
62), gatesim (on the synthesized and the final netlist) and mutants. Power
on the workload is 43.2 mW, static IR drop 0.095% (1.14 mV), placed cells
56,982, utilization 54.6%, signal wire 4,398 mm. The pending rows of run 010 for antenna, parasitics, constrained,
exceptions, sdc, routing, power, ir, lvs and gatesim were therefore stale
and were reported as such.

What misses:

- slack: setup in func at the slow corner -2.773 ns, from
  ``u_sequencer.word_cov_base[1]`` to ``u_sequencer.cov_wr_addr[7]``; 518
  of 18,502 endpoints miss, 178.9 ns in all. Hold misses by up to 0.159 ns
  (fast corner, 37 endpoints, ``u_dump_buffer.ram_wr_hi[19]`` into
  ``u_dump_ram_hi`` B_DIN[19]), 0.153 ns slow, 0.079 ns typical.
- electrical: slew up to 5.235 ns (limit 2.507, 353 pins at the slow
  corner), capacitance up to 551.7 fF on a flop (limit 300) and 270.5 fF on
  an SRAM output (limit 64, 129 pins), and fanout 16 on 15 clock buffers at
  the roots of gated subtrees (limit 8).
- clocks: clock-pin slew at the typical corner up to 413 ps (limit 150),
  33 of 8,944 pins.
- rtl: 1,180 registers could not be paired with the RTL; Yosys recodes the
  state machines (registers such as ``u_nco.low_special`` and
  ``u_dump_buffer.held`` gain bits that the RTL does not have).

Diagnosis of the setup and electrical misses
--------------------------------------------

The worst paths run between cells that placement put in different capture
bands of the macro column. The driver of ``cov_wr_addr[7]`` stands at
y = 1,126 um and the flop at y = 752 um, both at x = 1,020 um, with a
covariance RAM between them; Metal2 to Metal4 cannot cross a macro, so the
route leaves the column and comes back. Its extracted load is 0.177 pF, for
a 374 um Steiner estimate that placement took at 0.173 fF/um. The state
RAM's read data are captured by flops that placement put north of the macro
(y = 2,034 to 2,045 um), while its pins are on the south edge (y = 1,901
um): each A_DOUT net runs around a 784 um wide macro. Placement and the
tree's repair time these nets by their Steiner length, so neither saw the
misses (after the tree the estimate read -0.242 ns).

A scripted ECO on this block (``flow/eco.sh r015 r015e``) read the
extracted wires and repaired by sizing and pin swaps: WNS from -2.07 to
-1.03 ns in its own extraction. Rebuffering stopped with RSZ-0074, since a
loaded routed database has no global route for its nets. The ECO's detailed
route did not run (a deprecated router option, since removed).

The fix that followed is repair on global-route parasitics
(``SKIP_INCREMENTAL_REPAIR = 0``), which see the detours; see run 013.
