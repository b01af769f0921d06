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

Sign-off (``signoff run signoff/trk.toml -D variant=r016 -j 6 --record``)
-----------------------------------------------------------------------------

Run on the final database of this variant; 60 min, of which drc took 60.
Every check passes but slack, electrical and clocks: lock, design, size,
placement, structure, antenna, grid, crossings (9 of 9), bench, equiv,
macros, parasitics, corners, coverage, constrained, exceptions, sdc,
routing (0 router violations), power (42.0 mW), ir (0.101%, 1.21 mV), lvs,
drc (0 violations), gatesim, rtl (147 of 29,417 compare points rest on
random cycles), mutants (27 of 30, 19 of 20) and goals. The figures went to
``runs/signoff.csv``. Placed cells 57,171, utilization 54.5%, signal wire
4,459 mm, 450,665 vias.

- slack: func setup at the slow corner -5.223 ns (476 of 18,193
  endpoints, 323.9 ns in all), from ``u_sequencer.fetch_row[3]`` to the
  schedule ROM's ``lane_0_code[1]``; typical -0.031 ns; hold -0.135 ns
  fast, -0.134 ns slow, -0.026 ns typical. The worst path
  (``runs/reports/012/setup_func_slow.txt``) has three single-drive gates
  (nor2_1, nor2_1, nor4_1) each driving 165 to 171 fF, 0.7 to 3.7 ns a
  stage: the detours of run 011's diagnosis, on other nets.
- electrical: slew up to 5.004 ns (534 pins at the slow corner),
  capacitance up to 630.8 fF (123 pins), fanout 16 to 32 at 14 clock
  buffers at the roots of gated subtrees.
- clocks: clock-pin slew at the typical corner up to 219 ps (limit 150),
  37 of 8,790 pins. Mean core_clk arrival 2.139 ns slow, 0.920 ns fast.

Own checks on the final database: scan shift simulation passes;
``scripts/check_floorplan.sh`` fails the west strip's density (66.0%,
limit 65%, ``runs/reports/012/floorplan_routed.txt``);
``scripts/clock_tree.tcl`` reads 0.657 ns of skew at the slow corner, but
its insertion figures on the routed database (1.041 to 1.698 ns) lie about
0.9 ns below sign-off's mean arrival, so that reading is in doubt
(``runs/reports/012/clock_tree.txt``); the stage balance passes (0.564 ns).
