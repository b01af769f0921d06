Run 019 rebuilt once more; the ECO's reroute with old guides and with box guides (ECO variants r022w to r022za)
=============================================================================================================

The machine was replaced again and the build folder with it. Flow
variant r022 was built from scratch, and the ECO of run 028 was run on it
with two changes to its reroute, each against a control.

Flow variant r022
-----------------
Run 019's RTL and flow files (commit dd2e98d, in a work tree of its own),
``flow/run.sh FLOW_VARIANT=r022 NUM_CORES=12``: 00:53 to 02:00 on this
machine (global route about 13 minutes, detailed route 28 minutes; run 028
took 3 h 10 min with seven threads on the machine before). The detailed
route read 29,516 violations after its first pass and 0 after the ninth,
as run 019's did, and the ECO script's extraction of the block read slow
setup -0.398 ns, TNS -17.80 ns, hold -0.313 ns slow and -0.217 ns fast:
the same block as runs 019 and 028.

All four ECO variants below used run 028's settings plus a hold margin,
seven threads each, two at a time::

  NUM_CORES=7 ECO_FAR_SINKS=0 ECO_GATE_SLEW=0.3 ECO_TREE_MAX=2.6
  ECO_INSERTION_CAP=2.68 ECO_WEAK_SLEW=0.4 ECO_WEAK_MARGIN=0.6
  ECO_MACRO_CAP=0.05 ECO_PREFIX=eco ECO_TARGET=0.15 ECO_HOLD_MARGIN=0.03
  flow/eco.sh r022 VARIANT

The repair was the same in all four (ECO log, extracted wires kept): 5
clock-pin buffers, the tree trim, sizing, useful skew on 84 clock pins
(run 028: 79; why they differ was not read), weak drivers 47 sized up and
67 buffered, 14 nets split, 131 hold cells (ECO_HOLD_MARGIN=0.03: every
endpoint under 0.03 ns taken in; run 028: 57). After the repair: slow
setup +0.116 ns, hold +0.104 ns slow and +0.031 ns fast, as in run 028.

Old guides kept (r022w) against none kept (r022x)
-------------------------------------------------
Commit 91c3b91 (``flow/eco_guides.tcl``): a touched net whose pins all
still lie inside the guides of the flow's own global route gets those
guides back after the incremental global route; ``ECO_KEEP_GUIDES=0``
(r022x) keeps every new route, as run 028 did.

================================  ======================  ======================
                                  r022w (old guides)      r022x (new routes)
================================  ======================  ======================
touched nets                      1,993                   1,993
old guides kept                   1,094 (428 nets with    none
                                  a pin outside them
                                  keep the new route;
                                  471 new nets)
detailed route, first pass        30,279 violations       30,791
detailed route, last pass         0                       0
slow setup after the ECO          -0.817 ns, TNS -5.47    -0.710 ns, TNS -5.19
hold after the ECO                +0.041 slow,            +0.048 slow,
                                  -0.050 ns fast          -0.063 ns fast
nets grown by more than 20 fF     103 (90 shrunk)         105 (104 shrunk)
================================  ======================  ======================

