Niihau-TRK register copies
==========================

A register that drives a 32-bit multiplexer across the lane cluster is
copied, so that every copy drives a group of 3 to 16 loads near it. The
Liberty fanout limit is 8, and repair_design meets it on a wide net by
chaining ``sg13g2_buf_1`` cells at 0.3 to 0.5 ns each. A select bit with 32
loads therefore lost 1.2 to 2.9 ns before the first multiplexer gate. The
copies remove the chain in the RTL, before any repair.

Flat synthesis merges registers with equal inputs, so every copy is kept
apart in one of two ways:

* A register without an enable is written in an ``always_ff`` block with a
  ``(* keep *)`` attribute. The attribute must be on every register with that
  input, the original included. In ``seqc3`` only the covariance-write copy
  of ``word_present`` was kept, and Yosys merged the unkept original into it,
  so the copy carried every load again.
* An enabled register gets its own clock gate for each copy through
  ``trk_clock_gate``. The gate cells are not merged, so their gated clocks
  keep the copies apart.

The copies can be counted in ``1_2_yosys.v`` by their names below.

Copies
------

Loads are those of one bit in the RTL. Slacks are the worst setup slack of
any path that starts in the group, at placement at the slow corner, before
repair_timing. ``r009`` is the reference placement and ``seqc4`` the one
with every copy in place.

.. list-table::
   :header-rows: 1

   * - group (registers)
     - loads before
     - copies
     - loads of each copy
     - slack r009, ns
     - slack seqc4, ns
   * - operand select (``u_sequencer.operand_select``)
     - 32
     - 4
     - 8
     - -4.43
     - -2.62
   * - read-port select (``u_sequencer.port_select``)
     - 33
     - 2
     - 16, plus the port enable on copy 0
     - -1.13
     - +1.12
   * - configuration select (``u_sequencer.config_select``)
     - 33
     - 4
     - 8, plus the port enable on copy 0
     - -2.33
     - +1.93
   * - RAM operand (``g_ram_operand[b].g_copy[l].value``)
     - 6
     - 2
     - 3
     - -2.54
     - -2.40
   * - configuration port (``g_config_port[k].g_copy[l].value``)
     - 6
     - 2
     - 3
     - -1.39
     - -2.21
   * - seed register (``g_seed_register[l].value``)
     - 6
     - 2
     - 3
     - -1.83
     - -2.10
   * - present bits (``u_sequencer.word_present``, copy ``write_present``)
     - 6
     - 2
     - covariance write checks on the copy, the rest on the original
     - -1.45
     - +2.08

The copy of the present bits serves the covariance write enables, and the
tracked bit is copied with it (``write_tracked``, +1.59 ns in ``seqc4``).

The read-port and configuration selects were decoded from the ROM code
registers in the cycle in which they act. They are now one-hot registers.
``tools/gen_schedule_rom.py`` stores these fields in the word of the row
before, and the sequencer registers the decoded select for cycle n-1. Row 0
of a table must carry no read-port or configuration field, and the generator
fails a table that has one. The band of a forwarded read is checked against
``meas_present``, which ``word_present`` takes over in the next cycle.

The operand, read-port and configuration multiplexers are written as one
reduction per bit. Written as a running OR over the sources, the
configuration port was mapped as a chain of 11 gates (6 ns).

Cost and limits
---------------

With two lanes the copies add 611 flip-flops to the placed block (operand
selects 155, read-port selects 144, configuration selects 132, RAM operands
96, configuration ports 64, seed 16, present and tracked bits 4) and 6 clock
gates. The synthesized netlist holds 28 more operand select copies whose
8 bits of a constant source are all zero. They have no loads and are gone
by placement.

