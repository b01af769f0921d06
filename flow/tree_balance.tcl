# CLOCK TREE LATENCY BALANCE
# The tree builder balances its branches with delay buffers from its own
# delay model, which overshoots here. On run 021's tree (flow variant r024,
# 4_cts.odb, placement estimates at the slow corner) every gated branch but
# two carried 2 to 12 of its 88 delay buffers, and the sinks arrived from
# 1.92 to 3.02 ns (limits: 2.7 ns insertion, 0.6 ns skew); with the delay
# buffers bypassed they arrived from 1.49 to 2.74 ns, the register tree
# alone from 1.61 to 2.18 ns.
#
# So the builder's delay buffers of core_clk are taken out, and the tree is
# balanced from the timer's own arrivals: every sink that arrives more than
# WINDOW before the latest sink needs the difference, and each node of the
# tree (clock buffer or clock gate) gets, at its input, the delay that all
# sinks below it need and its parent has not given them yet. A delay is a
# chain of delay cells and buffers, longest first, that ends on a buffer of
# the tree's own cell where the remainder allows. The delay cells' slow to
# fast ratio (2.2 to 2.3 in Liberty, without load) is near the buffers' (2.0
# to 2.1), so a tree balanced at the slow corner stays so at the fast one. The latest sink gains nothing, so
# the insertion delay is the unpadded tree's; sinks under one leaf buffer
# keep their spread.
proc ::tree_clock_node {inst} {
  set master [[$inst getMaster] getName]
  if {[string match *lgcp* $master]} {
    return [list CLK GCLK]
  }
  if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
    return [list A X]
  }
  return {}
}

# Sinks of the tree below net, as a nested list: {node input_iterm children sinks}
proc ::tree_collect {net depth} {
  if {$depth > 64} {
    error "tree_balance: clock tree deeper than 64 levels at [$net getName]"
  }
  set children {}
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set pins [::tree_clock_node $inst]
    if {[llength $pins] && [[$iterm getMTerm] getName] eq [lindex $pins 0]} {
      set out [$inst findITerm [lindex $pins 1]]
      if {$out eq "NULL" || [$out getNet] eq "NULL"} continue
      lappend children [list $inst $iterm {*}[::tree_collect [$out getNet] [expr {$depth + 1}]]]
    } else {
      lappend sinks $iterm
    }
  }
  return [list $children $sinks]
}

proc ::tree_arrival {iterm} {
  if {[info exists ::tree_arrivals($iterm)]} {
    return $::tree_arrivals($iterm)
  }
  set arrival {}
  set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  if {[llength $pin] == 1} {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path ne "NULL"} {
      set arrival [sta::time_sta_ui [$path arrival]]
    }
  }
  set ::tree_arrivals($iterm) $arrival
  return $arrival
}

# The least need below a subtree, and every arrival, gathered in one walk.
proc ::tree_min_need {children sinks floor} {
  set least {}
  foreach sink $sinks {
    set arrival [::tree_arrival $sink]
    if {$arrival eq {}} continue
    set need [expr {max(0.0, $floor - $arrival)}]
    if {$least eq {} || $need < $least} {
      set least $need
    }
  }
  foreach child $children {
    lassign $child inst iterm grand sinks_below
    set need [::tree_min_need $grand $sinks_below $floor]
    if {$need eq {}} continue
    if {$least eq {} || $need < $least} {
      set least $need
    }
  }
  return $least
}

# A delay of d ns as cells from the list {cell nominal ...}, longest first,
# each used while at least 80% of its nominal delay is still wanted.
proc ::tree_chain {d cells} {
  set chain {}
  foreach {cell nominal} $cells {
    while {$d >= 0.8 * $nominal} {
      lappend chain $cell $nominal
      set d [expr {$d - $nominal}]
    }
  }
  return $chain
}

proc ::tree_insert_chain {iterm d cells} {
  set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  lassign [$iterm getAvgXY] found x y
  set added 0.0
  set count 0
  # Each insertion goes between the net and the pin, so the last cell
  # inserted drives the pin: the chain ends on the tree's own buffer.
  foreach {cell nominal} [::tree_chain $d $cells] {
    set name "tree_delay_[incr ::tree_delay_count]"
    insert_buffer -buffer_cell $cell -load_pins [get_pins $pin_name] \
      -buffer_name $name -net_name ${name}_net
    # The new cell drives the pin now (insert_buffer may add a number to the
    # names it is given).
    set buffer [[[$iterm getNet] getFirstOutput] getInst]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set added [expr {$added + $nominal}]
    incr count
  }
  return [list $count $added]
}

