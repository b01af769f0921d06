# ECO ON THE ROUTED BLOCK
# Runs in a variant of its own, on a copy of a finished variant's results.
# It repairs what the routed block still misses with the wires' own
# parasitics, gives the nets it touched new global routes (or keeps their
# old ones, flow/eco_guides.tcl), routes every signal net again inside its
# guides and writes 6_1_fill.odb, from which the
# flow's report and GDS steps run again.
set ::eco_odb 6_1_fill.odb
source $::env(TRK_ROOT)/flow/eco_lib.tcl

# ECO_PREFIX names the cells and nets that this ECO adds (default eco), so
# that a second ECO on an ECO variant adds names of its own. ECO_TARGET is
# the setup slack at the slow corner that sizing and useful skew aim at
# (default 0): a second ECO aims above 0, since the rerouted nets come out
# longer than the extracted wires that the repair sees (run 025: the worst
# path went from +0.003 ns to -0.622 ns).
set ::eco_prefix [expr {[info exists ::env(ECO_PREFIX)] ? $::env(ECO_PREFIX) : "eco"}]
set ::eco_target [expr {[info exists ::env(ECO_TARGET)] ? $::env(ECO_TARGET) : 0.0}]
puts "eco: names start with $::eco_prefix, setup target $::eco_target ns"

# Every instance with its master and location, and every net with its pins,
# before the changes, to find what they touched.
proc eco_snapshot {} {
  set insts [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set insts [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  set nets [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return [list $insts $nets]
}

# Nets whose pins changed, or whose cells were added, resized or moved.
proc eco_touched {before} {
  lassign $before insts nets
  set block [ord::get_db_block]
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {[dict exists $insts $name] && [dict get $insts $name] eq $now} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      dict set touched [$net getName] $net
    }
  }
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[dict exists $touched $name]} continue
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    if {![dict exists $nets $name] || [dict get $nets $name] ne [lsort $pins]} {
      dict set touched $name $net
    }
  }
  return $touched
}

# Cells that the repair neither adds nor resizes keep their place: they are
# LOCKED across the legalisation and the antenna repair below, and PLACED
# again in flow/eco_finish.tcl before the database is written. In r022h,
# where every cell could move, the legalisation moved cells up to 61.9 um,
# their nets were given new guides, and some came back far longer: net8627,
# two pins 20 um apart, from 4 fF to 139 fF, and the net of
# g_lane[1].u_lane.bypass[28] from 112 fF to 217 fF (the worst path, -0.622
# ns). The names are kept in eco_locked.txt.
#
# With every other cell locked, a resized or new cell that finds no gap of
# its width nearby is legalised far away: in r022w (run 029) wire7809
# (sg13g2_buf_8 to _16) moved 185 um and _137976_ 63 um, 12 cells over
# 20 um, and their nets came back long. ECO_UNLOCK_RADIUS (um, default 0)
# leaves the unchanged cells within that distance of a changed or new cell
# free to shift, so that the legaliser can open a gap beside it.
proc eco_lock_unchanged {before} {
  lassign $before insts nets
  set radius [expr {[info exists ::env(ECO_UNLOCK_RADIUS)] ? [ord::microns_to_dbu $::env(ECO_UNLOCK_RADIUS)] : 0}]
  set bucket [expr {max($radius, 1)}]
  set changed [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $insts $name] && [dict get $insts $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} continue
    lassign [$inst getLocation] x y
    dict lappend changed "[expr {$x / $bucket}] [expr {$y / $bucket}]" [list $x $y]
  }
  set locked {}
  set freed 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $insts $name] || [$inst getPlacementStatus] ne "PLACED"} continue
    if {[dict get $insts $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} continue
    if {[llength $::eco_free_points]} {
      lassign [$inst getLocation] x y
      set near 0
      foreach point $::eco_free_points {
        lassign $point px py pr
        if {abs($px - $x) <= $pr && abs($py - $y) <= $pr} {
          set near 1
          break
        }
      }
      if {$near} {
        incr freed
        continue
      }
    }
    if {$radius > 0} {
      lassign [$inst getLocation] x y
      set near 0
      foreach dx {-1 0 1} {
        foreach dy {-1 0 1} {
          set key "[expr {$x / $bucket + $dx}] [expr {$y / $bucket + $dy}]"
          if {![dict exists $changed $key]} continue
          foreach point [dict get $changed $key] {
            if {abs([lindex $point 0] - $x) <= $radius && abs([lindex $point 1] - $y) <= $radius} {
              set near 1
              break
            }
          }
        }
      }
      if {$near} {
        incr freed
        continue
      }
    }
    $inst setPlacementStatus LOCKED
    lappend locked $name
  }
  puts "eco: $freed unchanged cells within ECO_UNLOCK_RADIUS of a changed cell, or ECO_MOVE_RADIUS of a moved one, left free"
  set f [open $::env(RESULTS_DIR)/eco_locked.txt w]
  puts $f [join $locked \n]
  close $f
  puts "eco: [llength $locked] unchanged cells locked"
}

