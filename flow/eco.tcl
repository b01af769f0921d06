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
set block [ord::get_db_block]

# PARASITICS
# The routed wires are extracted with the kit's OpenRCX rules, as sign-off
# does, and read back as SPEF with the capacitance scaled for each corner as
# sign-off scales it (1.12 slow, 0.88 fast; see flow/rc.tcl).
proc eco_parasitics {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/$name.spef
  write_spef $spef
  foreach {corner scale} {slow 1.12 fast 0.88} {
    exec sed -e "s/^\\*C_UNIT 1 PF/*C_UNIT $scale PF/" $spef > $::env(RESULTS_DIR)/${name}_$corner.spef
    if {[exec grep -c "^\\*C_UNIT $scale PF" $::env(RESULTS_DIR)/${name}_$corner.spef] != 1} {
      error "eco: no capacitance unit to scale in $spef"
    }
    read_spef -corner $corner $::env(RESULTS_DIR)/${name}_$corner.spef
  }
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
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS_DIR)/eco_[string map {" " _} $label]_electrical.rpt
  foreach kind {slew capacitance fanout} {
    puts [format "%s: %-4s max %s violations %d" $label slow $kind [sta::max_${kind}_violation_count]]
  }
}

# Every instance with its master and location, and every net with its pins,
# before the changes, to find what they touched.
proc eco_snapshot {} {
  set insts [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set insts [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  set nets [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return [list $insts $nets]
}

# Nets whose pins changed, or whose cells were added, resized or moved.
proc eco_touched {before} {
  lassign $before insts nets
  set block [ord::get_db_block]
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {[dict exists $insts $name] && [dict get $insts $name] eq $now} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      dict set touched [$net getName] $net
    }
  }
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[dict exists $touched $name]} continue
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    if {![dict exists $nets $name] || [dict get $nets $name] ne [lsort $pins]} {
      dict set touched $name $net
    }
  }
  return $touched
}

# The routed block's own figures are the sign-off run's (or the final
# report's): extracted parasitics read in this session ahead of the repair's
# estimates stop repair_design with EST-0104.
set before [eco_snapshot]

# GLOBAL ROUTE
# A loaded routed database has no global route. The nets are routed
# globally again, after pin access as in the flow's step and with the
# flow's layers and reserves, so that the repair's changes can be routed
# incrementally and the detailed router gets guides for them.
remove_fillers
source $::env(FASTROUTE_TCL)
source $::env(TRK_ROOT)/flow/global_route.tcl
set_thread_count $::env(NUM_CORES)
pin_access
global_route -congestion_iterations 30

# CLOCK NETS
# The clock-net repairs of flow/clock_nets.tcl (fanout over 8 at a tree
# buffer, leaf buffers across a macro from their registers), for blocks
# whose tree was built before they were in the flow. They edit the database
# before any estimate is made: edits made while the repair's estimates are
# live stop repair_design with EST-0104.
if {[info exists ::env(ECO_CLOCK)] && $::env(ECO_CLOCK)} {
  source $::env(TRK_ROOT)/flow/clock_nets.tcl
}
# Repair on global-route estimates stops in repair_design with RSZ-0074 on
# a loaded routed block (run 013's: "found route to 1 pins, expected 2"),
# even after pin access, so the repair estimates wires by placement, with
# flow/rc.tcl's values; the extraction after the reroute is what counts.
estimate_parasitics -placement
eco_report "placement estimate"

# REPAIR
# Outside an incremental global route: inside one, setup repair on
# placement estimates stopped with GRT-0703 on run 013's block.
set start [clock seconds]
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose
puts "eco repair_design: [expr {[clock seconds] - $start}] s"
set start [clock seconds]
repair_timing -setup -repair_tns 100 -max_passes 20 -verbose
puts "eco setup repair: [expr {[clock seconds] - $start}] s"
set start [clock seconds]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
puts "eco hold repair: [expr {[clock seconds] - $start}] s"
detailed_placement
check_placement -verbose
eco_report "after repair, estimated"

# Nets of new, resized or moved cells, and nets whose pins changed, lose
# their wires; global routing then runs again in full, so that every net
# has a guide, and the detailed router keeps the wires that are left.
set touched [eco_touched $before]
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $touched] nets rerouted"
# With the flow's reserves this global route ended with overflow on run
# 013's block (GRT-0116), and after antenna repair the detailed router then
# refused the guides (DRT-0352). Its guides only steer the detailed router
# over the nets that lost their wires, so the reserves are lowered here.
set_global_routing_layer_adjustment Metal2 0.45
set_global_routing_layer_adjustment Metal3 0.25
set_global_routing_layer_adjustment Metal4-Metal5 0.05
global_route -congestion_iterations 30 -allow_congestion

# ROUTE AND FILL
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
orfs_write_db $::env(RESULTS_DIR)/6_0_eco_routed.odb
set rounds 0
while {[check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas_$rounds.log] && $rounds < 3} {
  repair_antennas -allow_congestion
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc_$rounds.rpt -verbose 1
  incr rounds
}
if {[check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas_final.log]} {
  puts "eco: antenna violations remain after $rounds rounds"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

eco_parasitics eco_after
eco_report "after ECO"
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
