set block [ord::get_db_block]

# FREE-RUNNING LEAF NETS
# An SRAM must stay on the free-running clock, never on a gated one. A net
# is free-running when its walk up through clock buffers reaches the port
# without meeting a clock gate.
proc free_running {net} {
  while {![llength [$net getBTerms]]} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set cell [$driver getInst]
    set input [$cell findITerm A]
    if {[string match *lgcp* [[$cell getMaster] getName]] || $input eq "NULL" || [$input getNet] eq "NULL"} {
      return 0
    }
    set net [$input getNet]
  }
  return 1
}

proc clock_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

set register_sites [dict create]
set checked [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match *lgcp* [$master getName]]} continue
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
  set name [[$clock getNet] getName]
  if {![dict exists $checked $name]} {
    dict set checked $name [free_running [$clock getNet]]
  }
  if {[dict get $checked $name]} {
    dict lappend register_sites $name [$inst getLocation]
  }
}

# REATTACH SRAM CLOCK PINS
# Each SRAM joins the free-running leaf net of the register nearest to its
# clock pins that still has room under the fanout limit of 8. Its capture
# registers stand right below the pins, so the SRAM is clocked at register
# tree latency beside them. The leaf net ahead of their clock gate would
# clock it about 0.5 ns early.
set pins_by_inst [dict create]
foreach entry $::sram_clock_pins {
  lassign $entry name pin
  dict lappend pins_by_inst $name $pin
}
dict for {name pins} $pins_by_inst {
  set inst [$block findInst $name]
  lassign [[$inst findITerm [lindex $pins 0]] getAvgXY] found x y
  set target {}
  set nearest {}
  dict for {net_name sites} $register_sites {
    set net [$block findNet $net_name]
    if {[clock_loads $net] + [llength $pins] > 8} continue
    foreach site $sites {
      set distance [expr {abs([lindex $site 0] - $x) + abs([lindex $site 1] - $y)}]
      if {$nearest eq {} || $distance < $nearest} {
        set nearest $distance
        set target $net
      }
    }
  }
  if {$target eq {}} {
    error "no free-running leaf net has room for the clock pins of $name"
  }
  foreach pin $pins {
    [$inst findITerm $pin] connect $target
  }
  puts [format "SRAM clock %-22s %-12s on %s, %d loads, register %.1f um away" $name [join $pins ,] \
    [$target getName] [clock_loads $target] [ord::dbu_to_microns $nearest]]
}

# CONSTRAINTS WITH THE BUILT TREE
# The SDC is read again so that its port delays take the tree's mean
# arrival as reference.
set ::clock_tree_built 1
read_sdc $::env(TRK_SDC)
estimate_parasitics -placement

# REPAIR
# Few passes an endpoint: the default lets setup repair spend its time on
# the lanes' long paths, which stall near -4.2 ns.
set start [clock seconds]
repair_timing_helper -setup -max_passes 20
puts "setup repair: [expr {[clock seconds] - $start}] s"
set start [clock seconds]
repair_timing_helper -hold
puts "hold repair: [expr {[clock seconds] - $start}] s"

detailed_placement
check_placement -verbose
estimate_parasitics -placement

foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  puts [format "after tree, %-4s setup WNS %.3f ns TNS %.2f ns, hold WNS %.3f ns" $corner \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
}