# Cells that the ECO places at a chosen spot (split buffers, ECO_MOVE),
# with that spot in DBU, to check after the legalisation; and points around
# which unchanged cells are left free to shift, each with its radius.
set ::eco_intended [dict create]
set ::eco_free_points {}

# Extracted parasitics read back where an edit replaced them with estimates
# (see the sizing below).
proc eco_restore_parasitics {} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/eco_before_$corner.spef
  }
}

eco_parasitics eco_before
eco_report "routed"
set before [eco_snapshot]
remove_fillers

# Incremental global routing is open across the repair, so that the
# router follows every change (the first pin swap crashed in its dirty-net
# callback with none open, run 015's block) and routes only the changed
# nets at the end. A full global route here (the previous version) gave
# every net new guides away from its wires, and the detailed router then
# stood at about 800,000 violations, most of them shorts, after three
# passes (run 017's block). This version did no better on the same block:
# 617,101 violations at 80% of the detailed router's first pass, which
# read guides for 562,170 nets, assigned tracks to all of them and routed
# them again over their existing wires. So the wires of every signal net
# are now removed ahead of the detailed router (below): on run 019's block
# (flow variant r022, ECO variant r022e) it then routed like the flow's own
# detailed route, to 0 violations.
source $::env(FASTROUTE_TCL)
source $::env(TRK_ROOT)/flow/global_route.tcl
# The nets that the ECO touches are given guides over a grid that holds
# the guides of every other net, and with the flow's reserves for the
# detailed router on top they detoured around the full grid cells (r022h:
# net8627 and the bypass net above). The detailed router routes every
# signal net again below, so the ECO's few new guides are planned with
# smaller reserves.
set_global_routing_layer_adjustment Metal2 0.2
set_global_routing_layer_adjustment Metal3 0.1
set_global_routing_layer_adjustment Metal4-Metal5 0
set_thread_count $::env(NUM_CORES)
global_route -start_incremental

# REPAIR ON EXTRACTED PARASITICS
# The repair works on the extracted wires alone, so it changes cells and
# adds cells next to pins without planning new wires: a loaded routed
# database has no global route for rebuffering (RSZ-0074 on run 011's and
# run 013's blocks), and repair on estimates read over extracted parasitics
# stops with EST-0104. On run 015's block, repair on placement estimates
# (the previous version of this script) left -1.025 ns estimated and saw
# none of the extracted hold misses.

# Clock sinks far from their buffer (flow/far_clock_sinks.tcl). Only here:
# at the tree stage (run 020) such buffers ended in global-route congestion.
# ECO_FAR_SINKS=0 leaves them out.
if {![info exists ::env(ECO_FAR_SINKS)] || $::env(ECO_FAR_SINKS)} {
  source $::env(TRK_ROOT)/flow/far_clock_sinks.tcl
  ::buffer_far_clock_sinks $::eco_prefix
} else {
  puts "eco: far clock sinks left as they are (ECO_FAR_SINKS=0)"
}

# Late subtrees moved higher up the tree: ECO_REPARENT is a list of
# PATTERN:DRIVER pairs for ::trim_reparent (flow/tree_trim.tcl).
if {[info exists ::env(ECO_REPARENT)]} {
  source $::env(TRK_ROOT)/flow/tree_trim.tcl
  foreach pair $::env(ECO_REPARENT) {
    lassign [split $pair :] pattern driver
    ::trim_reparent $pattern $driver
  }
  eco_report "after re-parenting"
}

