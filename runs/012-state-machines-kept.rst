State machines kept as written
==============================

Flow variant r016, built from commit e6261e3 (synthesis to the clock tree
with 4 threads, detailed route with 8, shared with other runs).

Why
---

Run 011's netlist failed the sign-off ``rtl`` check: 1,180 of 9,400
registers could not be matched to the RTL, and 62 SRAM inputs followed from
them. Yosys's ``fsm`` pass recodes the state machines it finds, so the
netlist holds state registers with bits the RTL does not have
(``u_nco.low_special[2]``, ``u_dump_buffer.held[0]`` and others), and every
register whose next state reads them could not be proved.

Two probes, each ``signoff run --only rtl`` against the synthesized netlist
of a synthesis-only variant (s1, synthesis with ``-nofsm``):

- with ``-nofsm`` alone, 141 registers still differed (587 s). All of them
  sat behind 59 RTL registers that synthesis removes or moves: stage-1 sum
  bits 50 to 74 of each lane (the Booth rows' constant sign extension),
  the seed table's input register (``seed_input[16:22]``, which becomes the
  register on the table's address, ``u_recip_seed.fraction``), bit 0 of the
  ingest power bias (always 1) and ``u_sequencer.nco_strobe``;
- with those registers listed under ``[[retimed]]`` in
  ``signoff/trk.toml``, the check passed: 147 of 29,399 compare points rest
  on the check's random cycles instead of a proof.

``SYNTH_ARGS`` is now ``-noabc -nofsm`` (``flow/config.mk``).

Figures
-------

.. list-table::
   :header-rows: 1

   * - step
     - figure
   * - synthesis
     - 8,817 flops (8,971 in run 011, where one-hot recoding added flops)
   * - placement, slow, ideal clocks (``flow/timing.tcl``)
     - setup WNS -0.494 ns, TNS -6.04 ns; worst path
       ``word_cov_base[0]`` to ``cov_rd_addr[7]`` in the sequencer
   * - after the tree and its repair
     - slow setup WNS -0.104 ns, TNS -0.21 ns, hold +0.012 ns; fast hold
       +0.028 ns
   * - core_clk insertion and skew (``scripts/clock_tree.tcl``)
     - slow 1.940 to 2.491 ns, skew 0.552 ns; fast 0.929 to 1.265 ns, skew
       0.336 ns: passes
   * - global route
     - 0 overflow, 5,724 mm
   * - detailed route, 8 threads on a shared machine
     - 26,624, 7,354, 6,767, 278, 8, 0 violations (26, 19, 21, 10 and 1
       min); 77 min. 44 antenna violations, diodes, and a second route from
       1,413 violations
