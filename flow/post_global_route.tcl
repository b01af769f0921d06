# AFTER REPAIR ON GLOBAL-ROUTE PARASITICS
# Rebuffer chains are no longer removed at this step (the tree-stage hook,
# flow/tree_repair.tcl, still removes them). On run 018's block (flow
# variant r021) the step removed one chain of 21 cells; repair without
# buffering then left the slow-corner WNS at -1.545 ns where the stock repair
# had reached -0.793 ns, and the incremental global route after it stopped
# with a segmentation fault in pin access, in two runs of the same inputs.

# No further repair runs here. A repair_design on the last global route,
# with detailed placement and an incremental global route after it, stopped
# with the same segmentation fault in pin access (run 019, flow variant
# r022); so did the removal of rebuffer chains (run 018). The slew and
# capacitance violators that remain are read at sign-off.
report_check_types -max_slew -max_capacitance -violators
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  puts [format "after global route, %-4s setup WNS %.3f ns TNS %.2f ns, hold WNS %.3f ns" $corner \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
}