(ECO log; ``tools/spef_growth.py`` on each variant's ``eco_before.spef``
and ``eco_after.spef``.) Keeping the old guides changed nothing that
counts: the nets that grew were the ones with a pin outside their old
guides, and those still got new global routes. From ``report_checks``
and ``report_net`` on r022w (the ECO's extraction) and
``flow/eco_guides.tcl``'s list:

- The worst path is run 028's, ``u_sequencer.fetch_row[3]`` to
  ``u_sequencer.u_rom.g_lanes2.port_2_code[0]``: net ``_003430_`` went
  from 29.0 to 130.0 fF (its load ``_086288_``, sized from
  ``sg13g2_nor2_1`` to ``_2``, was legalised 13.7 um away, outside the old
  guides), and ``_011625_`` (one load, ``_091931_``) from 17.6 to 68.7 fF,
  so that ``sg13g2_nor4_1`` ``_091929_`` switched with 2.16 ns of slew.
- Largest growths: ``_009940_`` 80 to 297 fF, ``delaynet_60_core_clk`` 170
  to 331 fF, ``_006253_`` 55 to 204 fF, ``fanout_tree_94_net`` 29 to 176
  fF; every one of them had a pin outside its old guides.
- With every unchanged cell locked, a resized cell that finds no gap
  nearby is legalised far away: of the cells that existed before, 81
  moved, 43 by more than 5 um and 12 by more than 20 um (``wire7809``,
  ``sg13g2_buf_8`` to ``_16``, 185 um; ``wire7807`` 87 um; ``_137976_`` 63
  um); the legaliser's report gives 221.5 um at most.
- Fast hold, -0.050 ns as in run 028: ``u_regfile.g_port[2].value[21]``
  to ``u_sequencer.write_present[1]`` (scan data pin). The capture clock
  runs through ``eco_clkrep_410696``, a repeater of the tree trim, behind
  ``clknet_5_15__leaf_core_clk_regs`` with 0.365 pF of wire: 0.272 ns at
  the fast corner. That net lost a pin to the trim and was given a new
  global route; the repair timed it on the wires before the trim.

Both variants went on to GDS (``6_final.gds``); neither was signed off,
since both are worse than run 028's r022u.

Box guides (r022y, r022z)
-------------------------
Commit b198dc9: a touched net that can't keep its old guides, and whose
pins span at most ``ECO_BOX_SPAN`` um, gets guides over its pins'
bounding box, one GCell wider on each side, on Metal1 to Metal5, in place
of the incremental global route, so that the detailed router picks its
route. ``ECO_UNLOCK_RADIUS`` leaves unchanged cells within that distance
of a changed one free in the legalisation.

================================  ======================  ======================
                                  r022y (box 300 um,      r022z (box 300 um)
                                  unlock 10 um)
================================  ======================  ======================
cells left free                   4,956                   0
touched nets                      3,483                   1,993
old guides kept                   1,844                   1,094
box guides                        1,336                   671
new global route                  303                     228
detailed route, first pass        33,135 violations,      31,715 violations,
                                  17.6 min                16.1 min (r022w: 9.1)
detailed route, later passes      1,497 after the 4th,    585 after the 8th
                                  1,143 after the 9th     (463 of them Metal4
                                  (stopped at 04:55)      shorts), 491 after
                                                          the 9th and 10th
================================  ======================  ======================

The nets left on a new global route include the long clock nets of the
tree trim (``clknet_5_15__leaf_core_clk_regs``, the ``eco_clkrepnet_*``
nets), whose pins span more than 300 um. The legaliser's maximum
displacement in r022y was still 221.5 um; which cell moved was not read.
r022z's total wire length after its 8th pass was 4,695,583 um (r022w:
4,746,929 um when routed).

r022y was stopped after its 10th pass, to give its cores to CI. The
detailed router did not converge on box guides the way it did on the
global route's: where the Metal4 shorts lie was not read (the router
writes its violation report when it ends).

No box over a macro (r022za)
----------------------------
Commit bd2e40e: a box that overlaps a macro's outline is refused, and
the net keeps its new global route (the SRAMs' obstructions cover Metal1
to Metal4). ``ECO_BOX_SPAN=300``, no unlock, seven threads, from 04:56.
Touched nets: 1,094 keep their old guides, 576 get box guides, 323 keep
the new global route. The detailed route converged: 30,150 violations
after the first pass (16 min), then 8,909, 8,031, 696, 152, 106, 62 and
a long tail to 0 after the 29th pass, at about 06:40, against r022w's 0
after its 9th. Antenna rounds: 22, then none. ECO log, after the ECO
(06:49): slow setup -0.304 ns, TNS -4.94 ns; hold +0.034 ns slow, -0.066
ns fast (TNS -0.11 ns); fast setup +3.290 ns; 1 capacitance miss in the
ECO's count. ``tools/spef_growth.py``: 56 nets grew by more than 20 fF
(r022x: 105), the largest the clock net ``delaynet_60_core_clk`` (170 to
331 fF, one of the long nets left on a new global route); the next, under
60 fF each. Of the four variants this is the best, and better than run
028's r022u (-0.794 ns); it is still a miss.

