Timing at placement: constraints of the stitched netlist, full repair, weak drivers (variants pl1 to pl8, r032)
==============================================================================================================

Timing at placement had read WNS -1.042 ns, TNS -18.08 ns at the slow
corner since commit e2bdaff (``make test``; CI on commit 9525330 read the
same), against our goal of -0.35 ns. The RTL is frozen (run 031), so this
run looks for the cause in the flow between global placement and the
placed database. Every variant pl1 to pl8 starts from the global placement
``3_3_place_gp.odb`` of CI's run on a clean clone of commit 9525330 (the
RTL of commit 41c26f0) and runs the resize stage, detailed placement and
``flow/timing.tcl`` again; only the hooks of the resize stage differ.
Four threads a variant unless stated.

Cause 1: the lockup latch's hop had no bound
--------------------------------------------
The resize stage's log (CI, commit 9525330) ends its setup repair with::

  final | 9 | 260 | 155 | 0 | 152 | +0.2% | -1.471 | -61.0 | -19.0 | 53 | u_packet.u_out_write.g_entry\[13\].entry_word\[20\]$_DFF_P_/SCD
  [WARNING RSZ-0062] Unable to repair all setup violations.

``flow/timing.tcl`` on the same placed block does not list that endpoint.
Timed with the stage's own SDC (``report_checks`` in a script of our own),
the path starts at ``scan_lockup_0`` (negative level latch, fab_clk fall
edge at 775.000 ns) and ends on the SCD pin, captured by core_clk at
775.002 ns: slack -1.437 ns. The functional constraints bound that hop
with ``set_max_delay 6.982`` only where ``scan_lockup_*`` exists; the
latch is made by scan stitching after the first global placement, but the
placement stages load ``2_floorplan.sdc``, written before it. So the
repair worked on a path that the constraints do not time. Commit 4ec6fea:
``flow/stitched_sdc.tcl`` clears the timer's constraints and reads
``constraints/trk_func.sdc`` again at the start of the resize stage
(``flow/pre_resize.tcl``), and fails if the netlist has no lockup latch.
Seen to fail on ``2_floorplan.odb`` (before stitching: ``stitched_sdc: no
lockup latch in the stitched netlist``) and to pass on
``3_3_place_gp.odb``.

Cause 2: too few passes, and weak gates on long nets
----------------------------------------------------
With the constraints right (pl1) the repair reaches the real worst path
and still stops at -1.068 ns after its three passes. The path
(``flow/timing.tcl``'s report) ends in::

  1  0.099  1.788  1.676  7.058 v _090733_/Y (sg13g2_nand4_1)
                1.789  0.050  7.109 v u_sequencer.u_rom.g_lanes2.operand_1_code[1]$_DFF_PN0_/D

``sg13g2_nand4_1`` has no stronger drive in the kit, and its 1.79 ns slew
is inside Liberty's 2.5 ns limit (2.0 ns with the flow's 20% margin), so
neither sizing nor ``repair_design`` touches it. The routed ECO handles
such drivers with ``flow/weak_drivers.tcl`` (run 027); the placement
repair did not.

