Run 019 rebuilt again, and one ECO pass with every step (ECO variants r022u, r022v)
==================================================================================

The build folder was lost with the machine a second time, and with it the
chain of four ECO passes behind r022p and r022s (runs 025 to 027), each
pass on the database of the one before with the ECO script of its day.
Rebuilding that chain would take about seven hours. Instead, flow variant
r022 was built again from scratch and one pass of today's ECO, with every
step that the passes of runs 025 to 027 had added, ran on it.

Flow variant r022
-----------------
Run 019's RTL and flow files (commit dd2e98d, in a work tree of its own),
``flow/run.sh FLOW_VARIANT=r022 NUM_CORES=7``, beside CI's ``make test`` on
a clean clone (which passed: ``rc=0``, 17 of 17 scan checks). The detailed
route read 29,516 violations after its first pass, as run 019's did.
Started 17:30, detailed route 18:26 to 20:34 (about two hours on this
machine, seven threads), GDS at 20:40. The routed block is run 019's: the
ECO script's extraction of it read slow setup -0.398 ns, TNS -17.80 ns,
hold -0.313 ns slow and -0.217 ns fast, 4 capacitance misses, as before.

ECO variants
------------
From a work tree of commit 954fc5d (the ECO of commit 2b6db21), seven
threads each, side by side::

  NUM_CORES=7 ECO_FAR_SINKS=0 ECO_GATE_SLEW=0.3 ECO_TREE_MAX=2.6
  ECO_INSERTION_CAP=2.68 ECO_WEAK_SLEW=0.4 ECO_WEAK_MARGIN=0.6
  ECO_MACRO_CAP=0.05 ECO_PREFIX=eco ECO_TARGET=0.15 flow/eco.sh r022 r022u

and the same with ``ECO_TARGET=0.25`` into r022v. The steps, in order:
buffers behind clock gates whose output slew exceeds 0.3 ns (run 026),
buffers at register clock pins over 0.16 ns, the tree trim to 2.6 ns
(run 026), sizing in rounds with the extracted parasitics read back, useful
skew under a 2.68 ns insertion cap, sizing again, weak drivers (run 027),
slew, capacitance (with SRAM output nets over 0.05 pF split), hold cells,
then the reroute of every signal net, antenna rounds, fill, report and
GDS.

Repair, extracted wires kept (ECO log)
--------------------------------------
==================================  ======================  ======================
step                                r022u (target 0.15)     r022v (target 0.25)
==================================  ======================  ======================
routed (r022)                       -0.398 ns, TNS -17.80   the same
clock-gate buffer                   1 (lane 1 stage 1,      the same
                                    0.438 ns slew)
after the gate buffer               -0.610 ns, TNS -23.35   the same
clock-pin buffers                   5 (``ram_rd_en``        the same
                                    0.691 ns, ``cov_wr_en
                                    [0]`` 0.589 ns)
tree trim to 2.6 ns                 11 delay buffers out,   the same
                                    5 repeaters; -0.399 ns,
                                    TNS -4.54
sizing, three rounds                -0.128 ns, TNS -0.73    the same
useful skew                         79 clock pins,          129 clock pins,
                                    +0.062 ns               -0.010 ns
weak drivers                        47 sized up, 67         38 sized up, 64
                                    buffered                buffered
SRAM outputs over 0.05 pF           10 of 384 (14 nets      the same
                                    split in all)
hold cells                          57                      59
after the repair                    +0.116 ns; hold         -0.010 ns; hold
                                    +0.093 / 0.000 ns       +0.063 / 0.000 ns
nets given new guides               1,851                   1,977
==================================  ======================  ======================

The useful skew of r022v left ``g_lane[1].u_lane.stage2_negative[2]`` at
-0.010 ns: at the higher target its own launches had no room left (as in
r022o, run 026). r022v was stopped in its detailed route, to leave the
machine to r022u; its figures above are the ECO log's, before any reroute.

Slow setup went from -0.610 to -0.399 ns (TNS -23.35 to -4.54 ns) over the
tree trim; which paths gained was not read.

After the reroute
----------------
Detailed route of every signal net 21:00 to 22:10 (30,517 violations
after the first pass, 0 after the sixth), antenna rounds 16, 1, 0 and 0
nets, extraction at 22:57. ECO log, after the ECO:

