Shorter macro column (stopped at global route)
==============================================

Flow variant r021: the RTL of run 017 (commit 3e4ff71) with a new macro
column and one more design repair after global routing. Seven threads.
Stopped twice at the same point of global routing; no routed block.

Why
---
Run 017's routed setup miss (-2.652 ns at the slow corner) was read on its
global route (``5_1_grt.odb``, global-route parasitics). The worst path,
``u_sequencer.u_rom.g_lanes2.cov_write_0_code[3]`` to
``u_sequencer.cov_wr_en[0]`` (-3.303 ns), lost 2.9 ns in one
``sg13g2_a22oi_1`` that drove 314 fF with a 4.0 ns slew. Its net ran from
(864, 1134) to (667, 1270) um, 333 um apart, but its guides went round
through x = 173 um. Another net of the path, 248 um long, was routed over
about 1,000 um. Global routing ended with no overflow; the detours were the
price. Cell area per 60 um square of that block was 80 to 100% over most of
the west strip beside the covariance RAMs: the blocked gaps (240 um under
each covariance RAM, 230 um under the state RAM) took about 0.55 mm2 from
the logic.

Changes
-------
- ``flow/macros.tcl``: gaps of 120 um under every two-port RAM and 40 um
  under the state RAM (whose south edge has no pins). The column now ends
  at y = 1,464 um instead of about 2,020 um, and the north band spans the
  whole core above it.
- ``flow/post_global_route.tcl``: ``repair_design`` once more on the last
  global route.

Figures
-------
- Placement (``3_3_place_gp``): utilization 46.0%, target density 0.65.
- After the tree (``flow/tree_repair.tcl`` log): slow setup -0.902 ns,
  TNS -19.74 ns, hold +0.106 ns; fast hold +0.044 ns (run 017: -0.939 ns,
  -18.58 ns). Worst: lane stage 1 ``stage1_shift[0]`` to stage 2
  ``stage2_take_one[1]``.
- First global route: 6,113,052 um of wire, no overflow (run 017:
  5,671,864 um).
- The stock repair on global-route parasitics reached -0.793 ns, TNS
  -48.8 ns, worst in lane stage 2 (run 017: -3.202 ns at
  ``u_sequencer.cov_wr_en[0]``): the detoured paths were gone.
- The hook's removal of rebuffer chains then took out one chain of 21
  cells; repair without buffering left -1.545 ns.

Failure
-------
The incremental global route after that repair stopped with a
segmentation fault in the detailed router's pin access
(``drt::FlexGCWorker::Impl::initDesign`` under ``FlexPA::genPatternsGC``),
in two runs from the same tree database (the second with chains of eight
or more, which again matched the one chain of 21).

What followed
-------------
The chain removal is dropped from the global-route hook (it stays at the
tree stage). Run 019 carries the floorplan on with a lane change.
