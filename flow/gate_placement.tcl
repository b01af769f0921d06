# CLOCK GATES BESIDE THEIR REGISTERS
# The placer sets each clock gate by its enable logic, since it does not
# weigh the gated clock net. On run 019's placed block (flow variant r022,
# 3_place.odb) 162 of the 218 gates stood over 100 um from the centre of
# their registers, and up to 1,496 um; the tree builder then drove each
# gated net from the gate's site, and the routed block had gated nets of
# 500 to 700 um (u_ingest.magnitude_clk's first level: 694 um, 494 fF at the
# fast corner), clock-pin slews up to 591 ps, insertion up to 3.11 ns and a
# skew of 1.02 ns at the slow corner, and the fast-corner hold misses in
# u_ingest, whose capture clock took 1.0 ns in those wires alone.
#
# Here, before the tree is built, each gate moves to the median of its
# registers' clock pins, and detailed placement makes the moves legal. The
# gate's enable wire gets longer instead; the repair after the tree times
# it against the gate's own, earlier, clock.
proc ::place_gates_at_registers {} {
  set block [ord::get_db_block]
  set moved 0
  set before_total 0.0
  set after_total 0.0
  foreach inst [$block getInsts] {
    if {![string match *lgcp* [[$inst getMaster] getName]]} continue
    set gclk [$inst findITerm GCLK]
    if {$gclk eq "NULL" || [$gclk getNet] eq "NULL"} {
      error "gate_placement: [$inst getName] has no gated clock net"
    }
    set xs {}
    set ys {}
    foreach iterm [[$gclk getNet] getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [$iterm getAvgXY] found x y
      if {!$found} continue
      lappend xs $x
      lappend ys $y
    }
    if {![llength $xs]} {
      error "gate_placement: [$inst getName] drives no placed clock pin"
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set middle [expr {[llength $xs] / 2}]
    set mx [lindex $xs $middle]
    set my [lindex $ys $middle]
    lassign [$inst getLocation] gx gy
    set before [expr {abs($gx - $mx) + abs($gy - $my)}]
    set before_total [expr {$before_total + $before}]
    # The cell's origin goes to the median less half its size, so that its
    # middle sits on the median.
    set master [$inst getMaster]
    set nx [expr {$mx - [$master getWidth] / 2}]
    set ny [expr {$my - [$master getHeight] / 2}]
    $inst setLocation $nx $ny
    $inst setPlacementStatus PLACED
    incr moved
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {![string match *lgcp* [[$inst getMaster] getName]]} continue
    set xs {}
    set ys {}
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [$iterm getAvgXY] found x y
      if {$found} { lappend xs $x; lappend ys $y }
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set middle [expr {[llength $xs] / 2}]
    lassign [$inst getLocation] gx gy
    set after_total [expr {$after_total + abs($gx - [lindex $xs $middle]) + abs($gy - [lindex $ys $middle])}]
  }
  if {!$moved} {
    error "gate_placement: no clock gate found"
  }
  puts [format "clock gates moved to their registers: %d, mean distance to the registers' median %.1f um before, %.1f um after legalisation" \
    $moved [expr {[ord::dbu_to_microns [expr {round($before_total)}]] / $moved}] \
    [expr {[ord::dbu_to_microns [expr {round($after_total)}]] / $moved}]]
}
