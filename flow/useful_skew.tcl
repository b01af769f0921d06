# USEFUL SKEW AT THE ROUTED ECO
# Sizing and pin swaps on the routed block leave the last setup misses in
# paths whose capture register launches paths with slack to spare. Such a
# register's clock is delayed: a delay cell or buffer is put in front of its
# clock pin, alone on that pin, so that the register captures later and
# launches later by the same amount.
#
# A register takes a delay d (slow corner) only where
#  - the endpoint is the data pin of a plain flip-flop (no clock gate, no
#    macro, no port),
#  - every path launched from the register keeps at least MARGIN of setup
#    slack after losing d at the slow corner,
#  - hold at the endpoint keeps at least MARGIN after losing the cell's
#    delay at each corner (the fast delay is taken as 0.6 d; Liberty gives
#    these cells 0.44 to 0.50 of their slow delay at the fast corner).
# Where the register's own launches lack the room, the registers that they
# reach with too little slack are delayed too, each under the same three
# conditions (one level: their own launches must have the room).
# Hold misses at the register's other data pins (the scan input) are left to
# the hold repair that follows, which puts its delay cells in front of that
# pin alone.
#
# Each round re-times the block and measures what the inserted cells really
# gave; a register can take a second cell in a later round.
proc ::skew_pin_slack {pins kind scene} {
  set worst 1e9
  foreach path [find_timing_paths {*}$pins -path_delay $kind -scene $scene -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Latest clock arrival at a pin, the slow corner's where both are loaded.
proc ::skew_clock_arrival {clk_pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [[get_pins $clk_pin] vertices] 0] rise max]
  if {$path eq "NULL"} {
    return 0.0
  }
  return [sta::time_sta_ui [$path arrival]]
}
if {![info exists ::skew_insertion_cap]} {
  set ::skew_insertion_cap 1e9
}

proc ::skew_clock_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isClocked]} {
      return $iterm
    }
  }
  return NULL
}

# Cells, shortest first, with their slow-corner delay driving one clock pin
# (Liberty, slow corner, 0.1 to 0.17 ns input slew, 5 fF): the first whose
# delay covers the need is taken, or the longest that the room allows. Their
# output slew there is 0.03 to 0.06 ns.
set ::skew_cells {
  sg13g2_buf_2          0.14
  sg13g2_dlygate4sd1_1  0.26
  sg13g2_dlygate4sd2_1  0.35
}

proc ::skew_register {block pin_name} {
  set pin [get_pins -quiet $pin_name]
  if {[llength $pin] != 1 || [get_property $pin is_port]} {
    return {}
  }
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  if {$inst eq "NULL" || $inst eq ""} {
    return {}
  }
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [string match *lgcp* $master] || ![string match sg13g2_*df* $master]} {
    return {}
  }
  set clk [::skew_clock_pin $inst]
  if {$clk eq "NULL" || [dict exists $::skew_port_regs [get_full_name [get_cells -of_objects $pin]]]} {
    return {}
  }
  return [list $inst "[$inst getName]/[[$clk getMTerm] getName]"]
}

# Largest delay that a register's launches and the hold at its data pin
# allow, and the two figures.
proc ::skew_room {clk_pin data_pin margin} {
  set launch [::skew_pin_slack [list -from [get_pins $clk_pin]] max slow]
  set hold_slow [::skew_pin_slack [list -to [get_pins $data_pin]] min slow]
  set hold_fast [::skew_pin_slack [list -to [get_pins $data_pin]] min fast]
  set hold_room [expr {min($hold_slow - $margin, ($hold_fast - $margin) / 0.6)}]
  # The insertion cap (::skew_insertion_cap, at the slow corner) bounds the
  # delay like the hold does.
  set hold_room [expr {min($hold_room, $::skew_insertion_cap - [::skew_clock_arrival $clk_pin])}]
  set floor [expr {max($margin, $::skew_setup_floor)}]
  return [list [expr {min($launch - $floor, $hold_room)}] $hold_room $launch $hold_slow $hold_fast]
}

# The shortest cell that covers need within room, else the longest within it.
proc ::skew_pick {need room max_delay} {
  set chosen {}
  foreach {cell delay} $::skew_cells {
    if {$delay > $max_delay || $delay > $room} break
    set chosen [list $cell $delay]
    if {$delay >= $need} break
  }
  return $chosen
}

proc ::skew_insert {clk_pin cell prefix} {
  set pin [get_pins $clk_pin]
  set iterm [sta::sta_to_db_pin $pin]
  lassign [$iterm getAvgXY] found x y
  insert_buffer -buffer_cell $cell -load_pins $pin \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name ${prefix}_skew_$::skew_count -net_name ${prefix}_skewnet_$::skew_count
  incr ::skew_count
}

