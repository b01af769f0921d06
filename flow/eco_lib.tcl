# ECO: LOADING AND PARASITICS
# Sourced by flow/eco.tcl (on 6_1_fill.odb) and flow/eco_finish.tcl (on
# 6_0_eco_routed.odb, when the ECO resumes after its detailed route), with
# ::eco_odb set to the database to load. The SDC is the source variant's.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::eco_odb 6_1_fill.sdc
set_dont_use $::env(DONT_USE_CELLS)

set ::clock_tree_built 1
# The functional constraints with the scan paths timed (flow/scan_free_sdc.tcl).
source $::env(TRK_ROOT)/flow/scan_free_sdc.tcl
read_sdc [::scan_free_sdc $::env(TRK_SDC) $::env(RESULTS_DIR)/eco_scan_free.sdc]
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

