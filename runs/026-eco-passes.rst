Second and third ECO passes: locked cells, parasitics read back, tree trim
=========================================================================

ECO variants on run 025's block (ECO variant r022h), each a further pass
of ``flow/eco.sh`` on the routed database of the one before, seven threads
each, two side by side. The figures are the ECO log's (its extraction with
the kit's OpenRCX rules, capacitance scaled as sign-off scales it) unless a
line names sign-off.

What run 025 left open, and what was found
------------------------------------------
- The worst path of r022h (-0.622 ns) starts on the net of
  ``g_lane[1].u_lane.bypass[28]``, which came out of the ECO's reroute at
  217 fF against 112 fF before it. The ECO had legalised with every cell
  free to move (up to 61.9 um), and the incremental global route gave the
  moved cells' nets new guides around full grid cells: ``net8627``, two pins
  20 um apart, went from 4 fF to 139 fF. Of 59,000 nets, 26,811 kept their
  capacitance within 0.1 fF; 88 grew by more than 20 fF.
- Four clock pins over 150 ps at the typical corner: ``u_ingest.ram_rd_en``
  and ``u_sequencer.cov_wr_en[0]`` hang on ``clknet_5_10__leaf_core_clk_regs``
  (0.41 pF of wire, loads from y = 106 to 887 um), 654 and 558 ps at the
  slow corner; two more at 218 and 195 ps slow.
