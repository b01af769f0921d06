# AFTER REPAIR ON GLOBAL-ROUTE PARASITICS
# Rebuffer chains are no longer removed at this step (the tree-stage hook,
# flow/tree_repair.tcl, still removes them). On run 018's block (flow
# variant r021) the step removed one chain of 21 cells; repair without
# buffering then left the slow-corner WNS at -1.545 ns where the stock repair
# had reached -0.793 ns, and the incremental global route after it stopped
# with a segmentation fault in pin access, in two runs of the same inputs.

# Slew and capacitance once more, on the last global route: the timing
# repair and the incremental routes after the stock step's own repair_design
# left drivers on detoured nets (run 017: sg13g2_a22oi_1 on 314 fF with a
# 4.0 ns slew, sg13g2_nand3_1 on 5.1 ns, where the limit is 2.5 ns).
# The stock step's antenna repair adds diodes to nets after their last
# route, and repair_design on those routes stopped with RSZ-0074 ('found
# route to 1 pins, expected 2', run 019), so the block is routed globally
# once more first.
set start [clock seconds]
global_route -congestion_iterations 30 -allow_congestion
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose
detailed_placement
global_route -end_incremental
puts "global route and design repair on it: [expr {[clock seconds] - $start}] s"
estimate_parasitics -global_routing
write_guides $::env(RESULTS_DIR)/route.guide
report_check_types -max_slew -max_capacitance -violators
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  puts [format "after global route, %-4s setup WNS %.3f ns TNS %.2f ns, hold WNS %.3f ns" $corner \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
}
