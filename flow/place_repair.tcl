# SETUP REPAIR AT PLACEMENT
# The tree and routing stages start from a placement that is already sized
# and rebuffered, so their own repair has little left to do.
#
# Run 032 measured this stage on CI's global placement of commit 9525330
# (flow/timing.tcl on 3_place.odb, slow corner):
#   three passes, lockup hop unbounded (flow/stitched_sdc.tcl)  -1.042 ns
#   three passes, constraints of the stitched netlist            -1.068 ns
#   twenty passes                                                -0.506 ns
#   twenty passes, weak drivers, legalised, repaired again       -0.262 ns
# The repair stops by itself after ten passes on this block. With three it
# left sg13g2_nand4_1 _090733_ on 99 fF (1.79 ns slew) on the worst path:
# the kit has no stronger nand4, and the slew is inside Liberty's 2.5 ns
# limit, so repair_design leaves it too.
estimate_parasitics -placement
# Clock gates are kept out of this repair, so that its gate cloning cannot
# copy them. (Run 019's copy of u_ingest.u_divide_gate, first blamed on this
# repair, is made by the clock tree builder: run 032.)
set gates {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match *lgcp* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
    lappend gates $inst
  }
}
repair_timing -setup -repair_tns 100 -max_passes 20 -match_cell_footprint -verbose

# Weak drivers on long nets near the critical paths (flow/weak_drivers.tcl,
# as in the routed ECO): on paths with less than 0.5 ns of setup slack, an
# output pin with more than 0.4 ns of slew on more than 20 fF is sized up to
# the next drive of its function, or gets a sg13g2_buf_8 beside it where the
# kit has none. Hold is not judged before the tree. The new buffers sit on
# their drivers, so the cells are legalised before the repair runs again:
# without that, detailed placement later moved cells up to 164 um and one
# buffer 250 um from its driver, and the placement read -0.861 ns instead of
# the repair's -0.204 ns (run 032, variant pl5).
source $::env(TRK_ROOT)/flow/weak_drivers.tcl
if {[::eco_weak_drivers place 0.5 0.4 0.02 {}]} {
  set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  detailed_placement
  estimate_parasitics -placement
  repair_timing -setup -repair_tns 100 -max_passes 20 -match_cell_footprint -verbose
}
foreach inst $gates {
  $inst setDoNotTouch 0
}
report_worst_slack -max
report_tns
