# WEAK DRIVERS ON LONG NETS (routed ECO)
# Some functions have one drive strength in the kit (sg13g2_nand4_1,
# sg13g2_o21ai_1, sg13g2_nand3_1, sg13g2_xnor2_1, sg13g2_a22oi_1 and
# others), so sizing cannot help them when routing leaves them on a long
# wire. On r022p's routed block the worst path had sg13g2_nand4_1
# _090672_ on 124 fF (2.21 ns slew, 1.78 ns of delay at the slow corner),
# the second sg13g2_nand4_1 _090843_ on 91 fF (1.45 ns) and the lane paths
# sg13g2_o21ai_1 _106417_ on 94 fF (1.15 ns). A repair at a setup margin of
# 0.1 ns left them, since their paths then read above the margin; the
# reroute after the ECO then cost those paths up to 0.2 ns, which a slew
# of 1 to 2 ns turns into large delay changes.
#
# ::eco_weak_drivers takes every path at the slow corner with less than
# MARGIN of setup slack, and each data-path output pin on it whose slew
# exceeds SLEW_LIMIT and whose net carries more than CAP_MIN: the driver is
# sized up to the next drive of its function where the kit has one, and
# otherwise gets a sg13g2_buf_8 beside it that drives the whole net. A
# driver whose pin has less than HOLD_MIN of hold slack at either corner is
# left alone, since the buffer speeds up the far loads.
#
# It runs after the last read of the extracted parasitics: the new nets
# have no extraction, so the figures that follow it do not show its effect
# until the block is routed and extracted again.

# The next drive of a cell's function in the kit, or {} where it has none.
proc eco_stronger {cell_name} {
  if {![regexp {^(.*)_([0-9]+)$} $cell_name -> base drive]} {
    return {}
  }
  foreach next {2 4 8 16} {
    if {$next <= $drive} continue
    set lib_cell [get_lib_cells -quiet */${base}_$next]
    if {[llength $lib_cell] && ![get_property [lindex $lib_cell 0] dont_use]} {
      return [get_name [lindex $lib_cell 0]]
    }
  }
  return {}
}

proc ::eco_weak_paths {margin file} {
  report_checks -path_delay max -scene slow -slack_max $margin \
    -group_path_count 5000 -endpoint_path_count 1 -fields {fanout cap slew} -digits 4 > $file
  set candidates [dict create]
  set in_data 0
  set f [open $file]
  set paths 0
  while {[gets $f line] >= 0} {
    if {[string match "Startpoint:*" $line]} {
      set in_data 1
      incr paths
      continue
    }
    if {[string match "*data arrival time*" $line]} {
      set in_data 0
      continue
    }
    if {!$in_data} continue
    # An output pin: fanout, capacitance, slew, delay, time, edge, pin,
    # (cell); input pins have no fanout and no capacitance.
    if {[regexp {^\s*[0-9]+\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)\s*$} $line -> cap slew delay time pin cell]} {
      if {![dict exists $candidates $pin] || [lindex [dict get $candidates $pin] 1] < $slew} {
        dict set candidates $pin [list $cap $slew $cell]
      }
    }
  }
  close $f
  # A report whose paths yield no output pin was not read (a changed
  # column layout, for one): that stops the ECO rather than passing as
  # "nothing to do".
  if {$paths == 0} {
    puts "eco weak drivers: no path under $margin ns"
  } elseif {![dict size $candidates]} {
    error "eco weak drivers: $paths paths in $file, but no output pin read from them"
  }
  puts "eco weak drivers: $paths paths under $margin ns, [dict size $candidates] output pins on them"
  return $candidates
}

proc ::eco_weak_drivers {prefix margin slew_limit cap_min hold_min} {
  set file $::env(REPORTS_DIR)/${prefix}_weak_paths.rpt
  set candidates [::eco_weak_paths $margin $file]
  set sized 0
  set buffered 0
  set skipped 0
  # Capacitances in the report are in the Liberty unit (pF here).
  dict for {pin_name data} $candidates {
    lassign $data cap slew ref
    if {$slew <= $slew_limit || $cap <= $cap_min} continue
    set pin [get_pins -quiet $pin_name]
    if {[llength $pin] != 1} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} continue
    set net [$iterm getNet]
    set inst [$iterm getInst]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [[$inst getMaster] isBlock]} continue
    # Clock gates, antenna diodes and hold delay cells are left as they are.
    if {[string match *lgcp* $ref] || [string match *antenna* $ref] || [string match *dlygate* $ref]} continue
    if {[llength [get_ports -quiet -of_objects [get_nets [$net getName]]]]} continue
    # An empty HOLD_MIN skips the hold test (placement, before the tree).
    if {$hold_min ne {}} {
      set hold [expr {min([::skew_pin_slack [list -through $pin] min slow], [::skew_pin_slack [list -through $pin] min fast])}]
      if {$hold < $hold_min} {
        puts [format "eco weak driver: %s (%s) %.1f fF, %.3f ns slew: left, hold slack %.3f ns" $pin_name $ref [expr {$cap * 1000}] $slew $hold]
        incr skipped
        continue
      }
    }
    set stronger [eco_stronger $ref]
    if {$stronger ne {}} {
      replace_cell [$inst getName] $stronger
      puts [format "eco weak driver: %s (%s) %.1f fF, %.3f ns slew: sized to %s" $pin_name $ref [expr {$cap * 1000}] $slew $stronger]
      incr sized
    } else {
      lassign [$iterm getAvgXY] found x y
      insert_buffer -buffer_cell sg13g2_buf_8 -net [$net getName] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name ${prefix}_weak_$buffered -net_name ${prefix}_weaknet_$buffered
      puts [format "eco weak driver: %s (%s) %.1f fF, %.3f ns slew: gets %s_weak_%d" $pin_name $ref [expr {$cap * 1000}] $slew $prefix $buffered]
      incr buffered
    }
  }
  puts "eco: weak drivers on paths under $margin ns: $sized sized up, $buffered buffered, $skipped left for hold"
  return [expr {$sized + $buffered}]
}
