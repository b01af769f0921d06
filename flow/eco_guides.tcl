# ECO: OLD GUIDES KEPT
# Sourced by flow/eco.tcl. The incremental global route gives every net that
# the ECO touches a new route, planned over a grid that already holds the
# guides of every other net, and on r022u (run 028) such routes came back
# with long detours: 108 nets grew by more than 20 fF after the reroute, net
# _004936_ (six loads within 70 x 110 um, one of them resized) from 0.049
# to 0.214 pF, so that the repair's +0.116 ns read -0.794 ns once routed.
# Most touched nets keep their pins where they were: a resized cell is
# legalised next to its old place, a split or a hold cell takes some loads
# of a net and sits among them. Such a net keeps the guides that the flow's
# own global route gave it, wherever every one of its pins still lies inside
# them. The others (new nets, and nets with a pin outside the old guides)
# came back from the global route of r022w (run 029) as long as before:
# _003430_ from 29 to 130 fF, _011625_ (one load, 13 um moved) from 18 to 69
# fF. They get guides over their pins' bounding box instead, so that the
# detailed router, not the global router's crowded grid, picks their route.

# The guides of each named net: layer, via layer, box and flags.
proc ::eco_guides_snapshot {net_names} {
  set block [ord::get_db_block]
  set snapshot [dict create]
  foreach name $net_names {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend guides [list [$guide getLayer] [$guide getViaLayer] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
    }
    if {[llength $guides]} {
      dict set snapshot $name $guides
    }
  }
  return $snapshot
}

# The centre of each pin of a net (instance pins and ports).
proc ::eco_guides_pin_points {net} {
  set points {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend points [list [$iterm getName] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend points [list [$bterm getName] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return $points
}

# Guides over the bounding box of a net's pins, widened by one GCell and
# snapped to the GCell grid, on Metal1 to Metal5: the detailed router then
# finds the net's own route inside it, with no global-route detour. Nets
# whose pins span more than MAX_SPAN um keep their global route. Returns 1
# where the guides were written.
proc ::eco_guides_box {net max_span} {
  set block [ord::get_db_block]
  set points [::eco_guides_pin_points $net]
  if {[llength $points] < 2} {
    return 0
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set x0 [tcl::mathfunc::min {*}$xs]
  set x1 [tcl::mathfunc::max {*}$xs]
  set y0 [tcl::mathfunc::min {*}$ys]
  set y1 [tcl::mathfunc::max {*}$ys]
  set limit [ord::microns_to_dbu $max_span]
  if {$x1 - $x0 > $limit || $y1 - $y0 > $limit} {
    return 0
  }
  set grid [$block getGCellGrid]
  set die [$block getDieArea]
  lassign [::eco_guides_snap [$grid getGridX] $x0 $x1 [$die xMax]] gx0 gx1
  lassign [::eco_guides_snap [$grid getGridY] $y0 $y1 [$die yMax]] gy0 gy1
  # The SRAMs block Metal1 to Metal4 (their LEF's obstructions), so a box
  # over one leaves the router only Metal5 there: r022z's first box
  # guides, with no such test, stood at 491 violations after ten passes,
  # 463 of them Metal4 shorts. Such nets keep their global route.
  foreach macro [::eco_guides_macros] {
    lassign $macro mx0 my0 mx1 my1
    if {$gx0 < $mx1 && $gx1 > $mx0 && $gy0 < $my1 && $gy1 > $my0} {
      return 0
    }
  }
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
  set tech [ord::get_db_tech]
  set layers {Metal1 Metal2 Metal3 Metal4 Metal5}
  for {set i 0} {$i < 5} {incr i} {
    set layer [$tech findLayer [lindex $layers $i]]
    set via [$tech findLayer [lindex $layers [expr {min($i + 1, 4)}]]]
    set created [odb::dbGuide_create $net $layer $via [odb::new_Rect $gx0 $gy0 $gx1 $gy1] 0]
    if {$created eq "NULL"} {
      error "eco: box guide of [$net getName] on [$layer getName] not created"
    }
    $created setIsConnectedToTerm [expr {$i == 0}]
  }
  return 1
}

# The outlines of the block's macros, read once.
proc ::eco_guides_macros {} {
  if {![info exists ::eco_guides_macro_boxes]} {
    set ::eco_guides_macro_boxes {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {![[$inst getMaster] isBlock]} continue
      set box [$inst getBBox]
      lappend ::eco_guides_macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $::eco_guides_macro_boxes
}

# The GCell lines around LO..HI, one GCell wider on each side; LINES are the
# GCells' lower edges, END the die's upper edge.
proc ::eco_guides_snap {lines lo hi end} {
  set below 0
  set above [llength $lines]
  for {set i 0} {$i < [llength $lines]} {incr i} {
    if {[lindex $lines $i] <= $lo} {
      set below $i
    }
    if {[lindex $lines $i] > $hi && $above == [llength $lines]} {
      set above $i
    }
  }
  set below [expr {max(0, $below - 1)}]
  set above [expr {$above + 1}]
  set upper [expr {$above < [llength $lines] ? [lindex $lines $above] : $end}]
  return [list [lindex $lines $below] $upper]
}

# Each touched net: its old guides put back where its pins all lie inside
# them; otherwise, with BOX_SPAN over 0, guides over its pins' bounding box
# (::eco_guides_box); otherwise the new global route. Returns {kept boxed
# routed}, and lists each net in FILE with its verdict.
proc ::eco_guides_restore {names snapshot file box_span} {
  set block [ord::get_db_block]
  set kept 0
  set boxed 0
  set routed 0
  set f [open $file w]
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      puts $f "$name removed"
      continue
    }
    set outside {}
    if {[dict exists $snapshot $name]} {
      set guides [dict get $snapshot $name]
      foreach point [::eco_guides_pin_points $net] {
        lassign $point pin x y
        set inside 0
        foreach guide $guides {
          lassign $guide layer via x0 y0 x1 y1
          if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            set inside 1
            break
          }
        }
        if {!$inside} {
          lappend outside $pin
        }
      }
    } else {
      set outside new
    }
    if {![llength $outside]} {
      foreach guide [$net getGuides] {
        odb::dbGuide_destroy $guide
      }
      foreach guide $guides {
        lassign $guide layer via x0 y0 x1 y1 congested jumper term
        set created [odb::dbGuide_create $net $layer $via [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
        if {$created eq "NULL"} {
          close $f
          error "eco: guide of $name on [$layer getName] not created"
        }
        $created setIsJumper $jumper
        $created setIsConnectedToTerm $term
      }
      puts $f "$name kept: [llength $guides] guides"
      incr kept
      continue
    }
    set why [expr {$outside eq "new" ? "new net" : "[llength $outside] pins outside the old guides ([lrange $outside 0 3])"}]
    if {$box_span > 0 && [::eco_guides_box $net $box_span]} {
      puts $f "$name box: $why"
      incr boxed
    } else {
      puts $f "$name routed: $why"
      incr routed
    }
  }
  close $f
  return [list $kept $boxed $routed]
}
