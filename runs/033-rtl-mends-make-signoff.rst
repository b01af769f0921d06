RTL mends, routability-driven placement and the first make signoff of one block (variants r033, r033r, base, base_eco)
======================================================================================================================

This run mends three faults of the RTL found at the ports, lays the mended
RTL out once, and makes ``make signoff`` build and check the block that is
handed off: the flow to GDS, the ECO passes of ``flow/eco_passes.sh`` as a
script with their settings, then the sign-off command and our own checks
on the ECO variant. The README's earlier block, run 031's r022zi, is of the
previous RTL and is no longer the design's block.

Faults of the RTL and their tests (commits 5328539, 75b0cb9)
------------------------------------------------------------

1. Reports and status replies were dropped with ``pkt_out_ready`` held at
   1. ``rtl/trk_packet_builder.sv`` dropped a report or a status request
   that found less room in the outbound FIFO than it needed in the first
   cycle it was looked at; a 9-word report and a 14-word reply do not fit
   the 16-word FIFO together. Mend: both wait for room and are dropped only
   while the FIFO is held clear by a reset, or, for a report, when another
   falls due or the next epoch starts (``epoch_begin``, the rising edge of
   ``epoch_busy``). A status reply that waits holds the inbound requests
   behind it, so requests stay in arrival order.
2. A release racing the end-of-dump marker with no epoch in progress was
   half applied: ingest read the live tracked bits while the sequencer took
   its copy with the bank, and an idle commit on ``boundary_late`` could
   land in the cycle of the copy. Mend: the commit unit gives
   ``tracked_next`` (the bits as they will be after a commit landing in
   this cycle), the sequencer copies that into ``epoch_tracked``, and
   ingest reads the copy. The echo-skip bits are read at the same moment.
3. A handover overwrote a channel's words before the last epoch's report
   and command words had been read. Writers that reach a channel's words
   between epochs: the handover (parser) alone; the filter writes only
   during an epoch, and the readers of epoch N's words are the report
   builder (state words and dp) and the command sender (NCO words, when
   its command register is empty). Mend: the parser refuses a handover
   header while the channel is tracked or busy, busy being
   ``report_pending`` (the builder's mask of channels whose report waits
   or is being written) or ``send_pending`` (the NCO unit's mask of
   channels with command words of a queued, unsuperseded set still to be
   read). The refusal counts in ``handover_refused_count``, as for a
   tracked channel.

The interface's "Inbound outcomes" and "Outbound outcomes" and the
specification's "Epoch" say the new rules. Tests added to the bench
(``tb/trk_tb.sv`` and the recorded cases under ``tests/cases``):

- ``overlap`` gains three epochs with a status read every 100 to 400
  cycles and ``pkt_out_ready`` at 1 (fault 1); ``errors`` expects the
  report that now waits.
- ``releaserace`` sends releases whose last word is taken 1 to 12 cycles
  before the end-of-dump marker with no epoch in progress, and checks each
  race against the two allowed outcome groups (fault 2).
- ``handoverbusy`` hands a released channel over again while its report
  or command words are still to be read, with ``cmd_ready`` and
  ``pkt_out_ready`` held at 1 and with ``cmd_ready`` held at 0 (fault 3).
- ``fabreset`` gains a status read waiting for room when ``fab_rst_n``
  closes the FIFO (commit 75b0cb9), which kills the mutant that left the
  waiting read pending through the reset.
- Unit tests of the packet engine: ``report_expire`` and
  ``handover_busy`` (``tests/packet``).

Failing before the mend. The bench of commit 9ea56d5 (``tb/`` and
``tests/`` of that commit) built on the RTL of commit b6ae85e, the last
before the mend (``TB_THREADS=2 tb/run.sh releaserace handoverbusy overlap
fabreset errors``, 25 December)::

  releaserace   BENCH FAIL  dump 11: end-of-dump marker 7 core cycles after an inbound word
                            outcome group 10: command words came
                            cmd line 110: expected ... 2145b24f, got ... 2145b283
  handoverbusy  BENCH FAIL  set 5: marker 31 core cycles after an inbound header
                            rep line 1943: report word 8 expected 3e1e2250, got 00000000
  overlap       BENCH FAIL  sta line 82: status register 11 expected 00000000, got 00000001
  fabreset      BENCH PASS  (its new read tests a mutant, not a fault)
  errors        BENCH FAIL  sta line 40: status register 11 expected 00000010, got 00000011

