# LAYER ADJUSTMENTS
# Every pin is reached from Metal2, so it keeps the largest reserve. With
# 0.4 on Metal2 the detailed router of run 010 was left with about 16,000
# Metal2 shorts and spacing faults after three iterations. 0.55 on Metal2
# routed the same database globally with no overflow and a quarter less
# Metal2 demand, where 0.65, 0.5 and 0.15 overflowed around the SRAMs.
set_global_routing_layer_adjustment Metal2 0.55
set_global_routing_layer_adjustment Metal3 0.35
set_global_routing_layer_adjustment Metal4-Metal5 0.1

# HOLD AT GLOBAL ROUTE
# Hold is left to the routed ECO, which repairs it on extracted wires. The
# hold misses read here come from clock nets that the router detours: in
# run 033 a gated clock whose leaf net was routed over 3.8 mm for a 1.3 mm
# pin box read -2.11 ns at u_sequencer.u_datapath.handover_register, and
# the buffers that repair_timing added for such misses raised congestion
# until the incremental route stopped with GRT-0232. The margin below takes
# no endpoint into hold repair at this stage; setup repair runs as before.
set ::env(HOLD_SLACK_MARGIN) -10