# Cells moved by name: ECO_MOVE is a list of NAME:X:Y (um). r022zf (run
# 031) legalised its split buffer of u_dump_ram_hi's A_DOUT[15] 237 um north
# of the spot between the macro pin and its load, with every neighbour
# locked, and the macro then drove 0.17 pF (Liberty's limit 0.064 pF) at
# -0.088 ns; r022zd's split of u_cov_ram_2's A_DOUT[9] drove 0.094 pF
# after r022zf's reroute. Unchanged cells within ECO_MOVE_RADIUS (um,
# default 10) of the new spot are left free, so that the legaliser can
# open a gap there.
if {[info exists ::env(ECO_MOVE)]} {
  set move_radius [ord::microns_to_dbu [expr {[info exists ::env(ECO_MOVE_RADIUS)] ? $::env(ECO_MOVE_RADIUS) : 10}]]
  foreach triple $::env(ECO_MOVE) {
    lassign [split $triple :] name x y
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "eco: ECO_MOVE names $name, which is not in the block"
    }
    set x [ord::microns_to_dbu $x]
    set y [ord::microns_to_dbu $y]
    lassign [$inst getLocation] x0 y0
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict set ::eco_intended $name [list $x $y]
    lappend ::eco_free_points [list $x $y $move_radius]
    puts [format "eco move: %s from (%.2f, %.2f) to (%.2f, %.2f) um" $name \
      [ord::dbu_to_microns $x0] [ord::dbu_to_microns $y0] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
  eco_restore_parasitics
  eco_report "after moves"
}

# Leaf clock buffers: the tree builder gives every leaf of the register
# tree a sg13g2_buf_16 (45.4 um2), most of them for four to six registers:
# on r022zda 1,838 of its 2,324 clock buffers were leaves, 105,000 um2 of
# clock buffers in all, where utilization stood at 56.2% against 54%. With
# ECO_LEAF_SLEW (ns, slow corner), each sg13g2_buf_16 of the tree that
# drives no clock buffer, clock gate or macro becomes the smallest of
# sg13g2_buf_4, _8 and _16 that keeps the slew at each of its loads under
# it. On r022zf's routed block with its extracted wires, 0.12 ns gave 1,629
# sg13g2_buf_4, 100 sg13g2_buf_8 and 15 left, 52,400 um2 less, and took the
# slow corner's arrivals from 2.056-2.653 ns to 2.041-2.669 ns (early
# sinks and useful skew below see the new tree). Counting only leaves with
# registers alone took 1,202 (r022zg's first start, stopped), 36,000 um2.
if {[info exists ::env(ECO_LEAF_SLEW)]} {
  proc eco_leaf_slew {inst} {
    set worst 0.0
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      if {[$iterm isOutputSignal]} continue
      set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      foreach edge {rise fall} {
        set worst [expr {max($worst, [sta::time_sta_ui [[lindex [$pin vertices] 0] slew $edge max]])}]
      }
    }
    return $worst
  }
  set leaves {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_buf_16"} continue
    set out [$inst findITerm X]
    if {$out eq "NULL" || [$out getNet] eq "NULL" || [[$out getNet] getSigType] ne "CLOCK"} continue
    # A leaf drives registers, and beside them at most the tree builder's
    # dummy loads (clkload*), the ECOs' delay cells at clock pins
    # (*_skew_*, *_early_*, *_clkpin_*) and antenna diodes; no clock buffer,
    # clock gate or macro.
    set leaf 1
    foreach iterm [[$out getNet] getITerms] {
      if {[$iterm isOutputSignal]} continue
      set load [$iterm getInst]
      set master [$load getMaster]
      if {[$master isBlock]} {
        set leaf 0
        break
      }
      if {[string match sg13g2_sdfrbpq_* [$master getName]] || [string match *antenna* [$master getName]]} continue
      if {[regexp {^(clkload[0-9]+|eco[0-9]*_(skew|early|clkpin)_[0-9]+)$} [$load getName]]} continue
      set leaf 0
      break
    }
    if {$leaf} {
      lappend leaves $inst
    }
  }
  set leaf_counts [dict create sg13g2_buf_4 0 sg13g2_buf_8 0 sg13g2_buf_16 0]
  foreach inst $leaves {
    foreach cell {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} {
      replace_cell [$inst getName] $cell
      if {$cell eq "sg13g2_buf_16" || [eco_leaf_slew $inst] <= $::env(ECO_LEAF_SLEW)} break
    }
    dict incr leaf_counts $cell
  }
  puts "eco leaf clock buffers: [llength $leaves] leaves of the register tree; [join [lmap {cell count} $leaf_counts {format {%s %d} $cell $count}] {, }]"
  # A smaller leaf is slower on a long net, and slower again for the
  # registers behind a useful-skew delay cell: r022zg's slow-corner tree
  # went to 2.060-2.726 ns (clkbuf_leaf_46_core_clk_regs as sg13g2_buf_4, 8
  # loads, 0.30 ns; stage1_sum0[19] of lane 0 behind two delay cells of the
  # first pass). So each register whose clock arrives after the insertion
  # cap (ECO_INSERTION_CAP, else 2.68 ns) at the slow corner has the resized
  # leaf above it, up to four cells up, taken one size up again, in rounds.
  set late_cap [expr {[info exists ::env(ECO_INSERTION_CAP)] ? $::env(ECO_INSERTION_CAP) : 2.68}]
  set resized [dict create]
  foreach inst $leaves {
    if {[[$inst getMaster] getName] ne "sg13g2_buf_16"} {
      dict set resized [$inst getName] $inst
    }
  }
  for {set round 0} {$round < 3} {incr round} {
    sta::find_timing
    set up [dict create]
    set late 0
    foreach pin [get_pins [all_registers -clock core_clk -clock_pins]] {
      set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
      if {$path eq "NULL" || [sta::time_sta_ui [$path arrival]] <= $late_cap} continue
      incr late
      set net [[sta::sta_to_db_pin $pin] getNet]
      for {set level 0} {$level < 4 && $net ne "NULL"} {incr level} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || $driver eq ""} break
        set cell [$driver getInst]
        if {[dict exists $resized [$cell getName]]} {
          dict set up [$cell getName] $cell
          break
        }
        set input [$cell findITerm A]
        if {$input eq "NULL" || $input eq ""} break
        set net [$input getNet]
      }
    }
    puts "eco leaf clock buffers, round $round: $late registers after $late_cap ns, [dict size $up] leaves one size up"
    if {![dict size $up]} break
    dict for {name inst} $up {
      set next [dict get {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16} [[$inst getMaster] getName]]
      replace_cell $name $next
      if {$next eq "sg13g2_buf_16"} {
        dict unset resized $name
      }
    }
    eco_restore_parasitics
  }
  set leaf_counts [dict create sg13g2_buf_4 0 sg13g2_buf_8 0 sg13g2_buf_16 0]
  foreach inst $leaves {
    dict incr leaf_counts [[$inst getMaster] getName]
  }
  puts "eco leaf clock buffers: [join [lmap {cell count} $leaf_counts {format {%s %d} $cell $count}] {, }]"
  eco_restore_parasitics
  eco_report "after leaf buffers"
}

