Run 019 rebuilt, and a first ECO with useful skew (rerouted block congested)
============================================================================

Flow variant r022 was built again from scratch (the build folder of the
earlier machine was lost): run 019's RTL and flow files (commit dd2e98d, in
a work tree of its own), seven threads. The routed block is the same as run
019's: the ECO script's extraction read slow setup -0.398 ns, TNS
-17.80 ns, as run 019's sign-off did.

ECO variant r022e (``flow/eco.sh r022 r022e``, commit 959da6d's ECO: far
clock sinks on every clock net, sizing and pin swaps, useful skew, the
previous hold and slew-or-capacitance repair), eight threads.

Figures (ECO log)
-----------------
- Extracted wires kept, after the repair: slow setup -0.398 to -0.191 ns by
  sizing, then +0.005 ns with useful skew (26 clock pins delayed); hold
  +0.032 ns slow, +0.005 ns fast; 96 far-sink buffers, 35 hold cells, one
  capacitance miss left (a flow hold cell at 0.36 pF).
- Incremental global route: GRT-0115, finished with congestion; NDR
  disabled on ``clknet_1_1_0_core_clk_regs`` and on the net of a far-sink
  buffer below it.
- Detailed route of every signal net inside its guides: 0 violations;
  wire 4,999,644 um (run 019: 4,707,453 um).
- The script stopped there: its file had been edited while it ran, and
  OpenROAD reads a script as it goes (``wrong # args`` in the antenna loop).
  The ECO was finished from its saved ``6_0_eco_routed.odb`` by the new
  ``flow/eco_finish.tcl``: 63 antenna nets, three rounds of diodes and
  reroute, 1 antenna net left.
- After the ECO, extracted: slow setup -2.226 ns, TNS -338.02 ns, hold
  -1.029 ns slow, -0.897 ns fast, 69 slew and 9 capacitance misses. Stopped
  in the report step.

Diagnosis
---------
The worst path (``u_sequencer.fetch_row[3]`` to
``u_sequencer.u_rom.g_lanes2.lane_0_code[1]``, -3.645 ns) read with its
clock expanded: the far-sink procedure had also buffered trunk nets of the
H-tree, putting ``eco_clkbuf_8010766`` between ``clkbuf_2_2_0`` and
``clkbuf_2_3_0``, 340 um from their driver; that buffer carried 0.459 pF
with 0.964 ns of slew at its load, and a data net of 117 um beside it
(``_166900_`` to ``wire7057``) carried 0.237 pF and 4.19 ns of slew, routed
around the congestion. With the extracted wires kept, the new buffers' nets
had no parasitics, so the repair had not seen this.

Fix (commit cbad251): far-sink buffers for registers and macros only;
antenna diodes on the global routes before the detailed route. Run 025
repeats the ECO with them.
