State RAM mirrored
==================

Flow variant r019: the flow of run 014 with the state RAM mirrored (MX), so
that its pins face the north band (commit 9c628dc). Floorplan from the
macro step on, run 014's synthesis and floorplan (run 013's netlist, commit
e6261e3). Six threads to global route, eight for the detailed route, on a
machine shared with the ECO trial of run 016.

Why
---

Run 014's global route stopped at -2.373 ns on the state RAM's write data:
the last gate of the write-data mux stood in the north band and its capture
flop in the band south of the macro, so the net ran around it. With the
pins south, runs 011 to 013 had the read data's capture flops on the far
side from their users (review finding D5).

Changes
-------

- ``flow/macros.tcl``: the state RAM is placed MX; its 8 um keep-out is on
  its north (pin) edge, 10 um on the south, and the gap under it is blocked
  whole. ``scripts/check_floorplan.sh`` checks each macro's planned
  orientation and the keep-out on its pin edge (it fails on run 014's
  placed block, whose state RAM is R0).

Figures to global route
-----------------------

.. list-table::
   :header-rows: 1

   * - stage (slow corner, flow estimates)
     - WNS
     - TNS
   * - placement, after the resize step's repair
     - -2.03 ns
     - -41.36 ns
   * - after the tree (143 chain cells removed, repaired again)
     - -1.004 ns
     - -42.03 ns
   * - global route, before repair
     - -2.254 ns (305 endpoints)
     - -285.4 ns
   * - global route, after the stock repair
     - -1.180 ns (143 endpoints)
     - -163.0 ns
   * - global route, after the flow's hook (30 chain cells removed,
       repaired without buffering)
     - -1.262 ns
     - -65.79 ns

Hold after global route: +0.121 ns slow, +0.024 ns fast (flow estimates).
Placed check (``scripts/check_floorplan.sh``, placed): every check passes;
west strip 60.2%, north band 49.7%, utilization 50.9% when placed. The
clock-net repairs cloned 15 clock buffers and moved 19 leaf buffers.

The worst endpoints at global route are all in lane stage 1
(``stage1_sum`` and ``stage1_carry``): the operand mux behind
``u_sequencer.operand_select`` (``o21ai_1``, ``nand3b_1`` and ``a221oi_1``,
which have no stronger versions in the library, 1.7 ns in all) and a
0.64 ns wire buffer come before the multiplier's carry-save tree, and the
lane's gated stage clocks arrive 0.32 ns before the sequencer's registers.
Paths from the lanes' own registers into stage 1 miss by as much (-0.93 ns
after the tree), so delaying the lanes' clocks would not help.

Clock tree after the tree step (``scripts/clock_tree.tcl`` on
``4_cts.odb``, placement estimates): core_clk 2.008 to 2.699 ns slow, skew
0.691 ns (limit 0.6 ns: miss), fast passes. The latest sinks are
``u_cov_ram_0``'s capture flops (2.67 to 2.70 ns), the earliest the ingest
word gate's subtree (2.01 ns), whose root buffer was cloned.
