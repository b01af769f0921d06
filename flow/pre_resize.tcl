# BEFORE THE RESIZE STAGE: constraints of the stitched netlist, then the
# balanced fanout trees.
source $::env(TRK_ROOT)/flow/stitched_sdc.tcl
source $::env(TRK_ROOT)/flow/fanout_trees.tcl
