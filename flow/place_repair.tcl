# SETUP REPAIR AT PLACEMENT
# The tree and routing stages start from a placement that is already sized
# and rebuffered, so their own repair has little left to do. A few passes
# take most of the gain; the rest waits for the clock tree.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -max_passes 3 -match_cell_footprint -verbose
report_worst_slack -max
report_tns
