# TIE CELLS
# The floorplan gives every constant input its own tie cell, so each flop
# without a reset brings one. Once the cells are placed, the inputs in one
# 30 um bin share a tie cell, up to the fanout limit of 8, and each tie cell
# moves to the middle of its loads.
set block [ord::get_db_block]
set bin [ord::microns_to_dbu 30]

foreach {master_name pin} {sg13g2_tiehi L_HI sg13g2_tielo L_LO} {
  set master [[ord::get_db] findMaster $master_name]
  set ties {}
  set loads_by_bin [dict create]
  foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $master} continue
    lappend ties $inst
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] eq $inst} continue
      lassign [[$iterm getInst] getLocation] x y
      dict lappend loads_by_bin "[expr {$x / $bin}] [expr {$y / $bin}]" $iterm
      $iterm disconnect
    }
  }

  set pool $ties
  set added 0
  dict for {key loads} $loads_by_bin {
    for {set first 0} {$first < [llength $loads]} {incr first 8} {
      set group [lrange $loads $first [expr {$first + 7}]]
      if {[llength $pool]} {
        set tie [lindex $pool 0]
        set pool [lrange $pool 1 end]
      } else {
        set tie [odb::dbInst_create $block $master "${master_name}_shared_$added"]
        incr added
      }
      set output [$tie findITerm $pin]
      if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $block "[$tie getName]_net"]
      }
      set sum_x 0
      set sum_y 0
      foreach iterm $group {
        $iterm connect [$output getNet]
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
      }
      $tie setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $tie setPlacementStatus PLACED
    }
  }

  foreach tie $pool {
    set net [[$tie findITerm $pin] getNet]
    odb::dbInst_destroy $tie
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
  }
  puts "$master_name: [llength $ties] before sharing, [expr {[llength $ties] - [llength $pool] + $added}] after"
}
