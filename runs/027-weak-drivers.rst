Fourth ECO pass: weak drivers on long nets (ECO variants r022q, r022r, r022s)
==========================================================================

ECO variants on run 026's block (r022p), each a further pass of
``flow/eco.sh``, seven threads each, two side by side. The figures are the
ECO log's (its extraction with the kit's OpenRCX rules, capacitance scaled
as sign-off scales it). None of these variants reached sign-off: the
machine that held them was replaced while their report and GDS steps ran,
and their databases went with it (run 028 builds the block again).

What run 026 left open
----------------------
The worst paths of r022p before the ECO ran through cells that the kit
makes in one drive only, on long nets: ``u_sequencer.fetch_row`` to the
ROM's operand codes through ``sg13g2_nand4_1`` ``_090672_`` on 124 fF
(2.21 ns of output slew, 1.78 ns of delay) and ``_090843_`` on 91 fF, and
lane paths through ``sg13g2_o21ai_1`` ``_106417_`` on 94 fF. Sizing has no
stronger drive of these functions to choose, and useful skew had stalled
at -0.056 ns with 182 delayed clock pins (r022q below).

Changes (commits ecfa1d4, 5063c61)
-----------------------------------
- ``flow/weak_drivers.tcl`` (``ECO_WEAK_SLEW``, ``ECO_WEAK_MARGIN``
  default 0.5 ns, ``ECO_WEAK_CAP`` default 0.03 pF): after the sizing that
  follows useful skew, each data-path output pin on a slow-corner path with
  less than the margin of setup slack, whose slew exceeds ECO_WEAK_SLEW and
  whose net carries more than ECO_WEAK_CAP, gets its driver sized up or,
  where the kit has no stronger drive of its function, a ``sg13g2_buf_8``
  at the driver for the whole net. Clock nets, ports, macros, clock gates,
  antenna diodes and delay cells are left alone, and so is a pin with less
  than 0.1 ns of hold slack.
- The path report that the step reads asks for the fanout, capacitance and
  slew columns, and the parser requires the fanout column; a report whose
  paths give no output pin stops the ECO. The first version read the
  four-column report of an ECO session as no candidates (r022r's first
  try); ``tclsh`` on that report then raised the new error.

Variants
--------
r022q (pass 4, ``ECO_TARGET=0.30``, insertion cap 2.68 ns, no weak step)
  Sizing stalled at -0.056 ns; 182 useful-skew pins. Stopped before the
  reroute.
r022r (``ECO_TARGET=0.30``, ``ECO_WEAK_SLEW=0.5``, margin 0.5 ns)
  182 useful-skew pins; weak drivers: 15 sized up, 41 buffered; after the
  repair +0.074 ns. After the ECO: slow setup +0.032 ns; hold +0.043 ns
  slow, -0.011 ns fast (TNS -0.01 ns); 6 capacitance misses, all SRAM
  outputs of ``u_cov_ram_1`` and ``u_cov_ram_2`` (``A_DOUT``, 0.07 to
  0.08 pF against 0.064 pF).
r022s (``ECO_TARGET=0.15``, ``ECO_WEAK_SLEW=0.4``, margin 0.6 ns)
  ``NUM_CORES=7 ECO_FAR_SINKS=0 ECO_PREFIX=eco4s ECO_TARGET=0.15
  ECO_INSERTION_CAP=2.68 ECO_WEAK_SLEW=0.4 ECO_WEAK_MARGIN=0.6 flow/eco.sh
  r022p r022s``. 56 useful-skew pins; weak drivers: 45 sized up, 72
  buffered; after the repair +0.109 ns. After the ECO: slow setup
  +0.048 ns, TNS 0; hold +0.038 ns slow, +0.013 ns fast; one capacitance
  miss, ``u_cov_ram_2.u_macro/A_DOUT[10]`` at 0.08 pF (limit 0.064 pF).

Findings
--------
- The weak-driver step closed the setup that sizing and useful skew had
  left open: both variants with it routed with positive slack at the slow
  corner in the ECO's own timing, with far fewer delayed clock pins at the
  lower target (56 against 182).
- SRAM output nets came out of the reroute over their Liberty limit,
  although the ECO's capacitance step had left none over it. These nets
  run from the macro's pin to one capture register; the step now splits
  every macro output net over ``ECO_MACRO_CAP`` as well (commit 2b6db21).
- Not sign-off figures: neither variant was run through sign-off.