- The clock tree (a walk of r022h's tree, slow corner): sinks from 2.103 to
  3.037 ns, 10% / 50% / 90% at 2.344 / 2.580 / 2.796 ns. Sinks after
  2.7 ns have 4 to 9 of the tree builder's delay buffers (``delaybuf_*``)
  above them, the earliest none to 2. The 12 latest (``phase_magnitude``)
  hang on ``clknet_1_0_0_u_ingest.magnitude_clk``, 0.46 pF from a clock gate
  placed 580 um north of its registers.

Changes (commits 0b980d0, 39c4ab6, 9f6f9d0, 0dcdde6)
----------------------------------------------------
- Unchanged cells LOCKED across legalisation and antenna repair; the ECO's
  global route with reserves of 0.2 / 0.1 / 0 (Metal2 / Metal3 / Metal4-5).
- ``ECO_TARGET``: sizing and useful skew aim at a positive slack.
- A buffer at each register clock pin over 0.16 ns of slow-corner slew.
- ``flow/tree_trim.tcl`` (``ECO_TREE_MAX``): delay buffers removed from the
  top of the tree down where their sinks arrive late and none would then
  arrive before the earliest sink; repeaters on long tree nets.
- Sizing in rounds with the extracted parasitics read back after each
  round (see below), pin swaps off.
- ``ECO_REPARENT``: late subtrees moved onto an earlier tree net, by name.

Variants
--------
r022i (pass 2 on r022h, target 0.1 ns)
  6 clock-pin buffers, 49 useful-skew pins, 1 net split (the SRAM output
  ``u_cov_ram_0`` ``A_DOUT[4]``), 3 hold cells, 59,753 cells locked, 1,430
  nets given new guides. After the repair, extracted wires kept: +0.015 ns.
  Detailed route 0 violations; antenna 6, then 2, then 0 nets. After the
  ECO: slow setup -0.289 ns, TNS -4.13 ns; hold +0.063 ns slow, -0.027 ns
  fast; no slew or capacitance miss. Largest net growth 62 fF (r022h:
  135 fF).
r022j (as r022i, target 0.2 ns)
  After the repair +0.045 ns (111 useful-skew pins); stopped in the detailed
  route to free its threads for r022k.
r022t (dry runs, ``ECO_DRY=1``)
  The trim on r022h at 2.6 ns: 12 delay buffers removed (0.103 to
  0.241 ns each), 5 repeaters; after the repair on the old wires +0.101 ns
  with 13 useful-skew pins.
r022k (pass 2 on r022h with the trim at 2.6 ns, target 0.1 ns)
  As r022t; 34 hold cells, 1,440 nets given new guides. After the ECO: slow
  setup -0.234 ns, TNS -5.86 ns; hold +0.071 ns slow, 0.000 ns fast; no slew
  or capacitance miss. ``scripts/clock_tree.tcl``: slow 2.023 to 3.082 ns,
  skew 1.058 ns, 10% / 50% / 90% at 2.204 / 2.390 / 2.534 ns (r022h:
  2.344 / 2.580 / 2.796); fast 0.886 to 1.434 ns, skew 0.548 ns (passes;
  r022h 0.651 ns). The latest sinks are now the SRAM ``u_dump_ram_hi``
  (3.02 ns), ``capture_pending`` and ``ram_wr_en`` (3.08 ns), all below the
  repeater that the trim put on ``clknet_5_10__leaf_core_clk_regs``: its
  output arrives 0.46 ns after its driver's.

Why the repair read better than the routed block
------------------------------------------------
On r022i's routed block, with its extracted parasitics read, one
``repair_timing -setup -sequence sizeup`` resized 2 cells and swapped pins
on 35, and the nets it changed then read 40 to 100% less wire capacitance
than extracted (``report_net`` before and after: ``_027941_`` 7.0 to
2.8 fF, ``_028408_`` 8.0 to 3.7 fF, ``_030018_`` 0.6 fF to 0): the repair
estimates every net it changes, and the estimate replaces the extracted
one. The paths it repaired read better than they were; after the reroute
the extracted wires came back (run 025: +0.003 to -0.622 ns; r022i: +0.015
to -0.289 ns). The sizing now runs in rounds, each followed by reading the
extracted SPEF back (resized cells keep their pin names), with pin swaps
off; useful skew reads it back after each round too.

r022l (pass 3 on r022k, parasitics read back, insertion cap 2.68 ns)
  Sizing stopped at -0.179 ns; useful skew to -0.047 ns (77 pins), the
  misses left being SRAM read paths into ``u_dump_ram_hi.rd_data`` and
  ``u_cov_ram_0.rd_data``, whose SRAM clocks arrive late (above) and whose
  capture registers the insertion cap holds. Pin swaps still ran (124, see
  commit 0dcdde6); stopped in the detailed route.
r022m (pass 3 on r022i, parasitics read back, no cap)
  -0.178 ns after the repair on one endpoint,
  ``g_lane[1].u_lane.stage2_negative[2]``, whose own launches had 0.163 ns
  of room; stopped in the detailed route.
r022n (pass 3 on r022k: parasitics read back, re-parenting, cap 2.68 ns)
  ``ECO_REPARENT`` moved ``sram_clkbuf_3`` (the clock of ``u_dump_ram_hi``)
  and ``clkbuf_leaf_121_core_clk_regs`` onto ``delaybuf_44_core_clk`` (1.90
  ns, 130 to 380 um from them), and the trim's repeater on
  ``clknet_5_10__leaf_core_clk_regs`` onto ``clkbuf_2_1_0_core_clk_regs``:
  slow setup -0.234 to -0.249 ns, TNS -5.86 to -2.23 ns, hold -0.282 ns
  (mended by 8 hold cells). Sizing to -0.209 ns, useful skew (31 pins) to
  -0.066 ns, the misses left being ``g_lane[1].u_lane.stage2_negative[*]``,
  held by the insertion cap. After the ECO: slow setup -0.132 ns, TNS
  -0.50 ns; hold +0.045 ns slow, -0.004 ns fast; no slew or capacitance
  miss.
r022o (as r022n, target 0.2 ns, cap 2.85 ns)
  -0.159 ns after the repair: with a target of 0.2 ns the launches of
  ``stage2_negative[2]`` had no room left; stopped in the detailed route.
r022p (as r022n, with a buffer behind each slow clock gate)
  The path behind those misses starts under
  ``g_lane[1].u_lane.u_stage1_gate``, the kit's only clock gate
  (``sg13g2_slgcp_1``) driving four copies of its tree root, 69 fF, 0.44 ns
  of slew and 0.52 ns of delay, so that the lane's stage-1 registers were
  clocked about 0.2 ns after its stage-2 registers. ``ECO_GATE_SLEW=0.3``
  put a ``sg13g2_buf_16`` behind it (the only gate over 0.3 ns): TNS -2.23
  to -0.78 ns before any sizing; sizing alone then reached +0.015 ns with
  the parasitics read back, and useful skew (26 pins) +0.102 ns; 8 hold
  cells; after the repair +0.102 ns, hold +0.071 / +0.015 ns. 1,318 nets
  given new guides; detailed route 0 violations; antenna 10, then 0 nets.
  After the ECO: slow setup -0.100 ns, TNS -0.24 ns; hold +0.069 ns slow,
  +0.009 ns fast; no slew or capacitance miss. Of 59,120 nets, 27,455 kept
  their capacitance within 0.1 fF of r022k's and 44 grew by more than
  20 fF. The repair read 0.20 ns better than the routed block here, against
  0.30 to 0.62 ns before the parasitics were read back.

Sign-off of r022p
-----------------
``signoff run signoff/trk.toml -D variant=r022p --record -j 13``: SIGNOFF
FAIL, 26 passed. Open: slack, func setup at the slow corner -0.100 ns, 7 of
18,437 endpoints, 0.244 ns in all. Failed: clocks and electrical, each only
on its pending row (every item passes; the rows were removed after the run
started). rtl, lvs and drc (0 violations) pass; 59,901 placed cells,
utilization 56.2%, IR drop 0.153%. Hold: func and shift +0.069 / +0.056 /
+0.009 ns at slow / typical / fast. ``scripts/check_floorplan.sh``:
utilization 56.1%, 219 clock gates against 218 (miss).