proc ::tree_place_delays {children sinks floor given cells} {
  set inserted 0
  # A register on a net that also feeds tree nodes (the builder hangs some
  # on upper levels) gets a chain of its own where it needs 0.15 ns more.
  if {[llength $children]} {
    foreach sink $sinks {
      set arrival [::tree_arrival $sink]
      if {$arrival eq {}} continue
      set d [expr {$floor - $arrival - $given}]
      if {$d < 0.15} continue
      incr inserted [lindex [::tree_insert_chain $sink $d $cells] 0]
    }
  }
  foreach child $children {
    lassign $child inst iterm grand sinks_below
    set need [::tree_min_need $grand $sinks_below $floor]
    if {$need eq {}} continue
    lassign [::tree_insert_chain $iterm [expr {$need - $given}] $cells] count added
    incr inserted $count
    incr inserted [::tree_place_delays $grand $sinks_below $floor [expr {$given + $added}] $cells]
  }
  return $inserted
}

proc ::tree_spread {children sinks} {
  set low {}
  set high {}
  foreach sink $sinks {
    set arrival [::tree_arrival $sink]
    if {$arrival eq {}} continue
    if {$low eq {} || $arrival < $low} { set low $arrival }
    if {$high eq {} || $arrival > $high} { set high $arrival }
  }
  foreach child $children {
    lassign [::tree_spread [lindex $child 2] [lindex $child 3]] l h
    if {$l eq {}} continue
    if {$low eq {} || $l < $low} { set low $l }
    if {$high eq {} || $h > $high} { set high $h }
  }
  return [list $low $high]
}

proc ::balance_clock_tree {clock window cells} {
  set block [ord::get_db_block]
  set ::tree_delay_count 0
  # The builder's delay buffers of this clock leave the tree.
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match delaybuf_*_$clock [$inst getName]]} continue
    set in [[$inst findITerm A] getNet]
    set out [[$inst findITerm X] getNet]
    foreach iterm [$out getITerms] {
      if {[$iterm getInst] eq $inst} continue
      $iterm disconnect
      $iterm connect $in
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out
    incr removed
  }
  set root [[$block findBTerm $clock] getNet]
  estimate_parasitics -placement
  array unset ::tree_arrivals
  sta::find_timing
  lassign [::tree_collect $root 0] children sinks
  lassign [::tree_spread $children $sinks] low high
  if {$low eq {}} {
    error "tree_balance: no arrival at any sink of $clock"
  }
  puts [format "tree balance %s: %d delay buffers of the builder removed; sinks arrive %.3f to %.3f ns" \
    $clock $removed $low $high]
  for {set round 1} {$round <= 2} {incr round} {
    lassign [::tree_collect $root 0] children sinks
    lassign [::tree_spread $children $sinks] low high
    set floor [expr {$high - $window}]
    set inserted [::tree_place_delays $children $sinks $floor 0.0 $cells]
    estimate_parasitics -placement
    array unset ::tree_arrivals
    sta::find_timing
    lassign [::tree_collect $root 0] children sinks
    lassign [::tree_spread $children $sinks] low high
    puts [format "tree balance %s round %d: %d delay cells below floor %.3f ns; sinks arrive %.3f to %.3f ns" \
      $clock $round $inserted $floor $low $high]
  }
}

# A buffer beside the clock port, driving everything the port drove.
proc ::buffer_clock_port {clock cell} {
  set bterm [[ord::get_db_block] findBTerm $clock]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set loads [llength [[$bterm getNet] getITerms]]
  insert_buffer -buffer_cell $cell -net [get_nets [[$bterm getNet] getName]] \
    -location [list [expr {$x + 10}] $y] -buffer_name ${clock}_port_buffer -net_name ${clock}_port_net
  puts [format "clock port %s: buffer %s at %.2f %.2f um drives its %d loads" $clock $cell [expr {$x + 10}] $y $loads]
}
