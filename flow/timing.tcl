# Setup at the slow corner on a placed database, with placement parasitics:
# WNS, TNS and the worst endpoints with their start points and RTL units.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(TRK_ODB)
read_sdc $::env(TRK_SDC)
source $::env(TRK_ROOT)/flow/rc.tcl
estimate_parasitics -placement

# The instance path of a register, from its flattened name.
proc unit_of {name} {
  set path [lrange [split [lindex [split $name /] 0] .] 0 end-1]
  if {![llength $path]} {
    return trk
  }
  return [join $path .]
}

puts "TIMING [file tail $::env(TRK_ODB)]"
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  puts [format "%-5s setup WNS %.3f ns TNS %.2f ns, hold WNS %.3f ns" $corner \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
}

set paths [find_timing_paths -path_delay max -scenes slow -group_path_count 400 -endpoint_path_count 1 -sort_by_slack]
puts "Worst setup endpoints (slow corner)"
puts [format "%8s  %-40s %s" slack "start unit -> end unit" "start -> end"]
set shown 0
foreach path $paths {
  if {$shown == 30} break
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  puts [format "%8.3f  %-40s %s -> %s" [get_property $path slack] "[unit_of $start] -> [unit_of $end]" $start $end]
  incr shown
}

set count {}
set worst {}
foreach path $paths {
  if {[get_property $path slack] >= 0} break
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set pair "[unit_of $start] -> [unit_of $end]"
  dict incr count $pair
  if {![dict exists $worst $pair]} {
    dict set worst $pair [format "%.3f  %s -> %s" [get_property $path slack] $start $end]
  }
}
puts "Failing endpoints by unit pair (of the worst 400), with the worst path of each"
dict for {pair number} $count {
  puts [format "%6d  %s" $number $pair]
  puts "        [dict get $worst $pair]"
}
report_checks -path_delay max -scenes slow -fields {fanout capacitance slew} -digits 3
