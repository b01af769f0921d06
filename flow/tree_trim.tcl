# CLOCK TREE TRIM AT THE ROUTED ECO
# The tree builder balances the register tree against the gated subtrees
# with chains of delay buffers (delaybuf_*, sg13g2_buf_16), and on run 019's
# block it overshot: at the slow corner the core_clk sinks arrive from 2.103
# to 3.037 ns, and the sinks after 2.7 ns have 4 to 9 such buffers above
# them, where the earliest have none to 2 (scripts/clock_tree.tcl on r022h,
# and a walk of its tree). Both limits of the specification, 2.7 ns of
# insertion and 0.6 ns of skew at every corner, then miss.
#
# The trim walks the tree from the clock port and removes chain buffers from
# the top down: a delay buffer goes where sinks below it still arrive after
# MAX_ARRIVAL (less what was removed above) and none of them would then
# arrive before MIN_ARRIVAL (the earliest sink of the clock before the trim,
# so that the spread only shrinks). Its loads move onto its input net. The
# buffer's own delay, output less input arrival, stands for what a removal
# gives; the longer net left behind takes a little of it back.
#
# A buffer is removed only where its driver then has at most 8 loads (the
# Liberty fanout limit binds the tree too). Sinks that are late for another
# reason, a long tree net, are handled below.
proc ::trim_arrival {pin_name} {
  set pin [get_pins -quiet $pin_name]
  if {![llength $pin]} {
    return {}
  }
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} {
    return {}
  }
  return [sta::time_sta_ui [$path arrival]]
}

proc ::trim_tree_cell {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master] ||
                [string match sg13g2_inv_* $master] || [string match *lgcp* $master]}]
}

proc ::trim_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Node records: name -> {parent input_arrival output_arrival lo hi count}.
proc ::trim_walk {net parent} {
  set lo 1e9
  set hi -1e9
  set count 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match *antenna* $master]} continue
    set pin "[$inst getName]/[[$iterm getMTerm] getName]"
    if {[::trim_tree_cell $inst]} {
      if {[string match *lgcp* $master] && [[$iterm getMTerm] getName] ne "CLK"} continue
      set out [::trim_output $inst]
      if {$out eq "NULL" || [$out getNet] eq "NULL"} continue
      lassign [::trim_walk [$out getNet] [$inst getName]] l h c
      if {!$c} continue
      dict set ::trim_nodes [$inst getName] [list $parent [::trim_arrival $pin] \
        [::trim_arrival "[$inst getName]/[[$out getMTerm] getName]"] $l $h $c]
      lappend ::trim_children($parent) [$inst getName]
    } else {
      set a [::trim_arrival $pin]
      if {$a eq {}} continue
      set l $a
      set h $a
      set c 1
    }
    set lo [expr {min($lo, $l)}]
    set hi [expr {max($hi, $h)}]
    incr count $c
  }
  return [list $lo $hi $count]
}

proc ::trim_remove {inst} {
  set in_net [[$inst findITerm A] getNet]
  set out_net [[::trim_output $inst] getNet]
  set loads {}
  foreach iterm [$out_net getITerms] {
    if {[$iterm getInst] ne $inst} {
      lappend loads $iterm
    }
  }
  [$inst findITerm A] disconnect
  [::trim_output $inst] disconnect
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $in_net
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out_net
}

proc ::trim_visit {name shift min_arrival max_arrival} {
  lassign [dict get $::trim_nodes $name] parent in_arrival out_arrival lo hi count
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {[string match delaybuf_* $name] && $in_arrival ne {} && $out_arrival ne {}} {
    set delay [expr {$out_arrival - $in_arrival}]
    set driver_loads [llength [[[$inst findITerm A] getNet] getITerms]]
    set own_loads [llength [[[::trim_output $inst] getNet] getITerms]]
    # Loads on the driver's net after the removal, the driver's output pin
    # and this buffer's input left out.
    set fanout [expr {$driver_loads - 2 + $own_loads - 1}]
    if {$hi - $shift > $max_arrival && $lo - $shift - $delay >= $min_arrival && $fanout <= 8} {
      lappend ::trim_removed [list $name $delay $count [expr {$lo - $shift}] [expr {$hi - $shift}]]
      set shift [expr {$shift + $delay}]
    }
  }
  if {[info exists ::trim_children($name)]} {
    foreach child $::trim_children($name) {
      ::trim_visit $child $shift $min_arrival $max_arrival
    }
  }
}

