Third and fourth ECO passes: r022zf finished, SRAM output splits, smaller leaf clock buffers (ECO variants r022zf to r022zj)
============================================================================================================================

Run 030 left r022zf (third pass on r022ze) with its detailed route ended
and its antenna rounds stopped. This run finishes it, finds why its setup
and capacitance miss, and makes fourth passes on it that also take the
leaf clock buffers down in size for the utilization target. Seven threads
a run. Settings common to the fourth passes::

  NUM_CORES=7 ECO_PREFIX=eco4 ECO_FAR_SINKS=0 ECO_MACRO_CAP=0.05
  ECO_TARGET=0.15 ECO_HOLD_MARGIN=0.05 ECO_BOX_SPAN=300 ECO_ANTENNA_ROUNDS=6
  ECO_MOVE="eco3_split_511391:1030:388 eco2_split_211104:925:1160"
  flow/eco.sh r022zf VARIANT

r022zf finished
---------------
``ECO_ANTENNA_ROUNDS=6 flow/eco.sh r022ze r022zf finish`` (commit c02ce9a's
scripts, 14:59 to 15:13): 14 antenna nets on the routed database, 0 after
one round. After the ECO, in its own extraction: slow setup -0.075 ns,
hold +0.075 ns slow and +0.043 ns fast; two capacitance misses,
``u_dump_ram_hi.u_macro/A_DOUT[15]`` at 0.17 pF and
``u_cov_ram_2.u_macro/A_DOUT[9]`` at 0.09 pF (Liberty's limit 0.064 pF).
Clock tree (``scripts/clock_tree.tcl`` on its ``6_0_eco_routed.odb``):
slow 2.056 to 2.653 ns, skew 0.597 ns; fast 0.820 to 1.190 ns, skew 0.370
ns. So the clock tree met both limits for the first time, but setup and
capacitance did not. Not signed off.

Cause: split buffers far from their spot
----------------------------------------
The worst path (a script of our own on the routed database with its
extraction, ``report_checks``, slow corner) runs from
``u_dump_ram_hi.u_macro/A_DOUT[15]`` (5.864 ns, 0.167 pF) through the
third pass's split buffer ``eco3_split_511391`` (0.481 ns, 0.131 pF) and
``wire7770`` to ``u_dump_ram_hi.rd_data[15]``: -0.088 ns. The pass had
split that net at 0.0501 pF (``ECO_MACRO_CAP`` 0.05 pF) with a buffer
half-way between the macro pin (1,033.0 / 397.0 um) and its one load
(882 / 383 um); with every unchanged cell locked, the legaliser found no
gap in the capture band and put it at 960.5 / 627.5 um, above the macro,
and the reroute took both nets there and back. The second pass's split of
``u_cov_ram_2``'s ``A_DOUT[9]`` (``eco2_split_211104``) stood at 732 /
1,232 um for a spot near 813 / 1,142 um. Commit 16b933f: ``ECO_MOVE`` puts
cells named in it at a given spot (neighbours within ``ECO_MOVE_RADIUS``,
default 10 um, left free), a net into a moved cell is not split again, and
a split buffer that the legaliser puts more than ``ECO_SPLIT_MOVE``
(default 30 um) from its spot is taken out again after the legalisation,
so that the driver drives its loads as before.

Leaf clock buffers
------------------
Utilization stood at 56.2% (target 54%, ``scripts/check_floorplan.sh``).
In r022zda the tree builder's 2,324 ``sg13g2_buf_16`` clock buffers held
105,000 um2; 1,838 of them were leaves with four to eight loads. A trial
(a script of our own, not committed) on r022zf's routed database with its
extraction, slow corner, resized every leaf: all ``sg13g2_buf_8``, 2.053 to
2.653 ns, worst clock-pin slew 0.184 ns; all ``sg13g2_buf_4``, 2.041 to
2.726 ns, 0.322 ns; each the smallest with its sinks' slew under 0.12 ns,
1,629 ``_4``, 100 ``_8``, 15 ``_16``, 52,400 um2 less, 2.041 to 2.669 ns.
Commit 16b933f (with 819f182 and 1a0e557): ``ECO_LEAF_SLEW`` does that in
the ECO, after the moves and before the repair. A leaf is a
``sg13g2_buf_16`` of a clock net that drives no clock buffer, clock gate
or macro; its loads may be registers, the tree builder's dummy loads, the
ECOs' delay cells at clock pins and antenna diodes.

- r022zg, first start (leaves with registers alone): 1,202 leaves, about
  36,000 um2, short of the target; stopped.
- r022zg (``ECO_INSERTION_CAP=2.64 ECO_SKEW_FLOOR=2.08
  ECO_LEAF_SLEW=0.12``): 1,897 leaves, 1,770 ``_4``, 106 ``_8``, 21
  ``_16``. Repair +0.040 ns, hold +0.123 / +0.052 ns; the moved splits
  were legalised 48 um (``eco3_split_511391``, taken out) and 11 um
  (``eco2_split_211104``, kept) from their spots.
  Detailed route 0 violations. On its routed database: utilization 54.5%
  (pass), clock tree slow 2.060 to 2.726 ns, skew 0.666 ns (miss), fast
  0.851 to 1.196 ns. The late sinks: ``clkbuf_leaf_46_core_clk_regs`` as
  ``sg13g2_buf_4`` took 0.30 ns for its eight loads (2.690 ns at
  ``u_sequencer.operand_select``), and lane 0's ``stage1_sum0[19]`` and
  ``stage1_sum1[34]`` sat behind two useful-skew cells of the first pass
  on a leaf made smaller (2.726 and 2.716 ns). Stopped in its antenna
  rounds.
- r022zh (as r022zg without ``ECO_LEAF_SLEW``, ``ECO_SKEW_FLOOR=2.07``):
  both moved splits over 30 um (223 and 214 um) and taken out; repair
  +0.079 ns. Detailed route 0 violations. Clock tree on its routed
  database: slow 2.052 to 2.667 ns, skew 0.616 ns (miss); fast 0.868 to
  1.187 ns. Stopped in its antenna rounds.

Commit 1a0e557: a leaf made smaller that leaves a register after the
insertion cap goes one size up again, in up to three rounds.

r022zi: the signed-off block
----------------------------
``ECO_INSERTION_CAP=2.64 ECO_SKEW_FLOOR=2.08 ECO_LEAF_SLEW=0.12``, commit
1a0e557 (16:51 to 18:35). Leaves: 1,770 ``_4``, 106 ``_8``, 21 ``_16``;
16 registers after 2.64 ns took 8 leaves one size up, then 2 more took 2;
1,762 ``_4``, 112 ``_8``, 23 ``_16`` in the end. 24 early clock pins
delayed (30 before 2.08 ns), 11 hold cells. Repair +0.040 ns, hold +0.123
/ +0.052 ns; ``eco3_split_511391`` legalised 48 um from its spot and taken
out, ``eco2_split_211104`` 11 um from it and kept. 3,424 nets got new
guides (2,328 their old ones, 786 box guides, 310 new global routes).
Detailed route 35,597 violations after the first pass, 0 at the end;
antenna nets 12, 2, 0 over two rounds. After the ECO, in its own
extraction: slow setup +0.035 ns, hold +0.111 ns slow and +0.031 ns fast,
no slew or capacitance miss.

Sign-off (``signoff run signoff/trk.toml -D variant=r022zi --record -j 8
--out build/signoff/r022zi``, 18:51 to 19:16, DRC 1,458 s): SIGNOFF PASS
trk, 29 passed (``runs/reports/031/signoff_summary.txt``). Setup func
+0.035 / +2.611 / +3.232 ns (slow / typical / fast), shift +3.479 / +4.924
/ +5.702 ns; hold func +0.111 / +0.082 / +0.030 ns, shift the same to 0.1
ps; 60,576 placed cells, cell area 1,122,018 um2 (r022zda 1,174,819),
utilization 54.6%; power 39.13 mW, clock 13.94 mW (r022zda 44.51 and
19.22 mW); IR drop 0.129% (1.54 mV); worst clock-pin slew 86 ps
(r022zda 132 ps); DRC, LVS, antenna and router checks pass.

Own checks on its final database:

- ``scripts/clock_tree.tcl`` (``runs/reports/031/clock_tree.txt``):
  core_clk slow 2.066 to 2.665 ns, skew 0.5996 ns (from the arrivals
  file, 2.6655 at ``u_dump_buffer.ram_wr_hi[22]`` less 2.0659 at
  ``u_nco.g_entry[1].code[10]``): passes, by 0.4 ps; fast 0.855 to 1.208
  ns, skew 0.353 ns; fab_clk slow 1.139 to 1.243 ns, fast 0.483 to 0.528
  ns.
- ``scripts/check_floorplan.sh ... routed``
  (``runs/reports/031/floorplan_routed.txt``): utilization 54.5%, west
  strip 46.3%, north band 56.9%; fails on 219 clock gates against 218 at
  synthesis (the clone of ``u_ingest.u_divide_gate`` from run 019's
  placement repair, at 959 / 2,158 um in the north band, 1.7 mm from the
  original; merging them back would hang its subtree 1.7 mm from its
  gate, so it was left).
- ``make handoff VARIANT=r022zi`` wrote the hand-off views into
  ``build/handoff/r022zi`` (not committed).

r022zj: more skew margin (not signed off)
-----------------------------------------
``ECO_INSERTION_CAP=2.62 ECO_SKEW_FLOOR=2.10 ECO_LEAF_SLEW=0.12`` (17:06
on), for more than r022zi's margin: 3 registers stayed after 2.62 ns once
the leaves were back at ``sg13g2_buf_16``; 85 of 97 early pins delayed;
repair +0.040 ns. Detailed route 0 violations. Clock tree on its routed
database: slow 2.083 to 2.662 ns, skew 0.579 ns; fast 0.854 to 1.197 ns.
After the ECO, in its own extraction: slow setup +0.072 ns, hold +0.107
ns slow and +0.038 ns fast. One antenna net stayed through all six
antenna rounds (``eco: antenna violations remain after 6 rounds``), so it
was not signed off.

RTL freeze
----------
The RTL has not changed since commit 41c26f0, and no run since has called
for an RTL change that this outline needs. With r022zi filling the core to
54.5%, the outline of 1,471.68 x 2,207.52 um is kept, and RTL freeze is
declared on that RTL. The placed cell count (60,576 against about 33,000)
stays a miss at freeze.

Next
----
- The cloned clock gate goes only with a new flow run from the current
  flow files (commit 0070b97 on), which keep clock gates out of placement
  repair, and the ECO passes after it.
- More margin on the slow corner's skew: r022zj (skew 0.579 ns, setup
  +0.072 ns), with its last antenna net repaired (``flow/eco.sh r022zj NEW
  antenna``, or a diode placed by hand in a scripted stage) and signed off.