Register 11 is ``report_dropped_count``. The unit tests of
``tests/packet`` do not build on the old RTL, whose packet engine lacks
the ``send_pending`` and ``tracked_next`` ports. On the mended RTL the
bench passes all 12 runs, coverage and both mutant bars pass with the four
known survivors (``read_stage``, ``epoch_step_late``, ``boundary_late``
and bit 17 of a saturating counter), ``tests/packet`` passes 23 tests and
the model's tests 79 of 79 (CI on a clean clone of commit 9ea56d5, below).

Layout of the mended RTL with the flow of run 032 (r033)
--------------------------------------------------------

r033: the flow of commit 4ec6fea (run 032) on the mended RTL, eight
threads. Timing at placement (``flow/timing.tcl``) read WNS -0.006 ns at
the slow corner; after the tree -0.115 ns. The repair at global route then
stuck at -2.698 ns with 383 violating endpoints, and the run was stopped.
The paths it worked on were long nets that the global route had taken far
round: 839 nets were routed over 300 um longer than their pin box's half
perimeter, one 688 um net over 5.4 mm (our own reading of the route guides
against each net's pin box, ``grt_guides.tcl`` and ``detour.py`` in the
run's scratch folder, not committed). The detours gather west of the macro
column and under the state RAM (x 100 to 650 um, y 1,300 to 1,500 um),
where the vertical traffic is heaviest. Run 032's r032 of the old RTL had 776 such
nets (the same reading), so the level is not new; why they now stop the
repair was not traced further.

Tried at global route on r033's tree database and not adopted (each read
by the same detour count): a Metal2 adjustment of 0.45 (520 nets over 300
um, but more crowding of Metal2 where detailed routing is slowest), clock
nets on Metal2 to Metal5 (no change), a region adjustment over the
crowded area (worse).

Routability-driven global placement (commit f8a21f2)
----------------------------------------------------
``GPL_ROUTABILITY_DRIVEN=1``: the placer inflates cells where its own
congestion estimate is high. r033r (the same flow with that one change):
placed WNS -0.059 ns, TNS -0.06 ns (``scripts/check_floorplan.sh``
placed: passed, 218 clock gates); after the tree -0.112 ns, TNS -0.57 ns.
686 nets over 300 um at global route.

Its global-route stage stopped with GRT-0232 in the incremental route
after hold repair. The hold misses at that stage came from detoured clock
nets: ``clknet_leaf_19_core_clk``, with a 1.3 mm pin box, was routed 3.8
mm, and ``u_sequencer.u_datapath.handover_register`` read hold -2.11 ns
at its SCD pin. Commit 9ea56d5 sets ``HOLD_SLACK_MARGIN`` to -10 in the
global-route hook: no hold repair there. Hold is repaired by the routed
ECO, on extracted wires. The global-route stage again: slow setup
-0.713 ns, TNS -17.62 ns, hold -2.065 ns slow and -1.255 ns fast, no
overflow. r033r's detailed route was started by hand in a worktree and
cut off with the machine; the make-signoff run below repeats it from a
clean clone.

CI on the mended RTL and flow
-----------------------------
CI (``.ci/run``, which calls ``make test``) on a clean clone of commit
9ea56d5 with an empty HOME, beside the make-signoff run's first stages
(eight threads): exit 0 in 17 min 27 s. The model's tests 79 passed, lane
200,000 vectors, unit tests, bench 16 of 16 items and design 14 of 14,
coverage, mutants, the flow through placement (5 min 33 s; slow setup WNS
-0.059 ns, TNS -0.06 ns, fast +3.129 ns, utilization 51.8% when placed),
``signoff run --early`` (sdc, exceptions, constrained), the floorplan
check (8,910 scan flops, 8,910 flops at synthesis) and the scan shift
simulation, 17 of 17.

make signoff from a clean clone (variants base and base_eco)
------------------------------------------------------------

``make signoff JOBS=7 NUM_CORES=8`` on a clean clone of commit 9ea56d5,
``build/`` a link to an empty folder, HOME empty, from 12:48 to 17:29
(280 min 54 s). During its global route the clone was brought to commit
c868825, which changes only ``flow/eco_passes.sh`` (each pass writes a
stamp of its inputs and is skipped when they are unchanged); the ECO stage
ran that script. The flow files, constraints and RTL are those of both
commits. The clone's ``signoff/pending`` was that of commit c868825, which
lists none of the misses below, and the clone has no lock folder beside
it, so the command's ``lock`` check had nothing to compare.