# Overloaded clock gates: sg13g2_slgcp_1 is the kit's only clock gate, and
# where the tree builder hung several subtree roots on it its output is
# slow: u_sequencer.u_datapath.g_lane[1].u_lane.u_stage1_gate drove four
# copies of its tree root, 69 fF, with 0.44 ns of slew and 0.52 ns of
# delay (r022i), so that the lane's stage-1 registers were clocked 0.2 ns
# after its stage-2 registers and the stage-1 to stage-2 paths missed. Each
# gate whose output slew at the slow corner exceeds ECO_GATE_SLEW gets a
# sg13g2_buf_16 beside it that drives its whole net.
if {[info exists ::env(ECO_GATE_SLEW)]} {
  set gate_buffers 0
  foreach inst [$block getInsts] {
    if {![string match *lgcp* [[$inst getMaster] getName]]} continue
    set out [$inst findITerm GCLK]
    if {[$out getNet] eq "NULL"} continue
    set pin [get_pins "[$inst getName]/GCLK"]
    set slew 0.0
    foreach edge {rise fall} {
      set slew [expr {max($slew, [sta::time_sta_ui [[lindex [$pin vertices] 0] slew $edge max]])}]
    }
    if {$slew <= $::env(ECO_GATE_SLEW)} continue
    lassign [$inst getLocation] x y
    set net_name [[$out getNet] getName]
    insert_buffer -buffer_cell sg13g2_buf_16 -net $net_name \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name ${::eco_prefix}_gatebuf_$gate_buffers -net_name ${::eco_prefix}_gatenet_$gate_buffers
    puts [format "eco clock gate: %s output slew %.3f ns at the slow corner, %d loads, gets %s_gatebuf_%d" \
      [$inst getName] $slew [expr {[llength [[$out getNet] getITerms]] - 1}] $::eco_prefix $gate_buffers]
    incr gate_buffers
  }
  eco_restore_parasitics
  eco_report "after clock-gate buffers"
}

