# ECO, LAST PART: ANTENNAS, FILL AND PARASITICS
# Sourced at the end of flow/eco.tcl, or run alone (flow/eco.sh SOURCE ECO
# finish) on the ECO's routed 6_0_eco_routed.odb. It writes 6_1_fill.odb;
# 6_1_fill.sdc stays the source variant's, the flow's functional
# constraints (the scan-free copy is for the repair alone).
# flow/eco.sh SOURCE ECO antenna runs it on a copy of a finished ECO
# variant's 6_1_fill.odb (ECO_FINISH_FROM=6_1_fill.odb) for more antenna
# rounds: r022zd (run 030) kept one net over the limit after its three
# rounds (net8100 at rebuffer8106/A, Metal2 ratio 331 against 200, in
# check_antennas and in sign-off alike). The fillers are removed first, and
# every placed cell is LOCKED across the rounds, so that only the new diodes
# move. ECO_ANTENNA_ROUNDS (default 3) bounds the rounds.
set max_rounds [expr {[info exists ::env(ECO_ANTENNA_ROUNDS)] ? $::env(ECO_ANTENNA_ROUNDS) : 3}]
if {![info exists ::eco_odb]} {
  set ::eco_odb [expr {[info exists ::env(ECO_FINISH_FROM)] ? $::env(ECO_FINISH_FROM) : "6_0_eco_routed.odb"}]
  source $::env(TRK_ROOT)/flow/eco_lib.tcl
  set_thread_count $::env(NUM_CORES)
  if {$::eco_odb eq "6_1_fill.odb"} {
    remove_fillers
    set f [open $::env(RESULTS_DIR)/eco_locked.txt w]
    set locked 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        puts $f [$inst getName]
        incr locked
      }
    }
    close $f
    puts "eco: fillers removed, $locked placed cells locked for the antenna rounds"
  }
}
set rounds 0
while {[check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas_$rounds.log] && $rounds < $max_rounds} {
  repair_antennas -allow_congestion
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc_$rounds.rpt -verbose 1
  incr rounds
}
if {[check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas_final.log]} {
  puts "eco: antenna violations remain after $rounds rounds"
}
# The cells that flow/eco.tcl locked are PLACED again.
if {[file exists $::env(RESULTS_DIR)/eco_locked.txt]} {
  set unlocked 0
  foreach name [split [read [set f [open $::env(RESULTS_DIR)/eco_locked.txt]]] \n] {
    if {$name eq {}} continue
    set inst [[ord::get_db_block] findInst $name]
    if {$inst ne "NULL" && [$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
      incr unlocked
    }
  }
  close $f
  puts "eco: $unlocked cells PLACED again"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# The database is written before the extraction: extract_parasitics drops
# the router's patches, and run 025's first sign-off found 8,191 Metal2,
# 958 Metal3 and 131 Metal4 minimum-area faults where it came after.
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
eco_parasitics eco_after
eco_report "after ECO"
