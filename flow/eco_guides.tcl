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
# them; the others (new nets, and nets with a pin outside the old guides)
# keep the new route.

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

# Old guides put back on each net of the snapshot whose pins all lie inside
# them. Returns {kept new}, and lists each net in FILE with its verdict.
proc ::eco_guides_restore {snapshot file} {
  set block [ord::get_db_block]
  set kept 0
  set renewed 0
  set f [open $file w]
  dict for {name guides} $snapshot {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      puts $f "$name removed"
      continue
    }
    set outside {}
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
    if {[llength $outside]} {
      puts $f "$name new: [llength $outside] pins outside the old guides ([lrange $outside 0 3])"
      incr renewed
      continue
    }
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
  }
  close $f
  return [list $kept $renewed]
}