# Registers on port paths keep their clock: sign-off holds them within
# 300 ps of the mean clock arrival (500 ps with macros), against which the
# port budgets count. The scan ports are left out of this search, since
# with the scan-enable case removed their paths reach every scan flop.
proc ::skew_port_registers {} {
  set regs [dict create]
  set clock_ports [lmap clock [all_clocks] {get_name $clock}]
  set inputs {}
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {[string match scan_* $name] || $name in $clock_ports} continue
    lappend inputs $port
  }
  set outputs {}
  foreach port [all_outputs] {
    if {![string match scan_* [get_full_name $port]]} {
      lappend outputs $port
    }
  }
  set names {}
  foreach path [find_timing_paths -from $inputs -path_delay min_max -group_path_count 100000 -endpoint_path_count 1] {
    lappend names [get_full_name [get_property $path endpoint]]
  }
  foreach path [find_timing_paths -to $outputs -path_delay min_max -group_path_count 100000 -endpoint_path_count 20 -unique_paths_to_endpoint] {
    lappend names [get_full_name [get_property $path startpoint]]
  }
  foreach name $names {
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 1} {
      dict set regs [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
  return $regs
}

# TARGET is the setup slack that each endpoint is to reach (0 on the first
# ECO of a block; a second ECO asks for more, see flow/eco.tcl).
proc ::eco_useful_skew {prefix rounds margin max_delay {target 0.0}} {
  set block [ord::get_db_block]
  set ::skew_count 0
  # The launches of a delayed register keep at least the target too.
  set ::skew_setup_floor $target
  set ::skew_port_regs [::skew_port_registers]
  puts "useful skew: [dict size $::skew_port_regs] registers on port paths keep their clock"
  for {set round 0} {$round < $rounds} {incr round} {
    sta::find_timing
    set candidates {}
    foreach path [find_timing_paths -path_delay max -scene slow -group_path_count 2000 -endpoint_path_count 1 -slack_max [expr {$target - 1e-12}]] {
      set end_name [get_full_name [get_property $path endpoint]]
      set reg [::skew_register $block $end_name]
      if {![llength $reg]} continue
      lappend candidates [list {*}$reg $end_name [get_property $path slack]]
    }
    set added 0
    set pushed 0
    foreach item $candidates {
      lassign $item inst clk_pin end_name slack
      # Timing is current: each query below follows the cells inserted so far.
      set slack [::skew_pin_slack [list -to [get_pins $end_name]] max slow]
      if {$slack >= $target} continue
      set need [expr {$target - $slack + $margin}]
      lassign [::skew_room $clk_pin $end_name $margin] room hold_room launch hold_slow hold_fast
      set chosen [::skew_pick $need $room $max_delay]
      set downstream {}
      if {(![llength $chosen] || [lindex $chosen 1] < $need) && $hold_room > $room} {
        # Push: delay the registers that the launches reach with too little slack.
        set wide [::skew_pick $need $hold_room $max_delay]
        if {[llength $wide] && [lindex $wide 1] > [lindex $chosen 1]} {
          set delay [lindex $wide 1]
          set ok 1
          # Names and slacks first: a later query frees the paths found here.
          set reached {}
          foreach path [find_timing_paths -from [get_pins $clk_pin] -path_delay max -scene slow \
                          -group_path_count 200 -endpoint_path_count 1 -slack_max [expr {$delay + max($margin, $target)}]] {
            lappend reached [get_full_name [get_property $path endpoint]] [get_property $path slack]
          }
          foreach {e_name e_slack} $reached {
            set e_reg [::skew_register $block $e_name]
            if {![llength $e_reg] || [lindex $e_reg 0] eq $inst} {
              set ok 0
              break
            }
            set e_need [expr {$delay + max($margin, $target) - $e_slack}]
            set e_room [lindex [::skew_room [lindex $e_reg 1] $e_name $margin] 0]
            set e_cell [::skew_pick $e_need $e_room $max_delay]
            if {![llength $e_cell] || [lindex $e_cell 1] < $e_need} {
              set ok 0
              break
            }
            lappend downstream [list [lindex $e_reg 1] [lindex $e_cell 0] $e_name]
          }
          if {$ok} {
            set chosen $wide
          } else {
            set downstream {}
          }
        }
      }
      if {![llength $chosen]} {
        puts [format "useful skew: %s (slack %.3f ns) not delayed: launch %.3f, hold %.3f slow %.3f fast" \
          $end_name $slack $launch $hold_slow $hold_fast]
        continue
      }
      foreach item $downstream {
        lassign $item e_clk e_cell e_name
        ::skew_insert $e_clk $e_cell $prefix
        puts "useful skew: $e_name gets $e_cell ahead of [lindex $chosen 0] at $end_name"
        incr pushed
      }
      ::skew_insert $clk_pin [lindex $chosen 0] $prefix
      puts [format "useful skew: %s (slack %.3f ns, launch %.3f, hold %.3f slow %.3f fast) gets %s" \
        $end_name $slack $launch $hold_slow $hold_fast [lindex $chosen 0]]
      incr added
    }
    # Extracted parasitics back where the insertions replaced them with
    # estimates (flow/eco.tcl).
    if {[llength [info procs ::eco_restore_parasitics]]} {
      ::eco_restore_parasitics
    }
    sta::find_timing
    set wns [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
    set tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene slow] max]]
    puts [format "useful skew round %d: %d of %d endpoints delayed, %d registers after them; slow setup WNS %.3f ns TNS %.2f ns" \
      $round $added [llength $candidates] $pushed $wns $tns]
    if {!$added} break
  }
  return $::skew_count
}