Sign-off of r022za
------------------
``signoff run signoff/trk.toml -D variant=r022za --record -j 14 --out
build/signoff/r022za`` (06:52 to 07:15; DRC 23 minutes), on the pending
rows of run 028: SIGNOFF OPEN, 27 passed; open: slack and electrical;
frozen, rebuilt, levels, faults and record had nothing to judge.

- Setup: func slow -0.304 ns, 43 of 18,438 endpoints, 4.943 ns in all,
  worst ``u_dump_ram_hi.u_macro/A_DOUT[8]`` to ``u_dump_ram_hi.rd_data[8]``
  (an SRAM read); typical +2.585 ns, fast +3.252 ns; shift +3.627 / +5.003
  / +5.751 ns.
- Hold: func +0.085 / +0.067 / -0.066 ns at slow / typical / fast (4
  endpoints at fast, 0.089 ns in all; worst
  ``u_regfile.g_port[2].value[21]`` to ``u_sequencer.write_present[1]``
  scan data pin, as above); shift +0.085 / +0.044 / -0.066 ns.
- Electrical: one capacitance miss, ``g_lane[0].u_lane.result[8]`` Q
  335.8 fF against 300 fF at the slow corner (301.1 fF typical); slew
  passes.
- Placed cells 59,975, utilization 56.3% by sign-off, wire 4,698,986 um,
  power 44.62 mW, static IR drop 0.152% (VDD, 1.83 mV) and 0.127% (VSS,
  1.52 mV); DRC (density not checked), LVS (SRAMs as the kit's black
  boxes), antenna, routing, clocks, rtl and equiv pass.
- ``scripts/clock_tree.tcl``: core_clk slow 1.895 to 3.066 ns, skew 1.171
  ns (10% / 50% / 90% at 2.140 / 2.373 / 2.527 ns), latest sink
  ``u_dump_buffer.ram_wr_en``; fast 0.826 to 1.414 ns, skew 0.588 ns;
  fab_clk slow 1.120 to 1.224 ns, fast 0.478 to 0.535 ns.
  ``scripts/check_floorplan.sh`` on the routed block: utilization 56.2%
  and 219 clock gates against 218 (both miss), region densities pass.
- ``make handoff VARIANT=r022za`` (07:18 to 07:19) wrote the hand-off
  views into ``build/handoff/r022za`` (not committed).

Second pass on r022x (r022xb)
-----------------------------
From 05:18, eight threads, with the cores that CI had left: a second ECO
on r022x (``ECO_PREFIX=eco2``, no tree trim, no clock-gate buffer,
``ECO_INSERTION_CAP=2.68``, weak drivers, splits and hold cells as above,
old guides kept, no box guides). Its repair read -0.267 ns after sizing,
-0.032 ns after useful skew on 96 clock pins and -0.142 ns after the weak
drivers and 27 hold cells (the weak-driver step cost 0.11 ns, not read
further); hold +0.073 ns slow, +0.031 ns fast. It was stopped at 06:50
with its detailed route at 155 violations, to give the cores to the
sign-off of r022za.

CI
--
``.ci/run`` on a clean clone of commit b198dc9 with an empty HOME
(``env -i``, HOME in an empty folder): exit 0, 17 of 17 scan checks,
04:54 to 05:08 (14 minutes) beside two ECO runs of seven threads.

Next
----
- Box guides on Metal2 and Metal3 only, or clipped to the free space
  beside the macros, once the location of r022z's Metal4 shorts is known.
- Legalise the resized cells before the repair decides on them, or size
  only where a gap of the new width lies within a few um.
- The tree trim's rewired clock nets: time them on a route, not on the
  wires before the trim, or leave the trim out of a one-pass ECO.
