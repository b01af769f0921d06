Far clock sinks buffered at the tree stage (stopped at global route)
====================================================================

Flow variant r023: run 019's RTL and flow, with one change in the tree-stage
hook: registers more than 300 um from their clock buffer were grouped within
150 um and each group got its own ``sg13g2_buf_8``
(``flow/far_clock_sinks.tcl``, the code that the ECO script already used).
Seven threads, beside run 019's detailed route.

Why
---
Sign-off's clock-pin slew at the typical corner missed on 12 pins in run
017 (245.2 ps, limit 150 ps), all registers of small gated subtrees that the
tree builder had hung on a far H-tree buffer.

Figures
-------
- The first try stopped in the hook with EST-0104 (``insert_buffer`` before
  any parasitics estimate); the call was moved after the estimate.
- 98 buffers added, most for a single sink on a leaf net.
- After the tree: slow setup -0.985 ns, TNS -16.39 ns, hold +0.127 ns; fast
  hold +0.037 ns (run 019: -0.943 ns, -25.81 ns).
- Global route: the stock repair reached -0.706 ns setup; its hold repair
  ended at -0.255 ns (``u_ingest.phase_magnitude[13]`` scan-data input), and
  the incremental global route after it stopped with GRT-0116 (congestion).

What followed
-------------
The far-sink buffers are taken out of the tree hook again; the committed
flow is run 019's. Why the hold repair ended worse here than in run 019
(+0.080 ns) was not read.