# Clock-pin slew: sign-off holds every register's clock pin to 150 ps at
# the typical corner, where the slew is 1.17 to 1.29 times less than at the
# slow corner (run 025: u_ingest.ram_rd_en 654 ps slow, 560 ps typical;
# u_ingest.word_echo[0] 218 and 169 ps). Registers hung on a long tree net
# (ram_rd_en and cov_wr_en[0] sit on an upper-level net of the register
# tree, 0.46 pF of wire) get a buffer of their own at the clock pin, for
# each pin over ECO_CLOCK_SLEW (default 0.16 ns) at the slow corner.
set clock_slew_limit [expr {[info exists ::env(ECO_CLOCK_SLEW)] ? $::env(ECO_CLOCK_SLEW) : 0.16}]
set clock_slew_buffers 0
foreach pin [all_registers -clock_pins] {
  set slew 0.0
  foreach edge {rise fall} {
    set slew [expr {max($slew, [sta::time_sta_ui [[lindex [$pin vertices] 0] slew $edge max]])}]
  }
  if {$slew <= $clock_slew_limit} continue
  set cell [get_cells -of_objects $pin]
  if {[[sta::sta_to_db_inst $cell] getMaster] eq "NULL" || [[[sta::sta_to_db_inst $cell] getMaster] isBlock]} continue
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $pin \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name ${::eco_prefix}_clkpin_$clock_slew_buffers -net_name ${::eco_prefix}_clkpinnet_$clock_slew_buffers
  puts [format "eco clock-pin slew: %s %.3f ns at the slow corner gets %s_clkpin_%d" \
    [get_full_name $pin] $slew $::eco_prefix $clock_slew_buffers]
  incr clock_slew_buffers
}
puts "eco: $clock_slew_buffers clock pins buffered for slew"
eco_report "after clock-pin buffers"

# Clock tree trim (flow/tree_trim.tcl), where ECO_TREE_MAX gives the
# latest arrival that the trim aims at (slow corner); useful skew then keeps
# every delayed clock pin under 2.68 ns, inside the specification's 2.7 ns,
# or under ECO_INSERTION_CAP where that is given (also without a trim).
if {[info exists ::env(ECO_TREE_MAX)]} {
  source $::env(TRK_ROOT)/flow/tree_trim.tcl
  ::trim_clock_tree core_clk $::env(ECO_TREE_MAX) $::eco_prefix
  set ::skew_insertion_cap 2.68
  eco_report "after tree trim"
}
if {[info exists ::env(ECO_INSERTION_CAP)]} {
  set ::skew_insertion_cap $::env(ECO_INSERTION_CAP)
}

# Setup: sizing, then useful skew for the registers that still miss and
# whose own launches have slack (flow/useful_skew.tcl), then sizing once
# more around the registers that now launch later.
#
# The repair estimates the wires of every net that it changes, and those
# estimates replace the extracted ones: on r022i's block, one repair_timing
# left the nets of its 2 resized cells and 35 pin swaps with 40 to 100% less
# wire capacitance (_027941_ 7.0 fF to 2.8 fF, _030018_ 0.6 fF to 0), so that
# the paths it repaired read better than they were. Run 025 repaired to
# +0.003 ns and routed at -0.622 ns; r022i repaired to +0.015 ns and routed
# at -0.289 ns, its worst paths through such nets. So the sizing runs in
# rounds, with the extracted parasitics read back after each round; resized
# cells keep their pin names, so their nets match the SPEF again. Pin swaps
# are left out: a swapped pin moves to the other net, which the SPEF does
# not describe (-sequence alone does not stop them: r022l swapped 33, 44 and
# 47 pins in three rounds, and read_spef then found those pins on the other
# nets, STA-1651).
proc eco_sizing {label rounds} {
  for {set round 0} {$round < $rounds} {incr round} {
    set start [clock seconds]
    repair_timing -setup -sequence "sizeup" -skip_pin_swap -repair_tns 100 -max_passes 20 -setup_margin $::eco_target -verbose
    eco_restore_parasitics
    puts "eco $label round $round: [expr {[clock seconds] - $start}] s"
    eco_report "$label round $round"
  }
}
eco_sizing "sizing" 3
source $::env(TRK_ROOT)/flow/useful_skew.tcl
puts "eco: [::eco_useful_skew $::eco_prefix 3 0.03 0.35 $::eco_target] clock pins delayed"
eco_sizing "sizing after useful skew" 2

# Early clock sinks (flow/early_sinks.tcl): ECO_SKEW_FLOOR (ns, slow corner)
# is the earliest clock arrival that a core_clk register is to keep, for the
# specification's skew limit.
if {[info exists ::env(ECO_SKEW_FLOOR)]} {
  source $::env(TRK_ROOT)/flow/early_sinks.tcl
  puts "eco: [::eco_early_sinks $::eco_prefix $::env(ECO_SKEW_FLOOR) 0.03 0.35] early clock pins delayed"
  eco_report "after early sinks"
}

