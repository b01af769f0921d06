# CLOCK-NET REPAIRS AFTER THE TREE
# Sourced by flow/tree_repair.tcl once the tree is built, and by the routed
# ECO (flow/eco.tcl) for blocks whose tree predates it.
set block [ord::get_db_block]

# CLOCK NETS OVER THE FANOUT LIMIT
# The tree builder puts buffers no closer than CTS_BUF_DISTANCE (300 um), so
# in a gated subtree smaller than that the root buffer drives every branch
# buffer of the H-tree at once: 16 or 32 loads on 14 nets of run 013, where
# Liberty's limit is 8. Such a driver is cloned: its loads are split by
# location into groups of at most 8, and each group gets a copy of the
# driver on the same input net, placed beside the original, so that the
# subtree keeps its depth and its arrival. Only clock buffers are cloned.
proc ::tree_clock_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $iterm $x $y]
    }
  }
  return $loads
}
proc ::tree_split {items limit} {
  set count [llength $items]
  if {$count <= $limit} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $items]
  set groups_needed [expr {($count + $limit - 1) / $limit}]
  set first [expr {$limit * (($groups_needed + 1) / 2)}]
  return [concat [::tree_split [lrange $sorted 0 [expr {$first - 1}]] $limit] \
                 [::tree_split [lrange $sorted $first end] $limit]]
}
proc ::tree_clock_buffer {inst} {
  set name [$inst getName]
  return [expr {[string match clkbuf_* $name] || [string match delaybuf_* $name]}]
}
set clones 0
foreach inst [$block getInsts] {
  if {![::tree_clock_buffer $inst]} continue
  set output [$inst findITerm X]
  set input [$inst findITerm A]
  if {$output eq "NULL" || [$output getNet] eq "NULL" || [$input getNet] eq "NULL"} continue
  set net [$output getNet]
  set loads [::tree_clock_loads $net]
  if {[llength $loads] <= 8} continue
  set groups [::tree_split $loads 8]
  set feeding [$input getNet]
  set feeding_loads [llength [::tree_clock_loads $feeding]]
  if {$feeding_loads + [llength $groups] - 1 > 8} {
    error "clock net [$net getName]: [llength $loads] loads, and its driver's input net has no room for [expr {[llength $groups] - 1}] copies"
  }
  lassign [$inst getLocation] x y
  set index 0
  foreach group [lrange $groups 1 end] {
    set copy [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_copy$index"]
    set copy_net [odb::dbNet_create $block "[$net getName]_copy$index"]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect $feeding
    [$copy findITerm X] connect $copy_net
    foreach item $group {
      set iterm [lindex $item 0]
      $iterm disconnect
      $iterm connect $copy_net
    }
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    incr index
    incr clones
  }
  puts [format "clock net %s: %d loads, %d copies of %s" [$net getName] [llength $loads] $index [$inst getName]]
}
puts "clock buffer copies: $clones"

# LEAF BUFFERS AWAY FROM THEIR REGISTERS
# A tree buffer that drives only registers was placed at its H-tree branch
# point. Where that point fell on a macro, legalization took the buffer to
# the macro's far side: on run 013 a buffer north of the state RAM clocked
# its capture registers south of it through about 800 um of wire (269 ps of
# clock-pin slew at the typical corner, limit 150 ps). A buffer more than
# 60 um from the middle of its registers, with a macro between the two,
# moves to that middle; detailed placement then finds it a site.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set moved 0
foreach inst [$block getInsts] {
  if {![::tree_clock_buffer $inst]} continue
  set output [$inst findITerm X]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
  set loads [::tree_clock_loads [$output getNet]]
  if {![llength $loads]} continue
  set registers 1
  foreach item $loads {
    if {[::tree_clock_buffer [[lindex $item 0] getInst]]} {
      set registers 0
      break
    }
  }
  if {!$registers} continue
  set cx [expr {round([tcl::mathop::+ {*}[lmap item $loads {lindex $item 1}]] / double([llength $loads]))}]
  set cy [expr {round([tcl::mathop::+ {*}[lmap item $loads {lindex $item 2}]] / double([llength $loads]))}]
  lassign [$output getAvgXY] found bx by
  set distance [expr {abs($bx - $cx) + abs($by - $cy)}]
  if {$distance <= [ord::microns_to_dbu 60]} continue
  # Only where a macro stands between the buffer and its registers; elsewhere
  # the tree's own placement is kept, as its skew was balanced with it.
  set across 0
  foreach box $macro_boxes {
    lassign $box x1 y1 x2 y2
    if {min($bx, $cx) < $x2 && max($bx, $cx) > $x1 && min($by, $cy) < $y2 && max($by, $cy) > $y1} {
      set across 1
      break
    }
  }
  if {!$across} continue
  $inst setLocation $cx $cy
  incr moved
  puts [format "leaf buffer %s moved %.1f um to the middle of its %d loads" \
    [$inst getName] [ord::dbu_to_microns $distance] [llength $loads]]
}
puts "leaf buffers moved: $moved"
detailed_placement
