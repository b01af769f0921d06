ECO trials on routed blocks
===========================

Flow variants r017e (on run 013's routed block) and r019e (on run 015's),
``flow/eco.sh``, six to ten threads. Neither reached a rerouted database;
this record lists what each attempt found, so that the script's comments
can be read against it.

On run 013's block (repair on estimates)
----------------------------------------

.. list-table::
   :header-rows: 1

   * - attempt
     - what stopped it
   * - extracted SPEF read, then ``estimate_parasitics -global_routing``
       for the repair
     - ``repair_design``: EST-0104, inconsistent parasitics state
   * - global-route estimates only
     - ``repair_design``: RSZ-0074, "failed to build tree from global
       routes ... found route to 1 pins, expected 2", also after
       ``pin_access``
   * - placement estimates, repair inside ``global_route
       -start_incremental``
     - ``repair_timing``: GRT-0703
   * - placement estimates, repair outside the incremental route, full
       global route after it
     - that global route overflowed (GRT-0116); with
       ``-allow_congestion`` the detailed route converged (32,688 to 0
       violations in 61 min, 10,764 nets rerouted), then the router
       refused the guides after antenna repair (DRT-0352)

The same session reproduced sign-off's figures exactly once the extraction
was read back with sign-off's per-corner capacitance scale (-2.344 ns,
hold -0.112 / -0.123 ns, 354 slew and 94 capacitance pins): without the
scale it had read -1.663 ns.

On run 015's block (repair on extracted wires)
----------------------------------------------

The repair was moved onto the extracted wires, with no estimates at all:
sizing and pin swaps for setup, stronger drivers or output buffers for
slew and capacitance, delay cells in front of hold endpoints, and buffers
for clock sinks more than 300 um from their tree buffer. A global route of
the loaded block must come first: without it the first pin swap crashed
(segmentation fault in the global router's dirty-net callback).

Dry run (``ECO_DRY=1``, no reroute), figures on the extracted wires kept
(new nets without parasitics):

.. list-table::
   :header-rows: 1

   * - item
     - routed (equal to sign-off)
     - after the repair
   * - setup, slow
     - -0.992 ns, TNS -30.57 ns
     - -0.729 ns, TNS -19.07 ns
   * - hold, slow / fast
     - -0.092 / -0.140 ns
     - +0.079 / 0.000 ns
   * - slew / capacitance pins, slow
     - 21 / 2
     - 4 / 0

Changes: 58 buffers for far clock sinks, 31 cells sized up and 149 pin
swaps for setup, 9 drivers sized up and 8 nets buffered for slew and
capacitance, 118 hold delay cells.

The reroute stopped twice in the detailed router's input, on existing
wires it calls non-orthogonal (DRT-1010): first on nets at the SRAMs' pin
edges (2,431 nets to reroute), then, with those nets rerouted as well
(3,260 nets), on port nets at the die edge (``cmd_data[10]``,
``pkt_out_data[20]``, ``scan_out[5]``). The script now also reroutes the
port nets; that version has not been run.