# Slew: the driver of each violating pin is sized up to the next drive of
# its function; a driver that has none gets a buffer at its output for the
# whole net.
# Capacitance: the limit (0.30 pF from the constraints) is the same for
# every driver, so a stronger driver or a buffer for the whole net keeps the
# miss (run 022's ECO: sg13g2_dlygate4sd3_1 hold cells of the flow at 0.35
# to 0.38 pF). The net's loads are split instead: the half farthest from the
# driver gets a buffer at its centre; a net with one load gets a buffer
# half-way to it.
proc eco_violators {kind} {
  set file $::env(REPORTS_DIR)/eco_violators_$kind.rpt
  report_check_types -max_$kind -violators > $file
  set pins {}
  foreach line [split [read [set f [open $file]]] \n] {
    if {[string match "*(VIOLATED)*" $line]} {
      lappend pins [lindex $line 0]
    }
  }
  close $f
  return [lsort -unique $pins]
}
# eco_stronger, the next drive of a cell's function: flow/weak_drivers.tcl.
source $::env(TRK_ROOT)/flow/weak_drivers.tcl
# The driver pin and net of a violating pin, or {} for nets that are left
# alone (ports, antenna diodes, clock gates).
proc eco_driver {pin_name} {
  set pin [get_pins -quiet $pin_name]
  if {![llength $pin]} {
    return {}
  }
  set net [get_nets -quiet -of_objects $pin]
  if {![llength $net] || [llength [get_ports -quiet -of_objects $net]]} {
    return {}
  }
  set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
  if {[llength $driver] != 1} {
    return {}
  }
  set ref [get_property [get_cells -of_objects $driver] ref_name]
  if {[string match *antenna* $ref] || [string match *lgcp* $ref]} {
    return {}
  }
  return [list $driver $net]
}
proc eco_xy {pin} {
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  return [list $x $y]
}
# Weak drivers on long nets near the critical paths (flow/weak_drivers.tcl):
# ECO_WEAK_SLEW gives the slew above which a driver on a path with less
# than ECO_WEAK_MARGIN (default 0.5 ns) of setup slack is sized up or
# buffered, where its net carries more than ECO_WEAK_CAP (default 0.03 pF) and its hold slack is at least 0.1 ns.
if {[info exists ::env(ECO_WEAK_SLEW)]} {
  ::eco_weak_drivers $::eco_prefix \
    [expr {[info exists ::env(ECO_WEAK_MARGIN)] ? $::env(ECO_WEAK_MARGIN) : 0.5}] \
    $::env(ECO_WEAK_SLEW) \
    [expr {[info exists ::env(ECO_WEAK_CAP)] ? $::env(ECO_WEAK_CAP) : 0.03}] 0.1
}