The worst slack of the lane's stage-1 endpoints went from -4.43 ns
(``r009``, an operand select) to -2.85 ns (``seqc4``, a read-port register).
The copies of the data sources gained little. ``r009`` differs in the
multiplexer and the lane, so they are compared with ``seqc1``, which has the
select copies and the reduction multiplexers but no source copies. Against
it the RAM operand path gained 0.58 ns (-2.98 to -2.40), and the
configuration port and seed paths moved by less than 0.05 ns. The same path
moves by up to 0.6 ns from one placement to the next (``fetch_row`` to the
ROM code registers read -0.89, -0.43 and -1.07 ns in ``seqc2`` to
``seqc4``). The 80 flip-flops of the configuration port and seed copies can
be taken out again if a placement with the fanout trees of the flow shows
no gain.

The operand select path still fails by 2.62 ns. The select now reaches
its multiplexer 0.5 ns after the clock, as early as any data source, and
the paths from all sources of the multiplexer end between -2.1 and
-2.9 ns. The rest of the path is the multiplexer, whose gates drive long
wires (about 2.5 ns), and stage 1 of the lane, which takes 5.7 ns in the
placed block. Closing it needs a shorter multiplexer in stage 1, for example
a pre-selection in cycle n-1 of every source other than the lane results.

The figures come from placements without the fanout-tree and setup-repair
hooks of the flow (``PRE_RESIZE_TCL`` and ``POST_RESIZE_TCL`` empty), so that
they compare with ``r009``. Other units changed between the runs, so only
the paths of the groups above are compared.

In the block
------------

With the flow's fanout trees and setup repair at placement, run 010 (flow
variant r014) has no select or source copy among its failing paths beyond a
few picoseconds. Its worst setup paths at placement, slow corner::

  -0.147  g_lane[1].u_lane.bypass[11] -> g_lane[0].u_lane.stage1_sum[28]
  -0.123  u_sequencer.operand_select[13] -> g_lane[0].u_lane.stage1_sum[24]
  -0.016  g_ram_operand[0].g_copy[1].value[4] -> g_lane[1].u_lane.stage1_sum[28]
  -0.003  u_rom.g_lanes2.cov_write_0_code[4] -> u_sequencer.cov_wr_en[0]

The operand select path went from -4.43 ns (r009, before repair) to
-0.123 ns. The copies and the trees were not measured apart in the block.

Clock gate copied by the clock tree builder
-------------------------------------------

The flow copies no clock gate on purpose, but ``clock_tree_synthesis``
copies one before any repair runs: the tree stage's log names the net
``clonenet_1_u_ingest.divide_clk`` and the cell
``clone_1_u_ingest.u_divide_gate.u_cell`` (runs 019 and 032). The placed
block has 218 gates; the tree stage's block has 219. Figures from a script
of our own on the databases of run 032 (flow variant r032) and of the
signed-off block (r022zi, run 031):

.. list-table::
   :header-rows: 1

   * - gate
     - registers
     - where the registers lie (um)
     - gate at (um)
   * - ``u_ingest.u_divide_gate``, placed (r032, before the tree)
     - 34
     - x 529 to 1,007, y 110 to 2,181
     - 743 / 113
   * - ``u_ingest.u_divide_gate``, routed (r032; r022zi the same)
     - 19
     - x 529 to 718, y 110 to 730
     - 614 / 397 (r022zi: 635 / 404)
   * - ``clone_1_u_ingest.u_divide_gate``, routed (r032)
     - 15
     - x 902 to 1,007, y 2,143 to 2,181
     - 964 / 2,158 (r022zi: 959 / 2,158)

The copy's enable input is driven from the south across the block, and it
was the worst endpoint of r032 after the tree: -6.015 ns before the tree
repair and -0.884 ns after it (slow corner, the repair's own log). In the
signed-off block r022zi it meets timing, as every endpoint does (sign-off
``slack``, run 031). The enable slack of the gate before the copy was not
measured with a built tree, and the command lists no switch that turns the
copying off, so the two cases were not compared. The floorplan check counted
219 gates against 218 at synthesis on those blocks and failed on it.

In run 033 (the RTL of commit 5328539, ``make signoff``, variants base and
base_eco) the tree stage's log names no ``clonenet`` and the routed block
has 218 clock gates, 218 at synthesis (``scripts/check_floorplan.sh``
passes that item). What made the builder copy the gate in runs 019 and
032 and not in run 033 was not traced.
