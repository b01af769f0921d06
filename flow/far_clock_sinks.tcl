# FAR CLOCK SINKS
# The tree builder hangs some registers of a small gated subtree straight
# on an H-tree buffer, however far apart they stand (run 015:
# u_ingest.divide_clk's clkbuf_3_4_0 at y = 1,032 um clocked flops from
# y = 129 to 1,538 um, 262 ps of clock-pin slew at the typical corner, limit
# 150 ps). Sinks more than 300 um from their buffer are grouped within
# 150 um, and each group gets its own buffer at its middle. Sourced by the
# tree-stage hook (flow/tree_repair.tcl) and by the routed ECO
# (flow/eco.tcl); returns the number of buffers added.
proc ::buffer_far_clock_sinks {prefix} {
  set block [ord::get_db_block]
  set far_buffers 0
  foreach net [$block getNets] {
    if {![string match clknet_* [$net getName]]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    lassign [$driver getAvgXY] found dx dy
    set far {}
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {![$iterm isInputSignal] || [string match *antenna* $master]} continue
      # Only registers and macros: a tree node (buffer, delay cell, clock
      # gate, inverter) far from its driver is the tree's own trunk. On run
      # 019's block (ECO variant r022e) buffers on trunk nets of the H-tree,
      # placed between their two child buffers, left the incremental global
      # route congested there (GRT-0115) and the rerouted block at -2.2 ns.
      if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master] ||
          [string match *lgcp* $master] || [string match sg13g2_inv_* $master]} continue
      lassign [$iterm getAvgXY] found x y
      if {abs($x - $dx) + abs($y - $dy) > [ord::microns_to_dbu 300]} {
        lappend far [list $iterm $x $y]
      }
    }
    while {[llength $far]} {
      lassign [lindex $far 0] seed sx sy
      set group {}
      set rest {}
      foreach item $far {
        lassign $item iterm x y
        if {abs($x - $sx) + abs($y - $sy) <= [ord::microns_to_dbu 150]} {
          lappend group $item
        } else {
          lappend rest $item
        }
      }
      set far $rest
      set cx [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / double([llength $group])}]
      set cy [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 2}]] / double([llength $group])}]
      set pins [lmap item $group {get_pins "[[[lindex $item 0] getInst] getName]/[[[lindex $item 0] getMTerm] getName]"}]
      insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins \
        -location [list [ord::dbu_to_microns [expr {round($cx)}]] [ord::dbu_to_microns [expr {round($cy)}]]] \
        -buffer_name ${prefix}_clkbuf_$far_buffers -net_name ${prefix}_clknet_$far_buffers
      puts [format "%d sinks of %s get buffer %s_clkbuf_%d" [llength $group] [$net getName] $prefix $far_buffers]
      incr far_buffers
    }
  }
  puts "$far_buffers buffers for far clock sinks"
  return $far_buffers
}