set sized 0
set buffered 0
set split 0
foreach pin_name [eco_violators slew] {
  set found [eco_driver $pin_name]
  if {![llength $found]} continue
  lassign $found driver net
  set cell [get_cells -of_objects $driver]
  set stronger [eco_stronger [get_property $cell ref_name]]
  if {$stronger ne {}} {
    replace_cell [get_name $cell] $stronger
    incr sized
  } else {
    insert_buffer -buffer_cell sg13g2_buf_8 -net [get_name $net] -buffer_name ${::eco_prefix}_drive_$buffered -net_name ${::eco_prefix}_drive_net_$buffered
    incr buffered
  }
}
set split_nets [dict create]
# SRAM outputs near their limit: the Liberty limit of the macros' outputs
# (64 fF on A_DOUT) is a fifth of the constraints', and the reroute moved
# such nets past it after an ECO that had left them under it (r022r: six
# A_DOUT nets at 70 to 80 fF; r022s: u_cov_ram_2 A_DOUT[10] at 80 fF). With
# ECO_MACRO_CAP (pF), each macro output net over it is split as a violator
# is, before the reroute.
set macro_split_pins {}
if {[info exists ::env(ECO_MACRO_CAP)]} {
  set scene [sta::find_scene slow]
  set checked 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "direction==output"] {
      set net [get_nets -quiet -of_objects $pin]
      if {![llength $net]} continue
      set cap [sta::capacitance_sta_ui [sta::Net_capacitance $net $scene max]]
      incr checked
      # A net into a cell moved by ECO_MOVE keeps the extracted wire to the
      # old spot, which the reroute replaces.
      set moved_load {}
      foreach load [get_pins -of_objects $net -filter "direction==input"] {
        set load_name [get_name [get_cells -of_objects $load]]
        if {[dict exists $::eco_intended $load_name]} {
          set moved_load $load_name
        }
      }
      if {$moved_load ne {}} {
        puts [format "eco capacitance: %s at %.4f pF drives %s, moved by ECO_MOVE: left" [get_full_name $pin] $cap $moved_load]
        continue
      }
      if {$cap > $::env(ECO_MACRO_CAP)} {
        lappend macro_split_pins [get_full_name $pin]
        puts [format "eco capacitance: %s at %.4f pF, over ECO_MACRO_CAP %.4f pF" [get_full_name $pin] $cap $::env(ECO_MACRO_CAP)]
      }
    }
  }
  if {!$checked} {
    error "eco: ECO_MACRO_CAP set, but no macro output net was found"
  }
  puts "eco: $checked macro output nets checked, [llength $macro_split_pins] over ECO_MACRO_CAP"
}
foreach pin_name [concat [eco_violators capacitance] $macro_split_pins] {
  set found [eco_driver $pin_name]
  if {![llength $found]} continue
  lassign $found driver net
  if {[dict exists $split_nets [get_name $net]]} continue
  dict set split_nets [get_name $net] 1
  lassign [eco_xy $driver] dx dy
  set loads {}
  foreach load [get_pins -of_objects $net -filter "direction==input"] {
    lassign [eco_xy $load] x y
    lappend loads [list [expr {abs($x - $dx) + abs($y - $dy)}] $x $y $load]
  }
  set loads [lsort -real -index 0 $loads]
  if {[llength $loads] == 1} {
    set far $loads
    lassign [lindex $loads 0] d x y
    set cx [expr {($x + $dx) / 2.0}]
    set cy [expr {($y + $dy) / 2.0}]
  } else {
    set far [lrange $loads [expr {[llength $loads] / 2}] end]
    set cx [expr {[tcl::mathop::+ {*}[lmap item $far {lindex $item 1}]] / double([llength $far])}]
    set cy [expr {[tcl::mathop::+ {*}[lmap item $far {lindex $item 2}]] / double([llength $far])}]
  }
  insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [lmap item $far {lindex $item 3}] \
    -location [list [ord::dbu_to_microns [expr {round($cx)}]] [ord::dbu_to_microns [expr {round($cy)}]]] \
    -buffer_name ${::eco_prefix}_split_$split -net_name ${::eco_prefix}_split_net_$split
  dict set ::eco_intended ${::eco_prefix}_split_$split [list [expr {round($cx)}] [expr {round($cy)}]]
  puts [format "eco capacitance: %s drives %d loads; %d far ones get %s_split_%d" \
    [get_full_name $driver] [llength $loads] [llength $far] $::eco_prefix $split]
  incr split
}
puts "eco: $sized drivers sized up and $buffered nets buffered for slew, $split nets split for capacitance"

# Hold: a delay cell in front of each endpoint that misses at either
# corner, up to three rounds. The cell is the shortest that covers the miss
# at both corners (its fast delay taken as 0.42 of the slow one, under the
# 0.44 to 0.50 that Liberty gives) and leaves the endpoint's setup slack at
# the slow corner; where none does both, the shortest that covers the miss.
# Slow-corner delays as in flow/useful_skew.tcl, sg13g2_dlygate4sd3_1 from
# Liberty at the same load.
# ECO_HOLD_MARGIN (default 0 ns) takes in the endpoints under it and aims
# 0.02 ns above it: the reroute took r022u's fast corner from 0.000 to
# -0.050 ns (run 028).
set hold_cells {sg13g2_dlygate4sd1_1 0.26 sg13g2_dlygate4sd2_1 0.35 sg13g2_dlygate4sd3_1 0.62}
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 0.0}]
set hold_aim [expr {$hold_margin + 0.02}]
set delays 0
for {set round 0} {$round < 3} {incr round} {
  set ends [dict create]
  foreach corner {slow fast} {
    foreach path [find_timing_paths -path_delay min -scene $corner -group_path_count 200 -endpoint_path_count 1 -slack_max [expr {$hold_margin - 1e-12}]] {
      set end [get_property $path endpoint]
      if {[get_property $end is_port]} continue
      dict set ends [get_full_name $end] 1
    }
  }
  if {![dict size $ends]} break
  dict for {end_name dummy} $ends {
    set pins [list -to [get_pins $end_name]]
    set need [expr {max($hold_aim - [::skew_pin_slack $pins min slow], ($hold_aim - [::skew_pin_slack $pins min fast]) / 0.42)}]
    set setup_room [expr {[::skew_pin_slack $pins max slow] - 0.02}]
    set cell {}
    foreach {name delay} $hold_cells {
      if {$delay >= $need && $delay <= $setup_room} {
        set cell $name
        break
      }
    }
    if {$cell eq {} && min([::skew_pin_slack $pins min slow], [::skew_pin_slack $pins min fast]) >= 0} {
      puts [format "eco hold: %s under the margin, no delay cell within its setup room (%.3f ns): left" $end_name $setup_room]
      continue
    }
    if {$cell eq {}} {
      foreach {name delay} $hold_cells {
        set cell $name
        if {$delay >= $need} break
      }
    }
    insert_buffer -buffer_cell $cell -load_pins [get_pins $end_name] \
      -buffer_name ${::eco_prefix}_hold_$delays -net_name ${::eco_prefix}_hold_net_$delays
    puts [format "eco hold: %s needs %.3f ns (setup room %.3f ns): %s" $end_name $need $setup_room $cell]
    incr delays
  }
}
puts "eco: $delays hold delay cells"
eco_lock_unchanged $before
detailed_placement
check_placement -verbose
# Each cell placed at a chosen spot, against where the legaliser put it. A
# split buffer more than ECO_SPLIT_MOVE (um, default 30) from its spot is
# taken out again: far from the line between driver and loads it only
# lengthens the net (r022zf, above).
set split_move [ord::microns_to_dbu [expr {[info exists ::env(ECO_SPLIT_MOVE)] ? $::env(ECO_SPLIT_MOVE) : 30}]]
dict for {name spot} $::eco_intended {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  lassign [$inst getLocation] x y
  set moved [expr {abs($x - [lindex $spot 0]) + abs($y - [lindex $spot 1])}]
  puts [format "eco placed: %s %.2f um from its spot" $name [ord::dbu_to_microns $moved]]
  if {$moved > $split_move && [string match *_split_* $name]} {
    # remove_buffers strips every buffer of the block when its argument
    # matches nothing, so the count of cells is checked as well.
    set count [llength [$block getInsts]]
    remove_buffers $name
    if {[$block findInst $name] ne "NULL" || [llength [$block getInsts]] != $count - 1} {
      error "eco: removing $name left [llength [$block getInsts]] cells of $count"
    }
    puts "eco placed: $name removed, over ECO_SPLIT_MOVE"
  }
}
eco_restore_parasitics
eco_report "after repair, extracted wires kept"
if {[info exists ::env(ECO_DRY)] && $::env(ECO_DRY)} {
  puts "eco: dry run, nothing rerouted or written"
  exit
}