Flow variant base (the flow to GDS, 2 h 12 min)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~
Every stage up to global route repeats r033r to the figure (the flow is
deterministic at eight threads on this machine): synthesis 47 s, placed
slow setup WNS -0.059 ns, after the tree -0.112 ns (TNS -0.57 ns), after
global route -0.713 ns (TNS -17.62 ns), hold -2.065 ns slow and -1.255 ns
fast left to the ECO, no overflow. Detailed route took 1 h 42 min: 31,393
violations after the first iteration, 0 after the ninth; antenna rounds
found 65, 6, 1 and 1 nets, each round another detailed route. 218 clock
gates at the end: in this run the tree builder copied no gate (its log
has no ``clonenet``).

On its routed block, in the ECO's own extraction: slow setup -0.398 ns
(TNS -4.42 ns), hold -0.975 ns slow and -0.710 ns fast, 39 slew and 2
capacitance misses at the slow corner; core_clk registers 1.747 to 3.456
ns.

ECO pass 1 (base to base_eco, 1 h 22 min)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~
The one pass of ``flow/eco_passes.sh``, with run 032's r032b settings
(``runs/reports/033/eco_pass1.txt``): three clock gates with a slow
output got a buffer, nine clock pins a slew buffer; the tree trim put
repeaters on two long clock nets of the handover branch
(``clkbuf_leaf_19_core_clk`` to ``u_sequencer.u_datapath.u_handover_gate``,
and ``clkbuf_2_2_0`` of ``handover_clk``), which took the estimated
arrivals to 1.747 to 2.592 ns; useful skew delayed 38 clock pins (setup
-0.375 to +0.140 ns); 13 weak drivers sized up and 33 buffered; 18 drivers
sized up and 21 nets buffered for slew; 4 nets split for capacitance (two
SRAM outputs over 0.05 pF); 142 hold delay cells. With the extracted wires
kept: setup +0.166 ns, hold +0.100 ns slow and +0.050 ns fast. 1,651 nets
got new guides; detailed route 31,690 violations after the first
iteration, 0 at the end; antenna rounds 23, 2, then clean. In its own
extraction after the reroute: slow setup +0.069 ns, hold +0.090 ns slow
and -0.235 ns fast (TNS -2.50 ns), no slew or capacitance miss.

Sign-off and own checks on base_eco
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~
``signoff run signoff/trk.toml -D variant=base_eco -j 7`` (in make
signoff; ``runs/reports/033/signoff_summary.txt``): SIGNOFF FAIL trk, 27
passed; failed slack and record; lock, frozen, rebuilt, levels and faults
had nothing to judge.

- slack: hold misses at the typical and fast corners, in func and shift
  alike: -0.235 ns fast (28 of 18,402 endpoints, TNS -2.504 ns) and
  -0.140 ns typical (6 endpoints), all at
  ``u_sequencer.u_datapath.handover_register`` but the D and SCD pins of
  ``u_dump_buffer.ram_wr_hi[25]`` (-0.01 ns). Setup passes everywhere
  (+0.069 ns func slow, +2.683 typical, +3.199 fast; shift +3.770 ns);
  hold passes at the slow corner (+0.090 ns).
- record: ``runs/signoff.csv`` holds run 031's figures of r022zi, a block
  of the previous RTL: cell area 1,197,573 um2 against 1,122,018, hold
  slack -0.235 ns against +0.030 ns, power 48.45 mW against 39.13 mW, wire
  5.201e6 um against 4.688e6 um. It was not renewed with ``--record``,
  since this block is not signed off.
- Passed with figures: 61,031 placed cells, cell area 1,197,573 um2,
  utilization 57.1%; electrical (no slew, capacitance or fanout miss);
  clock-pin slew 124 ps; power 48.45 mW (clock 22.49 mW); IR drop 0.115%
  (1.38 mV); DRC 0 (density not checked; 2,834 s); LVS clean with the
  SRAMs as the kit's black boxes; antennas, routing, gate-level simulation
  (24 items), equivalence, crossings, bench (16 items), coverage (99.2% of
  lines, 97.3% of branches), mutants (90% and 95%).

Own checks in the same make signoff (``runs/reports/033``):

- Scan shift simulation on the routed netlist: 17 of 17. Four-state reset
  simulation: 24 of 24. Stage balance: spread 0.326 ns (pass).
- ``scripts/clock_tree.tcl``: core_clk slow 1.787 to 3.020 ns, skew 1.233
  ns (both limits missed: 2.7 ns and 0.6 ns); fast 0.789 to 1.425 ns,
  skew 0.635 ns (miss); fab_clk slow 1.217 to 1.305 ns, fast 0.514 to
  0.556 ns (pass). The latest sinks are the handover registers.
- ``scripts/check_floorplan.sh ... routed``: utilization 57.0% against
  54% (miss); west strip 56.1%, north band 56.9% (pass); 218 clock gates
  against 218 at synthesis (pass).

