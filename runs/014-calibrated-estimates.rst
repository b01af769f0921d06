Wire estimates fitted to extraction
===================================

Flow variant r018: run 013's netlist and global placement (flow variant
r017, commit e6261e3), placed again from the resize step with the estimates
of ``flow/rc.tcl``, 20% slew and capacitance margins, a hold margin of
0.08 ns, and the clock-net repairs of ``flow/clock_nets.tcl``. Stopped after
global route: it was not routed.

Why
---

Run 013's routed block missed setup by 2.344 ns at the slow corner, where
the repair on global-route parasitics had left -0.315 ns. Three causes were
found by reading run 013's databases and sign-off files:

1. Sign-off's slow-corner SPEF carries ``*C_UNIT 1.12 PF`` and its fast
   one ``0.88 PF`` (the command's help: slow with maximum RC, fast with
   minimum RC, about 11% from nominal), while the flow estimated every
   corner at nominal. Timing run 013's routed database in a plain OpenROAD
   session with sign-off's slow SPEF gives -2.3444 ns, sign-off's figure;
   the flow's own extraction at nominal gave -1.663 ns.
2. The platform's wire capacitance per layer is low on the upper layers. A
   least-squares fit of extracted wire capacitance (sign-off's nominal
   extraction) against each net's routed length per layer, over 25,660
   routed nets of 20 um and more (``scripts/rc_fit``):

   .. list-table::
      :header-rows: 1

      * - layer
        - platform, fF/um
        - fitted, fF/um
      * - Metal2
        - 0.169
        - 0.169
      * - Metal3
        - 0.183
        - 0.192
      * - Metal4
        - 0.166
        - 0.202
      * - Metal5
        - 0.086
        - 0.191

   Global-route estimates of nets over 100 fF were 1.275 times light at the
   median and 1.665 times at the 90th percentile; a 1,600 um net
   (``_031302_``, 1,112 um of it on Metal5) was estimated at 179 fF and
   extracted at 410 fF. Placement estimates were 1.32 times light in total.
3. The worst path's gates (``nor2_1`` driving 164 and 174 fF) were left
   weak because the estimates showed their loads light (points 1 and 2).

Other findings on run 013:

- Sign-off's fanout check counts the 14 clock buffers at the roots of
  small gated subtrees (16 or 32 loads) and leaves antenna diodes aside.
  The tree builder puts no buffer closer than ``CTS_BUF_DISTANCE``
  (300 um), so in a gated subtree smaller than that the root drives every
  H-tree branch buffer at once.
- The clock-pin slew miss at the typical corner (269 ps on
  ``u_state_ram.rd_data[23]``) comes from an H-tree buffer whose branch point
  fell on the state RAM and which legalization took to the macro's north
  side, 150 um above its registers south of it: about 800 um of wire around
  the macro.

Changes
-------

- ``flow/rc.tcl`` (``LAYER_PARASITICS_FILE``): the fitted per-layer
  capacitances, signal wires for placement estimates at 1.32 times the
  platform's capacitance and 1.2 times its resistance, every capacitance
  scaled by 1.12 for the slow corner and 0.88 for the fast one.
- ``SLEW_MARGIN`` and ``CAP_MARGIN`` of 20%: with the fitted values applied
  to run 013's routed lengths, nets over 50 fF extract at 1.05 times the
  fit at the median and 1.22 times at the 90th percentile.
- ``HOLD_SLACK_MARGIN`` 0.08 ns (was 0.03): run 013's sign-off hold was
  -0.123 ns at the fast corner on the dump RAMs' write data.
- ``flow/clock_nets.tcl``, sourced by ``flow/tree_repair.tcl`` after the
  tree: a clock buffer with more than 8 loads is cloned on the same input
  net, its loads split by location into groups of at most 8 (16 copies for
  the 14 nets); a buffer that drives only registers, lies more than 60 um
  from their centroid and has a macro between, moves to the centroid
  (53 buffers).
- ``flow/rebuffer_chains.tcl``: setup repair after the tree strung 70
  ``sg13g2_buf_1`` rebuffer cells in one chain from
  ``u_packet.u_builder.status_index[0]`` to itself (-4.870 ns after the
  tree, 733 rebuffer cells added by that repair). Removing the runs of four
  or more rebuffer cells in which each drives only the next (275 cells)
  took the same database to -0.72 ns; the flow then repairs once more
  without buffering.

Figures
-------

.. list-table::
   :header-rows: 1

   * - stage (slow corner, flow estimates)
     - WNS
     - TNS
   * - placement, after the resize step's repair
     - -1.32 ns
     - -44.98 ns
   * - after the tree, first try (chains kept)
     - -4.870 ns
     - -65.06 ns
   * - after the tree, chains removed, repaired again
     - -0.750 ns
     - -40.00 ns
   * - global route, before repair
     - -3.831 ns (357 endpoints)
     - -262.4 ns
   * - global route, after the stock repair
     - -2.373 ns (145 endpoints)
     - -135.4 ns

Hold after the tree: +0.134 ns slow, +0.069 ns fast, with 1,249 hold
buffers (563 in run 013's tree). The worst endpoint at global route is the
state RAM's write data (``u_state_port.ram_wr_data``): placement had put
the last gate of the write-data mux in the north band, above the state RAM,
and its capture flop in the band south of it, so the net runs around the
macro (``_088444_`` at x = 1,449 um, y = 2,034 um drives
``ram_wr_data[58]`` at x = 1,205 um, y = 1,875 um: 392 fF at global route).
Placement estimates had read that path at +1.687 ns. This is review finding
D5 from the other side; run 015 mirrors the state RAM.

A first version of the rebuffer-chain removal after global route removed
every run of four or more, repeaters on long wires among them, and took the
global-route database from -2.373 to -6.148 ns (a ``nand2_1`` then drove
566 fF). The removal now keeps runs whose cells stand 20 um or more apart
on average. Run 014 was stopped there; its detailed route was not run.
