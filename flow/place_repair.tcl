# SETUP REPAIR AT PLACEMENT
# The tree and routing stages start from a placement that is already sized
# and rebuffered, so their own repair has little left to do. A few passes
# take most of the gain; the rest waits for the clock tree.
estimate_parasitics -placement
# Clock gates are kept out of this repair: in run 019 (flow variant r022) its
# gate cloning copied u_ingest.u_divide_gate, which left the block with 219
# gates against 218 at synthesis and split one gated net in two.
set gates {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match *lgcp* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
    lappend gates $inst
  }
}
repair_timing -setup -repair_tns 100 -max_passes 3 -match_cell_footprint -verbose
foreach inst $gates {
  $inst setDoNotTouch 0
}
report_worst_slack -max
report_tns
