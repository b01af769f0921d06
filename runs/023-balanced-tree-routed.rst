Own tree balance and clock port buffer, routed (tree worse than run 019)
========================================================================

Flow variant r026: run 019's RTL (commit 41c26f0) with the flow of commit
959da6d: clock gates beside their registers, scan paths timed in the tree
repair (run 021), the own latency balance with a 0.40 ns window (run 022)
and a ``sg13g2_buf_16`` beside the ``core_clk`` port. Seven threads,
beside run 024's flow.

A first attempt stopped in the tree-stage hook with STA-0100
(``get_nets -of_objects`` on a port, in ``::buffer_clock_port``); the
procedure now finds the port's net by name, and the run was started again
from ``3_place.odb``.

Flow figures (flow log)
-----------------------
- Balance, flow estimate at the slow corner: 1.523 to 2.890 ns with the
  builder's 88 delay buffers removed, 2.330 to 2.851 ns after two rounds
  (408 and 181 delay cells); then the port buffer.
- After the tree: slow setup -0.848 ns, TNS -8.72 ns, hold +0.058 ns; fast
  hold +0.063 ns (run 019: -0.943 ns, -25.81 ns); 865 hold buffers.
- Global route: 5,973,746 um, no overflow; after the stock repair and the
  antenna diodes the hook read slow setup -1.649 ns, TNS -80.63 ns, fast
  hold -0.069 ns (run 019 read -0.937 ns and -102.74 ns at the same point).
- Detailed route: 0 violations; wire 4,759,528 um.

Routed figures
--------------
- Extracted wires (the ECO script's first report, OpenRCX with the kit's
  rules, capacitance scaled 1.12 slow and 0.88 fast): slow setup -1.087 ns,
  TNS -57.96 ns (run 019: -0.398 ns, -17.80 ns); hold -0.028 ns slow,
  +0.020 ns fast; 12 slew and 13 capacitance violations at the slow corner.
- ``scripts/clock_tree.tcl`` on ``6_final.odb``: core_clk 1.842 to
  3.194 ns at the slow corner, skew 1.352 ns (run 019: 2.090 to 3.113 ns,
  1.022 ns); fast 0.830 to 1.668 ns, skew 0.837 ns; latest sink
  ``u_ingest.phase_magnitude[8]``. fab_clk skew 0.137 ns slow.

Diagnosis and what followed
---------------------------
The balance held the sinks within 0.52 ns at the tree stage on placement
estimates, but the routed tree spreads 1.35 ns: the balance is undone after
the tree stage, and which stage or wire does it (the hold buffers of the
tree repair, the global-route repair, or the routed clock wires against
the estimate) was not found in this session. The latest sinks are those of
``u_ingest.u_magnitude_gate``, whose registers span 1,557 um.

An ECO on this block (``flow/eco.sh r026 r026e``) reached slow setup
+0.001 ns and hold +0.046 ns slow, 0.000 ns fast on the extracted wires
kept, with 16 clock pins delayed, 118 far-sink buffers and 54 hold cells,
but kept 4 capacitance misses; it was stopped before its reroute in favour
of the ECO on run 019's block (run 024), whose tree and routed timing were
better.
