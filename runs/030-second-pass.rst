Second ECO pass on r022za: SRAM clock moved up the tree, early clock sinks, more antenna rounds (ECO variants r022zb to r022zf)
=============================================================================================================================

The routed block of run 029 (r022za, one ECO pass on run 019's block) was
still on this machine. Each variant below is a second pass of
``flow/eco.sh`` on r022za (or a third on r022ze), seven threads. Settings
common to all::

  NUM_CORES=7 ECO_PREFIX=eco2 ECO_FAR_SINKS=0 ECO_MACRO_CAP=0.05
  ECO_TARGET=0.15 ECO_HOLD_MARGIN=0.05 ECO_BOX_SPAN=300
  flow/eco.sh r022za VARIANT

No tree trim, no clock-gate buffer and no weak-driver step in the second
pass (in run 029's second pass on r022x the weak-driver step cost 0.11 ns
before the reroute).

Cause of r022za's setup miss
----------------------------
Sign-off of r022za (run 029) read -0.304 ns at the slow corner, 43
endpoints, the worst from ``u_dump_ram_hi.u_macro/A_DOUT[8]`` to
``u_dump_ram_hi.rd_data[8]``. In that path the macro's clock arrived at
3.016 ns and the capture register's at 2.109 ns: the macro's clock buffer
``sram_clkbuf_3`` (at 1,011 / 378 um) hung on the net of a tree-trim
repeater of the first pass (``eco_clkrep_010692``, 408 fF, input at 2.391
ns, output 2.670 ns), which the leaf ``clkbuf_5_10__f_core_clk_regs`` at
1,190 / 885 um drives. The other macros' clocks arrived at 2.44 to 2.68 ns.
(A script of our own on r022za's final database, ``report_checks`` and the
arrivals of every tree cell.) The macro's inputs had 3.5 ns of setup to
spare.

r022zb, r022zc: second pass as it stood
----------------------------------------
r022zb (the settings above) repaired to -0.104 ns after useful skew (95
clock pins delayed; the ``rd_data`` registers reached the insertion cap of
2.68 ns) and to -0.154 ns after the SRAM output splits. r022zc was the same
with ``ECO_UNLOCK_RADIUS=10``. Both were stopped in their detailed route
(killed together, being one process group), so neither has a routed
result.

r022zd: the SRAM clock buffers moved up the tree
-------------------------------------------------
``ECO_INSERTION_CAP=2.68 ECO_REPARENT="sram_clkbuf_3:delaybuf_44_core_clk
sram_clkbuf_0:clkbuf_5_10__f_core_clk_regs"``: ``u_dump_ram_hi``'s clock
buffer on an ungated buffer of the core_clk tree 375 um away (output at
1.928 ns, two loads), ``u_cov_ram_0``'s on the leaf ahead of the repeater.
After the move the slow corner read -0.082 ns (from -0.304 ns); the repair
ended at +0.126 ns after useful skew (33 clock pins) and +0.029 ns after 9
SRAM output splits and 46 hold cells. 1,659 nets got new guides (980 keep
their old guides, 310 box guides, 369 new global routes). Detailed route:
32,462 violations after the first pass, 0 after 30 passes; 67 nets grew by
more than 20 fF (``tools/spef_growth.py``; r022za: 56). After the ECO, in
its own extraction: slow setup +0.033 ns, hold +0.099 ns slow and +0.047 ns
fast. The ECO's three antenna rounds left one net: ``net8100`` at
``rebuffer8106/A``, Metal2 ratio 331 against 200, in ``check_antennas`` and
in sign-off.

Sign-off of r022zd (``signoff run signoff/trk.toml -D variant=r022zd
--record -j 12``, 10:17 to 10:40): SIGNOFF FAIL, 26 passed; failed
antenna (the net above) and slack and electrical, whose pending rows had
nothing left under them ("remove the row"). Setup func +0.033 / +2.592 /
+3.216 ns (slow / typical / fast), shift +3.607 / +4.990 / +5.745 ns; hold
func +0.099 / +0.093 / +0.047 ns, shift the same to 0.1 ps. Electrical
passes (run 029's capacitance pin was split). Clock tree
(``scripts/clock_tree.tcl``): slow 1.914 to 2.944 ns, skew 1.029 ns; fast
0.824 to 1.353 ns, skew 0.529 ns.

r022zda: more antenna rounds
----------------------------
Commit c02ce9a: ``flow/eco.sh SOURCE ECO antenna`` copies a finished ECO
variant and runs ``flow/eco_finish.tcl`` on its ``6_1_fill.odb`` with the
fillers removed and every placed cell locked, for up to
``ECO_ANTENNA_ROUNDS`` rounds. ``ECO_ANTENNA_ROUNDS=4 flow/eco.sh r022zd
r022zda antenna`` (10:36 to 11:35): one diode in each of three rounds, 0
net violations after the third; detailed route 0 violations. The block is
r022zd's with three antenna diodes.

r022ze: the late subtrees moved too, and early clock sinks delayed
-------------------------------------------------------------------
Commit f09345f: ``flow/early_sinks.tcl`` (``ECO_SKEW_FLOOR``) puts a delay
cell at the clock pin of each core_clk register that arrives before the
floor at the slow corner, within useful skew's room. r022ze: r022zd's two
moves plus seven more (``clkbuf_leaf_57`` and ``_58_core_clk_regs`` onto
``clkbuf_5_27__f``, ``clkbuf_leaf_118`` and ``_119`` onto
``clkbuf_4_5_0``, ``clkbuf_leaf_121`` onto ``delaybuf_44_core_clk``, two
clock-pin buffers onto higher cells of their own gated trees), the 38 sinks
after 2.7 ns in r022za; ``ECO_INSERTION_CAP=2.64 ECO_SKEW_FLOOR=2.05``.
The moves took slow hold to -0.154 ns and fast hold to -0.274 ns before the
repair; 74 early clock pins were delayed, 47 hold cells added; the repair
ended at +0.029 ns. Detailed route 31,931 violations after the first pass,
0 after 32 passes; 91 nets grew by more than 20 fF (``clknet_4_5_0`` 51 to
196 fF with its two new leaves). After the ECO: slow setup -0.030 ns (one
endpoint, ``u_cov_ram_0.rd_data[29]`` behind a split buffer and a
``sg13g2_buf_16`` wire buffer), hold +0.078 / +0.049 ns; one antenna net
left after three rounds, as in r022zd. Clock tree: slow 2.043 to 2.754 ns,
skew 0.711 ns (r022za: 1.895 to 3.066 ns, 1.171 ns); fast 0.822 to 1.234
ns, skew 0.412 ns. Not signed off.

r022zf: third pass on r022ze (stopped)
--------------------------------------
``ECO_PREFIX=eco3 ECO_INSERTION_CAP=2.64 ECO_SKEW_FLOOR=2.07`` with
``u_ingest.ram_rd_en``'s and ``u_sequencer.cov_wr_en[0]``'s clock-pin
buffers moved onto ``sram_clkbuf_3`` and ``delaybuf_37_core_clk`` (the
two sinks after 2.7 ns in r022ze). The repair ended at +0.038 ns, hold
+0.078 / +0.052 ns. Its detailed route ended at 0 violations (11 at the
last but one pass) and wrote 6_0_eco_routed.odb at 12:20; it was stopped at
12:40 in its first antenna round, since the antenna rounds and sign-off
would not have ended inside the session. Run 031 resumed it from that
database.

Sign-off of r022zda
-------------------
``signoff run signoff/trk.toml -D variant=r022zda --record -j 14 --out build/signoff/r022zda`` (started 12:45; its DRC took 1,223 s), with the pending rows of trk:slack and trk:electrical removed: SIGNOFF PASS trk, 29 passed. Setup func +0.033 / +2.592 / +3.216 ns, shift +3.606 / +4.990 / +5.745 ns; hold +0.098 / +0.092 / +0.046 ns in both modes; electrical, antenna, DRC, LVS pass; 60,128 placed cells, utilization 56.3%, power 44.51 mW, IR drop 0.153%. Clock tree (scripts/clock_tree.tcl, slow): 1.919 to 2.943 ns, skew 1.024 ns (miss). Its figures are in
``runs/signoff.csv`` (written by ``--record``).

Next
----
- Build r022zf again to the end (or r022ze's moves with a floor near 2.07
  ns) and sign it off: the clock tree at the slow corner is the one own
  miss that the ECO can still reach.
- `make handoff VARIANT=r022zda` wrote the hand-off views into `build/handoff/r022zda` (not committed) after the sign-off.
- Let the ECO's own antenna rounds run to ``ECO_ANTENNA_ROUNDS`` set above
  three, so that no separate stage is needed.
