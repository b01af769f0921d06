Clock gates beside their registers, scan paths timed at the tree stage (stopped in detailed route)
===================================================================================================

Flow variant r024: run 019's RTL, with the flow of commit 0070b97 less its
own latency balance (the tree builder's delay buffers kept). Seven threads,
beside other runs.

Changes against run 019
-----------------------
- ``flow/gate_placement.tcl`` (``PRE_CTS_TCL`` = ``flow/pre_cts.tcl``): each
  of the 218 clock gates moves to the median of the registers it clocks;
  the mean distance from a gate to its registers went from 188.6 to 10.1 um.
- ``flow/place_repair.tcl``: clock gates are kept from the placement
  repair, which in run 019 cloned ``u_ingest.u_divide_gate`` (219 gates
  against 218 at synthesis).
- ``flow/scan_free_sdc.tcl``: the tree-stage repair reads the functional
  constraints without the scan-enable case and without the hold exception
  on the scan inputs, so that the scan-data hold paths that sign-off times
  in the shift mode (run 019: ``scan_in[4]`` to ``u_ingest.remainder[8]``,
  -0.163 ns at the slow corner) are repaired with the rest.

Figures (flow log)
------------------
- Tree, flow estimate at the slow corner: sinks 2.07 to 3.11 ns, skew
  1.05 ns (run 019's tree: 2.07 to 3.22 ns, 1.15 ns).
- After the tree: slow setup -0.782 ns, TNS -25.9 ns, hold +0.137 ns; fast
  hold +0.045 ns; 1,159 hold buffers.
- Stopped in detailed route when the session ended; no routed figures.

Diagnosis
---------
Reading the tree's arrivals per clock gate (an ad-hoc script over
``4_cts.odb``) showed the tree builder's latency balance overshooting: 88
delay buffers, 2 to 12 on every gated branch but two, and the register
tree's branch with 9 delay buffers about 1 ns ahead of ``clkbuf_regs_0``.
With those buffers bypassed the sinks arrived from 1.49 to 2.74 ns. That led
to run 022's own balance.
