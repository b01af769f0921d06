Product tree split across stages 1 and 2
========================================

Flow variant r020, commit 3e4ff71: the lane's last two carry-save levels
move from stage 1 to stage 2, beside the addend's alignment shift (the
operand multiplexer, Booth selects and three 3:2 levels stay in stage 1).
The flow is that of run 015 (flow commit 9c628dc); the netlist is new.
Seven threads, on a machine shared with a rebuild of run 015's variant
(r019) from the same flow files.

Why
---

Run 015's worst setup endpoints (-0.992 ns, 65 endpoints, at the slow
corner) were all in lane stage 1: the operand multiplexer's
``a221oi_1``/``nand4_1``/``nor3_2`` (3.2 ns with the fanout buffers into
the Booth rows) and five 3:2 levels (2.9 ns).

Checks on the RTL change
------------------------

- ``tests/lane/run.sh``: 200,000 of 200,000 operations bit-exact.
- ``make bench`` (``signoff run --only lock,design,bench``): 14 of 14,
  bench_epoch_cycles 12,425 (unchanged; the lane's latency is unchanged).
- ``make coverage``: PASS. ``make mutants``: PASS, 2 of 2 items, the same
  four survivors as run 015 (three never-reset flops and a counter's
  saturation bit).
- Not run on this commit: the rtl check, gatesim, the full sign-off.

Figures
-------

- After the tree (``flow/tree_repair.tcl`` log, flow estimates): slow
  setup -0.939 ns, TNS -18.58 ns, hold +0.184 ns; fast setup +3.115 ns,
  hold +0.080 ns (run 015: -1.004 ns, -42.03 ns). Worst endpoint at the
  tree: ``g_lane[0].u_lane.stage2_negate[3]``.
- Routed to GDS (``6_final.gds``).
- ``signoff run signoff/trk.toml -D variant=r020 --only
  slack,clocks,electrical -j 8``: all three OPEN.

  - func setup, slow: -2.652 ns, 21 of 18,400 endpoints, 17.09 ns in all
    (run 015: -0.992 ns, 65 endpoints, 30.57 ns). The worst path is no
    longer in the lane: ``u_sequencer.u_rom.g_lanes2.cov_write_0_code[3]``
    to ``u_sequencer.cov_wr_en[0]``. Not yet read in detail; the slew
    violator ``_113555_/Y`` (364.2 fF, 4.9 ns) is the likely cause and is
    to be checked.
  - hold: -0.030 ns at the fast corner, 1 endpoint
    (``u_dump_buffer.ram_wr_lo[16]`` to ``u_dump_ram_lo`` ``B_DIN[16]``),
    in both modes (run 015: -0.140 ns, 4 endpoints).
  - electrical: slew 4.922 ns (11 pins at the slow corner), capacitance
    364.2 fF (3 pins, one of them an SRAM output ``A_DOUT[10]`` at 71.5 fF
    against 64 fF).
  - clocks: clock-pin slew 245.2 ps at the typical corner, 12 of 8,890
    pins (run 015: 261.6 ps, 13 pins).

Next
----

Read the sequencer path and the slew violator; the ECO stage
(``flow/eco.sh``) on this block for the remaining setup, slew and hold
endpoints.