make signoff therefore exits 2, and the block is not signed off.

Hand-off views
~~~~~~~~~~~~~~
``make handoff VARIANT=base`` in the same clone after make signoff (2 min
55 s, exit 0) wrote from base_eco into ``build/handoff/base_eco``: GDS,
LEF abstract, netlist, SPEF (one file and one per corner), SDC for func
and shift, Liberty for the slow, typical and fast corners (each corner in
a session of its own), the lane stage figures and the clone record. They
are not committed, and they are the views of a block that is not signed
off.

Cause of the hold and clock misses
----------------------------------
Read from the routed block (our own STA script on ``6_final.odb`` with
the ECO's extraction, fast and slow corners, and a dump of the cells'
locations). The 32 handover registers lie across x 671 to 1,298 um and
y 1,013 to 1,614 um. Their clock gate ``u_handover_gate`` stands at
996 / 1,153 um, 440 um south of its driver ``clkbuf_leaf_19_core_clk``
(1,029 / 1,595 um), and its own tree's root
``clkbuf_0_u_sequencer.u_datapath.handover_clk`` stands 330 um north of
it again (996 / 1,474 um). At the slow corner the clock reaches
``handover_register[21]`` at 3.02 ns through leaf 19 (1.16 ns), the
pass's repeater (+0.29), the gate (+0.36), its buffer (+0.17), the root
(+0.30), a second tree level (+0.17), the second repeater (+0.26), a
third level (+0.15) and a slew buffer (+0.15). The launching registers of
the missed hold paths (``g_ram_operand[1].g_copy[1]``) sit on an ordinary
branch at 0.82 ns (fast), so the late capture clock eats the hold margin
at the fast and typical corners. The pass's hold repair saw +0.050 ns at
the fast corner with the new repeaters' nets estimated (they had no wires
yet); once routed, those nets came out longer.

The rest of the skew is the tree's spread: 10% of the core_clk registers
arrive before 1.982 ns and 90% before 2.229 ns at the slow corner, but the
earliest at 1.787 ns, so a 0.6 ns window also needs the earliest sinks
delayed (``ECO_SKEW_FLOOR``), which pass 1 does not set.

A second pass, tried by hand (base_eco2, not part of make signoff)
------------------------------------------------------------------
From 16:39, in the working tree on a copy of base_eco, eight threads:
pass 1's settings with ``ECO_PREFIX=eco2``, the handover gate re-parented
onto ``clkbuf_2_3_0_core_clk`` (``ECO_REPARENT``) and moved next to its
tree's root at 996 / 1,470 um (``ECO_MOVE``). Before any other step the
gate's input arrival fell from 1.543 ns to 0.80 ns (without the new
wire), fast hold from -0.235 ns to -0.007 ns and the estimated core_clk
arrivals to 1.787 to 2.605 ns. It sets no skew floor, so it cannot close
the 0.6 ns skew on its own.

With the extracted wires kept its repair read setup +0.133 ns, hold
+0.140 ns slow and +0.051 ns fast. After its reroute (0 violations; 17
antenna nets in the first round, its later rounds not read), in its own
extraction: slow setup +0.157 ns, but hold -0.341 ns slow (TNS -2.46 ns)
and -0.276 ns fast (TNS -3.52 ns), worse than base_eco. Its hold
endpoints were not read, and no sign-off or clock tree check was run on
it, so the idea is not judged beyond this: moving and re-parenting the
gate by hand, with the new wires estimated during the repair, did not
hold once routed.

The sign-off command again on base_eco, in the working tree with the
pending rows of commit 73a70e8 (``signoff run signoff/trk.toml -D
variant=base_eco -j 6 --out build/signoff/base_eco_main``, 17:35 to
18:29; a copy of the clone's base_eco with the same ``6_final.odb``,
sha1 44df298): SIGNOFF OPEN trk (not signed off), 28 passed; open slack
and record with the same figures; lock passed here, since the working
tree has the lock folder beside it.

What was not done
-----------------
- No ECO pass that closes the hold and clock-tree misses has run inside
  ``make signoff``; ``flow/eco_passes.sh`` holds pass 1 alone.
- ``runs/signoff.csv`` was not renewed (see record above).
- The utilization miss (57.0%) was not worked on; the ECO's leaf buffer
  sizing (``ECO_LEAF_SLEW``), which took run 031's block from 56.2% to
  54.5%, is not in pass 1.
- The routed block's congestion and detour were not read again after the
  routability-driven placement beyond the global-route count above.
