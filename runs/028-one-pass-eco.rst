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

@ECO@
