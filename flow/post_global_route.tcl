# AFTER REPAIR ON GLOBAL-ROUTE PARASITICS
# The stock step repairs setup with every move, which can leave chains of
# rebuffer cells (flow/rebuffer_chains.tcl). They are removed, timing is
# repaired again by sizing and the other moves that add no buffer, and the
# changed nets are routed globally again before the guides are written.
source $::env(TRK_ROOT)/flow/rebuffer_chains.tcl
if {[::remove_rebuffer_chains 4]} {
  estimate_parasitics -global_routing
  set start [clock seconds]
  repair_timing -setup -skip_buffering -max_passes 10 -repair_tns 100 -verbose
  puts "setup repair without buffering: [expr {[clock seconds] - $start}] s"
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  write_guides $::env(RESULTS_DIR)/route.guide
}
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  puts [format "after global route, %-4s setup WNS %.3f ns TNS %.2f ns, hold WNS %.3f ns" $corner \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
}