- slow setup -0.794 ns, TNS -5.42 ns; hold +0.028 ns slow, -0.050 ns fast
  (TNS -0.09 ns); fast setup +3.262 ns;
- 7 slew misses (up to 2.99 ns against 2.51 ns), 2 capacitance misses
  (``u_cov_ram_2.u_macro/A_DOUT[5]`` 0.07 pF against 0.064 pF;
  ``g_lane[0].u_lane.result[8]`` 0.32 pF against 0.30 pF).

Where the 0.91 ns went (``report_checks`` and ``report_net`` on the
ECO's database with its own extraction, and the SPEF of the ECO before and
after):

- The worst path, ``u_sequencer.fetch_row[3]`` to
  ``u_sequencer.u_rom.g_lanes2.port_2_code[0]``, runs through net
  ``_004936_``: a ``sg13g2_nor2_1`` driving six loads that all lie within
  a box of 70 x 110 um, with 0.214 pF of wire (0.049 pF before the ECO),
  2.0 to 3.0 ns of slew at its loads; then ``sg13g2_nor4_1`` ``_091929_``
  at 2.02 ns. Five of its seven cells were locked; one load
  (``_089637_``) was resized, so the net was given a new global route.
- Of 58,989 nets, 108 grew by more than 20 fF and 33 by more than 50 fF
  (r022p: 44 by more than 20 fF), the largest ``_009940_`` from 0.080 to
  0.359 pF and, on the clock tree, ``delaynet_60_core_clk`` from 0.170 to
  0.359 pF. The ECO touched 1,851 nets here (r022p: 1,318): the weak-driver
  buffers and sizing, the splits and the hold cells came on top of what
  one pass on r022p had to do, and the incremental global route gives a
  touched net a new guide around full grid cells, which the detailed route
  then follows.

Sign-off of r022u
-----------------
``signoff run signoff/trk.toml -D variant=r022u --record -j 14`` (23:05 to
00:00; DRC 49 minutes): SIGNOFF OPEN, 27 passed; open: slack and
electrical, on their pending rows; frozen, rebuilt, levels, faults and
record had nothing to judge.

- Setup: func slow -0.794 ns, 40 of 18,437 endpoints, 5.424 ns in all;
  typical +2.358 ns, fast +3.227 ns; shift +3.719 / +5.049 / +5.783 ns.
- Hold: func +0.072 / +0.044 / -0.050 ns at slow / typical / fast (3
  endpoints at fast, worst ``u_regfile.g_port[2].value[21]`` to
  ``u_sequencer.write_present[1]`` scan data pin); shift +0.072 / +0.032 /
  -0.050 ns.
- Electrical: slew 2.985 ns against 2.507 ns on 7 pins (the loads of
  ``_004936_``); capacitance 318.2 fF against 300 fF on
  ``g_lane[0].u_lane.result[8]`` and 73.21 fF against 64 fF on
  ``u_cov_ram_2`` ``A_DOUT[5]`` at the slow corner (65.98 fF typical).
- Placed cells 59,907, utilization 56.2%, power 44.6 mW, static IR drop
  0.15% (VDD, 1.83 mV) and 0.13% (VSS, 1.50 mV); DRC, LVS (SRAMs as the
  kit's black boxes), antenna, routing, clocks, rtl and equiv pass.
- ``scripts/clock_tree.tcl``: core_clk slow 1.901 to 3.032 ns, skew
  1.131 ns (10% / 50% / 90% at 2.142 / 2.371 / 2.523 ns), latest sink
  ``u_dump_buffer.ram_wr_en``; fast 0.827 to 1.396 ns, skew 0.569 ns;
  fab_clk slow 1.119 to 1.222 ns. ``scripts/check_floorplan.sh``:
  utilization 56.2% and 219 clock gates against 218 (both miss), region
  densities pass.
- ``make handoff VARIANT=r022u`` wrote the hand-off views into
  ``build/handoff/r022u`` (not committed).

Next: hold each touched net's new global route to its old length (or
reroute a touched net inside its old guide where its pins did not move),
and check every touched net's extracted capacitance against its value
before the ECO before the block is written. Not done: no time was left in
this session for a further pass (a pass takes about 2 h 30 min on this
machine, of which 70 minutes are the detailed route).