# LONG TREE NETS
# After the removals, a tree cell whose input arrives more than 0.2 ns after
# its driver's output, and which has sinks after MAX_ARRIVAL, hangs on a
# long net: on r022h the gate of u_ingest.magnitude_clk stood 580 um north
# of its registers, and clkbuf_1_0_0 drove three buffers 600 to 860 um
# south of it, whose 12 registers arrived at 3.02 to 3.04 ns. Such loads
# of one driver get a buffer (sg13g2_buf_16) half-way between the driver
# and their centre, which halves the wire that each net carries.
proc ::trim_repeat_long_nets {clock max_arrival prefix} {
  sta::find_timing
  set block [ord::get_db_block]
  set ::trim_nodes [dict create]
  array unset ::trim_children
  ::trim_walk [[$block findBTerm $clock] getNet] $clock
  set repeaters 0
  foreach parent [array names ::trim_children] {
    if {![dict exists $::trim_nodes $parent]} continue
    set driver_out [lindex [dict get $::trim_nodes $parent] 2]
    if {$driver_out eq {}} continue
    set far {}
    foreach child $::trim_children($parent) {
      lassign [dict get $::trim_nodes $child] p in_arrival out_arrival lo hi count
      if {$in_arrival ne {} && $in_arrival - $driver_out > 0.2 && $hi > $max_arrival} {
        lappend far $child
      }
    }
    if {![llength $far]} continue
    lassign [[$block findInst $parent] getLocation] dx dy
    set cx 0.0
    set cy 0.0
    set pins {}
    foreach child $far {
      set inst [$block findInst $child]
      lassign [$inst getLocation] x y
      set cx [expr {$cx + $x / double([llength $far])}]
      set cy [expr {$cy + $y / double([llength $far])}]
      set input [expr {[string match *lgcp* [[$inst getMaster] getName]] ? "CLK" : "A"}]
      lappend pins [get_pins "$child/$input"]
    }
    set mx [ord::dbu_to_microns [expr {round(($dx + $cx) / 2.0)}]]
    set my [ord::dbu_to_microns [expr {round(($dy + $cy) / 2.0)}]]
    insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $pins -location [list $mx $my] \
      -buffer_name ${prefix}_clkrep_$repeaters -net_name ${prefix}_clkrepnet_$repeaters
    puts [format "tree trim: %s drives %s late through a long net; %s_clkrep_%d at (%.1f, %.1f)" \
      $parent [join $far {, }] $prefix $repeaters $mx $my]
    incr repeaters
  }
  return $repeaters
}

proc ::trim_clock_tree {clock max_arrival prefix} {
  sta::find_timing
  set block [ord::get_db_block]
  set ::trim_nodes [dict create]
  array unset ::trim_children
  set ::trim_removed {}
  lassign [::trim_walk [[$block findBTerm $clock] getNet] $clock] lo hi count
  puts [format "tree trim: %s %d sinks, %.3f to %.3f ns before" $clock $count $lo $hi]
  if {[info exists ::trim_children($clock)]} {
    foreach child $::trim_children($clock) {
      ::trim_visit $child 0.0 $lo $max_arrival
    }
  }
  # The walk is done on the tree as it stood; the removals follow it.
  foreach item $::trim_removed {
    lassign $item name delay sinks first last
    ::trim_remove [$block findInst $name]
    puts [format "tree trim: %s removed (%.3f ns; %d sinks, %.3f to %.3f ns above it after the removals higher up)" \
      $name $delay $sinks $first $last]
  }
  set repeaters [::trim_repeat_long_nets $clock $max_arrival $prefix]
  sta::find_timing
  set lo2 1e9
  set hi2 -1e9
  set late 0
  foreach pin [get_pins -quiet [all_registers -clock [get_clocks $clock] -clock_pins]] {
    set a [::trim_arrival [get_full_name $pin]]
    if {$a eq {}} continue
    set lo2 [expr {min($lo2, $a)}]
    set hi2 [expr {max($hi2, $a)}]
    if {$a > $max_arrival} {
      incr late
    }
  }
  puts [format "tree trim: %d delay buffers removed, %d repeaters; register clock pins %.3f to %.3f ns, %d after %.3f ns (new nets without wires)" \
    [llength $::trim_removed] $repeaters $lo2 $hi2 $late $max_arrival]
  return [llength $::trim_removed]
}

# RE-PARENTING A LATE TREE CELL
# ::trim_reparent PATTERN DRIVER moves the input of the one tree cell whose
# name matches PATTERN onto the output net of the tree cell DRIVER, so that
# its subtree takes the clock from higher up the tree. Used by name where a
# walk of the tree shows a subtree late because of where it hangs (see
# flow/eco.tcl); DRIVER keeps at most 8 loads.
proc ::trim_reparent {pattern driver_name} {
  set block [ord::get_db_block]
  set matches {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend matches $inst
    }
  }
  if {[llength $matches] != 1} {
    error "tree reparent: $pattern matches [llength $matches] instances"
  }
  set inst [lindex $matches 0]
  set driver [$block findInst $driver_name]
  if {$driver eq "NULL"} {
    error "tree reparent: no instance $driver_name"
  }
  set input [expr {[string match *lgcp* [[$inst getMaster] getName]] ? "CLK" : "A"}]
  set new_net [[::trim_output $driver] getNet]
  set old_net [[$inst findITerm $input] getNet]
  set loads [expr {[llength [$new_net getITerms]] - 1 + 1}]
  if {$loads > 8} {
    error "tree reparent: $driver_name would drive $loads loads"
  }
  set before [::trim_arrival "[$inst getName]/$input"]
  [$inst findITerm $input] disconnect
  [$inst findITerm $input] connect $new_net
  sta::find_timing
  puts [format "tree reparent: %s/%s from %s to %s (%s), %d loads there; input arrival %.3f ns before, %.3f ns without the new wire" \
    [$inst getName] $input [$old_net getName] [$new_net getName] $driver_name $loads $before \
    [::trim_arrival "[$inst getName]/$input"]]
}