# Nets of new, resized or moved cells, and nets whose pins changed, lose
# their wires; the incremental global route then routes them, and the
# detailed router keeps the wires that are left.
set touched [eco_touched $before]
# Nets on macro pins and on the block's ports are rerouted too: on run
# 015's block the detailed router refused their existing wires (DRT-1010, a
# non-orthogonal segment at the pin edge of each SRAM, then at ports on the
# die edge). This version, with the port nets, has not been run.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net isSpecial]} continue
  dict set touched [$net getName] $net
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set touched [$net getName] $net
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $touched] nets given new guides"
# Their old guides, put back below where their pins still lie inside them
# (flow/eco_guides.tcl); ECO_KEEP_GUIDES=0 keeps every new route.
set keep_guides [expr {![info exists ::env(ECO_KEEP_GUIDES)] || $::env(ECO_KEEP_GUIDES)}]
if {$keep_guides} {
  source $::env(TRK_ROOT)/flow/eco_guides.tcl
  set old_guides [::eco_guides_snapshot [dict keys $touched]]
  puts "eco: old guides of [dict size $old_guides] touched nets kept aside"
}
global_route -end_incremental -allow_congestion

# The detailed router reads guides for every net in the database and routes
# each net that has them, over its existing wires if they are kept (above:
# 617,101 violations). So every signal net loses its wires here and is
# routed again inside its guides: the touched nets inside the new ones, the
# rest inside the guides of the flow's own global route, which it routed
# clean before.
set destroyed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "eco: wires of $destroyed nets removed; every signal net is routed again"

# Antenna diodes on the global routes, as the flow's global-route step
# places them, so that the detailed route starts with them (run 019's ECO
# found 63 antenna nets after its detailed route and took three rounds of
# repair and reroute, 30 minutes, and kept one).
repair_antennas -allow_congestion
# ECO_BOX_SPAN (um, default 0: none) gives the span up to which the other
# touched nets get guides over their pins' bounding box.
if {$keep_guides} {
  set box_span [expr {[info exists ::env(ECO_BOX_SPAN)] ? $::env(ECO_BOX_SPAN) : 0}]
  lassign [::eco_guides_restore [dict keys $touched] $old_guides $::env(REPORTS_DIR)/eco_guides.txt $box_span] kept boxed routed
  puts "eco: of the touched nets, $kept keep their old guides, $boxed get box guides (span up to $box_span um), $routed keep the new global route"
}

# ROUTE AND FILL
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
orfs_write_db $::env(RESULTS_DIR)/6_0_eco_routed.odb
source $::env(TRK_ROOT)/flow/eco_finish.tcl
