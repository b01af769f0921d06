# FANOUT TREES
# The Liberty fanout limit is 8. repair_design meets it by walking each net's
# Steiner tree and chaining sg13g2_buf_1 cells in series, which put up to ten
# buffers on one control net. Before repair_design runs, every signal net with
# more than 8 loads gets a balanced tree instead: the loads are split by
# location into groups of at most 8, each group gets a buffer at its centre,
# and the buffers are grouped again until the driver has at most 8 loads.
set block [ord::get_db_block]
set db [ord::get_db]
set fanout_limit 8
set leaf_master [$db findMaster sg13g2_buf_4]
set trunk_master [$db findMaster sg13g2_buf_8]

proc tree_location {item} {
  set inst [$item getInst]
  lassign [$inst getLocation] x y
  set box [$inst getBBox]
  return [list [expr {$x + [$box getDX] / 2}] [expr {$y + [$box getDY] / 2}]]
}

# Split a list of {iterm x y} into groups of at most limit, cutting the
# longer side of their bounding box each time.
proc tree_groups {items limit} {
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
  return [concat [tree_groups [lrange $sorted 0 [expr {$first - 1}]] $limit] \
                 [tree_groups [lrange $sorted $first end] $limit]]
}

set skipped_masters {sg13g2_tiehi sg13g2_tielo sg13g2_slgcp_1 sg13g2_lgcp_1}
set added 0
set treated 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK}} continue
  if {[$net isSpecial]} continue

  # Output ports stay on the driving net.
  set output_port 0
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      set output_port 1
    }
  }
  if {$output_port} continue

  set driver {}
  set loads {}
  set clocked 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
      continue
    }
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      set clocked 1
      break
    }
    lappend loads $iterm
  }
  if {$clocked} continue
  if {[llength $loads] <= $fanout_limit} continue
  if {$driver ne "" && [[[$driver getInst] getMaster] getName] in $skipped_masters} continue

  incr treated
  set items [lmap iterm $loads {concat [list $iterm] [tree_location $iterm]}]
  set level 0
  while {[llength $items] > $fanout_limit} {
    set master [expr {$level == 0 ? $leaf_master : $trunk_master}]
    set next {}
    foreach group [tree_groups $items $fanout_limit] {
      set name "fanout_tree_$added"
      incr added
      set buffer [odb::dbInst_create $block $master $name]
      set output [odb::dbNet_create $block "${name}_net"]
      set sum_x 0
      set sum_y 0
      foreach item $group {
        lassign $item iterm x y
        $iterm disconnect
        $iterm connect $output
        incr sum_x $x
        incr sum_y $y
      }
      set x [expr {$sum_x / [llength $group]}]
      set y [expr {$sum_y / [llength $group]}]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      [$buffer findITerm X] connect $output
      set input [$buffer findITerm A]
      $input connect $net
      lappend next [list $input $x $y]
    }
    set items $next
    incr level
  }
}
puts "fanout trees: $treated nets, $added buffers"