.. list-table:: Placed timing at the slow corner (``flow/timing.tcl`` on ``3_place.odb``)
   :header-rows: 1

   * - variant
     - resize stage hooks
     - WNS
     - TNS
   * - CI, 9525330
     - stage SDC, 3 passes
     - -1.042 ns
     - -18.08 ns
   * - pl1
     - constraints read again, 3 passes
     - -1.068 ns
     - -16.16 ns
   * - pl2
     - as pl1, 20 passes (the repair stops after 10)
     - -0.506 ns
     - -4.69 ns
   * - pl3
     - as pl2, sizes outside the cell footprint allowed
     - (the repair's figures equal pl2's: -0.692 ns at the stage's end)
     -
   * - pl4
     - as pl2, weak drivers (margin 0.3 ns, slew 0.5 ns, 30 fF), repaired again
     - -0.199 ns
     - -1.24 ns
   * - pl5
     - as pl4 with margin 0.5 ns, slew 0.4 ns, 20 fF
     - -0.861 ns
     - -1.99 ns
   * - pl6
     - as pl4, legalised before the second repair
     - -0.291 ns
     - -2.11 ns
   * - pl7
     - as pl5, legalised before the second repair
     - -0.262 ns
     - -1.55 ns
   * - pl8
     - pl7's settings as committed (4ec6fea), eight threads
     - -0.262 ns
     - -1.55 ns

pl4 and pl6 sized up 76 drivers and buffered 95; pl5 and pl7 sized up 152
and buffered 165. pl5 shows why the legalisation
step is needed: the buffers are inserted on their drivers, and detailed
placement then moved cells up to 163.7 um (mean 3.6 um). On pl5's worst
path ``place_weak_648321`` stood at 936 / 639 um, 250 um from its driver
``_156068_`` at 936 / 888 um, and ``cov_wr_addr[7]`` read -0.861 ns
where the repair had ended at -0.204 ns. With ``detailed_placement``
before the second repair (pl6, pl7) the repair's own figure is close to
the placed one (-0.354 ns and -0.262 ns for pl7). pl7's settings are
committed: more drivers fixed, better WNS and TNS than pl6.

Result
------
A full flow run from synthesis with commit 4ec6fea (variant r032, eight
threads, worktree of the commit) repeats pl8 exactly: WNS -0.262 ns,
TNS -1.55 ns at the slow corner, hold -0.670 ns before the tree, fast
corner setup +3.293 ns. The worst paths left are inside the lanes::

  -0.262  g_lane[1].u_lane.stage1_shift[0] -> g_lane[1].u_lane.stage2_sum_one[24]
  -0.170  g_lane[1].u_lane.stage2_negative[2] -> g_lane[1].u_lane.stage3_sticky
  -0.164  g_lane[1].u_lane.stage1_shift[0] -> g_lane[1].u_lane.stage2_negative[1]

The placed block holds 54,389 cells (53,976 before), utilization 51.3%
when placed (46.0% to 52.4% expected for 54% routed), west strip 42.9%,
north band 51.8% (``scripts/check_floorplan.sh`` on pl8: passed, 218
clock gates against 218 at synthesis). ``signoff run --early`` on pl8's
placed block: lock, constrained, exceptions and sdc pass.

CI (``.ci/run``, which calls ``make test``) on a clean clone of commit
296fc24 with an empty HOME, beside r032's detailed route of eight threads:
every step passed (17 of 17 scan checks) in 13 min 3 s; its
``flow/timing.tcl`` on the placed block read WNS -0.262 ns, TNS -1.55 ns,
and the floorplan check and ``signoff run --early`` passed.

r022zja (``ECO_ANTENNA_ROUNDS=4 flow/eco.sh r022zj r022zja antenna``,
commit 1a0e557's scripts, seven threads, from 19:58), meant to sign off
r022zj of run 031 for more skew margin: its first antenna round's
detailed route began with 1,160 violations (716 Metal1 spacing) and was in
its sixth iteration (49 violations) after an hour; stopped to free the
cores for CI and r032.

Full flow r032 after placement
------------------------------
r032 (commit 4ec6fea, eight threads) went on to GDS from 20:25 to 22:04.
After the tree (the tree repair's figures): slow setup -0.824 ns, TNS
-6.15 ns, hold +0.121 ns slow and +0.036 ns fast (run 019: -0.943 ns,
-25.81 ns). After global route and its repair: slow setup -0.877 ns, TNS
-42.33 ns (run 019: -0.937 ns, -102.74 ns), no overflow, 5,964,256 um of
wire. Detailed route reached 0 violations, with 26 antenna nets repaired.
``scripts/check_floorplan.sh`` on its ``6_final.odb``: utilization 56.6%
(target 54%; the ECO's leaf buffer sizing took run 031's block from 56.2%
to 54.5%), west strip 48.8%, north band 60.3%, and 219 clock gates
against 218 at synthesis.

The cloned clock gate is the clock tree builder's
--------------------------------------------------
r032's placed block has 218 clock gates and its tree stage's block 219:
``clock_tree_synthesis`` copies ``u_ingest.u_divide_gate`` (its log lists
``clonenet_1_u_ingest.divide_clk`` with 15 sinks before any repair runs).
Run 019's tree stage log has the same line. ``repair_clock_inverters``,
run alone on r032's placed block, leaves 218. So the reading of runs 030
and 031, a copy by the placement repair, was wrong, and commit 0070b97's
exclusion of clock gates from that repair does not remove it. The gate's
34 registers lie in two groups 1.7 mm apart (``doc/clones.rst``). The
command's help lists no switch for the copying; the floorplan row stays
open with the cause corrected.

ECO passes on r032
------------------
Two first passes on r032, seven threads each, from 22:08 (commit 4ec6fea's
scripts)::

  NUM_CORES=7 ECO_FAR_SINKS=0 ECO_GATE_SLEW=0.3 ECO_TREE_MAX=2.6
  ECO_INSERTION_CAP=2.64 ECO_WEAK_SLEW=0.4 ECO_WEAK_MARGIN=0.6
  ECO_MACRO_CAP=0.05 ECO_PREFIX=eco ECO_TARGET=0.15 ECO_HOLD_MARGIN=0.05
  ECO_BOX_SPAN=300 ECO_ANTENNA_ROUNDS=6 flow/eco.sh r032 VARIANT

r032a adds ``ECO_SKEW_FLOOR=2.08 ECO_LEAF_SLEW=0.12`` (run 031's clock
settings); r032b has neither. A first start at 22:04 was stopped after a
few minutes while the cloned gate was read, and started again.

Before the ECO (its own extraction of r032's routed block): slow setup
-0.748 ns, TNS -11.94 ns, hold -0.023 ns slow and -0.288 ns fast (run
019's block in run 029: -0.398 ns, -17.80 ns, -0.313 ns, -0.217 ns).

r032b finished at 00:05: after its repair with the extracted wires kept,
slow setup +0.009 ns and hold +0.090 / +0.012 ns; after the reroute (0
violations) and antenna rounds (14 nets, then 0), in its own extraction,
slow setup -0.155 ns, TNS -0.15 ns, hold +0.104 / +0.040 ns. Sign-off
(``signoff run signoff/trk.toml -D variant=r032b --record -j 7``):
SIGNOFF FAIL, 27 passed, failed slack and electrical:

- slack: setup func slow -0.155 ns, one endpoint of 18,438,
  ``u_sequencer.u_rom.g_lanes2.cov_write_0_code[5]`` to
  ``u_sequencer.cov_wr_addr[6]`` (the path that also led run 032's
  placement before the repair); every other mode and corner passes, hold
  +0.040 ns at worst.
- electrical: two pins over Liberty's capacitance at the slow corner,
  ``g_lane[1].u_lane.result[30]`` 604.2 fF (600) and
  ``u_regfile.g_port[2].value[29]`` 301.4 fF (300).
- Power 47.64 mW, IR drop 0.146%, DRC 0, LVS clean, antenna 0, placed
  cells 60,329, utilization 56.8%.

Own clock tree check (slow corner): core_clk 1.784 to 2.781 ns, skew
0.997 ns, both over the limits (2.7 ns, 0.6 ns); fab_clk 1.109 to 1.223 ns.
The floorplan check fails on utilization 56.7% and 219 clock gates. The
sign-off's recorded figures were put back to run 031's signed-off block in
``runs/signoff.csv``. Excerpt: ``runs/reports/032/signoff_r032b.txt``.

r032a (with the leaf sizing and the skew floor): after its repair with the
extracted wires kept, slow setup -0.039 ns, hold +0.147 / -0.016 ns; its
detailed route began with 36,548 violations (the resized leaf buffers) and
reached 0; it was in its antenna rounds at 00:55. Own clock tree check on
its ``6_0_eco_routed.odb`` (slow corner): core_clk 1.886 to 3.443 ns, skew
1.557 ns, the latest sink ``u_ingest.phase_magnitude[7]``: on a tree that
earlier passes had not balanced, the leaf sizing made it worse. Not signed
off.

CI (``.ci/run``) on a clean clone of commit 2810843 with an empty HOME,
beside r032a's antenna rounds and r032b's sign-off: exit 0, 17 of 17 scan
checks, 00:34 to 00:49.

Next
----
- The cloned clock gate: keep the 15 quotient registers of
  ``u_ingest`` (``quotient[1..15]``, placed at y 2,143 to 2,181 um, with
  the gate's other 19 registers at y 110 to 730 um) near the divider, for
  instance with a placement region, so that the tree builder finds one
  group; or make the floorplan check count copies that the clone record
  lists, if the specification is amended to allow them.
- A second ECO pass on r032b with run 030's and 031's clock settings
  (insertion cap, skew floor, leaf sizing, moves up the tree), for its tree
  (skew 0.997 ns), its one setup endpoint and its two capacitance pins.

Excerpts: ``runs/reports/032/placement_timing.txt`` (pl8) and
``runs/reports/032/placement_timing_before.txt`` (CI, 9525330).
