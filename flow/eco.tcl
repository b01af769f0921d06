# ECO ON THE ROUTED BLOCK
# Runs in a variant of its own, on a copy of a finished variant's results.
# It repairs what the routed block still misses with the wires' own
# parasitics, reroutes only the nets it touched and writes 6_1_fill.odb, from
# which the flow's report and GDS steps run again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
set_dont_use $::env(DONT_USE_CELLS)

set ::clock_tree_built 1
read_sdc $::env(TRK_SDC)
set_propagated_clock [all_clocks]

# Extracted wires are read back as SPEF, as the flow's final report does,
# so that the timer uses them.
proc eco_parasitics {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
  read_spef $::env(RESULTS_DIR)/$name.spef
}

proc eco_report {label} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts [format "%s: %-4s setup WNS %.3f ns TNS %.2f ns, hold WNS %.3f ns TNS %.2f ns" $label $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
  }
}

eco_parasitics eco_before
eco_report "routed"

# Every instance and net before the repair, to find what it changed.
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# REPAIR
# The routing layers and their reserves are the flow's, so that the
# incremental global route matches the guides that the wires follow.
source $::env(FASTROUTE_TCL)
source $::env(TRK_ROOT)/flow/global_route.tcl
remove_fillers
global_route -start_incremental
# Resized and new cells may move in legalization; their nets are rerouted.
# Rebuffering needs a global route of every net it touches, which a loaded
# routed database lacks (RSZ-0074 on run 011's block), so setup repair only
# sizes gates and swaps pins here.
repair_timing -setup -sequence "sizeup,swap" -repair_tns 100 -max_passes 10 -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -match_cell_footprint -verbose
detailed_placement
check_placement -verbose

# Nets of new, resized or moved cells lose their wires.
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set touched [$net getName] $net
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $touched] nets rerouted"
global_route -end_incremental

# ROUTE AND FILL
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

eco_parasitics eco_after
eco_report "after ECO"
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
