Own latency balance of the core_clk tree (stopped in global route)
==================================================================

Flow variant r025: run 021's flow with ``flow/tree_balance.tcl`` in the
tree-stage hook (window 0.45 ns, no port buffer). Seven threads, beside
other runs.

Change
------
The tree builder's 88 delay buffers of core_clk are removed, and the tree is
balanced from the timer's arrivals: each tree node (buffer, delay cell or
clock gate) gets at its input the delay that every sink below it needs to
come within the window of the latest sink, from chains of
``sg13g2_dlygate4sd3_1``, ``sg13g2_dlygate4sd1_1`` and ``sg13g2_buf_16``;
registers hung on upper-level nets get chains of their own. Two rounds.

Figures (flow log)
------------------
- Balance, flow estimate at the slow corner with the 1.12 wire-capacitance
  scale: sinks 1.523 to 2.890 ns with the builder's delay buffers removed,
  2.331 to 2.897 ns after the balance (skew 0.566 ns by this estimate).
- After the tree: slow setup -0.908 ns, TNS -10.15 ns (run 021: -25.9 ns),
  hold +0.080 ns; fast hold +0.061 ns.
- Stopped in global route when the machine was replaced; no routed figures.

What followed
-------------
Run 023 narrows the window to 0.40 ns and adds a buffer beside the clock
port: the port's own net, driven by the constraints' input driver, cost
0.28 to 0.37 ns of insertion delay on every sink.
