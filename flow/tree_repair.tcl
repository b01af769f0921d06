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

source $::env(TRK_ROOT)/flow/clock_nets.tcl

# LATENCY BALANCE
# The builder's delay buffers of core_clk give way to a balance from the
# timer's arrivals (flow/tree_balance.tcl): sinks within 0.40 ns of the
# latest one, delay cells of 0.72 and 0.28 ns and buffers of 0.10 ns
# (nominal slow-corner delays with their loads here).
set_propagated_clock [all_clocks]
source $::env(TRK_ROOT)/flow/tree_balance.tcl
::balance_clock_tree core_clk 0.40 {sg13g2_dlygate4sd3_1 0.72 sg13g2_dlygate4sd1_1 0.28 sg13g2_buf_16 0.10}
# The port, with the input driver of the constraints, drove the long net to
# the builder's two roots at the tree's centre: 0.28 to 0.37 ns at the slow
# corner on run 022's tree (flow variant r025). A buffer of the tree's cell
# beside the pin drives that net instead; on the same tree, with placement
# estimates, every sink then arrived about 0.2 ns earlier and the spread
# stayed as it was.
::buffer_clock_port core_clk sg13g2_buf_16
detailed_placement

# REATTACH SRAM CLOCK PINS
# Each SRAM gets a clock buffer of its own, a sibling of the leaf buffers
# that clock the registers: the new buffer hangs on the free-running net
# that feeds leaf buffers nearest to the SRAM's clock pins, and drives only
# those pins. The SRAM is then clocked at register-tree latency, however
# full the leaf nets near it are. The leaf net ahead of the capture
# registers' clock gate would clock it about 0.5 ns early; a leaf net with room far away (run 010: 173 um)
# clocked it late enough to break the skew limit.
set feeding_nets [dict create]
dict for {net_name sites} $register_sites {
  set leaf_driver [[$block findNet $net_name] getFirstOutput]
  if {$leaf_driver eq "NULL"} continue
  set input [[$leaf_driver getInst] findITerm A]
  if {$input eq "NULL" || [$input getNet] eq "NULL"} continue
  set feeding [$input getNet]
  dict set feeding_nets [$feeding getName] [list $feeding [$leaf_driver getInst]]
}
set pins_by_inst [dict create]
foreach entry $::sram_clock_pins {
  lassign $entry name pin
  dict lappend pins_by_inst $name $pin
}
set count 0
dict for {name pins} $pins_by_inst {
  set inst [$block findInst $name]
  lassign [[$inst findITerm [lindex $pins 0]] getAvgXY] found x y
  set target {}
  set nearest {}
  dict for {feeding_name entry} $feeding_nets {
    lassign $entry feeding leaf_buffer
    if {[clock_loads $feeding] >= 8} continue
    foreach iterm [$feeding getITerms] {
      lassign [$iterm getAvgXY] found px py
      set distance [expr {abs($px - $x) + abs($py - $y)}]
      if {$nearest eq {} || $distance < $nearest} {
        set nearest $distance
        set target $feeding
        set sibling $leaf_buffer
        set site [list $px $py]
      }
    }
  }
  if {$target eq {}} {
    error "no free-running net that feeds leaf buffers has room for a buffer for $name"
  }
  set buffer [odb::dbInst_create $block [$sibling getMaster] "sram_clkbuf_$count"]
  set net [odb::dbNet_create $block "sram_clk_$count"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $target
  [$buffer findITerm X] connect $net
  foreach pin $pins {
    [$inst findITerm $pin] connect $net
  }
  # Beside the feeding net's nearest pin, so that the feeding net, which
  # clocks the sibling leaves, gains no long wire; the buffer drives the
  # distance to the SRAM alone. Detailed placement moves it to a free site.
  $buffer setLocation {*}$site
  $buffer setPlacementStatus PLACED
  incr count
  puts [format "SRAM clock %-22s %-12s on %s, buffer on %s (%d loads), its nearest pin %.1f um away" \
    $name [join $pins ,] [$net getName] [$target getName] [clock_loads $target] \
    [ord::dbu_to_microns $nearest]]
}
global_connect

# CONSTRAINTS WITH THE BUILT TREE
# The SDC is read again so that its port delays take the tree's mean
# arrival as reference, with the scan paths timed for the hold repair
# (flow/scan_free_sdc.tcl). The stage's SDC, which global routing reads,
# is written from these constraints.
set ::clock_tree_built 1
source $::env(TRK_ROOT)/flow/scan_free_sdc.tcl
read_sdc [::scan_free_sdc $::env(TRK_SDC) $::env(RESULTS_DIR)/4_cts_scan_free.sdc]
estimate_parasitics -placement

# Far clock sinks (flow/far_clock_sinks.tcl) are not buffered here. Run 020
# (flow variant r023) did so, 98 buffers, and its global route then ended
# with congestion after the hold repair (GRT-0116); run 019 (r022), the same
# without them, routed.

# REPAIR
# Few passes an endpoint: the default lets setup repair spend its time on
# the lanes' long paths, which stall near -4.2 ns.
set start [clock seconds]
repair_timing_helper -setup -max_passes 20
puts "setup repair: [expr {[clock seconds] - $start}] s"
source $::env(TRK_ROOT)/flow/rebuffer_chains.tcl
if {[::remove_rebuffer_chains 4]} {
  estimate_parasitics -placement
  set start [clock seconds]
  repair_timing_helper -setup -max_passes 10 -skip_buffering
  puts "setup repair without buffering: [expr {[clock seconds] - $start}] s"
}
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
